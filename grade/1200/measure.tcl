# ============================================================================
# measure.tcl    Failing endpoints of a database by class
# ============================================================================

source flow/setup.tcl
source flow/report_libraries.tcl
set start [clock milliseconds]

set database $::env(MEASURE_DATABASE)
set spef     $::env(MEASURE_SPEF)
set sdc      $::env(MEASURE_SDC)
set corner   $::env(MEASURE_CORNER)
set mode     $::env(MEASURE_MODE)
set out      $::env(MEASURE_OUT)

# Endpoints under this slack are listed beside the failing ones.
set margin 30.0

# ----------------------------------------------------------------------------
# One corner a session, as at sign-off
# ----------------------------------------------------------------------------

set files [expr {$corner eq "SS" ? $liberty_files : $fast_liberty_files}]
foreach file $files {
    if {[file exists $file]} {
        read_liberty $file
    }
}
read_db $database
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) 1
set_cmd_units -time ps -capacitance fF
read_sdc $sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
read_spef $spef

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

# The instance or port that starts or ends a path
proc owner {pin} {
    set name [get_full_name $pin]
    if {[llength [get_ports -quiet $name]]} {
        return [list port $name]
    }
    return [list inst [get_full_name [get_cells -of_objects $pin]]]
}

proc classify {from to} {
    lassign $from from_kind from_name
    lassign $to to_kind to_name
    if {$from_kind eq "port"} {
        switch -glob -- $from_name {
            probe_* - fill_* { return "probe and fill inputs" }
            axi_* - aresetn  { return "AXI ports and aresetn" }
            rst_n            { return "core reset" }
            scan_*           { return "scan" }
            sample_*         { return "sample outputs" }
        }
    }
    if {$to_kind eq "port"} {
        switch -glob -- $to_name {
            sample_*                  { return "sample outputs" }
            axi_*                     { return "AXI ports and aresetn" }
            probe_ready - fill_ready  { return "probe and fill inputs" }
            scan_*                    { return "scan" }
        }
    }
    switch -glob -- $from_name {
        u_reg_block.* { return "register block" }
        u_assembly_sequencer.* - u_probe_queue.* { return "sequencer" }
        u_fill_writer.* { return "fill writer and bank inputs" }
    }
    switch -glob -- $to_name {
        u_reg_block.* { return "register block" }
        u_assembly_sequencer.* - u_probe_queue.* { return "sequencer" }
        u_fill_writer.* - u_staging_buffer.* { return "fill writer and bank inputs" }
        u_lane_rotator.* { return "lane rotator" }
        u_row_filter.* { return "row filter" }
        u_plane_accumulator.* { return "plane accumulator" }
        u_normalizer.* - u_output_queue.* { return "normalizer" }
    }
    return "other"
}

proc location {pin} {
    lassign [owner $pin] kind name
    set block [ord::get_db_block]
    if {$kind eq "port"} {
        set bterm [$block findBTerm $name]
        set box [lindex [$bterm getBPins] 0]
        set box [lindex [$box getBoxes] 0]
        return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
    }
    set inst [$block findInst $name]
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

# Clock arrival at a register's clock pin, or nothing for a port
proc clock_pin_arrival {pin which} {
    lassign [owner $pin] owner_kind name
    if {$owner_kind eq "port"} {
        return ""
    }
    foreach clock_pin [get_pins -quiet -of_objects [get_cells $name]] {
        if {[get_property $clock_pin is_clock]} {
            with_output_to_variable text [list report_arrival -digits 3 $clock_pin]
            if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
                return [expr {$which eq "late" ? $late : $early}]
            }
        }
    }
    return ""
}

