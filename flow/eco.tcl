# ============================================================================
# eco.tcl    Timing ECO on the routed database
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
set start [clock milliseconds]

open_clocked_stage route

set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

proc lap {label since} {
    puts [format "%-24s %s" $label [stage_time $since]]
    return [clock milliseconds]
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# The routed wires are extracted once and read back for each corner, so
# both corners time the same parasitics, as sign-off does with its own
# extraction (one rule set on this kit).
set step [clock milliseconds]
set spef_file $build_dir/eco_input.spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef_file
read_spef -corner slow $spef_file
read_spef -corner fast $spef_file
set step [lap "Extraction" $step]

puts "Before the ECO"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Hold is kept 8 ps clear at FF on the routed wires, which leaves 6 ps for
# flat timing at the top. Cells already placed keep their place; only new
# and resized cells move.
set setup_margin 0
set hold_margin  8
set cells_before [llength [$block getInsts]]
set fixed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend fixed $inst
    }
}

global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
set added [expr {[llength [$block getInsts]] - $cells_before}]

foreach inst $fixed {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst $fixed {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement
global_connect

# The routes that the edits touched are updated, and the detailed router
# goes on from the wires that are left.
global_route -end_incremental
set step [lap "Repair" $step]
puts [format "ECO cells        %d added" $added]

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
set step [lap "Detailed route" $step]

if {$violations > 0} {
    save_stage eco_failed
    error "the router left $violations violations after the ECO, see eco_drc.rpt"
}
save_stage eco

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef_file
read_spef -corner slow $spef_file
read_spef -corner fast $spef_file

puts "After the ECO"
foreach corner {slow fast} {
    puts "Corner $corner"
    report_checks -path_delay max -corner $corner -format end -group_path_count 5
    report_checks -path_delay min -corner $corner -format end -group_path_count 5
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
report_checks -path_delay max -fields {slew capacitance fanout} -digits 1 > $report_dir/eco_worst_setup.rpt
report_checks -path_delay min -corner fast -fields {slew capacitance fanout} -digits 1 \
    > $report_dir/eco_worst_hold.rpt
report_design_area
puts "Router violations $violations"

puts "ECO took [stage_time $start]"
