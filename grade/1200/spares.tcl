# ============================================================================
# spares.tcl    Spare clusters and revision tie partners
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

# The clusters and the mix of release 1.1, at the same centres. Inputs go
# to the cluster's tie-low cell and outputs stay open. The flip-flops stay
# free of dont_touch, which would stop the tree builder.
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

# name, centre x and y in um, region or none
set spare_clusters {
    {register_block      20.0   8.0  none}
    {sequencer_west      22.0  36.0  none}
    {sequencer_north     22.0  56.0  none}
    {lane_array_west     52.0  14.0  none}
    {lane_array_east     84.0  18.0  none}
    {west_channel        52.0  70.0  none}
    {east_channel        82.0  50.0  none}
    {row_filter         122.0  18.0  u_row_filter_region}
    {plane_accumulator  122.0  47.0  u_plane_accumulator_region}
    {normalizer         122.0  68.0  u_normalizer_region}
    {output_queue       122.0  80.0  u_output_queue_region}
}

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
