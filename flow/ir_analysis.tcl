# ============================================================================
# ir_analysis.tcl    Static IR drop of the placed block
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
set start [clock milliseconds]

set ir_dir       $::env(IR_DIR)
set sources_file $::env(POWER_SOURCES)
file mkdir $ir_dir

# No Liberty is read, so every instance draws exactly the power set below
# and nothing is added from the cells' own power tables.
read_db $build_dir/place.odb
set_cmd_units -distance um -resistance kOhm -capacitance fF
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Resistance
# ----------------------------------------------------------------------------

# The platform leaves M8 and M9 without resistance. Sign-off takes 0.01
# kohm per um on both (0.4 ohm a square at the 0.04 um rule width), which is
# above the extraction rules' 8.4e-3 and 8.9e-3, so its value is used here.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# ----------------------------------------------------------------------------
# Workload power
# ----------------------------------------------------------------------------

# Each macro draws its view's clock pin energy at the workload's edge rate,
# its leakage and the allowance of its name in the limits file, and the
# logic draws the workload's logic power spread by area. Rates and logic
# power come from a sign-off run of the same function and clocks
# (IR_BENCH), whose macro clock edges the layout's macros share evenly, or
# are given (IR_MACRO_EDGES, IR_LOGIC_MW). Data pins and the macros' output
# nets are left out, about 0.09 mW a 128-word macro.
set supply_volts 0.7

set logic_cells {}
set logic_area  0.0
set macros      {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        dict lappend macros [$master getName] $inst
        continue
    }
    set signals 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signals
        }
    }
    if {$signals == 0} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    lappend logic_cells $inst $area
    set logic_area [expr {$logic_area + $area}]
}
if {[dict size $macros] == 0} {
    error "no macros in $build_dir/place.odb"
}

if {![info exists ::env(IR_LIMITS)] || $::env(IR_LIMITS) eq ""} {
    error "IR_LIMITS names no limits file"
}
set command [list python3 [file join [file dirname [info script]] macro_power.py] --limits $::env(IR_LIMITS)]
dict for {name insts} $macros {
    set views [lsearch -all -inline $liberty_files */$name.lib]
    if {[llength $views] != 1} {
        error "no Liberty view of macro $name (BANK_MACRO is $bank_macro)"
    }
    lappend command --macro $name [llength $insts] [lindex $views 0]
}
foreach {option name} {--bench IR_BENCH --edges IR_MACRO_EDGES --logic-mw IR_LOGIC_MW} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        lappend command $option $::env($name)
    }
}
set model [exec {*}$command]
puts $model

set macro_watts {}
foreach line [split $model \n] {
    if {[regexp {^macro_w (\S+) (\S+)$} $line -> name watts]} {
        dict set macro_watts $name $watts
    } elseif {[regexp {^logic_w (\S+)$} $line -> watts]} {
        set logic_watts $watts
    }
}

foreach {inst area} $logic_cells {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$logic_watts * $area / $logic_area}]
}
set total_watts $logic_watts
set macro_count 0
dict for {name insts} $macros {
    foreach inst $insts {
        set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_watts $name]
    }
    set total_watts [expr {$total_watts + [llength $insts] * [dict get $macro_watts $name]}]
    incr macro_count [llength $insts]
}
puts [format "Power            %.1f mW in %d cells (%.1f um2), %.1f mW in %d macros" \
    [expr {$logic_watts * 1e3}] [expr {[llength $logic_cells] / 2}] [expr {$logic_area / $dbu / $dbu}] \
    [expr {($total_watts - $logic_watts) * 1e3}] $macro_count]

# ----------------------------------------------------------------------------
# Bump feed points
# ----------------------------------------------------------------------------

# Each point of the sources file becomes a source square of its strap's
# width, as sign-off makes it.
proc read_sources {path net} {
    set stream [open $path]
    set points {}
    set inside 0
    while {[gets $stream line] >= 0} {
        if {[regexp {^\s*sources\.(\w+)\s*=\s*\[} $line -> name]} {
            set inside [expr {$name eq $net}]
        } elseif {[regexp {^\s*\]} $line]} {
            set inside 0
        } elseif {$inside && [regexp {\[\s*"(\w+)"\s*,\s*([-\d.eE+]+)\s*,\s*([-\d.eE+]+)\s*\]} $line -> layer x y]} {
            lappend points $layer $x $y
        }
    }
    close $stream
    return $points
}

proc strap_width {net layer x y} {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
                continue
            }
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                return [expr {min([$box getDX], [$box getDY])}]
            }
        }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Drop on each rail
# ----------------------------------------------------------------------------

set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0.0

set summary [open $ir_dir/ir_summary.txt w]
set limit_volts [expr {0.02 * $supply_volts}]
puts $summary [format "%-5s %8s %8s %8s %8s  %-7s %s" net sources drop_mv drop_pct limit_mv verdict worst_instance]

foreach net_name {VDD VSS} volts [list $supply_volts 0.0] {
    set net [$block findNet $net_name]

    set vsrc_file $ir_dir/$net_name.vsrc
    set vsrc [open $vsrc_file w]
    set count 0
    foreach {layer x y} [read_sources $sources_file $net_name] {
        set width [strap_width $net $layer [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
        if {$width == 0} {
            error "source $layer ($x, $y) lies on no $layer wire of $net_name"
        }
        puts $vsrc [format "%.3f, %.3f, %.3f, %g" $x $y [expr {double($width) / $dbu}] $volts]
        incr count
    }
    close $vsrc
    if {$count == 0} {
        error "no sources for $net_name in $sources_file"
    }

    analyze_power_grid -net $net_name -vsrc $vsrc_file \
        -voltage_file $ir_dir/$net_name.voltage.csv \
        -enable_em -em_outfile $ir_dir/$net_name.current.csv

    # worst instance pin
    set stream [open $ir_dir/$net_name.voltage.csv]
    gets $stream
    set worst -1.0
    while {[gets $stream line] >= 0} {
        lassign [split $line ,] inst_name pin layer x y voltage
        set drop [expr {abs($voltage - $volts)}]
        if {$drop > $worst} {
            set worst $drop
            set worst_at [format "%s (%.2f, %.2f)" [string map {\\ {}} $inst_name] $x $y]
        }
    }
    close $stream
    if {$worst < 0} {
        error "no instance voltages for $net_name"
    }
    puts $summary [format "%-5s %8d %8.2f %8.2f %8.1f  %-7s %s" $net_name $count \
        [expr {$worst * 1e3}] [expr {100 * $worst / $supply_volts}] [expr {$limit_volts * 1e3}] \
        [expr {$worst <= $limit_volts ? "meets" : "misses"}] $worst_at]
}
close $summary

set stream [open $ir_dir/ir_summary.txt]
puts [read $stream]
close $stream
puts [format "Total power      %.1f mW at %.2f V" [expr {$total_watts * 1e3}] $supply_volts]
puts "IR analysis took [stage_time $start]"
