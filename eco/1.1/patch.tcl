# ============================================================================
# patch.tcl    Functional patch and spare cells on the routed base
# ============================================================================

source [file join [file dirname [info script]] .. setup.tcl]
set start [clock milliseconds]

open_clocked_database $::env(BASE_DATABASE)

set db         [ord::get_db]
set block      [ord::get_db_block]
set dbu        [$block getDefUnits]
set report_dir $build_dir/reports
file mkdir $report_dir

proc lap {label since} {
    puts [format "%-24s %s" $label [stage_time $since]]
    return [clock milliseconds]
}

proc master_of {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} {
        error "no cell $name in the libraries"
    }
    return $master
}

proc output_terms {inst} {
    set terms {}
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
            lappend terms $term
        }
    }
    return $terms
}

proc load_count {net} {
    set count [llength [$net getBTerms]]
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc is_sequential {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [$master isSequential]
                  || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]}]
}

# ----------------------------------------------------------------------------
# Fillers
# ----------------------------------------------------------------------------

# The base's fillers are listed and taken out, so that new cells find free
# sites. The finish stage puts back every one that no new cell covers.
set filler_file [open $build_dir/base_fillers.txt w]
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
        set location [$inst getLocation]
        puts $filler_file [list [$inst getName] [[$inst getMaster] getName] \
            [lindex $location 0] [lindex $location 1] [$inst getOrient]]
    }
}
close $filler_file
remove_fillers

set base_names [dict create]
set base_file [open $build_dir/base_cells.txt w]
foreach inst [$block getInsts] {
    dict set base_names [$inst getName] 1
    puts $base_file [$inst getName]
}
close $base_file
puts [format "Base cells       %d" [dict size $base_names]]

global_route -start_incremental

# ----------------------------------------------------------------------------
# Changed cones
# ----------------------------------------------------------------------------

source $build_dir/cones.tcl

set registers [dict create]
foreach inst [$block getInsts] {
    if {[is_sequential $inst]} {
        dict set registers [lindex [split [$inst getName] \$] 0] $inst
    }
}

# The database escapes the brackets of instance names.
proc odb_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_register {name} {
    set name [odb_name $name]
    if {![dict exists $::registers $name]} {
        error "register $name of the new netlist is not in the base"
    }
    return [dict get $::registers $name]
}

proc new_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
    }
    return $net
}

# Each changed register's data pin leaves its old cone for the new one.
set old_nets {}
foreach target $eco_targets {
    lassign $target register pin reference
    set term [[find_register $register] findITerm $pin]
    set old_net [$term getNet]
    $term disconnect
    if {$old_net ne "NULL"} {
        lappend old_nets [$old_net getName]
    }
    $term connect [new_net [string range $reference 4 end]]
}

# Dead gates of the old cones go, back to registers and ports. Nets at the
# edge of what went are kept as the places where the new cones connect.
set removed_file [open $report_dir/eco_removed.txt w]
set removed 0
set old_inputs [dict create]
set queue $old_nets
while {[llength $queue] > 0} {
    set queue [lassign $queue name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [load_count $net] > 0} {
        continue
    }
    set drivers {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            lappend drivers [$term getInst]
        }
    }
    foreach inst $drivers {
        if {[is_sequential $inst] || [$inst isDoNotTouch]} {
            continue
        }
        set live 0
        foreach term [output_terms $inst] {
            if {[$term getNet] ne "NULL" && [load_count [$term getNet]] > 0} {
                set live 1
            }
        }
        if {$live} {
            continue
        }
        set inputs {}
        foreach term [$inst getITerms] {
            if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
                lappend inputs [$term getNet]
            }
        }
        puts $removed_file "[$inst getName] [[$inst getMaster] getName]"
        incr removed
        odb::dbInst_destroy $inst
        foreach input $inputs {
            dict incr old_inputs [$input getName]
            lappend queue [$input getName]
        }
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
close $removed_file

