# ============================================================================
# metal_patch.tcl    STATUS logic on spare cells, by metal alone
# ============================================================================

source [file join [file dirname [info script]] .. setup.tcl]
source [file join [file dirname [info script]] spares.tcl]
set start [clock milliseconds]

open_clocked_database $::env(BASE_DATABASE)

set block      [ord::get_db_block]
set dbu        [$block getDefUnits]
set report_dir $build_dir/reports
file mkdir $report_dir

# The change reaches no layer above M4, so M5 to M9 and their vias keep
# their shapes.
set_routing_layers -signal M2-M4

# ----------------------------------------------------------------------------
# Queries on the start database
# ----------------------------------------------------------------------------

proc plain {name} {
    return [string map {\\ {}} $name]
}

# A register by its RTL name, which synthesis extends with a cell suffix
proc register_inst {name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string first "$name\$" [plain [$inst getName]]] == 0} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "register $name matches [llength $found] cells"
    }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set term [$inst findITerm $pin]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        error "[plain [$inst getName]] has no net on $pin"
    }
    return [$term getNet]
}

proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getInst]
        }
    }
    return NULL
}

proc input_nets {inst} {
    set nets {}
    foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
            lappend nets [[$term getNet] getName]
        }
    }
    return [lsort $nets]
}

proc output_net {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
            return [$term getNet]
        }
    }
    return NULL
}

# An input port's net after its input buffer, which may be a delay cell
# of the hold repair
proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set loads [[$bterm getNet] getITerms]
    set master [[[[lindex $loads 0] getInst] getMaster] getName]
    if {[llength $loads] != 1 || !([string match BUF* $master] || [string match HB* $master])} {
        error "port $name does not feed one input buffer"
    }
    return [output_net [[lindex $loads 0] getInst]]
}

# Gates of a cell type that read exactly the given nets, nearest first
proc gates_reading {pattern nets near {names *}} {
    set wanted [lsort [lmap net $nets {$net getName}]]
    lassign [$near getLocation] x0 y0
    set found {}
    foreach inst [$::block getInsts] {
        if {![string match $pattern [[$inst getMaster] getName]]} continue
        if {![string match $names [$inst getName]]} continue
        if {[input_nets $inst] ne $wanted} continue
        lassign [$inst getLocation] x y
        lappend found [list [expr {abs($x - $x0) + abs($y - $y0)}] $inst]
    }
    if {[llength $found] == 0} {
        error "no $pattern reads [join $wanted {, }]"
    }
    return [lindex [lsort -integer -index 0 $found] 0 1]
}

proc source_net {source spare} {
    lassign [split $source :] kind name names
    switch $kind {
        register {
            return [pin_net [register_inst $name] QN]
        }
        port {
            return [port_net $name]
        }
        aligned {
            set gate [gates_reading NOR2* [list [port_net {axi_araddr[0]}] [port_net {axi_araddr[1]}]] $spare]
            return [output_net $gate]
        }
        inverted {
            if {$names eq ""} {
                set names *
            }
            return [output_net [gates_reading INV* [list [port_net $name]] $spare $names]]
        }
        data {
            return [dict get $::start_data $name]
        }
        net {
            set net [$::block findNet $name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $::block $name]
            }
            return $net
        }
    }
    error "unknown source $source"
}

# The D nets of release 1.1, before any pin moves
set start_data [dict create]
foreach {register net_name} $moved_data_pins {
    dict set start_data $register [pin_net [register_inst $register] D]
}

global_route -start_incremental

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

set touched [dict create]
set used_file    [open $report_dir/spares_used.txt w]
set changed_file [open $report_dir/changed_cells.txt w]

