# ============================================================================
# route.tcl    Global route, repair and detailed route
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
set start [clock milliseconds]

open_clocked_stage clock_tree

set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

proc lap {label since} {
    puts [format "%-24s %s" $label [stage_time $since]]
    return [clock milliseconds]
}

# ----------------------------------------------------------------------------
# Bank pins
# ----------------------------------------------------------------------------

# The bank pins are entered on M4 from their channel. Left free, the router
# takes half of the banks' pins up to M5 at the pin edge, with stacked vias
# 0.144 um apart that break the cut spacing wherever no M5 track crosses the
# pins. A strip of M5 blockage over each pin edge stops that while routing.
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
# Global route
# ----------------------------------------------------------------------------

# Signals keep to M2 to M7, as the floorplan set them. A route with overflow
# stops the stage here.
set step [clock milliseconds]
global_route -congestion_report_file $report_dir/route_congestion.rpt -verbose
set step [lap "Global route" $step]

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -fields {slew capacitance fanout} -digits 1 \
    > $report_dir/route_global_setup.rpt

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

repair_design
repair_timing -setup
repair_timing -hold -hold_margin 6
detailed_placement
check_placement
global_connect
global_route -congestion_report_file $report_dir/route_congestion.rpt -verbose
estimate_parasitics -global_routing
set step [lap "Repair" $step]

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
report_checks -path_delay max -fields {slew capacitance fanout} -digits 1 \
    > $report_dir/route_repaired_setup.rpt

# Detailed routing is only worth its time on a route that nearly meets.
set setup_limit -9.0
set hold_limit  -5.0
set setup_slack [worst_slack -max]
set hold_slack  [worst_slack -min]
if {$setup_slack < $setup_limit || $hold_slack < $hold_limit} {
    error [format "global route misses by %.1f ps setup and %.1f ps hold, limits %.1f and %.1f" \
        $setup_slack $hold_slack $setup_limit $hold_limit]
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
set step [lap "Detailed route" $step]

# The pin-edge blockages only steer the router. Left in the database, they
# read as metal too near the bank grid straps.
foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] ne "NULL"
        && [[[$obstruction getBBox] getTechLayer] getName] eq "M5"} {
        odb::dbObstruction_destroy $obstruction
    }
}

# A route with violations is kept apart for a look, and stops the flow.
if {$violations > 0} {
    save_stage route_failed
    error "the router left $violations violations, see route_drc.rpt"
}
save_stage route

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
foreach corner {slow fast} {
    puts "Corner $corner"
    report_checks -path_delay max -corner $corner -format end -group_path_count 5
    report_checks -path_delay min -corner $corner -format end -group_path_count 5
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
report_checks -path_delay max -fields {slew capacitance fanout} -digits 1 > $report_dir/route_worst_setup.rpt
report_checks -path_delay min -corner fast -fields {slew capacitance fanout} -digits 1 \
    > $report_dir/route_worst_hold.rpt
report_design_area
puts "Router violations $violations"

puts "Route took [stage_time $start]"
