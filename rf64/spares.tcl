# ============================================================================
# spares.tcl    Spare clusters and revision ties, register-file derivative
# ============================================================================

source flow/setup.tcl
set start [clock milliseconds]

open_stage place

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set report_dir $build_dir/reports
file mkdir $report_dir

proc master_of {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} {
        error "no cell $name in the libraries"
    }
    return $master
}

proc place_at {inst x y} {
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
}

proc odb_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# The mix of release 1.1 in eleven clusters, whose centres follow the
# derivative's own units: the register block's registers, the sequencer's
# registers at the two centres that reach most of them, the lane array's west
# and east quarters, two macro channels, and the middle of each datapath
# region. Inputs go to the cluster's tie-low cell and outputs stay open. The
# flip-flops stay free of dont_touch, which would stop the tree builder.
set spare_mix {
    INVx2_ASAP7_75t_L INVx2_ASAP7_75t_L INVx4_ASAP7_75t_L
    BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L
    NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L
    NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L
    AOI21x1_ASAP7_75t_L AOI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L
    AOI22x1_ASAP7_75t_L OAI22x1_ASAP7_75t_L
    XOR2x1_ASAP7_75t_L XNOR2x1_ASAP7_75t_L
    AO22x1_ASAP7_75t_L AO22x1_ASAP7_75t_L
    DFFHQNx1_ASAP7_75t_L DFFHQNx1_ASAP7_75t_L
    TIEHIx1_ASAP7_75t_L TIELOx1_ASAP7_75t_L
}

proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc mean_point {points} {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# Centres of the registers of a unit
proc register_points {prefix} {
    set points {}
    foreach inst [$::block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[string match ${prefix}* $name] && [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
            lappend points [centre_of $inst]
        }
    }
    if {$points eq {}} {
        error "no registers under $prefix"
    }
    return $points
}

set clusters {}

# register block
lappend clusters [list register_block {*}[mean_point [register_points u_reg_block.]] none]

# lane array quarters, from the lane registers' slots
set points [register_points u_lane_rotator.lane_q]
set xs [lmap point $points {lindex $point 0}]
set ys [lmap point $points {lindex $point 1}]
set array_lx [tcl::mathfunc::min {*}$xs]
set array_ux [tcl::mathfunc::max {*}$xs]
set array_y  [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
lappend clusters [list lane_array_west [expr {$array_lx + ($array_ux - $array_lx) / 4}] $array_y none]
lappend clusters [list lane_array_east [expr {$array_lx + 3 * ($array_ux - $array_lx) / 4}] $array_y none]

# macro channels: the middle between a macro that faces east and the next
# one, which faces west, the second of five from the west in the lower tier
# and the fourth in the upper tier
set tiers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend tiers [$box yMin] [list [$box xMin] [$box xMax] [$inst getOrient] [$box yMax]]
    }
}
set levels [lsort -integer [dict keys $tiers]]
set channel_names {west_channel east_channel}
foreach level $levels name $channel_names index {1 3} {
    set banks_of_tier [lsort -integer -index 0 [dict get $tiers $level]]
    set found {}
    foreach left [lrange $banks_of_tier 0 end-1] right [lrange $banks_of_tier 1 end] {
        if {[lindex $left 2] in {MY R180} && [lindex $right 2] in {R0 MX}} {
            lappend found [expr {([lindex $left 1] + [lindex $right 0]) / 2.0 / $dbu}]
        }
    }
    if {[llength $found] != 5} {
        error "tier at [expr {$level / double($dbu)}] um has [llength $found] channels, not 5"
    }
    set y [expr {($level + [lindex [lindex $banks_of_tier 0] 3]) / 2.0 / $dbu}]
    lappend clusters [list $name [lindex $found $index] $y none]
}

# datapath regions
foreach unit {row_filter plane_accumulator normalizer output_queue} {
    set region [$block findRegion u_${unit}_region]
    if {$region eq "NULL"} {
        error "no region for u_$unit"
    }
    set box [lindex [$region getBoundaries] 0]
    lappend clusters [list $unit [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] u_${unit}_region]
}

# The sequencer's registers spread along the probe edge, under the array
# and into the channels, so its two clusters stand where they reach the
# most of its registers that the other clusters leave out, within 15 um.
# The stage fails if all clusters together reach fewer than 75 % of them.
set reach   15.0
set covered 75.0

proc within_reach {point centres} {
    foreach centre $centres {
        if {hypot([lindex $point 0] - [lindex $centre 0], [lindex $point 1] - [lindex $centre 1]) <= $::reach} {
            return 1
        }
    }
    return 0
}

