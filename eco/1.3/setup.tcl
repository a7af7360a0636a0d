# ============================================================================
# setup.tcl    Libraries, extraction and hold chains of release 1.3
# ============================================================================

source [file join [file dirname [info script]] .. setup.tcl]

set report_dir $build_dir/reports
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Threshold voltages
# ----------------------------------------------------------------------------

# The recovery may move LVT cells to RVT, so this change reads the RVT
# cells beside the two flavors of the layout. The first stage adds their
# abstracts to the database, which keeps them from then on.
set rvt_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
set rvt_liberty_files [list \
    $lib_dir/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib]

proc open_change_database {path} {
    read_corner_libraries
    foreach slow $::rvt_liberty_files {
        read_liberty -corner slow $slow
        read_liberty -corner fast [string map {_SS_ _FF_} $slow]
    }
    read_db $path
    if {[[ord::get_db] findMaster HB4xp67_ASAP7_75t_R] eq "NULL"} {
        read_lef -library $::rvt_lef
    }
    set ::clock_tree_built 1
    read_sdc $::sdc_file
    set_propagated_clock [all_clocks]
    source $::platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    set_repair_cells
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# The rule file and the cut resistances of setRC.tcl are those that
# sign-off extracts with, and one extraction serves both corners.
proc extract_both_corners {spef_file} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $spef_file
    read_spef -corner slow $spef_file
    read_spef -corner fast $spef_file
}

# ----------------------------------------------------------------------------
# Hold chains
# ----------------------------------------------------------------------------

# Hold at FF is kept 6 ps clear, for the 4 to 6 ps that flat timing at the
# top takes.
set guard 6.0

proc is_hold_cell {inst} {
    return [regexp {^(hold|eco_hold_)[0-9]+$} [$inst getName]]
}

proc signal_input {inst} {
    foreach term [$inst getITerms] {
        if {[$term isInputSignal]} {
            return $term
        }
    }
    return NULL
}

