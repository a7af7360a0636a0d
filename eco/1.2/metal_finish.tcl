# ============================================================================
# metal_finish.tcl    Checks, timing and final files of the metal change
# ============================================================================

source [file join [file dirname [info script]] .. setup.tcl]
set start [clock milliseconds]

open_clocked_stage metal_patch

set block      [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Rows and routing
# ----------------------------------------------------------------------------

check_placement -verbose

detailed_route -check_only -output_drc $report_dir/metal_finish_drc.rpt
set violations [detailed_route_num_drvs]
puts "Router violations $violations"
if {$violations > 0} {
    error "the final layout has $violations router violations"
}

# ----------------------------------------------------------------------------
# Timing of the changed paths
# ----------------------------------------------------------------------------

# One extraction, read into each corner, as the sign-off timing reads it
set spef_file $build_dir/metal_finish.spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef_file
read_spef -corner slow $spef_file
read_spef -corner fast $spef_file

set read_ends [get_pins {u_reg_block.rdata_q*/D u_reg_block.rresp_q*/D}]
set status_starts [get_pins {u_probe_queue.count_q*/CLK u_assembly_sequencer.credit_count_q*/CLK
                             u_fill_writer.fill_valid_q*/CLK u_fill_writer.write_enable_q*/CLK}]

report_checks -path_delay max -corner slow -to $read_ends -digits 1 > $report_dir/metal_status_paths.rpt
report_checks -path_delay min -corner fast -to $read_ends -digits 1 >> $report_dir/metal_status_paths.rpt
report_checks -path_delay max -corner slow -from $status_starts -digits 1 >> $report_dir/metal_status_paths.rpt
report_checks -path_delay min -corner fast -from $status_starts -digits 1 >> $report_dir/metal_status_paths.rpt

puts "Read path and status sources, setup at SS and hold at FF"
report_checks -path_delay max -corner slow -to $read_ends -format end -group_path_count 3
report_checks -path_delay min -corner fast -to $read_ends -format end -group_path_count 3
report_checks -path_delay max -corner slow -from $status_starts -format end -group_path_count 5
report_checks -path_delay min -corner fast -from $status_starts -format end -group_path_count 5
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Final files
# ----------------------------------------------------------------------------

set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
save_stage final
write_verilog -remove_cells [concat $filler_cells TAPCELL_ASAP7_75t_L] $build_dir/final.v

puts [format "Instances        %d" [llength [$block getInsts]]]
puts "Finish took [stage_time $start]"
