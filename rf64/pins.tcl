# ============================================================================
# pins.tcl    Port placement by edge, register-file derivative
# ============================================================================

# The neighbours keep the sides of the 1.125 GHz layout: the address unit
# abuts on the west (probe), the L1 cache lies across a channel on the
# north (fill), the shader return path is on the east (sample), and the
# clocks, the register port and scan enter at the west end of the south
# edge. The macro tiers reach across nearly the whole core, so the side
# pins stand under them.

source flow/setup.tcl
set start [clock milliseconds]

open_stage floorplan

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# Every bit of each named port, lowest bit first
proc port_bits {names} {
    set ports {}
    foreach bterm [$::block getBTerms] {
        set port [$bterm getName]
        if {[regexp {^(.*)\[([0-9]+)\]$} $port -> base bit]} {
            dict lappend ports $base [list $bit $port]
        } else {
            dict lappend ports $port [list -1 $port]
        }
    }
    set bits {}
    foreach name $names {
        if {![dict exists $ports $name]} {
            error "no port named $name"
        }
        foreach entry [lsort -integer -index 0 [dict get $ports $name]] {
            lappend bits [lindex $entry 1]
        }
    }
    return $bits
}

# ----------------------------------------------------------------------------
# Outline and bank row
# ----------------------------------------------------------------------------

set die    [$block getDieArea]
set core   [$block getCoreArea]
set die_ux [microns [$die xMax]]
set die_uy [microns [$die yMax]]

# Extent of the macro block, and the top of each side edge that no macro
# stands near
set row_lx Inf
set row_ux -Inf
set top_ly -Inf
# A gap narrower than this beside a macro leaves no row for port logic.
set edge_gap 5.0
set west_top [microns [$core yMax]]
set east_top [microns [$core yMax]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set row_lx [expr {min($row_lx, [microns [$box xMin]])}]
        set row_ux [expr {max($row_ux, [microns [$box xMax]])}]
        set top_ly [expr {max($top_ly, [microns [$box yMin]])}]
        if {[microns [$box xMin]] < [microns [$core xMin]] + $edge_gap} {
            set west_top [expr {min($west_top, [microns [$box yMin]] - 2.0)}]
        }
        if {[microns [$box xMax]] > [microns [$core xMax]] - $edge_gap} {
            set east_top [expr {min($east_top, [microns [$box yMin]] - 2.0)}]
        }
    }
}
# Fill pins lie over the top tier.
set north_lx Inf
set north_ux -Inf
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [microns [[$inst getBBox] yMin]] == $top_ly} {
        set north_lx [expr {min($north_lx, [microns [[$inst getBBox] xMin]])}]
        set north_ux [expr {max($north_ux, [microns [[$inst getBBox] xMax]])}]
    }
}

set west_pins [port_bits {
    probe_valid probe_ready probe_tag
    probe_luma_x probe_luma_y probe_luma_width probe_luma_height
    probe_luma_frac probe_luma_recip
    probe_chroma_x probe_chroma_y probe_chroma_width probe_chroma_height
    probe_chroma_frac probe_chroma_recip
}]

# The fill handshake and address stand in the middle of the north edge,
# over the fill register, with the data bits on both sides of them.
set fill_data  [port_bits fill_data]
set fill_half  [expr {[llength $fill_data] / 2}]
set north_pins [concat [lrange $fill_data 0 [expr {$fill_half - 1}]] \
    [port_bits {fill_valid fill_ready fill_plane fill_row fill_word}] [lrange $fill_data $fill_half end]]

set east_pins [port_bits {
    sample_valid sample_ready sample_y sample_cb sample_cr sample_tag
}]

set clock_pins [port_bits {clk aclk}]

set south_pins [port_bits {
    rst_n aresetn
    axi_awvalid axi_awready axi_awaddr
    axi_wvalid axi_wready axi_wdata axi_wstrb
    axi_bvalid axi_bready axi_bresp
    axi_arvalid axi_arready axi_araddr
    axi_rvalid axi_rready axi_rdata axi_rresp
    scan_en scan_in scan_out
}]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set pin_length 0.48