proc signal_output {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
            return $term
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

# Timing pin of a database terminal
proc timing_pin {term} {
    if {[string match "*BTerm*" $term]} {
        return [get_ports [$term getName]]
    }
    set inst [$term getInst]
    return [get_pins -of_objects [get_cells [$inst getName]] \
        -filter "name == [[$term getMTerm] getName]"]
}

# A chain is a tree of hold cells under one root, whose input is driven by
# a cell or a port that is not a hold cell. Returns the cells and the ends
# (input pins of other cells, and output ports).
proc chain_of {root} {
    set cells {}
    set ends  {}
    set pending [list $root]
    while {$pending ne {}} {
        set pending [lassign $pending inst]
        lappend cells $inst
        set net [[signal_output $inst] getNet]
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
        foreach bterm [$net getBTerms] {
            lappend ends $bterm
        }
    }
    return [list $cells $ends]
}

proc chain_roots {block} {
    set roots {}
    foreach inst [$block getInsts] {
        if {![is_hold_cell $inst]} {
            continue
        }
        set driver [net_driver [[signal_input $inst] getNet]]
        if {$driver ne "NULL" && ![string match "*BTerm*" $driver] && [is_hold_cell [$driver getInst]]} {
            continue
        }
        lappend roots $inst
    }
    return $roots
}

# Class of a chain as the hold report gives it: the group of its input
# port, reached through a port buffer too, else the kind of its first end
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

proc chain_class {root ends} {
    set driver [net_driver [[signal_input $root] getNet]]
    if {$driver ne "NULL" && ![string match "*BTerm*" $driver] \
            && [regexp {^input[0-9]+$} [[$driver getInst] getName]]} {
        set driver [net_driver [[signal_input [$driver getInst]] getNet]]
    }
    if {$driver ne "NULL" && [string match "*BTerm*" $driver]} {
        return [port_group [$driver getName]]
    }
    set end [lindex $ends 0]
    if {[string match "*BTerm*" $end]} {
        return outputs
    }
    if {[[[$end getInst] getMaster] isBlock]} {
        return "bank inputs"
    }
    if {[[$end getMTerm] getName] eq "SI"} {
        return "scan connections"
    }
    return "internal paths"
}

# An end's need is the delay of its chain less its hold slack at FF, that
# is the slack it would have without the chain, negated. The larger of the
# rise and fall delays is taken, and a chain's need is that of its worst
# end. Returns the need, whether the chain reaches an output port, and
# each end's need.
proc chain_need {root ends} {
    set source_pin [timing_pin [net_driver [[signal_input $root] getNet]]]
    set need -1e9
    set to_port 0
    set end_needs {}
    foreach end $ends {
        if {[string match "*BTerm*" $end]} {
            set to_port 1
            continue
        }
        set end_pin [timing_pin $end]
        set delay -1e9
        foreach edge {rise fall} {
            set from [get_property $source_pin arrival_min_$edge]
            set to   [get_property $end_pin arrival_min_$edge]
            if {$from eq "" || $to eq ""} {
                error "no fast-corner arrival between [get_full_name $source_pin] and [get_full_name $end_pin]"
            }
            set delay [expr {max($delay, $to - $from)}]
        }
        set slack [get_property $end_pin slack_min]
        if {$slack eq ""} {
            error "no hold slack at [get_full_name $end_pin]"
        }
        set need [expr {max($need, $delay - $slack)}]
        lappend end_needs [list [get_full_name $end_pin] [expr {$delay - $slack}]]
    }
    return [list $need $to_port $end_needs]
}

# The chain's ends go to the net that fed it, and its cells and inner nets
# are deleted. Returns the name of that net, whose wires must be routed
# again.
proc remove_chain {root cells ends removed_file} {
    set source_net [[signal_input $root] getNet]
    foreach end $ends {
        set held [[$end getInst] isDoNotTouch]
        [$end getInst] setDoNotTouch 0
        $end disconnect
        $end connect $source_net
        [$end getInst] setDoNotTouch $held
    }
    set chain_nets {}
    foreach inst $cells {
        lappend chain_nets [[signal_output $inst] getNet]
        puts $removed_file "[$inst getName] [[$inst getMaster] getName]"
        odb::dbInst_destroy $inst
    }
    foreach net $chain_nets {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
    return [$source_net getName]
}

# ----------------------------------------------------------------------------
# Threshold voltage moves
# ----------------------------------------------------------------------------

# A cell moves one step up in threshold voltage, from the cell with the most
# setup slack through it down. A move stands only where every path through
# the cell keeps the floor at SS and its output slew stays under 290 ps,
# against the cells' limit of 320 ps. The flavors share their layout, so no
# wire changes. Latches, clock gates, the clock tree, the spare cells and
# their ties keep their flavor. The RVT XOR2 and XNOR2 lack some fast-corner
# arcs, so they are left out.
set floor      15.0
set slew_bound 290.0
set moved      [dict create]

proc worst_slack_through {inst} {
    set worst 1e9
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc output_slew {inst} {
    set slew 0
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
        set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    return $slew
}

proc drives_clock {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

proc movable {inst registers} {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock] || [$inst isDoNotTouch] || ![regexp {_ASAP7_75t_(SL|L)$} $name]
            || [regexp {^(DHL|DLL|ICG|TIE|FILL|TAP|DECAP|XOR2|XNOR2)} $name]
            || [regexp {^(spare_|clkbuf|clkload)} [$inst getName]] || [drives_clock $inst]} {
        return 0
    }
    set register [regexp {^(DFF|SDF)} $name]
    return [expr {$registers ? $register : !$register && ![$master isSequential]}]
}

proc move_flavor {registers from to} {
    set ranked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[movable $inst $registers] && [string match "*_ASAP7_75t_$from" [[$inst getMaster] getName]]} {
            lappend ranked [list $inst [worst_slack_through $inst]]
        }
    }
    set count 0
    foreach entry [lsort -real -decreasing -index 1 $ranked] {
        lassign $entry inst slack
        if {$slack < $::floor} {
            break
        }
        set old_master [$inst getMaster]
        regsub {_ASAP7_75t_[A-Z]+$} [$old_master getName] "_ASAP7_75t_$to" new_name
        set new_master [[ord::get_db] findMaster $new_name]
        if {$new_master eq "NULL"} {
            continue
        }
        $inst swapMaster $new_master
        if {[worst_slack_through $inst] < $::floor || [output_slew $inst] > $::slew_bound} {
            $inst swapMaster $old_master
            continue
        }
        if {![dict exists $::moved [$inst getName]]} {
            dict set ::moved [$inst getName] [$old_master getName]
        }
        incr count
    }
    puts [format "Threshold moves  %d of %d %s from %s to %s" $count [llength $ranked] \
        [expr {$registers ? "registers" : "cells"}] $from $to]
}

# The database escapes the brackets of instance names.
proc odb_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# Detailed route of the nets that a stage changed. A call that stalls goes
# on from its wires in the next one. Returns the markers left.
proc route_changes {report} {
    detailed_route -output_drc $report -verbose 1
    set violations [detailed_route_num_drvs]
    for {set call 2} {$violations > 0 && $call <= 3} {incr call} {
        detailed_route -output_drc $report -verbose 1
        set violations [detailed_route_num_drvs]
    }
    return $violations
}

# The incremental global route takes up the nets whose pins were connected
# anew, but not a net that only lost its wires. A net whose pins moved
# under a new cell size is therefore connected again, pin by pin.
proc mark_for_route {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm disconnect
        $iterm connect $net
        $inst setDoNotTouch $held
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
