# ============================================================================
# reroute.tcl    Signal routing anew around the bank straps
# ============================================================================

source [file join [file dirname [info script]] .. 1.3 setup.tcl]
set start [clock milliseconds]

open_change_database $build_dir/eco_bank_straps.odb

set block [ord::get_db_block]

# Placement, netlist and clock tree stay as in 1.3. Every signal wire is
# taken out and routed again, since an incremental route around the new
# straps rerouted some 26,000 nets and left the router far from clean.
set cleared 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
}
puts [format "Signal nets      %d with their wires taken out" $cleared]

# ----------------------------------------------------------------------------
# Bank pins
# ----------------------------------------------------------------------------

# As in the layout's route stage, a strip of M5 blockage over each bank's
# pin edge keeps the router on M4 there.
set strip 0.072
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box  [$inst getBBox]
        set edge [microns [expr {[$inst getOrient] in {MY R180} ? [$box xMax] : [$box xMin]}]]
        create_obstruction -layer M5 -region [list [expr {$edge - $strip}] [microns [$box yMin]] \
            [expr {$edge + $strip}] [microns [$box yMax]]]
    }
}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# The layers of the layout's own route. The start database keeps the M2 to
# M4 of the release 1.2 change.
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -congestion_report_file $report_dir/reroute_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

detailed_route -output_drc $report_dir/reroute_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]

foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] ne "NULL"
        && [[[$obstruction getBBox] getTechLayer] getName] eq "M5"} {
        odb::dbObstruction_destroy $obstruction
    }
}
if {$violations > 0} {
    save_stage reroute_failed
    error "the router left $violations violations, see reroute_drc.rpt"
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

extract_both_corners $build_dir/reroute.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1

save_stage eco_reroute
puts "Reroute took [stage_time $start]"
