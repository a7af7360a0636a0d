# ============================================================================
# floorplan.tcl    Outline, rows, bank row and taps of the sampler
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
set start [clock milliseconds]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

foreach file $lef_files {
    read_lef $file
}
read_libraries
read_verilog $netlist
link_design yuv_sampler
read_sdc $sdc_file
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set bank_master fakeregfile_128x64
set banks {}
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master getName] eq $bank_master} {
        lappend banks $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isBlock]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set banks [lmap name [lsort -dictionary [lmap bank $banks {$bank getName}]] {$block findInst $name}]
if {[llength $banks] != 10} {
    error "expected 10 instances of $bank_master, found [llength $banks]"
}

# Core sides are kept on a 0.432 um step across (sites, M1/M3 and M4/M5
# tracks) and a 1.08 um step up (four rows). Banks stand on the M4 track
# pitch (0.048 um), so that their M4 pins fall on tracks.
set utilization 0.52
set aspect      1.6
set step_x      0.432
set step_y      1.08
set bank_step_y 0.048
set core_margin 2.16
set site_width  0.054

# At RTL freeze the outline is recorded and given as CORE_SIZE (width and
# height in um), so later netlists keep it.
if {[info exists ::env(CORE_SIZE)] && $::env(CORE_SIZE) ne ""} {
    lassign $::env(CORE_SIZE) core_width core_height
} else {
    set core_target [expr {($cell_area + $macro_area) / $utilization}]
    set core_height [expr {round(sqrt($core_target / $aspect) / $step_y) * $step_y}]
    set core_width  [expr {round($core_height * $aspect / $step_x) * $step_x}]
}
set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set die_width  [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy] \
    -site      asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

puts [format "Cell area        %9.1f um2" $cell_area]
puts [format "Macro area       %9.1f um2" $macro_area]
puts [format "Core             %9.3f x %.3f um" $core_width $core_height]
puts [format "Die              %9.3f x %.3f um, %.0f um2" $die_width $die_height \
    [expr {$die_width * $die_height}]]
