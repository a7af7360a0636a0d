# ============================================================================
# finish.tcl    Fillers, checks and final files of release 1.3
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
set start [clock milliseconds]

open_change_database $build_dir/eco_recover.odb

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Fillers
# ----------------------------------------------------------------------------

# Each start filler that no cell covers goes back under its own name. The
# sites of removed cells, and those left by a new cell, get new fillers.
set covered [dict create]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend covered [$box yMin] [list [$box xMin] [$box xMax]]
}

set restored 0
set replaced_file [open $report_dir/replaced_fillers.txt w]
set filler_file [open $build_dir/base_fillers.txt]
while {[gets $filler_file line] >= 0} {
    lassign $line name master_name x y orient
    set master [$db findMaster $master_name]
    set x_max [expr {$x + [$master getWidth]}]
    set hit 0
    if {[dict exists $covered $y]} {
        foreach span [dict get $covered $y] {
            if {[lindex $span 0] < $x_max && [lindex $span 1] > $x} {
                set hit 1
                break
            }
        }
    }
    if {$hit} {
        puts $replaced_file "$name $master_name"
        continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
}
close $filler_file
close $replaced_file

set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
                  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
filler_placement -prefix ECO13_FILLER_ $filler_cells
global_connect
puts [format "Start fillers    %d put back" $restored]

# ----------------------------------------------------------------------------
# Rows and routing
# ----------------------------------------------------------------------------

check_placement -verbose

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
write_verilog -remove_cells [concat $filler_cells TAPCELL_ASAP7_75t_L] $build_dir/final.v

report_design_area
puts [format "Instances        %d" [llength [$block getInsts]]]
puts "Finish took [stage_time $start]"