# First track of a layer: origin and pitch in database units
proc track_pattern {layer} {
    set layer [[ord::get_db_tech] findLayer $layer]
    set grid  [$::block findTrackGrid $layer]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        lassign [$grid getGridPatternY 0] origin count step
    } else {
        lassign [$grid getGridPatternX 0] origin count step
    }
    return [list $origin $step]
}

proc on_track {layer position} {
    lassign [track_pattern $layer] origin step
    set index [expr {int(ceil(($position * $::dbu - $origin) / double($step) - 1e-6))}]
    return [microns [expr {$origin + $index * $step}]]
}

# Spreads pins evenly over a span of an edge, at a whole number of tracks
# apart and at most max_pitch, centred in the span.
proc place_edge {pins edge layer low high max_pitch} {
    set tech  [ord::get_db_tech]
    set track [microns [lindex [track_pattern $layer] 1]]
    set count [llength $pins]
    set pitch [expr {min($max_pitch, floor(($high - $low) / $count / $track) * $track)}]
    if {$pitch < 2 * $track} {
        error "$count pins do not fit [format %.1f [expr {$high - $low}]] um of the $edge edge"
    }
    set first [on_track $layer [expr {($low + $high - ($count - 1) * $pitch) / 2}]]
    set width [microns [[$tech findLayer $layer] getWidth]]
    foreach pin $pins index [lsearch -all $pins *] {
        set along [expr {$first + $index * $pitch}]
        switch $edge {
            west  { set location [list [expr {$::pin_length / 2}] $along]
                    set size [list $::pin_length $width] }
            east  { set location [list [expr {$::die_ux - $::pin_length / 2}] $along]
                    set size [list $::pin_length $width] }
            south { set location [list $along [expr {$::pin_length / 2}]]
                    set size [list $width $::pin_length] }
            north { set location [list $along [expr {$::die_uy - $::pin_length / 2}]]
                    set size [list $width $::pin_length] }
        }
        place_pin -pin_name $pin -layer $layer -location $location -pin_size $size
    }
    puts [format "%-6s %-3s %4d pins  %8.3f to %8.3f um, pitch %.3f um" \
        $edge $layer $count $first [expr {$first + ($count - 1) * $pitch}] $pitch]
}

set core_lx [microns [$core xMin]]
set core_ly [microns [$core yMin]]

# Probe pins take the part of the west edge under the tiers, at most at the
# pitch of the 1.125 GHz layout's (0.528 um). Sample pins stand beside the
# output queue's region.
place_edge $west_pins  west  M4 $core_ly  $west_top 0.528
set queue [$block findRegion u_output_queue_region]
if {$queue ne "NULL"} {
    set box    [lindex [$queue getBoundaries] 0]
    set centre [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set half   [expr {[llength $east_pins] * 0.48 / 2 + 0.5}]
    set east_ly [expr {max($core_ly, min($centre - $half, $east_top - 2 * $half))}]
    place_edge $east_pins east M4 $east_ly [expr {$east_ly + 2 * $half}] 0.48
} else {
    place_edge $east_pins east M4 $core_ly $east_top 0.96
}
place_edge $north_pins north M5 $north_lx $north_ux 0.96

# Clocks stand apart at the corner on M7, which carries the clock trunk.
set clock_pitch 2.0
place_edge $clock_pins south M7 $core_lx [expr {$core_lx + 2 * $clock_pitch}] $clock_pitch

set south_lx [expr {$core_lx + 3 * $clock_pitch}]
place_edge $south_pins south M5 $south_lx [expr {$south_lx + 0.192 * [llength $south_pins]}] 0.192

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
        lappend unplaced [$bterm getName]
    }
}
if {$unplaced ne {}} {
    error "ports without a pin: $unplaced"
}

save_stage pins
puts "Pins took [stage_time $start]"
