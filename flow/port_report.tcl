# ============================================================================
# port_report.tcl    Slack at each port group of the routed block
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report_libraries.tcl]
set start [clock milliseconds]

# One corner a session, with the sign-off parasitics where given
set corner   $::env(PORT_CORNER)
set stage    [expr {[info exists ::env(PORT_STAGE)] ? $::env(PORT_STAGE) : "final"}]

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
if {[info exists ::env(SPEF_DIR)] && $::env(SPEF_DIR) ne ""} {
    read_spef $::env(SPEF_DIR)/$corner.spef
} else {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
}

proc worst {kind args} {
    set paths [find_timing_paths -path_delay $kind {*}$args]
    if {$paths eq {}} {
        return "none"
    }
    return [format "%.1f" [get_property [lindex $paths 0] slack]]
}

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------

puts [format "Port slack at %s (ps)" $corner]
puts [format "%-28s %-4s %10s %10s" Ports Dir Setup Hold]
foreach {label pattern} {
    probe   probe_*    fill    fill_*     sample  sample_*   axi     axi_*
    rst_n   rst_n      aresetn aresetn    scan_en scan_en    scan    scan_*
} {
    set inputs  [get_ports -quiet -filter "direction == input" $pattern]
    set outputs [get_ports -quiet -filter "direction == output" $pattern]
    if {$pattern eq "scan_*"} {
        set inputs [get_ports -quiet scan_in*]
    }
    if {$inputs ne {}} {
        puts [format "%-28s %-4s %10s %10s" $pattern in \
            [worst max -from $inputs] [worst min -from $inputs]]
    }
    if {$outputs ne {}} {
        puts [format "%-28s %-4s %10s %10s" $pattern out \
            [worst max -to $outputs] [worst min -to $outputs]]
    }
}

puts "Port report took [stage_time $start]"
