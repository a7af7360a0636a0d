# ============================================================================
# finish.tcl    Checks and final files of release 1.4
# ============================================================================

source [file join [file dirname [info script]] .. 1.3 setup.tcl]
set start [clock milliseconds]

open_change_database $build_dir/eco_supply.odb

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Grid and routing
# ----------------------------------------------------------------------------

foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} {
        error "$net grid is not connected"
    }
}

# The new straps lie over signal wires of the start on lower layers only,
# so the router's own check over the whole die must find nothing.
detailed_route -check_only -output_drc $report_dir/finish_drc.rpt
set violations [detailed_route_num_drvs]
puts "Router violations $violations"
if {$violations > 0} {
    error "the final layout has $violations router violations"
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

extract_both_corners $build_dir/finish.spef
foreach corner {slow fast} {
    puts "Corner $corner"
    report_checks -path_delay max -corner $corner -format end -group_path_count 5
    report_checks -path_delay min -corner $corner -format end -group_path_count 5
}
report_checks -path_delay max -fields {slew capacitance fanout} -digits 1 > $report_dir/finish_setup.rpt
report_checks -path_delay min -corner fast -fields {slew capacitance fanout} -digits 1 > $report_dir/finish_hold.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Final files
# ----------------------------------------------------------------------------

save_stage final
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
                  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
write_verilog -remove_cells [concat $filler_cells TAPCELL_ASAP7_75t_L] $build_dir/final.v

report_design_area
puts [format "Instances        %d" [llength [$block getInsts]]]
puts "Finish took [stage_time $start]"