puts [format "Utilization      %9.1f %%" \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# ----------------------------------------------------------------------------
# Bank arrangement
# ----------------------------------------------------------------------------

# tiers   two tiers of five against the north edge, the lower one mirrored,
#         with the lane array south of both (the chosen arrangement)
# split   two tiers of five, the upper one against the north edge and the
#         lower one against the south edge, mirrored, with the lane array
#         between them
# row     one row of ten across the north edge, with narrow channels that
#         hold no rows
set arrangement [expr {[info exists ::env(BANK_ARRANGEMENT)] ? $::env(BANK_ARRANGEMENT) : "tiers"}]
if {$arrangement ni {split tiers row}} {
    error "unknown bank arrangement $arrangement"
}

# Rows are cut this far from every bank edge.
set macro_halo   1.08
set bank_width   [microns [[[lindex $banks 0] getMaster] getWidth]]
set bank_height  [microns [[[lindex $banks 0] getMaster] getHeight]]
# Back-to-back banks keep the 18 nm metal spacing between their obstructions.
set bank_spacing 0.018
set back_pitch   [snap_up [expr {$bank_width + $bank_spacing}] $site_width]

# A pair of banks faces its pins into the channel between them: the west
# bank mirrored (MY, pins east), the east bank unmirrored (R0, pins west).
# Pairs stand back to back.
if {$arrangement eq "row"} {
    set tier_banks [list $banks]
    set pairs      5
    # Ten banks and five channels fill the core width from edge to edge.
    set channel_target [expr {($core_width - 10 * $bank_width - 4 * ($back_pitch - $bank_width)) / 5}]
    set channel    [expr {[snap_down [expr {$bank_width + $channel_target}] $site_width] - $bank_width}]
} else {
    set tier_banks [list [lrange $banks 0 4] [lrange $banks 5 9]]
    set pairs      2
    set channel    [expr {[snap_up [expr {$bank_width + 13.0}] $site_width] - $bank_width}]
}
set pair_inner [expr {$bank_width + $channel}]
set pair_pitch [expr {$pair_inner + $back_pitch}]
if {$arrangement eq "row"} {
    set block_width [expr {($pairs - 1) * $pair_pitch + $pair_inner + $bank_width}]
} else {
    # The fifth bank of a tier stands back to back with the last pair and
    # faces its pins east, into the rows beside the bank block.
    set block_width [expr {$pairs * $pair_pitch + $bank_width}]
}

# The bank block keeps the west end of the south edge free for the
# register port, scan and clock pins (0.192 um apart, clocks 2 um apart),
# so the lower tier of the split arrangement does not cover them.
set south_ports 0
foreach bterm [$block getBTerms] {
    if {[regexp {^(axi_|scan_|rst_n|aresetn)} [$bterm getName]]} {
        incr south_ports
    }
}
set south_span [expr {6.0 + 0.192 * $south_ports + 4.0}]
if {$arrangement eq "row"} {
    set block_lx $core_lx
} else {
    set block_lx [expr {$core_lx + [snap_up $south_span $site_width]}]
}
if {$block_lx + $block_width > $core_ux + 1e-6} {
    error [format "bank block of %.3f um does not fit a core %.3f um wide" $block_width $core_width]
}

# Tier bottoms on the track pitch: the upper tier as high as the core
# allows, the lower tier just under it (tiers) or as low as the core allows
# (split). The pins of a bank mirrored about the horizontal axis lie half a
# pitch off, so the lower tier stands half a pitch up.
set mirror_shift 0.024
set upper_ly [snap_down [expr {$core_uy - $bank_height}] $bank_step_y]
switch $arrangement {
    split   { set lower_ly [expr {[snap_up [expr {$core_ly - $mirror_shift}] $bank_step_y] + $mirror_shift}] }
    tiers   { set lower_ly [expr {[snap_down [expr {$upper_ly - $bank_height - $bank_spacing - $mirror_shift}] \
                  $bank_step_y] + $mirror_shift}] }
    row     { set lower_ly $upper_ly }
}

proc orientation {side mirrored} {
    if {!$mirrored} {
        return [expr {$side eq "west" ? "MY" : "R0"}]
    }
    return [expr {$side eq "west" ? "R180" : "MX"}]
}

foreach tier $tier_banks tier_index {0 1} {
    if {$tier eq {}} {
        continue
    }
    set y        [expr {$tier_index == 0 ? $upper_ly : $lower_ly}]
    set mirrored [expr {$tier_index == 1}]
    for {set index 0} {$index < [llength $tier]} {incr index} {
        set pair [expr {$index / 2}]
        set x    [expr {$block_lx + $pair * $pair_pitch}]
        if {$index % 2 == 0} {
            set side west
        } else {
            set side east
            set x    [expr {$x + $pair_inner}]
        }
        place_macro -macro_name [[lindex $tier $index] getName] -location [list $x $y] \
            -orientation [orientation $side $mirrored]
    }
}

puts [format "Arrangement      %s, block %.3f um from x %.3f, channels %.3f um" \
    $arrangement $block_width $block_lx $channel]
puts [format "%-32s %-6s %9s %9s" Bank Orient x y]
foreach bank $banks {
    $bank setPlacementStatus FIRM
    set box [$bank getBBox]
    puts [format "%-32s %-6s %9.3f %9.3f" [$bank getName] [$bank getOrient] \
        [microns [$box xMin]] [microns [$box yMin]]]
}

# ----------------------------------------------------------------------------
# Datapath regions
# ----------------------------------------------------------------------------

# The filter, accumulator, normalizer and output queue follow the data from
# the east end of the lane array to the sample pins, as regions stacked
# from the south in the strip east of the bank block. The placer keeps
# other cells out of a region, so each unit's region holds its registers
# and the logic that feeds only them, at 60 % of the region's area.
set units   {u_row_filter u_plane_accumulator u_normalizer u_output_queue}
set density 0.60

proc is_register {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DLL|DHL|ASYNC)} [$master getName]]}]
}

proc unit_of {inst} {
    if {[regexp {^(u_[a-z_]+)[./]} [string map {\\ {}} [$inst getName]] -> unit] && $unit in $::units} {
        return $unit
    }
    return other
}

# Unit whose registers a logic cell feeds, or shared
proc owner {inst} {
    set name [$inst getName]
    if {[dict exists $::owners $name]} {
        return [dict get $::owners $name]
    }
    dict set ::owners $name shared
    set found {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        if {[$net getBTerms] ne {}} {
            lappend found other
        }
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set next [$load getInst]
            lappend found [expr {[is_register $next] ? [unit_of $next] : [owner $next]}]
        }
    }
    set found [lsort -unique $found]
    set result [expr {[llength $found] == 1 && [lindex $found 0] in $::units ? [lindex $found 0] : "shared"}]
    dict set ::owners $name $result
    return $result
}

