# ============================================================================
# crossing_report.tcl    Slack of the paths between clk and aclk
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report_libraries.tcl]
set start [clock milliseconds]

# One corner and one mode a session, with the sign-off parasitics where given
set corner    $::env(CROSSING_CORNER)
set mode      $::env(CROSSING_MODE)
set sdc_files $::env(CROSSING_SDC)
set stage     [expr {[info exists ::env(CROSSING_STAGE)] ? $::env(CROSSING_STAGE) : "final"}]

define_corners $corner
foreach file $liberty_files {
    read_liberty -corner $corner [string map [list _SS_ _${corner}_] $file]
}
read_db $build_dir/$stage.odb
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) 1
foreach file $sdc_files {
    read_sdc $file
}
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
if {[info exists ::env(SPEF_DIR)] && $::env(SPEF_DIR) ne ""} {
    read_spef $::env(SPEF_DIR)/$corner.spef
} else {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
}

# ----------------------------------------------------------------------------
# Worst path of each direction
# ----------------------------------------------------------------------------

# Endpoints are counted from the paths that the timer groups by endpoint,
# so a count of 0 means that no path crosses in that direction. The
# endpoints are also counted by register group, indices taken out.
proc crossing {kind launch capture} {
    set paths [find_timing_paths -path_delay $kind -from [get_clocks $launch] -to [get_clocks $capture] \
        -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {$paths eq {}} {
        return [list none 0 - {}]
    }
    set groups [dict create]
    foreach path $paths {
        set name [get_full_name [get_property $path endpoint]]
        regsub -all {\[[0-9]+\]} $name {[*]} name
        regsub {\$_[A-Z0-9_]+_/} $name {/} name
        dict incr groups $name
    }
    set worst [lindex $paths 0]
    set end   [get_full_name [get_property $worst endpoint]]
    return [list [format "%.1f" [get_property $worst slack]] [llength $paths] $end $groups]
}

puts [format "Crossings at %s, %s mode (ps), constraints %s" $corner $mode [join $sdc_files ", "]]
puts [format "%-12s %-5s %10s %10s  %s" Direction Check Slack Endpoints "Worst endpoint"]
set all_groups [dict create]
foreach {launch capture} {clk aclk aclk clk} {
    foreach {kind label} {max setup min hold} {
        lassign [crossing $kind $launch $capture] slack count end groups
        puts [format "%-12s %-5s %10s %10s  %s" "$launch>$capture" $label $slack $count $end]
        dict set all_groups "$launch>$capture" $groups
    }
}

puts "Endpoint groups of the hold paths"
dict for {direction groups} $all_groups {
    dict for {name count} $groups {
        puts [format "%-12s %5d  %s" $direction $count $name]
    }
}

# Arrival at the first cell behind each clock pin, after the driving cell
# of the constraints and the pin's wire, rising edge, early and late. The
# timer gives the port itself no delay of the driving cell.
puts "Clock arrivals behind the pins (ps)"
foreach clock {clk aclk} {
    set loads [get_pins -of_objects [get_nets -of_objects [get_ports $clock]] -filter "direction == input"]
    if {[llength $loads] != 1} {
        error "the $clock pin drives [llength $loads] cells, not one"
    }
    with_output_to_variable text [list report_arrival -digits 2 $loads]
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising arrival at [get_full_name $loads]"
    }
    puts [format "%-5s %-24s early %6.2f late %6.2f" $clock [get_full_name $loads] $early $late]
}
puts "Crossing report took [stage_time $start]"
