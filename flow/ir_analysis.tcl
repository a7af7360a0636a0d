# ============================================================================
# ir_analysis.tcl    Static IR drop of the placed block
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
set start [clock milliseconds]

set ir_dir $::env(IR_DIR)
file mkdir $ir_dir

# One feed point file, or a list of them (IR_SOURCE_LIST, a path a line),
# each placement with a folder of its own under IR_DIR
if {[info exists ::env(IR_SOURCE_LIST)] && $::env(IR_SOURCE_LIST) ne ""} {
    set stream [open $::env(IR_SOURCE_LIST)]
    set sources_files [lsearch -all -inline -not [split [read $stream] \n] {}]
    close $stream
} else {
    set sources_files [list $::env(POWER_SOURCES)]
}
set database $build_dir/place.odb
if {[info exists ::env(IR_DATABASE)] && $::env(IR_DATABASE) ne ""} {
    set database $::env(IR_DATABASE)
}
set write_deck [expr {[info exists ::env(IR_DECK)] && $::env(IR_DECK) eq "1"}]
set find_shares [expr {[info exists ::env(IR_SHARES)] && $::env(IR_SHARES) eq "1"}]

# No Liberty is read, so every instance draws exactly the power set below
# and nothing is added from the cells' own power tables.
read_db $database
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

# Worst drop of each instance whose name matches a pattern, from a voltage file
proc instance_drops {path volts pattern} {
    set stream [open $path]
    gets $stream
    set drops {}
    while {[gets $stream line] >= 0} {
        lassign [split $line ,] inst_name pin layer x y voltage
        set inst_name [string map {\\ {}} $inst_name]
        if {![regexp $pattern $inst_name]} {
            continue
        }
        set drop [expr {abs($voltage - $volts)}]
        if {![dict exists $drops $inst_name] || $drop > [dict get $drops $inst_name]} {
            dict set drops $inst_name $drop
        }
    }
    close $stream
    return $drops
}

# Share of each layer and via level in the drop of the worst macro. The
# drop at fixed currents grows with the resistances at degree one, so the
# sum over layers of R times the drop's slope in R is the whole drop; each
# slope is taken from a run with that layer 2 % higher.
proc drop_shares {net_name volts vsrc_file out_dir} {
    set tech [ord::get_db_tech]
    set base [instance_drops $out_dir/$net_name.voltage.csv $volts {\.u_macro$}]
    set worst_name ""
    set worst 0.0
    dict for {name drop} $base {
        if {$drop > $worst} {
            set worst $drop
            set worst_name $name
        }
    }
    if {$worst_name eq ""} {
        error "no macro pin in $out_dir/$net_name.voltage.csv"
    }

    set step 0.02
    set shares {}
    set total 0.0
    foreach layer [$tech getLayers] {
        set name [$layer getName]
        if {![regexp {^(M|V)\d$} $name] || [$layer getResistance] <= 0} {
            continue
        }
        set ohms [$layer getResistance]
        $layer setResistance [expr {$ohms * (1 + $step)}]
        analyze_power_grid -net $net_name -vsrc $vsrc_file -voltage_file $out_dir/$net_name.step.csv
        $layer setResistance $ohms
        set drop [dict get [instance_drops $out_dir/$net_name.step.csv $volts {\.u_macro$}] $worst_name]
        set share [expr {($drop - $worst) / $step}]
        lappend shares $name $share
        set total [expr {$total + $share}]
    }
    file delete $out_dir/$net_name.step.csv

    set stream [open $out_dir/$net_name.shares.txt w]
    puts $stream [format "%s worst macro %s, %.3f mV" $net_name $worst_name [expr {$worst * 1e3}]]
    foreach {name share} $shares {
        puts $stream [format "%-4s %8.3f mV %6.1f %%" $name [expr {$share * 1e3}] [expr {100 * $share / $worst}]]
    }
    puts $stream [format "sum  %8.3f mV %6.1f %%" [expr {$total * 1e3}] [expr {100 * $total / $worst}]]
    close $stream
    if {abs($total - $worst) > 0.03 * $worst} {
        error [format "$net_name shares add up to %.3f mV, not the %.3f mV of the drop" \
            [expr {$total * 1e3}] [expr {$worst * 1e3}]]
    }
}

# ----------------------------------------------------------------------------
# Drop on each rail
# ----------------------------------------------------------------------------

set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0.0

set summary [open $ir_dir/ir_summary.txt w]
set limit_volts [expr {0.02 * $supply_volts}]
set columns [list net sources drop_mv drop_pct limit_mv verdict worst_instance]
set row_format "%-5s %8s %8s %8s %8s  %-7s %s"
if {[llength $sources_files] > 1} {
    set columns [linsert $columns 0 placement]
    set row_format "%-12s $row_format"
}
puts $summary [format $row_format {*}$columns]

foreach sources_file $sources_files {
    set label [file rootname [file rootname [file tail $sources_file]]]
    set out_dir $ir_dir
    if {[llength $sources_files] > 1} {
        set out_dir $ir_dir/$label
        file mkdir $out_dir
    }

    foreach net_name {VDD VSS} volts [list $supply_volts 0.0] {
        set net [$block findNet $net_name]

        set vsrc_file $out_dir/$net_name.vsrc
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
            -voltage_file $out_dir/$net_name.voltage.csv \
            -enable_em -em_outfile $out_dir/$net_name.current.csv
        if {$write_deck} {
            write_pg_spice -net $net_name -vsrc $vsrc_file $out_dir/$net_name.sp
        }
        if {$find_shares} {
            drop_shares $net_name $volts $vsrc_file $out_dir
        }

        # worst instance pin
        set stream [open $out_dir/$net_name.voltage.csv]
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
        set values [list $net_name $count [format %.2f [expr {$worst * 1e3}]] \
            [format %.2f [expr {100 * $worst / $supply_volts}]] [format %.1f [expr {$limit_volts * 1e3}]] \
            [expr {$worst <= $limit_volts ? "meets" : "misses"}] $worst_at]
        if {[llength $sources_files] > 1} {
            set values [linsert $values 0 $label]
        }
        puts $summary [format $row_format {*}$values]
    }
}
close $summary

set stream [open $ir_dir/ir_summary.txt]
puts [read $stream]
close $stream
puts [format "Total power      %.1f mW at %.2f V" [expr {$total_watts * 1e3}] $supply_volts]
puts "IR analysis took [stage_time $start]"
