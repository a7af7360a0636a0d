# ============================================================================
# place.tcl    Timing-driven placement, repair and legalization
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
set start [clock milliseconds]

open_stage scan

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set report_dir $build_dir/reports
file mkdir $report_dir

proc lap {label since} {
    puts [format "%-24s %s" $label [stage_time $since]]
    return [clock milliseconds]
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# Each write-mask pin gets its own tie cell beside it, rather than one
# tie whose net crosses the bank row. The revision tie cells keep their
# names and nets, which a later revision rewires.
set step [clock milliseconds]
foreach inst [$block getInsts] {
    if {[string match *.u_tie.u_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
repair_tie_fanout -separation 0.5
buffer_ports
global_placement -timing_driven -routability_driven -density 0.65
set step [lap "Global placement" $step]

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
set step [lap "Repair" $step]

detailed_placement
improve_placement
check_placement -verbose
global_connect
set step [lap "Detailed placement" $step]

# supplies in one piece
foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} {
        error "supply $net is not in one piece"
    }
}

save_stage place
write_verilog $build_dir/place.v

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement

report_design_area
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -group_path_count 10 -format end > $report_dir/place_worst_ends.rpt
report_checks -path_delay max -fields {capacitance slew fanout} -digits 1 \
    > $report_dir/place_worst_path.rpt
report_failing_paths -format tsv -max_count 10 -file $report_dir/place_failing.tsv
report_checks -path_delay max -group_path_count 10 -format end

# Lane register slots
set slots [open $build_dir/slice_slots.txt]
set lanes 0
set near  0
set worst 0.0
while {[gets $slots line] >= 0} {
    if {[string match #* $line]} {
        continue
    }
    lassign $line name slot_x slot_y
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "slot register $name is gone"
    }
    lassign [$inst getLocation] x y
    set distance [expr {hypot($x / double($dbu) - $slot_x, $y / double($dbu) - $slot_y)}]
    set worst [expr {max($worst, $distance)}]
    incr lanes
    incr near [expr {$distance <= 2.0}]
}
close $slots
puts [format "Slice registers  %d of %d within 2 um of their slot (%.1f %%), worst %.2f um" \
    $near $lanes [expr {100.0 * $near / $lanes}] $worst]

# Hold with ideal clocks, and the rotator's read data wires by half
# perimeter
report_worst_slack -min -digits 1
set longest 0.0
set longest_net ""
set total 0.0
set count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![string match rdata_out* [[$iterm getMTerm] getName]]} {
            continue
        }
        set xs {}
        set ys {}
        foreach load [$net getITerms] {
            lassign [$load getAvgXY] found x y
            if {$found} {
                lappend xs $x
                lappend ys $y
            }
        }
        set length [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
            + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
        set total [expr {$total + $length}]
        incr count
        if {$length > $longest} {
            set longest $length
            set longest_net [$net getName]
        }
    }
}
puts [format "Read data wires  %d, mean %.1f um, longest %.1f um (%s)" \
    $count [expr {$total / $count}] $longest $longest_net]

# Congestion from a global route, not kept in the database
set step [clock milliseconds]
if {![check_routability -report_file $report_dir/place_routability.rpt]} {
    puts "Routability      the placement will not route clean, see place_routability.rpt"
}
global_route -allow_congestion -verbose
set step [lap "Global route" $step]

puts "Place took [stage_time $start]"
