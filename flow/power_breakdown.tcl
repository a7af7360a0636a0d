# ============================================================================
# power_breakdown.tcl    Cell power at TT and SS, and the netlist
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
set start [clock milliseconds]

set database $::env(POWER_DATABASE)
set inputs   $::env(POWER_INPUTS)

# ----------------------------------------------------------------------------
# Libraries, parasitics and port loads
# ----------------------------------------------------------------------------

# TT gives the power figures and SS (100 C) the hot leakage. RVT is read
# as well, as in the sign-off power session.
set power_liberty_files $liberty_files
foreach file $liberty_files {
    if {[string match *_LVT_* $file]} {
        lappend power_liberty_files [string map {_LVT_ _RVT_} $file]
    }
}

define_corners TT SS
foreach file $power_liberty_files {
    foreach corner {TT SS} {
        read_liberty -corner $corner [string map [list _SS_ _${corner}_] $file]
    }
}
read_db $database
read_spef -corner TT $inputs/TT.spef

set typical [sta::find_scene TT]
set slow    [sta::find_scene SS]

# The port file is written in ns and pF.
set_cmd_units -time ns -capacitance pF
source $inputs/ports.sdc

# ----------------------------------------------------------------------------
# Workload activity
# ----------------------------------------------------------------------------

# The activity file calls OpenSTA's inner setters with densities per
# second. Where this timer lacks them they are defined over
# set_power_activity, which counts per command time unit.
if {[info commands ::sta::set_power_pin_activity] eq ""} {
    proc ::sta::set_power_pin_activity {pin density duty} {
        set_power_activity -pins $pin -density [expr {$density / [sta::time_sta_ui 1.0]}] -duty $duty
    }
    proc ::sta::set_power_input_port_activity {port density duty} {
        set_power_activity -input_ports $port -density [expr {$density / [sta::time_sta_ui 1.0]}] -duty $duty
    }
}
# The activity file keeps its table in a namespace that it does not create.
namespace eval ::so {}
source $inputs/activity.tcl

proc plain_name {object} {
    return [string map {\\ {}} [get_full_name $object]]
}

set unannotated [open $build_dir/power_unannotated.txt w]
set pin_count 0
set missing   0
foreach pin [get_pins -hierarchical *] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL" || [[$pin instance] liberty_cell] eq "NULL"} {
        continue
    }
    incr pin_count
    if {[lindex [get_property $pin activity] 2] ne "user"} {
        puts $unannotated [plain_name $pin]
        incr missing
    }
}
close $unannotated
puts "Pins with workload activity: [expr {$pin_count - $missing}] of $pin_count"

# ----------------------------------------------------------------------------
# Power of every cell
# ----------------------------------------------------------------------------

# One corner at a time, because each change of corner recomputes the power
# of the whole design.
set power_tt {}
foreach inst [sta::network_leaf_instances] {
    dict set power_tt [plain_name $inst] [sta::instance_power $inst $typical]
}
set leakage_ss {}
foreach inst [sta::network_leaf_instances] {
    dict set leakage_ss [plain_name $inst] [lindex [sta::instance_power $inst $slow] 2]
}

# ----------------------------------------------------------------------------
# Register clock pins
# ----------------------------------------------------------------------------

# Every pin of a register but the clock gets a density of zero and keeps its
# duty, so that the state-dependent clock power still sees the workload's
# states. The internal power left is that of the clock pin alone. The duties
# are all read before the first change, because a read after a change
# recomputes the activity of the whole design.
set blocks {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master isBlock]} {
            lappend blocks [$master getName]
        }
    }
}

set registers {}
set duties    {}
foreach inst [all_registers -cells] {
    if {[get_property $inst ref_name] in $blocks} {
        continue
    }
    lappend registers $inst
    foreach pin [get_pins -of_objects $inst] {
        if {![$pin is_pwr_gnd] && ![get_property $pin is_clock]} {
            lappend duties $pin [lindex [get_property $pin activity] 1]
        }
    }
}
foreach {pin duty} $duties {
    set_power_activity -pins $pin -density 0 -duty $duty
}

set clock_internal {}
foreach inst $registers {
    dict set clock_internal [plain_name $inst] [lindex [sta::instance_power $inst $typical] 0]
}

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

set table [open $build_dir/power_cells.tsv w]
puts $table [join {instance cell internal_w switching_w leakage_w total_w leakage_ss_w
    clock_pin_internal_w} \t]
foreach inst [sta::network_leaf_instances] {
    set name [plain_name $inst]
    set clock_pin [expr {[dict exists $clock_internal $name] ? [dict get $clock_internal $name] : "-"}]
    puts $table [join [list $name [get_property $inst ref_name] {*}[dict get $power_tt $name] \
        [dict get $leakage_ss $name] $clock_pin] \t]
}
close $table

# Driver and loads of each signal net, as instance or port names
set table [open $build_dir/power_nets.tsv w]
puts $table [join {net driver loads} \t]
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set driver -
    set loads  {}
    foreach iterm [$net getITerms] {
        set name [string map {\\ {}} [[$iterm getInst] getName]]
        if {[$iterm isOutputSignal]} {
            set driver $name
        } elseif {[$iterm isInputSignal]} {
            lappend loads $name
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set driver port:[$bterm getName]
        } else {
            lappend loads port:[$bterm getName]
        }
    }
    puts $table [join [list [string map {\\ {}} [$net getName]] $driver [join $loads " "]] \t]
}
close $table

set total 0.0
dict for {name values} $power_tt {
    set total [expr {$total + [lindex $values 3]}]
}
puts [format "Cells: %d, registers: %d, total at TT without the bank allowance: %.3f mW" \
    [dict size $power_tt] [llength $registers] [expr {$total * 1e3}]]
puts "Power breakdown took [stage_time $start]"