if {$arrangement ne "row"} {
    set owners  {}
    set members {}
    set areas   {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} {
            continue
        }
        set unit [expr {[is_register $inst] ? [unit_of $inst] : [owner $inst]}]
        if {$unit in $units} {
            dict lappend members $unit $inst
            dict set areas $unit [expr {([dict exists $areas $unit] ? [dict get $areas $unit] : 0.0)
                + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        }
    }

    # A column of free rows stays beside the banks that face east, for
    # their address and write registers, hold cells and clock gates.
    set bank_column 3.24
    set strip_lx [expr {$block_lx + $block_width + $macro_halo + $bank_column}]
    set strip_width [expr {$core_ux - $strip_lx}]
    set y $core_ly
    foreach unit $units {
        if {![dict exists $members $unit]} {
            error "no cells of $unit"
        }
        set height [snap_up [expr {[dict get $areas $unit] / $density / $strip_width}] 0.27]
        set region [odb::dbRegion_create $block ${unit}_region]
        odb::dbBox_create $region [expr {round($strip_lx * $dbu)}] [expr {round($y * $dbu)}] \
            [expr {round($core_ux * $dbu)}] [expr {round(($y + $height) * $dbu)}]
        set group [odb::dbGroup_create $region ${unit}_group]
        foreach inst [dict get $members $unit] {
            $group addInst $inst
        }
        puts [format "Region %-20s %5d cells, %6.1f um2, x %.1f to %.1f, y %.1f to %.1f um" $unit \
            [llength [dict get $members $unit]] [dict get $areas $unit] $strip_lx $core_ux $y [expr {$y + $height}]]
        set y [expr {$y + $height}]
    }
    if {$y > $core_uy} {
        error [format "datapath regions reach %.1f um, above the core" $y]
    }
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_L]

# In the row arrangement the channels carry wires only. The halo takes
# their rows out, and the bank input registers sit in the rows under the
# banks.
set halo_x [expr {$arrangement eq "row" ? $channel / 2 + $site_width : $macro_halo}]

tapcell \
    -distance       25 \
    -tapcell_master [$tap_master getName] \
    -halo_width_x   $halo_x \
    -halo_width_y   $macro_halo

# The tap placer can leave short rows beside the banks without a tap (the
# channels and the row ends). Each row piece is checked against the sign-off
# distance in both of its wells, which it shares with the rows above and
# below, and a row that misses gets taps of its own.
set tap_limit 28.0
set tap_step  20.0

proc row_pieces {} {
    set pieces {}
    foreach row [$::block getRows] {
        set box [$row getBBox]
        dict lappend pieces [$box yMin] [list [$box xMin] [$box xMax] $row]
    }
    return $pieces
}

proc tap_centres {} {
    set centres {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
            set box [$inst getBBox]
            dict lappend centres [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
        }
    }
    return $centres
}

# Longest distance in a row piece from any point to a tap of the given rows
proc tap_reach {centres rows x_min x_max} {
    set xs {}
    foreach y $rows {
        if {[dict exists $centres $y]} {
            foreach x [dict get $centres $y] {
                if {$x >= $x_min && $x <= $x_max} {
                    lappend xs $x
                }
            }
        }
    }
    if {$xs eq {}} {
        return Inf
    }
    set xs [lsort -integer $xs]
    set reach [expr {max([lindex $xs 0] - $x_min, $x_max - [lindex $xs end])}]
    foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
        set reach [expr {max($reach, ($right - $left) / 2)}]
    }
    return [expr {$reach / double($::dbu)}]
}

set row_height [$tap_master getHeight]
set tap_width  [$tap_master getWidth]
set site_dbu   [expr {round($site_width * $dbu)}]
set centres    [tap_centres]
set added      0
set worst      0.0
dict for {y pieces} [row_pieces] {
    foreach piece $pieces {
        lassign $piece x_min x_max row
        set below [tap_reach $centres [list $y [expr {$y - $row_height}]] $x_min $x_max]
        set above [tap_reach $centres [list $y [expr {$y + $row_height}]] $x_min $x_max]
        set reach [expr {max($below, $above)}]
        if {$reach <= $tap_limit} {
            set worst [expr {max($worst, $reach)}]
            continue
        }
        set width [microns [expr {$x_max - $x_min}]]
        set count [expr {max(1, int(ceil($width / $tap_step)))}]
        for {set index 0} {$index < $count} {incr index} {
            set x [expr {$x_min + ($x_max - $x_min) * (2 * $index + 1) / (2 * $count) - $tap_width / 2}]
            set x [expr {$x_min + (($x - $x_min) / $site_dbu) * $site_dbu}]
            set taken 0
            foreach centre [expr {[dict exists $centres $y] ? [dict get $centres $y] : {}}] {
                set taken [expr {$taken || abs($centre - $x - $tap_width / 2) < $tap_width}]
            }
            if {$taken} {
                continue
            }
            set tap [odb::dbInst_create $block $tap_master "TAP_PIECE_$added"]
            $tap setOrient [$row getOrient]
            $tap setLocation $x $y
            $tap setPlacementStatus FIRM
            incr added
        }
    }
}
puts [format "Taps added       %9d, worst reach elsewhere %.1f um" $added $worst]

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set_routing_layers -signal M2-M7 -clock M4-M7

save_stage floorplan
puts "Floorplan took [stage_time $start]"
