# ============================================================================
# finish.tcl    Filler, checks and final database, DEF and netlist
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
set start [clock milliseconds]

open_clocked_stage eco

set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Filler
# ----------------------------------------------------------------------------

# Decap cells placed after routing can break spacing to the wires above
# them, so the rows get plain fillers.
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
filler_placement $filler_cells
global_connect

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_placement -verbose

# Every row is filled from end to end, so the rows hold as much cell area
# as they have sites.
set site_area 0
foreach row [$block getRows] {
    set site_area [expr {$site_area + [[$row getBBox] getDX] * double([[$row getBBox] getDY])}]
}
set cell_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
    }
}
if {abs($site_area - $cell_area) > 1.0} {
    error [format "rows hold %.3f um2 of sites and %.3f um2 of cells" \
        [expr {$site_area * 1e-6}] [expr {$cell_area * 1e-6}]]
}

set wiring_faults [check_wiring]
detailed_route -check_only -output_drc $report_dir/finish_drc.rpt
set violations    [detailed_route_num_drvs]
puts "Wiring faults    $wiring_faults"
puts "Router violations $violations"
if {$wiring_faults > 0 || $violations > 0} {
    error "the final layout has $wiring_faults wiring faults and $violations router violations"
}

# ----------------------------------------------------------------------------
# Final files
# ----------------------------------------------------------------------------

save_stage final
write_verilog -remove_cells [concat $filler_cells TAPCELL_ASAP7_75t_L] $build_dir/final.v

report_design_area
puts [format "Instances        %d" [llength [$block getInsts]]]

puts "Finish took [stage_time $start]"
