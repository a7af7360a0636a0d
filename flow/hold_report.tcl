# ============================================================================
# hold_report.tcl    Hold buffers of a routed database by class
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report_libraries.tcl]
set start [clock milliseconds]

set stage [expr {[info exists ::env(HOLD_STAGE)] ? $::env(HOLD_STAGE) : "final"}]
open_clocked_stage $stage

set block [ord::get_db_block]

# Parasitics from sign-off where given, else from the flow's own extraction
if {[info exists ::env(SPEF_DIR)] && $::env(SPEF_DIR) ne ""} {
    read_spef -corner slow $::env(SPEF_DIR)/SS.spef
    read_spef -corner fast $::env(SPEF_DIR)/FF.spef
} else {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

proc is_hold_buffer {inst} {
    return [regexp {^hold[0-9]+$} [$inst getName]]
}

proc driver_of {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list pin $iterm]
        }
    }
    return [list none {}]
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Source of a hold buffer's chain: the port through any port buffer, or the
# driving pin of the first buffer
proc chain_source {inst} {
    while 1 {
        lassign [driver_of [input_net $inst]] kind source
        if {$kind ne "pin"} {
            return [list $kind $source]
        }
        set driver [$source getInst]
        if {[is_hold_buffer $driver]} {
            set inst $driver
            continue
        }
        if {[regexp {^input[0-9]+$} [$driver getName]]} {
            lassign [driver_of [input_net $driver]] kind port
            if {$kind eq "port"} {
                return [list port $port]
            }
        }
        return [list pin $source]
    }
}

# The pin or port that drives the chain's first buffer. The delay of a
# port's own buffer stays out of the chain's delay, since that buffer
# stays when the chain goes.
proc chain_driver {inst} {
    while 1 {
        lassign [driver_of [input_net $inst]] kind source
        if {$kind eq "pin" && [is_hold_buffer [$source getInst]]} {
            set inst [$source getInst]
            continue
        }
        return [list $kind $source]
    }
}

# Loads past the chain: input pins of cells that are not hold buffers, and
# output ports
proc chain_ends {inst} {
    set ends {}
    set pending [list $inst]
    while {$pending ne {}} {
        set pending [lassign $pending current]
        set net [output_net $current]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            if {[is_hold_buffer $load]} {
                lappend pending $load
            } else {
                lappend ends $iterm
            }
        }
        foreach bterm [$net getBTerms] {
            lappend ends $bterm
        }
    }
    return $ends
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

proc end_class {end} {
    if {[string match "*BTerm*" $end]} {
        return outputs
    }
    set inst [$end getInst]
    if {[[$inst getMaster] isBlock]} {
        return "bank inputs"
    }
    if {[[$end getMTerm] getName] eq "SI"} {
        return "scan connections"
    }
    return "internal paths"
}

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

# A chain counts to its input port group if it starts at a port, else to
# the class of its ends. Its delay is the arrival at its end less that at
# its source, at the fast corner.
set buffers   {}
set endpoints {}
set delays    {}
set slacks    {}
set seen      {}
foreach inst [$block getInsts] {
    if {![is_hold_buffer $inst]} {
        continue
    }
    lassign [chain_source $inst] kind source
    set ends [chain_ends $inst]
    if {$kind eq "port"} {
        set class [port_group $source]
    } else {
        set class [end_class [lindex $ends 0]]
    }
    dict incr buffers $class
    foreach end $ends {
        if {[string match "*BTerm*" $end]} {
            continue
        }
        set name [get_full_name [get_pins -of_objects [get_cells [$end getInst]] \
            -filter "name == [[$end getMTerm] getName]"]]
        if {[dict exists $seen $name]} {
            continue
        }
        dict set seen $name 1
        lassign [chain_driver $inst] driver_kind driver
        if {$driver_kind eq "port"} {
            set from_arrival [get_property [get_ports $driver] arrival_min_fall]
        } else {
            set from_arrival [get_property [get_pins -of_objects [get_cells [[$driver getInst] getName]] \
                -filter "name == [[$driver getMTerm] getName]"] arrival_min_fall]
        }
        set end_pin  [get_pins $name]
        set arrival  [get_property $end_pin arrival_min_fall]
        set slack    [get_property $end_pin slack_min]
        if {$arrival eq "" || $from_arrival eq "" || $slack eq ""} {
            error "no fast-corner arrival or hold slack at $name"
        }
        set delay [expr {$arrival - $from_arrival}]
        dict incr endpoints $class
        dict lappend delays $class $delay
        dict lappend slacks $class [expr {$slack - $delay}]
    }
}

proc percentile {values share} {
    set values [lsort -real $values]
    set index [expr {min([llength $values] - 1, int($share * [llength $values]))}]
    return [lindex $values $index]
}

set total [tcl::mathop::+ {*}[dict values $buffers]]
puts [format "Hold buffers of the %s database: %d of %d instances" $stage $total [llength [$block getInsts]]]
puts [format "%-24s %8s %9s %9s %12s %12s %12s" Class Buffers Endpoints "Per end" "Median need" "90th need" "Worst need"]
foreach class [lsort [dict keys $buffers]] {
    set count [dict get $buffers $class]
    set ends  [expr {[dict exists $endpoints $class] ? [dict get $endpoints $class] : 0}]
    if {$ends == 0} {
        puts [format "%-24s %8d %9d" $class $count 0]
        continue
    }
    set need [lmap slack [dict get $slacks $class] {expr {-$slack}}]
    puts [format "%-24s %8d %9d %9.2f %9.1f ps %9.1f ps %9.1f ps" $class $count $ends \
        [expr {double($count) / $ends}] [percentile $need 0.5] [percentile $need 0.9] \
        [tcl::mathfunc::max {*}$need]]
}
puts "Need is the hold slack that an endpoint would have at FF without its chain, negated."

# A release that sets a most count for its hold cells fails above it.
if {[info exists ::env(HOLD_LIMIT)] && $::env(HOLD_LIMIT) ne ""} {
    if {$total > $::env(HOLD_LIMIT)} {
        error "$total hold buffers, over the limit of $::env(HOLD_LIMIT)"
    }
    puts "Hold buffers within the limit of $::env(HOLD_LIMIT)"
}

puts "Hold report took [stage_time $start]"
