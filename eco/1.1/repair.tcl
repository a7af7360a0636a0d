# ============================================================================
# repair.tcl    Timing repair of the patched layout
# ============================================================================

source [file join [file dirname [info script]] .. setup.tcl]
set start [clock milliseconds]

open_clocked_stage eco_patch

set block      [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

proc lap {label since} {
    puts [format "%-24s %s" $label [stage_time $since]]
    return [clock milliseconds]
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

set step [clock milliseconds]
set spef_file $build_dir/eco_repair_input.spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef_file
read_spef -corner slow $spef_file
read_spef -corner fast $spef_file
set step [lap "Extraction" $step]

puts "Before the repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Every base cell stays where it is and as it is, and so do the gates of
# the new cones, so that no gate folds a revision tie away. The repair may
# only add buffers. Hold keeps the 8 ps of release 1.0 at FF.
set base_names [dict create]
set base_file [open $build_dir/base_cells.txt]
foreach name [split [string trim [read $base_file]] \n] {
    dict set base_names $name 1
}
close $base_file

set held {}
set locked {}
foreach inst [$block getInsts] {
    if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
    if {[dict exists $base_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set cells_before [llength [$block getInsts]]

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 8
set added [expr {[llength [$block getInsts]] - $cells_before}]

detailed_placement
foreach inst $held {
    $inst setDoNotTouch 0
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement
global_connect

global_route -end_incremental
set step [lap "Repair" $step]
puts [format "Repair cells     %d added" $added]

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -output_drc $report_dir/eco_repair_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
set step [lap "Detailed route" $step]

if {$violations > 0} {
    save_stage eco_repair_failed
    error "the router left $violations violations after the repair, see eco_repair_drc.rpt"
}
save_stage eco_repair

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef_file
read_spef -corner slow $spef_file
read_spef -corner fast $spef_file

puts "After the repair"
foreach corner {slow fast} {
    puts "Corner $corner"
    report_checks -path_delay max -corner $corner -format end -group_path_count 5
    report_checks -path_delay min -corner $corner -format end -group_path_count 5
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
report_checks -path_delay max -fields {slew capacitance fanout} -digits 1 > $report_dir/eco_repair_setup.rpt
report_checks -path_delay min -corner fast -fields {slew capacitance fanout} -digits 1 \
    > $report_dir/eco_repair_hold.rpt
report_design_area
puts "Router violations $violations"

puts "Repair took [stage_time $start]"
