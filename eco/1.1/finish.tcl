# ============================================================================
# finish.tcl    Fillers back, checks and final files of the change
# ============================================================================

source [file join [file dirname [info script]] .. setup.tcl]
set start [clock milliseconds]

open_clocked_stage eco_repair

set db         [ord::get_db]
set block      [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Fillers
# ----------------------------------------------------------------------------

# Each base filler that no new cell covers goes back under its own name, so
# that the base placement stands unchanged. The gaps left get new fillers.
set base_names [dict create]
set base_file [open $build_dir/base_cells.txt]
foreach name [split [string trim [read $base_file]] \n] {
    dict set base_names $name 1
}
close $base_file

set covered [dict create]
foreach inst [$block getInsts] {
    if {![dict exists $base_names [$inst getName]]} {
        set box [$inst getBBox]
        dict lappend covered [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

set restored 0
set replaced_file [open $report_dir/eco_replaced_fillers.txt w]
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

set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
filler_placement -prefix ECO_FILLER_ $filler_cells
global_connect
puts [format "Base fillers     %d put back" $restored]

# ----------------------------------------------------------------------------
# Checks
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

set wiring_faults [check_wiring]
detailed_route -check_only -output_drc $report_dir/eco_finish_drc.rpt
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