# Depth, fanout, flavors and distance of one path
proc describe {path kind} {
    set cells {}
    set fanout 0
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[llength [get_ports -quiet [get_full_name $pin]]]} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        if {[lsearch -exact $cells $name] < 0} {
            lappend cells $name
        }
        if {[get_property $pin direction] eq "output"} {
            set net [get_nets -quiet -of_objects $pin]
            if {[llength $net]} {
                set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                set fanout [expr {max($fanout, $loads)}]
            }
        }
    }
    set flavors [dict create L 0 SL 0 R 0]
    foreach name $cells {
        if {[regexp {_ASAP7_75t_(SL|L|R)$} [get_property [get_cells $name] ref_name] -> flavor]} {
            dict incr flavors $flavor
        }
    }
    set from [get_property $path startpoint]
    set to   [get_property $path endpoint]
    lassign [location $from] x0 y0
    lassign [location $to] x1 y1
    set launch  [clock_pin_arrival $from [expr {$kind eq "max" ? "late" : "early"}]]
    set capture [clock_pin_arrival $to [expr {$kind eq "max" ? "early" : "late"}]]
    set skew [expr {$launch ne "" && $capture ne "" ? [format %.1f [expr {$capture - $launch}]] : "port"}]
    return [list depth [expr {[llength $cells] - 1}] fanout $fanout \
        lvt [dict get $flavors L] slvt [dict get $flavors SL] rvt [dict get $flavors R] \
        distance [format %.1f [expr {abs($x1 - $x0) + abs($y1 - $y0)}]] skew $skew]
}

# ----------------------------------------------------------------------------
# Failing endpoints, setup and hold
# ----------------------------------------------------------------------------

set report [open $out w]
puts $report "Failing endpoints of $database"
puts $report "Corner $corner, mode $mode, constraints $sdc, parasitics $spef"

foreach kind {max min} {
    set check [expr {$kind eq "max" ? "setup" : "hold"}]
    # The worst of the listed ends, or of one path a group where none is
    # under the margin
    set paths [find_timing_paths -path_delay $kind -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $margin -sort_by_slack]
    set listed [expr {[llength $paths] ? $paths : [find_timing_paths -path_delay $kind -group_path_count 1]}]
    set overall [tcl::mathfunc::min {*}[lmap path $listed {get_property $path slack}]]
    set classes [dict create]
    foreach path $paths {
        set class [classify [owner [get_property $path startpoint]] [owner [get_property $path endpoint]]]
        set slack [get_property $path slack]
        if {![dict exists $classes $class]} {
            dict set classes $class [dict create worst $slack count 0 near 0 tns 0.0 path $path]
        }
        dict with classes $class {
            incr near
            if {$slack < 0} {
                incr count
                set tns [expr {$tns + $slack}]
            }
        }
    }

    puts $report ""
    set failing [llength [lsearch -all -inline -not [lmap path $paths {expr {[get_property $path slack] < 0}}] 0]]
    puts $report [format "%s: worst slack %.1f ps, %d failing endpoints, %d under %.0f ps" \
        $check $overall $failing [llength $paths] $margin]
    puts $report [format "%-28s %9s %6s %6s %10s %6s %6s %5s %5s %5s %8s %7s  %s" \
        Class "WNS (ps)" Ends "Near" "TNS (ps)" Depth Fanout LVT SLVT RVT "Dist um" "Skew" "Worst path"]
    foreach class [lsort [dict keys $classes]] {
        set entry [dict get $classes $class]
        set path [dict get $entry path]
        set facts [describe $path $kind]
        puts $report [format "%-28s %9.1f %6d %6d %10.1f %6d %6d %5d %5d %5d %8s %7s  %s -> %s" \
            $class [dict get $entry worst] [dict get $entry count] [dict get $entry near] [dict get $entry tns] \
            [dict get $facts depth] [dict get $facts fanout] [dict get $facts lvt] [dict get $facts slvt] \
            [dict get $facts rvt] [dict get $facts distance] [dict get $facts skew] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    foreach class [lsort [dict keys $classes]] {
        set path [dict get $classes $class path]
        puts $report ""
        puts $report "Worst $check path of class $class"
        with_output_to_variable text [list report_checks -path_delay $kind -to [get_property $path endpoint] \
            -format full_clock_expanded -fields {fanout cap slew} -digits 1]
        puts $report $text
    }
}
close $report
puts "measure: $corner $mode done in [expr {([clock milliseconds] - $start) / 1000}] s"
