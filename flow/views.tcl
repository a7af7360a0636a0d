# ============================================================================
# views.tcl    Hand-off views of the routed block, one corner
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
set start [clock milliseconds]

if {![info exists ::env(VIEW_CORNER)] || $::env(VIEW_CORNER) ni {SS TT FF}} {
    error "VIEW_CORNER must be SS, TT or FF"
}
set corner   $::env(VIEW_CORNER)
set database [expr {[info exists ::env(VIEW_DATABASE)] ? $::env(VIEW_DATABASE) : "$build_dir/final.odb"}]

# ----------------------------------------------------------------------------
# Libraries and database
# ----------------------------------------------------------------------------

# Only this corner's cells are loaded, because with several corners in one
# session every view gets the slow clock-to-output. The banks have a typical
# view only, which stands for all three corners.
define_corners $corner
foreach file $liberty_files {
    read_liberty -corner $corner [string map [list _SS_ _${corner}_] $file]
}
read_db $database

set design   yuv_sampler
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "build/views"}]
file mkdir $view_dir

# ----------------------------------------------------------------------------
# Abstract and netlist
# ----------------------------------------------------------------------------

# The abstract blocks every layer that the block uses over the whole die,
# and keeps the signal pins and the supply pins on M9.
# The netlist for timing leaves out the filler and tap cells, which have no
# timing view. The netlist with supplies keeps them for layout checks.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
    write_verilog -remove_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL
        FILLERxp5_ASAP7_75t_SL TAPCELL_ASAP7_75t_L} $view_dir/$design.v
    write_verilog -include_pwr_gnd $view_dir/$design.pg.v
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The timing model can count an input's driving cell into its arcs, the
# clock ports' too, and the top adds its own drivers. The views are
# therefore written from the functional constraints without
# set_driving_cell.
set source_file [open $sdc_file]
set lines [split [read $source_file] \n]
close $source_file
set kept    [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
set dropped [expr {[llength $lines] - [llength $kept]}]
if {$dropped == 0} {
    error "no set_driving_cell line to leave out of $sdc_file"
}
set view_sdc $build_dir/views_$corner.sdc
set sdc_out [open $view_sdc w]
puts -nonewline $sdc_out [join $kept \n]
close $sdc_out

# port budgets from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

set spef_file $view_dir/${design}_$corner.spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef_file
read_spef $spef_file

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

foreach clock {clk aclk} {
    lassign [arrival_spread [register_clock_pins $clock] $corner] least greatest mean
    puts [format "Insertion %-5s mean %6.1f ps, %6.1f to %6.1f ps" $clock $mean $least $greatest]
}
report_clock_latency
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

puts "Views ($corner) took [stage_time $start]"