proc best_centre {points} {
    set best  {}
    set most -1
    foreach candidate $points {
        set count 0
        foreach point $points {
            incr count [within_reach $point [list $candidate]]
        }
        if {$count > $most} {
            set most $count
            set best $candidate
        }
    }
    return $best
}

proc uncovered {points centres} {
    set left {}
    foreach point $points {
        if {![within_reach $point $centres]} {
            lappend left $point
        }
    }
    return $left
}

set centres [lmap cluster $clusters {lrange $cluster 1 2}]
set points  [register_points u_assembly_sequencer.]
set first   [best_centre [uncovered $points $centres]]
lappend centres $first
set second  [best_centre [uncovered $points $centres]]
lappend centres $second
lappend clusters [list sequencer_first  {*}$first none]
lappend clusters [list sequencer_second {*}$second none]

foreach unit {u_assembly_sequencer u_reg_block} {
    set points [register_points $unit.]
    set near   [expr {[llength $points] - [llength [uncovered $points $centres]]}]
    set share  [expr {100.0 * $near / [llength $points]}]
    puts [format "%-24s %d of %d registers within %.0f um of a cluster (%.1f %%)" \
        $unit $near [llength $points] $reach $share]
    if {$share < $covered} {
        error [format "clusters reach %.1f %% of the registers of %s, under %.0f %%" $share $unit $covered]
    }
}

puts [format "%-20s %8s %8s  %s" Cluster "x um" "y um" Region]
foreach cluster $clusters {
    puts [format "%-20s %8.1f %8.1f  %s" {*}$cluster]
}
set spare_clusters $clusters

set spares {}
foreach cluster $spare_clusters {
    lassign $cluster name x y region_name
    set group NULL
    if {$region_name ne "none"} {
        set group [lindex [[$block findRegion $region_name] getGroups] 0]
    }
    set tie [odb::dbInst_create $block [master_of TIELOx1_ASAP7_75t_L] spare_${name}_tie]
    set tie_net [odb::dbNet_create $block spare_${name}_tie_net]
    [$tie findITerm L] connect $tie_net
    set members [list $tie]
    set index 0
    foreach master $spare_mix {
        set inst [odb::dbInst_create $block [master_of $master] [format spare_%s_%02d $name $index]]
        foreach term [$inst getITerms] {
            if {[$term isInputSignal]} {
                $term connect $tie_net
            }
        }
        lappend members $inst
        incr index
    }
    foreach inst $members {
        place_at $inst $x $y
        if {![string match DFF* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
        }
        if {$group ne "NULL"} {
            $group addInst $inst
        }
        lappend spares $inst
    }
    $tie_net setDoNotTouch 1
}
puts [format "Spare cells      %d" [llength $spares]]

# ----------------------------------------------------------------------------
# Revision ties
# ----------------------------------------------------------------------------

# The tie cell that a revision bit does not use starts on its partner, so
# that a later revision is a change of metal alone.
proc revision_pair {bit} {
    set high [$::block findInst [odb_name "u_reg_block.g_revision\[$bit\].u_tie.u_high"]]
    set low  [$::block findInst [odb_name "u_reg_block.g_revision\[$bit\].u_tie.u_low"]]
    if {$high eq "NULL" || $low eq "NULL"} {
        error "revision bit $bit lacks a tie cell"
    }
    return [list $high $low]
}

proc drives_a_gate {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
            return [expr {[llength [[$term getNet] getITerms]] > 1}]
        }
    }
    return 0
}

for {set bit 0} {$bit < 16} {incr bit} {
    lassign [revision_pair $bit] high low
    if {[drives_a_gate $high] == [drives_a_gate $low]} {
        error "revision bit $bit must drive its gates from exactly one tie cell"
    }
    set used   [expr {[drives_a_gate $high] ? $high : $low}]
    set unused [expr {$used eq $high ? $low : $high}]
    lassign [$used getLocation] x y
    place_at $unused [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
    $high setDoNotTouch 1
    $low setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

detailed_placement
check_placement
global_connect

set partner_limit 5.0
set farthest 0.0
for {set bit 0} {$bit < 16} {incr bit} {
    lassign [revision_pair $bit] high low
    lassign [$high getLocation] x1 y1
    lassign [$low getLocation] x2 y2
    set farthest [expr {max($farthest, (abs($x1 - $x2) + abs($y1 - $y2)) / double($dbu))}]
}
puts [format "Revision ties    the two cells of a bit at most %.2f um apart" $farthest]
if {$farthest > $partner_limit} {
    error "revision tie cells stand up to $farthest um apart, over $partner_limit um"
}

set listing [open $report_dir/spares.txt w]
foreach inst $spares {
    lassign [$inst getLocation] x y
    puts $listing [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
close $listing

save_stage spares
puts "Spares took [stage_time $start]"