# Nets that lost pins keep no old wire: the router draws them again, so no
# stub is left where a removed gate's pin was.
set touched [dict create]
foreach name [dict keys $old_inputs] {
    dict set touched $name 1
}
foreach name $old_nets {
    dict set touched $name 1
}

# A cone input is a port or a register output. Where the base buffers it,
# the new gates join the copy that the old cone read, or else the first
# one after a port buffer.
proc buffer_copies {net} {
    set copies [list $net]
    set queue [list $net]
    while {[llength $queue] > 0} {
        set queue [lassign $queue current]
        foreach term [$current getITerms] {
            set inst [$term getInst]
            if {[$term isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                set output [lindex [output_terms $inst] 0]
                if {[$output getNet] ne "NULL" && [lsearch -exact $copies [$output getNet]] < 0} {
                    lappend copies [$output getNet]
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return $copies
}

proc resolve {reference} {
    set kind [lindex [split $reference :] 0]
    if {$kind eq "net"} {
        return [new_net [string range $reference 4 end]]
    }
    if {$kind eq "port"} {
        set bterm [$::block findBTerm [string range $reference 5 end]]
        if {$bterm eq "NULL"} {
            error "no port for $reference"
        }
        set root [$bterm getNet]
    } else {
        regexp {^reg:(.*):(\w+)$} $reference -> register pin
        set term [[find_register $register] findITerm $pin]
        set root [$term getNet]
        if {$root eq "NULL"} {
            set root [odb::dbNet_create $::block "eco11_[string map {. _ [ _ ] _} $register]_$pin"]
            $term connect $root
        }
    }
    set copies [buffer_copies $root]
    set best ""
    set best_count 0
    foreach copy $copies {
        if {[dict exists $::old_inputs [$copy getName]]
            && [dict get $::old_inputs [$copy getName]] > $best_count} {
            set best $copy
            set best_count [dict get $::old_inputs [$copy getName]]
        }
    }
    if {$best ne ""} {
        return $best
    }
    if {$kind eq "port" && [llength $copies] > 1} {
        return [lindex $copies 1]
    }
    return $root
}

set new_cells {}
foreach cell $eco_cells {
    lassign $cell name master
    set inst [odb::dbInst_create $block [master_of $master] [odb_name $name]]
    lappend new_cells $inst
}
foreach connection $eco_pins {
    lassign $connection name pin reference
    set inst [$block findInst [odb_name $name]]
    [$inst findITerm $pin] connect [resolve $reference]
}
foreach inst $new_cells {
    if {[string match *g_revision* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
    foreach term [$inst getITerms] {
        if {[$term getNet] ne "NULL"} {
            dict set touched [[$term getNet] getName] 1
        }
    }
}
puts [format "Patch            %d gates added, %d removed, %d registers reconnected" \
    [llength $new_cells] $removed [llength $eco_targets]]
set step [lap "Patch" $start]

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# One cluster beside each datapath region, the sequencer, the register block
# and the other units. Inputs go to the cluster's tie-low cell and outputs
# stay open. The mix builds a small fix: the library has no 2-to-1 mux, so
# AO22 with an inverter stands in for one.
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

proc place_at {inst x y} {
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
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
        $inst setDoNotTouch 1
        if {$group ne "NULL"} {
            $group addInst $inst
        }
        lappend spares $inst
    }
    $tie_net setDoNotTouch 1
}

puts [format "Spare cells      %d" [llength $spares]]

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------

# New gates start at the mean place of the placed cells on their nets, in a
# few rounds so that gates inside a cone follow their neighbours. Only new
# cells move: every base cell is locked while the rows are legalized.
proc neighbour_mean {inst placed} {
    set xs {}
    set ys {}
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 24} {
            continue
        }
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour ne $inst && [dict exists $placed [$neighbour getName]]} {
                lassign [dict get $placed [$neighbour getName]] x y
                lappend xs $x
                lappend ys $y
            }
        }
    }
    if {[llength $xs] == 0} {
        return {}
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] \
                 [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]]
}

set placed [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $base_names [$inst getName]]} {
        dict set placed [$inst getName] [$inst getLocation]
    }
}
set register_block_centre [list [expr {20.0 * $dbu}] [expr {8.0 * $dbu}]]
foreach round {1 2 3 4 5 6} {
    foreach inst $new_cells {
        set mean [neighbour_mean $inst $placed]
        if {$mean eq {}} {
            set mean $register_block_centre
        }
        dict set placed [$inst getName] $mean
    }
}
foreach inst $new_cells {
    lassign [dict get $placed [$inst getName]] x y
    place_at $inst [expr {$x / $dbu}] [expr {$y / $dbu}]
}
# The tie cell that a revision bit does not use starts on its partner.
proc revision_pair {bit} {
    set high [$::block findInst [odb_name "u_reg_block.g_revision\[$bit\].u_tie.u_high"]]
    set low  [$::block findInst [odb_name "u_reg_block.g_revision\[$bit\].u_tie.u_low"]]
    if {$high eq "NULL" || $low eq "NULL"} {
        error "revision bit $bit lacks a tie cell"
    }
    return [list $high $low]
}

