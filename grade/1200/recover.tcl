# ============================================================================
# recover.tcl    Hold padding and recovery of the 1.2 GHz grade
# ============================================================================

source eco/1.3/setup.tcl
set start [clock milliseconds]

open_change_database $build_dir/eco_unpad.odb

set db    [ord::get_db]
set block [ord::get_db_block]

extract_both_corners $build_dir/recover_input.spef

# The grade starts with ends under the floor, which the stage must not
# make worse by more than the loads of its delay cells (1 ps).
set setup_start [sta::worst_slack -max]
set setup_bound [expr {min($floor, $setup_start - 1.0)}]
puts "After the removal and the size changes"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

set base_names [dict create]
foreach inst [$block getInsts] {
    dict set base_names [$inst getName] 1
}

# The register moves of the previous stage may be taken back below.
set moves_file [open $build_dir/reports/register_moves.txt]
while {[gets $moves_file line] >= 0} {
    lassign [split $line " "] name old_master
    dict set moved $name $old_master
}
close $moves_file

global_route -start_incremental

# ----------------------------------------------------------------------------
# Hold padding
# ----------------------------------------------------------------------------

# Ends that miss the guard get RVT delay cells of the four sizes, so that
# an end that needs little takes a small cell. The 1 ps over the 6 ps guard
# covers the wires that the new cells bring, and the repair keeps 18 ps of
# setup for the same reason. Every other cell is held as it is.
set hold_margin  7.0
set setup_margin 18.0

set_dont_use [get_lib_cells *]
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]
# The repair would shift cells aside to make room, so the cells of the
# start are locked in place before it, not only before legalizing.
set held {}
set locked {}
foreach inst [$block getInsts] {
    if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
foreach inst $held {
    $inst setDoNotTouch 0
}
set_repair_cells

set padded 0
set added_file [open $report_dir/added_cells.txt w]
foreach inst [$block getInsts] {
    if {![dict exists $base_names [$inst getName]]} {
        puts $added_file "[$inst getName] [[$inst getMaster] getName]"
        incr padded
    }
}
close $added_file
puts [format "Hold padding     %d delay cells" $padded]

# Cells of the start keep their places; only the new delay cells are
# legalized.
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement
global_connect

global_route -end_incremental

set violations [route_changes $report_dir/recover_drc.rpt]
if {$violations > 0} {
    save_stage eco_recover_failed
    error "the router left $violations violations after the padding, see recover_drc.rpt"
}

# ----------------------------------------------------------------------------
# Data cells
# ----------------------------------------------------------------------------

# These moves follow the extracted wires of the padded layout.
extract_both_corners $build_dir/recover_routed.spef
move_flavor 0 SL L
move_flavor 0 L R

# A move can slow a path that does not pass the moved cell, through the
# load it puts on its driver, and the timer keeps each net's reduced wire
# model from the driver it was made for. Each round therefore reads the
# wires again, and every moved cell on a path under the floor goes back
# to its flavor, until none is left.
for {set round 1} {$round <= 10} {incr round} {
    read_spef -corner slow $build_dir/recover_routed.spef
    read_spef -corner fast $build_dir/recover_routed.spef
    set paths [find_timing_paths -path_delay max -slack_max $floor -group_path_count 1000 -endpoint_path_count 1]
    if {$paths eq {}} {
        break
    }
    set restored 0
    foreach path $paths {
        foreach point [get_property $path points] {
            set name [odb_name [get_full_name [get_cells -of_objects [get_property $point pin]]]]
            if {[dict exists $moved $name]} {
                [$block findInst $name] swapMaster [$db findMaster [dict get $moved $name]]
                dict unset moved $name
                incr restored
            }
        }
    }
    puts [format "Round %d          %d paths under the floor, %d cells put back" $round [llength $paths] $restored]
}

set moves_file [open $report_dir/vt_moves.txt w]
dict for {name old_master} $moved {
    puts $moves_file "$name $old_master [[[$block findInst $name] getMaster] getName]"
}
close $moves_file
puts [format "Threshold moves  %d cells in all" [dict size $moved]]

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# A slower flavor drives its load less well. Any slew, capacitance or
# fanout limit that fails after the moves fails the stage, and so does a
# setup path under the floor or a hold end under the guard.
with_output_to_variable limits {report_check_types -max_slew -max_capacitance -max_fanout -violators}
puts $limits
if {[regexp {VIOLATED} $limits]} {
    error "the moves broke a slew, capacitance or fanout limit"
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set setup_worst [sta::worst_slack -max]
set hold_worst  [sta::worst_slack -min]
if {$setup_worst < $setup_bound || $hold_worst < 6.0} {
    report_checks -path_delay max -slack_max $setup_bound -group_path_count 5 -fields {slew capacitance} -digits 1
    save_stage eco_recover_failed
    error [format "setup %.1f ps or hold %.1f ps misses %.1f ps or the guard" $setup_worst $hold_worst $setup_bound]
}
save_stage eco_recover

puts "Recover took [stage_time $start]"
