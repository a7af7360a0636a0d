# ============================================================================
# vt_slack.tcl    Setup slack and worst arc of each cell at SS
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
set start [clock milliseconds]

set database $::env(SLACK_DATABASE)
set spef     $::env(SLACK_SPEF)
set mode     $::env(SLACK_MODE)
set sdc_file [expr {$mode eq "func" ? $sdc_file : "constraints/$mode.sdc"}]

# ----------------------------------------------------------------------------
# Libraries and timing
# ----------------------------------------------------------------------------

# RVT is read for the delay ratios of the LVT cells and for the RVT cells
# that release 1.3 places. The list of files read goes to the summary
# script.
read_libraries
set rvt_liberty_files {}
foreach file $liberty_files {
    if {[string match *_LVT_* $file]} {
        lappend rvt_liberty_files [string map {_LVT_ _RVT_} $file]
    }
}
foreach file $rvt_liberty_files {
    read_liberty $file
}

set listing [open $build_dir/vt_slack_libraries.txt w]
puts $listing [join [concat $liberty_files $rvt_liberty_files] \n]
close $listing

read_db $database
set ::clock_tree_built 1
# scan_en is held low in the functional mode, as at sign-off
set ::env(SIGNOFF_MODE) 1
# The constraints and the slack table are in ps and fF.
set_cmd_units -time ps -capacitance fF
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
read_spef $spef

set scene [sta::cmd_scene]
set worst_path [lindex [find_timing_paths -path_delay max] 0]
puts [format "Worst setup slack in the %s mode: %.1f ps" $mode [get_property $worst_path slack]]

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

set blocks {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master isBlock]} {
            lappend blocks [$master getName]
        }
    }
}

# The worst arc is the largest rise or fall delay from an input to an
# output. Timing checks end on inputs and are left out.
set table [open $build_dir/vt_slack_$mode.tsv w]
puts $table [join {instance cell clock_cell slack_ps arc_from arc_to arc_edge arc_delay_ps
    slew_rise_ps slew_fall_ps load_ff} \t]
foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    if {[$inst liberty_cell] eq "NULL" || $cell in $blocks} {
        continue
    }
    set pins [get_pins -quiet -of_objects $inst]
    if {$pins eq {}} {
        continue
    }
    set slack      -
    set clock_cell 0
    foreach pin $pins {
        set pin_slack [get_property $pin slack_max]
        if {$pin_slack ne "INF" && ($slack eq "-" || $pin_slack < $slack)} {
            set slack $pin_slack
        }
        if {[get_property $pin direction] eq "output" && [sta::is_clock $pin]} {
            set clock_cell 1
        }
    }

    set arc [list - - - - - - -]
    set worst -1e9
    foreach edge [get_timing_edges -of_objects $inst] {
        set to_pin [get_property $edge to_pin]
        if {[get_property $to_pin direction] ne "output"} {
            continue
        }
        set from_pin [get_property $edge from_pin]
        foreach transition {rise fall} {
            set delay [get_property $edge delay_max_$transition]
            if {$delay eq "" || $delay <= $worst} {
                continue
            }
            set worst $delay
            set net  [$to_pin net]
            set load [expr {$net eq "NULL" ? 0.0 : [sta::Net_capacitance $net $scene max] * 1e15}]
            set arc [list [get_property $from_pin lib_pin_name] [get_property $to_pin lib_pin_name] \
                $transition $delay [get_property $from_pin slew_max_rise] \
                [get_property $from_pin slew_max_fall] $load]
        }
    }
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $cell $clock_cell $slack {*}$arc] \t]
}
close $table

puts "Slack table took [stage_time $start]"