proc is_open {inst} {
    set net [[lindex [output_terms $inst] 0] getNet]
    return [expr {$net eq "NULL" || [load_count $net] == 0}]
}

for {set bit 0} {$bit < 16} {incr bit} {
    lassign [revision_pair $bit] high low
    set unused [expr {[is_open $high] ? $high : $low}]
    set used   [expr {$unused eq $high ? $low : $high}]
    if {[is_open $used]} {
        error "neither tie cell of revision bit $bit drives a gate"
    }
    lassign [$used getLocation] x y
    place_at $unused [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
}

set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $base_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement
global_connect
set step [lap "Placement" $step]

# A metal-only change of a revision bit needs its two tie cells close.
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

# ----------------------------------------------------------------------------
# Incremental route
# ----------------------------------------------------------------------------

foreach inst $spares {
    foreach term [$inst getITerms] {
        if {[$term getNet] ne "NULL"} {
            dict set touched [[$term getNet] getName] 1
        }
    }
}
set cleared 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
}
puts [format "Touched nets     %d, %d of them with old wires cleared" [dict size $touched] $cleared]
set touched_file [open $report_dir/eco_touched_nets.txt w]
puts $touched_file [join [lsort [dict keys $touched]] \n]
close $touched_file

global_route -end_incremental
set step [lap "Global route" $step]

detailed_route -output_drc $report_dir/eco_patch_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
set step [lap "Detailed route" $step]

if {$violations > 0} {
    save_stage eco_patch_failed
    error "the router left $violations violations after the patch, see eco_patch_drc.rpt"
}
save_stage eco_patch

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set added_file [open $report_dir/eco_added.txt w]
foreach inst [concat $new_cells $spares] {
    lassign [$inst getLocation] x y
    puts $added_file [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
close $added_file

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {slow fast} {
    puts "Corner $corner"
    report_checks -path_delay max -corner $corner -format end -group_path_count 5
    report_checks -path_delay min -corner $corner -format end -group_path_count 5
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set read_ends [get_pins {u_reg_block.rdata_q*/D u_reg_block.rresp_q*/D}]
report_checks -path_delay max -corner slow -to $read_ends -digits 1 > $report_dir/eco_patch_read_path.rpt
report_checks -path_delay min -corner fast -to $read_ends -digits 1 >> $report_dir/eco_patch_read_path.rpt
report_checks -path_delay max -corner slow -from [get_ports aresetn] -to [all_outputs] -digits 1 \
    >> $report_dir/eco_patch_read_path.rpt
puts "Read path, setup at SS and hold at FF"
report_checks -path_delay max -corner slow -to $read_ends -format end -group_path_count 3
report_checks -path_delay min -corner fast -to $read_ends -format end -group_path_count 3
report_design_area
puts "Router violations $violations"
puts "Patch took [stage_time $start]"
