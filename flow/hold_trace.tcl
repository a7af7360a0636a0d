# ============================================================================
# hold_trace.tcl    Hold of the bank inputs at one stage
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report_libraries.tcl]
set start [clock milliseconds]

set stage    [expr {[info exists ::env(TRACE_STAGE)] ? $::env(TRACE_STAGE) : "final"}]
set spef_dir [expr {[info exists ::env(SPEF_DIR)] ? $::env(SPEF_DIR) : ""}]
set remove   [expr {[info exists ::env(TRACE_REMOVE)] && $::env(TRACE_REMOVE) eq "1"}]
if {$spef_dir ne ""} {
    set wires signoff
} else {
    set wires [expr {[info exists ::env(TRACE_WIRES)] ? $::env(TRACE_WIRES) : "extraction"}]
}
if {$wires ni {signoff placement extraction}} {
    error "TRACE_WIRES must be placement or extraction, not $wires"
}

# The chains can only be taken out where the wires are estimated anew
# afterwards, since extracted or sign-off wires belong to the old nets.
if {$remove && $wires ne "placement"} {
    error "TRACE_REMOVE needs TRACE_WIRES=placement"
}

set trace_dir [expr {[info exists ::env(TRACE_DIR)] ? $::env(TRACE_DIR) : "build/hold_trace"}]
set label     [expr {[info exists ::env(TRACE_LABEL)] ? $::env(TRACE_LABEL) : "[string map {/ _} $stage]_$wires"}]
file mkdir $trace_dir

open_clocked_stage $stage
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Hold chains
# ----------------------------------------------------------------------------

proc is_hold_cell {inst} {
    return [regexp {^(hold|eco_hold_)[0-9]+$} [$inst getName]]
}

