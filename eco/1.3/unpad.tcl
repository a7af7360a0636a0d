# ============================================================================
# unpad.tcl    Hold chains taken out where their ends hold
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
set start [clock milliseconds]

open_change_database $::env(BASE_DATABASE)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

extract_both_corners $build_dir/unpad_input.spef
puts "Before the change"
report_checks -path_delay max -corner slow -format end -group_path_count 5
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Start cells and fillers
# ----------------------------------------------------------------------------

# The finish stage puts back every start filler that no new cell covers.
set filler_file [open $build_dir/base_fillers.txt w]
set base_file   [open $build_dir/base_cells.txt w]
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        puts $filler_file [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
    } else {
        puts $base_file [$inst getName]
    }
}
close $filler_file
close $base_file
remove_fillers

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

# Registers go first: a slower launch takes the place of delay cells at the
# ends that need little. The flavors share their layout, so no wire moves.
move_flavor 1 L R
report_worst_slack -min -digits 1

set moves_file [open $report_dir/register_moves.txt w]
dict for {name old_master} $moved {
    puts $moves_file "$name $old_master [[[$block findInst $name] getMaster] getName]"
}
close $moves_file

# ----------------------------------------------------------------------------
# Need of each chain
# ----------------------------------------------------------------------------

# A chain whose need is at most minus the guard goes. A needed chain of
# two or more cells goes too, and the next stage pads its ends again with
# fewer and larger delay cells. Chains that reach an output port stay.
set decisions {}
set end_needs {}
foreach root [chain_roots $block] {
    lassign [chain_of $root] cells ends
    set class [chain_class $root $ends]
    lassign [chain_need $root $ends] need to_port ends_of_chain
    lappend end_needs {*}$ends_of_chain
    if {$to_port} {
        set action kept
    } elseif {$need <= -$guard} {
        set action removed
    } elseif {[llength $cells] == 1} {
        set action kept
    } else {
        set action padded
    }
    lappend decisions [list $root $cells $ends $class $need $action]
}

# A padded chain from an input port starts at the port's buffer, itself a
# delay cell. Where the buffer feeds that chain alone, it becomes the
# largest RVT delay cell, so that the launch takes the place of one delay
# cell of the chain.
set port_buffers {}
foreach decision $decisions {
    lassign $decision root cells ends class need action
    if {$action ne "padded" || ![string match "inputs,*" $class]} {
        continue
    }
    set driver [net_driver [[signal_input $root] getNet]]
    if {$driver eq "NULL" || [string match "*BTerm*" $driver]} {
        continue
    }
    set buffer [$driver getInst]
    set loads 0
    foreach iterm [[$driver getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {[regexp {^input[0-9]+$} [$buffer getName]] && $loads == 1} {
        lappend port_buffers $buffer
    }
}

set end_file [open $report_dir/chain_ends.txt w]
foreach entry $end_needs {
    puts $end_file [format "%s %.2f" {*}$entry]
}
close $end_file

# ----------------------------------------------------------------------------
# Removal
# ----------------------------------------------------------------------------

global_route -start_incremental

set removed_file [open $report_dir/removed_cells.txt w]
set chain_file   [open $report_dir/chains.txt w]
puts $chain_file [format "%-14s %-18s %5s %5s %9s  %s" Root Class Cells Ends "Need ps" Action]
set touched [dict create]
set counts  [dict create]
foreach decision $decisions {
    lassign $decision root cells ends class need action
    puts $chain_file [format "%-14s %-18s %5d %5d %9.1f  %s" [$root getName] [string map {" " _} $class] \
        [llength $cells] [llength $ends] $need $action]
    dict incr counts "$class|$action|cells" [llength $cells]
    dict incr counts "$class|$action|ends" [llength $ends]
    if {$action eq "kept"} {
        continue
    }
    dict set touched [remove_chain $root $cells $ends $removed_file] 1
}
close $removed_file
close $chain_file

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# The wider cell keeps the lower left corner of the buffer, whatever its
# orientation, and must find the sites to its
# right free, inside a row, and one more site before the next cell, since
# its pins on M1 reach the cell edge. Only buffers within 20 um of their pin
# are changed, since the wire from the pin is routed again.
set pin_reach  [expr {20 * $dbu}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set db          [ord::get_db]
set slow_buffer [$db findMaster HB4xp67_ASAP7_75t_R]
set spans [dict create]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
}
set row_spans [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}

set resized_file [open $report_dir/resized_port_buffers.txt w]
set resized 0
foreach buffer $port_buffers {
    set box [$buffer getBBox]
    set x_low  [$box xMin]
    set x_high [expr {$x_low + [$slow_buffer getWidth]}]
    set y      [$box yMin]
    set port   [lindex [[[signal_input $buffer] getNet] getBTerms] 0]
    set pin_box [$port getBBox]
    if {abs([$pin_box xMin] - $x_low) + abs([$pin_box yMin] - $y) > $pin_reach} {
        continue
    }
    set fits 0
    foreach span [dict get $row_spans $y] {
        if {[lindex $span 0] <= $x_low && $x_high <= [lindex $span 1]} {
            set fits 1
        }
    }
    foreach span [dict get $spans $y] {
        lassign $span low high name
        if {$name ne [$buffer getName] && $low < $x_high + $site_width && $high > $x_low} {
            set fits 0
        }
    }
    if {!$fits} {
        continue
    }
    puts $resized_file "[$buffer getName] [[$buffer getMaster] getName] [$slow_buffer getName]"
    $buffer swapMaster $slow_buffer
    lassign [$buffer getLocation] x_now y_now
    set moved_box [$buffer getBBox]
    $buffer setLocation [expr {$x_now + $x_low - [$moved_box xMin]}] [expr {$y_now + $y - [$moved_box yMin]}]
    if {[[$buffer getBBox] xMin] != $x_low || [[$buffer getBBox] yMin] != $y} {
        error "[$buffer getName] left its place when it was resized"
    }
    dict lappend spans $y [list $x_low $x_high [$buffer getName]]
    foreach iterm [$buffer getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            dict set touched [[$iterm getNet] getName] 1
        }
    }
    incr resized
}
close $resized_file
puts [format "Port buffers     %d of %d made the largest RVT delay cell" $resized [llength $port_buffers]]

set cleared 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
}
puts [format "Touched nets     %d, %d of them with old wires cleared" [dict size $touched] $cleared]

puts "Chains by class and action"
puts [format "%-22s %-8s %7s %7s" Class Action Cells Ends]
foreach key [lsort [dict keys $counts *|cells]] {
    lassign [split $key |] class action
    puts [format "%-22s %-8s %7d %7d" $class $action [dict get $counts $key] \
        [dict get $counts "$class|$action|ends"]]
}

global_route -end_incremental
set violations [route_changes $report_dir/unpad_drc.rpt]
if {$violations > 0} {
    save_stage eco_unpad_failed
    error "the router left $violations violations after the removal, see unpad_drc.rpt"
}
save_stage eco_unpad

puts "Unpad took [stage_time $start]"