proc changed {inst} {
    lassign [$inst getLocation] x y
    puts $::changed_file [format "%s %s %.3f %.3f" [plain [$inst getName]] [[$inst getMaster] getName] \
        [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

proc touch {net} {
    dict set ::touched [$net getName] 1
}

foreach {name cell inputs output} $status_gates {
    set spare [$block findInst $name]
    if {$spare eq "NULL"} {
        error "no spare cell $name"
    }
    set master [[$spare getMaster] getName]
    if {![string match ${cell}_* $master]} {
        error "spare $name is a $master, not a $cell"
    }
    if {[output_net $spare] ne "NULL"} {
        error "spare $name already drives [[output_net $spare] getName]"
    }
    $spare setDoNotTouch 0

    foreach {pin source} $inputs {
        set term [$spare findITerm $pin]
        set tie  [$term getNet]
        if {$tie eq "NULL" || ![string match spare_*_tie_net [$tie getName]]} {
            error "input $name/$pin is not on its cluster's tie net"
        }
        $tie setDoNotTouch 0
        touch $tie
        set net [source_net $source $spare]
        $net setDoNotTouch 0
        $term disconnect
        $term connect $net
        touch $net
    }

    set net [source_net net:$output $spare]
    foreach term [$spare getITerms] {
        if {[$term isOutputSignal]} {
            $term connect $net
        }
    }
    touch $net
    $spare setDoNotTouch 1
    lassign [$spare getLocation] x y
    puts $used_file [format "%s %s %.3f %.3f %s" $name $master [expr {$x / double($dbu)}] \
        [expr {$y / double($dbu)}] $output]
    changed $spare
}
close $used_file

foreach {register net_name} $moved_data_pins {
    changed [register_inst $register]
    set term [[register_inst $register] findITerm D]
    touch [$term getNet]
    $term disconnect
    $term connect [$block findNet $net_name]
}

# ----------------------------------------------------------------------------
# Revision bits
# ----------------------------------------------------------------------------

foreach {bit driver} $revision_bits {
    set other [expr {$driver eq "u_low" ? "u_high" : "u_low"}]
    set from_tie [$block findInst "u_reg_block.g_revision\\\[$bit\\\].u_tie.$other"]
    set to_tie   [$block findInst "u_reg_block.g_revision\\\[$bit\\\].u_tie.$driver"]
    set from     [output_net $from_tie]
    set to       [output_net $to_tie]
    if {$from eq "NULL" || $to eq "NULL"} {
        error "revision bit $bit has no tie nets"
    }
    set moved 0
    foreach term [$from getITerms] {
        if {[$term isInputSignal]} {
            $term disconnect
            $term connect $to
            incr moved
        }
    }
    if {$moved == 0} {
        error "revision bit $bit already reads $driver"
    }
    changed $from_tie
    changed $to_tie
    foreach net [list $from $to] {
        $net setDoNotTouch 0
        touch $net
    }
    puts [format "Revision bit %d   %d gate input(s) moved to %s" $bit $moved $driver]
}

close $changed_file

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# Nets that lost a pin, the tie nets above all, lose their wires and are
# routed again. Nets that only gained one keep theirs, and the router
# extends them.
set cleared 0
set touched_file [open $report_dir/touched_nets.txt w]
foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    set driver [driver_of $net]
    set lost [expr {[string match spare_*_tie_net $name] || $name in [lmap value [dict values $start_data] {$value getName}]
                    || ($driver ne "NULL" && [string match u_reg_block.g_revision* [plain [$driver getName]]])}]
    if {$lost && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
        puts $touched_file "$name cleared"
    } else {
        puts $touched_file "$name kept"
    }
}
close $touched_file
puts [format "Touched nets     %d, %d of them with old wires cleared" [dict size $touched] $cleared]

global_route -end_incremental
detailed_route -output_drc $report_dir/metal_patch_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
if {$violations > 0} {
    save_stage metal_patch_failed
    error "the router left $violations violations, see metal_patch_drc.rpt"
}
save_stage metal_patch

puts "Router violations $violations"
puts "Metal patch took [stage_time $start]"