proc signal_net {inst output} {
    foreach iterm [$inst getITerms] {
        if {$output ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc net_driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc timing_pin {iterm} {
    return [get_pins -of_objects [get_cells [[$iterm getInst] getName]] \
        -filter "name == [[$iterm getMTerm] getName]"]
}

proc port_group {name} {
    foreach {pattern group} {
        probe_*  probe   fill_*   fill   sample_* sample  axi_*   axi
        scan_*   scan    rst_n    resets aresetn  resets
    } {
        if {[string match $pattern $name]} {
            return "inputs, $group"
        }
    }
    return "inputs, other"
}

# Chains by root, with their cells, ends and class as the hold report
# gives it
set chains {}
foreach inst [$block getInsts] {
    if {![is_hold_cell $inst]} {
        continue
    }
    set driver [net_driver [signal_net $inst 0]]
    if {$driver ne "NULL" && ![string match "*BTerm*" $driver] && [is_hold_cell [$driver getInst]]} {
        continue
    }
    set cells {}
    set ends  {}
    set pending [list $inst]
    while {$pending ne {}} {
        set pending [lassign $pending current]
        lappend cells $current
        set net [signal_net $current 1]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[is_hold_cell [$iterm getInst]]} {
                lappend pending [$iterm getInst]
            } else {
                lappend ends $iterm
            }
        }
        lappend ends {*}[$net getBTerms]
    }

    set source $driver
    if {$source ne "NULL" && ![string match "*BTerm*" $source] \
            && [regexp {^input[0-9]+$} [[$source getInst] getName]]} {
        set source [net_driver [signal_net [$source getInst] 0]]
    }
    set first [lindex $ends 0]
    if {$source ne "NULL" && [string match "*BTerm*" $source]} {
        set class [port_group [$source getName]]
    } elseif {[string match "*BTerm*" $first]} {
        set class outputs
    } elseif {[[[$first getInst] getMaster] isBlock]} {
        set class "bank inputs"
    } elseif {[[$first getMTerm] getName] eq "SI"} {
        set class "scan connections"
    } else {
        set class "internal paths"
    }
    lappend chains [list $inst $driver $cells $ends $class]
}

# Chain driver and cell count of every end behind a chain
set chained {}
set cell_count 0
set class_cells {}
foreach chain $chains {
    lassign $chain root driver cells ends class
    incr cell_count [llength $cells]
    dict incr class_cells $class [llength $cells]
    if {$driver eq "NULL"} {
        set driver_name ""
    } elseif {[string match "*BTerm*" $driver]} {
        set driver_name [$driver getName]
    } else {
        set driver_name [get_full_name [timing_pin $driver]]
    }
    foreach end $ends {
        if {![string match "*BTerm*" $end] && [[[$end getInst] getMaster] isBlock]} {
            dict set chained [get_full_name [timing_pin $end]] [list $driver_name [llength $cells] $class]
        }
    }
}

set bank_cells {}
set cell_file [open $trace_dir/$label.cells w]
foreach chain $chains {
    lassign $chain root driver cells ends class
    foreach inst $cells {
        puts $cell_file [list [$inst getName] $class]
        if {$class eq "bank inputs"} {
            lappend bank_cells [$inst getName]
        }
    }
}
close $cell_file

puts [format "Hold cells of %s: %d in %d chains" $stage $cell_count [llength $chains]]
foreach class [lsort [dict keys $class_cells]] {
    puts [format "  %-22s %6d" $class [dict get $class_cells $class]]
}

# ----------------------------------------------------------------------------
# Chains taken out
# ----------------------------------------------------------------------------

# Every end goes back to the net that fed its chain. Chains that reach an
# output port stay, since the port keeps its net.
if {$remove} {
    set removed 0
    foreach chain $chains {
        lassign $chain root driver cells ends class
        if {[lsearch -glob $ends "*BTerm*"] >= 0} {
            continue
        }
        set source_net [signal_net $root 0]
        foreach end $ends {
            set held [[$end getInst] isDoNotTouch]
            [$end getInst] setDoNotTouch 0
            $end disconnect
            $end connect $source_net
            [$end getInst] setDoNotTouch $held
        }
        set nets [lmap inst $cells {signal_net $inst 1}]
        foreach inst $cells {
            odb::dbInst_destroy $inst
            incr removed
        }
        foreach net $nets {
            if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                odb::dbNet_destroy $net
            }
        }
    }
    puts "Chains taken out: $removed hold cells"
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

switch $wires {
    signoff {
        read_spef -corner slow $spef_dir/SS.spef
        read_spef -corner fast $spef_dir/FF.spef
    }
    placement {
        estimate_parasitics -placement
    }
    extraction {
        set spef_file $trace_dir/$label.spef
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
        write_spef $spef_file
        read_spef -corner slow $spef_file
        read_spef -corner fast $spef_file
        file delete $spef_file
    }
}
puts "Parasitics: $wires"
report_parasitic_annotation

# ----------------------------------------------------------------------------
# Bank clock lead
# ----------------------------------------------------------------------------

# Lead of each bank clock pin over the mean arrival of the registers that
# drive the bank's inputs, as the tree stage sets it
set banks [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $bank_macro" *] {get_full_name $cell}]]
if {$banks eq {}} {
    error "no $bank_macro instances in $stage"
}

set lead_file [open $trace_dir/$label.leads w]
set leads {}
puts ""
puts [format "%-34s %9s %9s %9s %9s %9s" Macro Registers "rclk FF" "wclk FF" "rclk SS" "wclk SS"]
foreach bank $banks {
    set registers [bank_register_pins [get_cells $bank]]
    set line [format "%-34s %9d" [string map {u_staging_buffer. "" .u_bank "" .u_macro ""} $bank] [llength $registers]]
    set row [list $bank]
    foreach corner {fast slow} {
        set mean [lindex [arrival_spread $registers $corner] 2]
        foreach clock_pin {rclk wclk} {
            set lead [expr {$mean - [clock_arrival [get_pins $bank/$clock_pin] $corner]}]
            dict lappend leads "$clock_pin $corner" $lead
            lappend row $lead
        }
    }
    puts $lead_file $row
    lassign $row name rclk_fast wclk_fast rclk_slow wclk_slow
    puts "$line [format {%9.1f %9.1f %9.1f %9.1f} $rclk_fast $wclk_fast $rclk_slow $wclk_slow]"
}
close $lead_file
foreach key {{rclk fast} {wclk fast} {rclk slow} {wclk slow}} {
    set values [dict get $leads $key]
    puts [format "Lead %-10s %.1f to %.1f ps, mean %.1f ps" $key [tcl::mathfunc::min {*}$values] \
        [tcl::mathfunc::max {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}

# ----------------------------------------------------------------------------
# Bank input ends
# ----------------------------------------------------------------------------

# Each end's worst hold path at FF is split into its launch clock (early,
# at the register's clock pin), clock to output, data path and capture
# clock (late, at the bank clock pin), the bank's hold time, and
# uncertainty less reconvergence pessimism. A chain's delay counts from
# the pin that drives it, and the need is that delay less the slack.
# That delay holds the wire from the driver to the end and the driver's
# lighter load as well, which stay when the chain goes, so the need is
# overstated. TRACE_REMOVE measures the slack without chains instead.
set end_pins {}
foreach bank $banks {
    lappend end_pins {*}[get_pins -of_objects [get_cells $bank] -filter "direction == input && is_clock == false"]
}
set paths [find_timing_paths -path_delay min -to $end_pins -corner fast \
    -group_path_count [llength $end_pins] -endpoint_path_count 1]

set rows {}
foreach path $paths {
    set end_name [get_full_name [get_property $path endpoint]]
    set points   [get_property $path points]
    set first    [lindex $points 0]
    set launch_pin [get_property $first pin]
    set launch_clock [get_pins -quiet -of_objects [get_cells -of_objects $launch_pin] -filter "is_clock == true"]
    if {$launch_clock eq {}} {
        error "no launching register at $end_name"
    }
    set launch   [get_property [lindex $launch_clock 0] arrival_min_rise]
    set output   [get_property $first arrival]
    set arrival  [expr {[$path data_arrival_time] * 1e12}]
    set capture  [expr {[$path target_clk_arrival] * 1e12}]
    set hold     [expr {[$path margin] * 1e12}]
    set other    [expr {[$path data_required_time] * 1e12 - $capture - $hold}]
    set slack    [get_property $path slack]

    set chain_delay 0.0
    set chain_cells 0
    if {[dict exists $chained $end_name]} {
        lassign [dict get $chained $end_name] driver_name chain_cells
    }
    if {$chain_cells > 0 && !$remove} {
        set chain_delay {}
        foreach point $points {
            if {[get_full_name [get_property $point pin]] eq $driver_name} {
                set chain_delay [expr {$arrival - [get_property $point arrival]}]
            }
        }
        if {$chain_delay eq {}} {
            error "the worst hold path to $end_name misses its chain's driver $driver_name"
        }
    }
    set group [regsub {\[[0-9]+\]$} [get_property [get_pins $end_name] lib_pin_name] {}]
    lappend rows [list $end_name $group $chain_cells $chain_delay $slack \
        [expr {$chain_delay - $slack}] $launch [expr {$output - $launch}] \
        [expr {$arrival - $output - $chain_delay}] $capture $hold $other]
}

set end_file [open $trace_dir/$label.ends w]
foreach row $rows {
    puts $end_file $row
}
close $end_file

proc percentile {values share} {
    if {$values eq {}} {
        return NaN
    }
    set values [lsort -real $values]
    return [lindex $values [expr {min([llength $values] - 1, int($share * [llength $values]))}]]
}

proc column {rows index} {
    return [lmap row $rows {lindex $row $index}]
}

# Medians by pin group, for every timed end and for the ends behind a
# chain, against the margin of the flow's hold repair
set guard 6.0
puts ""
puts [format "Bank input ends at FF, %s parasitics: %d pins, %d timed, %d behind a chain" \
    $wires [llength $end_pins] [llength $rows] [dict size $chained]]
puts [format "%-10s %-7s %5s %7s %7s %7s %7s %7s %7s %7s %7s %7s %7s %5s %5s" \
    Group Kind Ends Launch "Clk-Q" Data Capture Hold Other Chain Slack "No cell" Need "<6" "<0"]
foreach group [concat [lsort -unique [column $rows 1]] all] {
    foreach kind {all chained} {
        set selected [lmap row $rows {
            if {($group ne "all" && [lindex $row 1] ne $group) || ($kind eq "chained" && [lindex $row 2] == 0)} {
                continue
            }
            set row
        }]
        if {$selected eq {}} {
            continue
        }
        set line [format "%-10s %-7s %5d" $group $kind [llength $selected]]
        foreach index {6 7 8 9 10 11 3 4} {
            append line [format " %7.1f" [percentile [column $selected $index] 0.5]]
        }
        set free [lmap row $selected {expr {[lindex $row 4] - [lindex $row 3]}}]
        append line [format " %7.1f %7.1f" [percentile $free 0.5] [percentile [column $selected 5] 0.5]]
        set under_guard 0
        set under_zero  0
        foreach slack $free {
            incr under_guard [expr {$slack < $guard}]
            incr under_zero  [expr {$slack < 0}]
        }
        append line [format " %5d %5d" $under_guard $under_zero]
        puts $line
    }
}
puts "Medians in ps. No cell is the slack without the chain, and <6 and <0 count the ends under $guard ps and 0 ps without it."

# Spread of the slack without a chain, for the ends behind one and the
# others
foreach kind {chained free} {
    set values {}
    foreach row $rows {
        if {([lindex $row 2] > 0) == ($kind eq "chained")} {
            lappend values [expr {[lindex $row 4] - [lindex $row 3]}]
        }
    }
    if {$values ne {}} {
        puts [format "No cell, %-8s %4d ends: least %.1f, 10th %.1f, median %.1f, 90th %.1f, most %.1f ps" $kind \
            [llength $values] [tcl::mathfunc::min {*}$values] [percentile $values 0.1] \
            [percentile $values 0.5] [percentile $values 0.9] [tcl::mathfunc::max {*}$values]]
    }
}

# Bank pins that share each end's net
set shared {}
foreach row $rows {
    set count 0
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins [lindex $row 0]]]] {
        if {[get_property [get_cells -of_objects $pin] ref_name] eq $bank_macro} {
            incr count
        }
    }
    lappend shared $count
}
puts [format "Bank pins on an end's net: median %d, most %d" [percentile $shared 0.5] [tcl::mathfunc::max {*}$shared]]

# Effective lead of each end: early launch less late capture at FF
set lead_values [lmap row $rows {expr {[lindex $row 6] - [lindex $row 9]}}]
puts [format "End lead at FF  median %.1f ps, 10th %.1f ps, 90th %.1f ps" \
    [percentile $lead_values 0.5] [percentile $lead_values 0.1] [percentile $lead_values 0.9]]

# Every hold end of the design under the guard at FF, the ends that a
# repair to that margin takes on
set under [find_timing_paths -path_delay min -corner fast -slack_max $guard \
    -group_path_count 100000 -endpoint_path_count 1]
set under_bank 0
foreach path $under {
    if {[get_property [get_cells -of_objects [get_property $path endpoint]] ref_name] eq $bank_macro} {
        incr under_bank
    }
}
puts [format "Hold ends under %.0f ps at FF: %d, of them %d at the banks" $guard [llength $under] $under_bank]

# ----------------------------------------------------------------------------
# Against earlier runs
# ----------------------------------------------------------------------------

# For each earlier run named in TRACE_BASE: how many of this run's bank
# input cells it already held, and what need the ends behind them showed
# there. Cell names are not reused within one layout run.
set chained_ends {}
foreach row $rows {
    if {[lindex $row 2] > 0} {
        lappend chained_ends [lindex $row 0]
    }
}
puts ""
puts [format "Bank input cells %d, ends behind a chain %d" [llength $bank_cells] [llength $chained_ends]]
set bases [expr {[info exists ::env(TRACE_BASE)] ? $::env(TRACE_BASE) : ""}]
foreach base $bases {
    if {![file exists $trace_dir/$base.cells] || ![file exists $trace_dir/$base.ends]} {
        error "no earlier run $base in $trace_dir"
    }
    set known {}
    set file [open $trace_dir/$base.cells]
    while {[gets $file line] >= 0} {
        dict set known [lindex $line 0] [lindex $line 1]
    }
    close $file
    set held 0
    foreach name $bank_cells {
        if {[dict exists $known $name]} {
            incr held
        }
    }

    set needs {}
    set file [open $trace_dir/$base.ends]
    while {[gets $file line] >= 0} {
        dict set needs [lindex $line 0] [list [lindex $line 2] [lindex $line 5]]
    }
    close $file
    set then {}
    set chained_then 0
    foreach end $chained_ends {
        if {[dict exists $needs $end]} {
            lassign [dict get $needs $end] cells need
            lappend then $need
            if {$cells > 0} {
                incr chained_then
            }
        }
    }
    set over 0
    foreach need $then {
        if {$need > -$guard} {
            incr over
        }
    }
    puts [format "%-28s held %4d of the cells; of %d ends %d were chained, need median %.1f ps, %d over -%.0f ps" \
        $base $held [llength $then] $chained_then [percentile $then 0.5] $over $guard]
}

puts "Hold trace took [stage_time $start]"
