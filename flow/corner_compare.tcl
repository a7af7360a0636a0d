# ============================================================================
# corner_compare.tcl    Flow and sign-off slack, path by path
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report_libraries.tcl]
set start [clock milliseconds]

# Each corner is timed in a session of its own, once with the flow's own
# extraction and once with the sign-off parasitics of that corner.
set corner   $::env(COMPARE_CORNER)
set stage    [expr {[info exists ::env(COMPARE_STAGE)] ? $::env(COMPARE_STAGE) : "final"}]
set spef_dir $::env(SPEF_DIR)
set count    10

define_corners $corner
foreach file $liberty_files {
    read_liberty -corner $corner [string map [list _SS_ _${corner}_] $file]
}
read_db $build_dir/$stage.odb
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

proc worst_ends {kind count} {
    set ends {}
    foreach path [find_timing_paths -path_delay $kind -group_path_count $count -sort_by_slack] {
        lappend ends [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }
    return $ends
}

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
set flow_setup [worst_ends max $count]
set flow_hold  [worst_ends min $count]

read_spef $spef_dir/$corner.spef
set signoff_setup [worst_ends max $count]
set signoff_hold  [worst_ends min $count]

proc slack_at {pin kind} {
    set pins [get_pins -quiet $pin]
    if {$pins eq {}} {
        set pins [get_ports -quiet $pin]
    }
    set path [find_timing_paths -path_delay $kind -to $pins]
    return [get_property $path slack]
}

foreach {kind flow_ends signoff_ends} [list max $flow_setup $signoff_setup min $flow_hold $signoff_hold] {
    puts [format "%s %s, ten worst ends of each reading" $corner [expr {$kind eq "max" ? "setup" : "hold"}]]
    puts [format "%-64s %10s %10s" Endpoint "Sign-off" "Flow"]
    set rows {}
    foreach {pin slack} $signoff_ends {
        dict set rows $pin [list $slack {}]
    }
    foreach {pin slack} $flow_ends {
        if {[dict exists $rows $pin]} {
            dict set rows $pin [list [lindex [dict get $rows $pin] 0] $slack]
        } else {
            dict set rows $pin [list {} $slack]
        }
    }
    dict for {pin pair} $rows {
        lassign $pair signoff flow
        if {$signoff eq {}} {
            set signoff [slack_at $pin $kind]
        }
        puts [format "%-64s %10.1f %10s" $pin $signoff [expr {$flow eq {} ? "-" : [format %.1f $flow]}]]
    }
}

puts "Corner compare took [stage_time $start]"
