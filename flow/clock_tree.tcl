# ============================================================================
# clock_tree.tcl    Clock trunks, trees, bank clock offset and repair
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
set start [clock milliseconds]

# A grade may put a stage of its own between placement and the tree.
set start_stage [expr {[info exists ::env(CTS_START)] ? $::env(CTS_START) : "place"}]
read_corner_libraries
read_db $build_dir/$start_stage.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_repair_cells

set db    [ord::get_db]
set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

proc lap {label since} {
    puts [format "%-24s %s" $label [stage_time $since]]
    return [clock milliseconds]
}

proc net_of {inst pin} {
    set iterm [$inst findITerm $pin]
    return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType CLOCK
    return $net
}

proc new_buffer {name master x y} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    $inst setLocation [expr {round($x * [$::block getDefUnits])}] [expr {round($y * [$::block getDefUnits])}]
    $inst setPlacementStatus PLACED
    return $inst
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

# Each macro of a bank, one or two, has a read and a write clock gate.
set bank_gates {}
set macros     0
foreach inst [$block getInsts] {
    if {[regexp {u_bank\..*u_(read|write)_gate\.u_cell$} [$inst getName]]} {
        lappend bank_gates $inst
    } elseif {[[$inst getMaster] isBlock]} {
        incr macros
    }
}
if {$macros == 0 || [llength $bank_gates] != 2 * $macros} {
    error "expected 2 clock gates for each of the $macros bank macros, found [llength $bank_gates]"
}

# Centre of the registers and banks behind a clock port, in microns
proc sink_centre {port} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    set pending [list [[$::block findBTerm $port] getNet]]
    while {$pending ne {}} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst  [$iterm getInst]
            set gated [net_of $inst GCLK]
            if {$gated ne "NULL"} {
                lappend pending $gated
                continue
            }
            set box [$inst getBBox]
            set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
            set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
            incr count
        }
    }
    return [list [microns [expr {$sum_x / $count}]] [microns [expr {$sum_y / $count}]] $count]
}

# ----------------------------------------------------------------------------
# Trunks
# ----------------------------------------------------------------------------

# Each clock runs from its pin through a root buffer beside the pin and a
# trunk on M6 and M7 to a tap buffer at the centre of its sinks.
# Twice the spacing only: twice the least width of M6 and M7 (0.064 um) is
# not in their width table, and the layout deck flags short pieces of it.
create_ndr -name clock_trunk -spacing {M6:M7 *2}

set step [clock milliseconds]
set trunk_cell BUFx24_ASAP7_75t_SL
set tap_nets   {}
set core_ly    [microns [[$block getCoreArea] yMin]]
foreach port {clk aclk} {
    lassign [sink_centre $port] centre_x centre_y count
    set pin      [[$block findBTerm $port] getBBox]
    set pin_x    [microns [expr {([$pin xMin] + [$pin xMax]) / 2}]]
    set port_net [[$block findBTerm $port] getNet]
    set loads    [$port_net getITerms]

    set root    [new_buffer ${port}_trunk_root $trunk_cell $pin_x $core_ly]
    set tap     [new_buffer ${port}_trunk_tap $trunk_cell $centre_x $centre_y]
    set trunk   [new_net ${port}_trunk]
    set tap_net [new_net ${port}_tap]
    foreach load $loads {
        $load disconnect
        $load connect $tap_net
    }
    [$root findITerm A] connect $port_net
    [$root findITerm Y] connect $trunk
    [$tap findITerm A] connect $trunk
    [$tap findITerm Y] connect $tap_net

    assign_ndr -ndr clock_trunk -net ${port}_trunk
    set_net_routing -layers M6-M7 [get_nets ${port}_trunk]
    lappend tap_nets ${port}_tap
    puts [format "Trunk %-5s %5d sinks, tap at %.1f %.1f um" $port $count $centre_x $centre_y]
}
global_connect
detailed_placement

# The bank clock gates are left out of the tree and hung on it afterwards,
# at an offset of their own.
foreach gate $bank_gates {
    [$gate findITerm CLK] disconnect
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# The trees behind the clock gates are built first, so that the trees from
# the taps see their delays and balance gated and free branches together.
set gated_nets {}
foreach inst [$block getInsts] {
    set gated [net_of $inst GCLK]
    if {$gated ne "NULL" && $inst ni $bank_gates} {
        lappend gated_nets [$gated getName]
    }
}

set tree_cells {BUFx12f_ASAP7_75t_SL}
set delay_cell BUFx4_ASAP7_75t_SL
set max_skew   30
clock_tree_synthesis -clk_nets $gated_nets -buf_list $tree_cells -root_buf $trunk_cell -max_skew $max_skew
clock_tree_synthesis -clk_nets $tap_nets -buf_list $tree_cells -root_buf $trunk_cell -max_skew $max_skew
set step [lap "Trees" $step]

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Bank clocks
# ----------------------------------------------------------------------------

# The bank clock gates get a tree of their own, built by hand, so that the
# banks can be clocked ahead of their input registers: a branch of the clk
# trunk to a spine buffer at the middle of the bank block, and one buffer
# at the clock pins of each channel for the gates of the banks that face
# it. Each gate drives a bank clock pin of 25 fF alone, and is sized up
# for it.
set gate_master [$db findMaster ICGx5_ASAP7_75t_L]
foreach gate $bank_gates {
    $gate swapMaster $gate_master
}

# A bank's channel is the one its pin edge faces, in its own tier. Its
# clock pins lie at the top of an unmirrored bank and at the foot of a
# mirrored one.
set channels {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box    [$inst getBBox]
    set orient [$inst getOrient]
    set facing_east [expr {$orient in {MY R180}}]
    set edge   [microns [expr {$facing_east ? [$box xMax] : [$box xMin]}]]
    set centre [expr {$edge + ($facing_east ? 1 : -1) * 6.0}]
    set pins_y [expr {$orient in {MX R180} ? [microns [$box yMin]] + 2.0 : [microns [$box yMax]] - 2.0}]
    set key    [format "%.1f %.3f" $centre [microns [$box yMin]]]
    dict for {known channel} $channels {
        lassign $known known_x known_y
        if {abs($known_x - $centre) < 3.0 && $known_y == [microns [$box yMin]]} {
            set key $known
        }
    }
    set gates  {}
    foreach gate $bank_gates {
        if {[regsub {u_(read|write)_gate\.u_cell$} [$gate getName] u_macro] eq [$inst getName]} {
            lappend gates $gate
        }
    }
    if {[dict exists $channels $key]} {
        lassign [dict get $channels $key] x y known
        set gates [concat $known $gates]
        set centre [expr {($x + $centre) / 2}]
        set pins_y $y
    }
    dict set channels $key [list $centre $pins_y $gates]
}

set sum_x 0.0
set sum_y 0.0
dict for {key channel} $channels {
    lassign $channel x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
}
set spine_x [expr {$sum_x / [dict size $channels]}]
set spine_y [expr {$sum_y / [dict size $channels]}]
set spine     [new_buffer bank_clock_spine_buffer $trunk_cell $spine_x $spine_y]
set spine_net [new_net bank_clock_spine]
[$spine findITerm A] connect [$block findNet clk_trunk]
[$spine findITerm Y] connect $spine_net

set index 0
dict for {key channel} $channels {
    lassign $channel x y gates
    set buffer [new_buffer bank_clock_buffer_$index [lindex $tree_cells 0] $x $y]
    set net    [new_net bank_clock_$index]
    [$buffer findITerm A] connect $spine_net
    [$buffer findITerm Y] connect $net
    foreach gate $gates {
        [$gate findITerm CLK] connect $net
    }
    puts [format "Bank clock %d     %d gates at %.1f %.1f um" $index [llength $gates] $x $y]
    incr index
}
detailed_placement
estimate_parasitics -placement

# Lead of each bank clock pin over the mean of its bank's input registers
# at the fast corner, where the bank's hold binds
set bank_pins {}
foreach gate $bank_gates {
    set name [string map {\\ {}} [$gate getName]]
    set bank [get_cells [regsub {u_(read|write)_gate\.u_cell$} $name u_macro]]
    set pin  [get_pins [get_full_name $bank]/[expr {[string match *read* $name] ? "rclk" : "wclk"}]]
    lappend bank_pins [list $gate $pin [bank_register_pins $bank]]
}

proc bank_lead {entry {corner fast}} {
    lassign $entry gate pin registers
    return [expr {[lindex [arrival_spread $registers $corner] 2] - [clock_arrival $pin $corner]}]
}

# Delay buffers first at the root of the bank tree for the lead that every
# bank has, then ahead of single gates for the rest
set bank_offset    30.0
set bank_tolerance 5.0
set root_delays    0
while 1 {
    set least [tcl::mathfunc::min {*}[lmap entry $bank_pins {bank_lead $entry}]]
    if {$least <= $bank_offset + $bank_tolerance || $root_delays == 12} {
        break
    }
    insert_buffer -buffer_cell $delay_cell -load_pins [get_pins bank_clock_spine_buffer/A] \
        -location [list $spine_x $spine_y] \
        -buffer_name bank_delay -net_name bank_delay
    incr root_delays
    estimate_parasitics -placement
}

set bank_table {}
foreach entry $bank_pins {
    set gate [lindex $entry 0]
    set name [string map {\\ {}} [$gate getName]]
    lassign [$gate getLocation] gate_x gate_y
    set added 0
    set lead [bank_lead $entry]
    while {$lead > $bank_offset + $bank_tolerance && $added < 6} {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins [get_pins $name/CLK] \
            -location [list [microns $gate_x] [microns $gate_y]] \
            -buffer_name bank_delay -net_name bank_delay
        incr added
        estimate_parasitics -placement
        set lead [bank_lead $entry]
    }
    if {$lead < $bank_offset - 2 * $bank_tolerance || $lead > $bank_offset + $bank_tolerance} {
        error [format "%s leads its registers by %.1f ps" $name $lead]
    }
    lappend bank_table [list $name $added $lead [bank_lead $entry slow]]
}
detailed_placement
estimate_parasitics -placement

puts [format "Bank tree        %d delay buffers ahead of its spine" $root_delays]
puts [format "%-56s %6s %9s %9s" "Bank clock gate" Delays "Lead FF" "Lead SS"]
foreach row $bank_table {
    puts [format "%-56s %6d %9.1f %9.1f" {*}$row]
}
set step [lap "Bank clocks" $step]

# ----------------------------------------------------------------------------
# Register clock insertion
# ----------------------------------------------------------------------------

# The aclk registers lie near the pins, so their tree is shorter. Buffers
# ahead of the aclk tap bring its mean arrival to that of clk at the slow
# corner, since both trees are to have one insertion delay.
set delay_count 0
set clk_pins    [register_clock_pins clk]
set aclk_pins   [register_clock_pins aclk]
set tap         [$block findInst aclk_trunk_tap]
lassign [$tap getLocation] tap_x tap_y
while 1 {
    set gap [expr {[lindex [arrival_spread $clk_pins slow] 2] - [lindex [arrival_spread $aclk_pins slow] 2]}]
    if {$gap < 8.0} {
        break
    }
    if {$delay_count == 12} {
        error [format "aclk still %.1f ps ahead of clk after %d delay buffers" $gap $delay_count]
    }
    insert_buffer -buffer_cell $delay_cell -load_pins [get_pins aclk_trunk_tap/A] \
        -location [list [microns $tap_x] [microns $tap_y]] \
        -buffer_name aclk_delay -net_name aclk_delay
    incr delay_count
    estimate_parasitics -placement
}
puts [format "aclk delay       %d buffers, mean arrival %.1f ps behind clk" $delay_count [expr {-$gap}]]
set step [lap "Insertion" $step]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Hand-built parts of the tree stay as they are.
foreach inst [$block getInsts] {
    if {[regexp {^(a?clk_trunk_|aclk_delay|bank_clock_|bank_delay)} [$inst getName]]} {
        set_dont_touch [get_cells [$inst getName]]
    }
}

# The port budgets count from the tree's mean arrival once it is built.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
repair_timing -setup
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin 6
set hold_buffers [expr {[llength [$block getInsts]] - $cells_before}]
detailed_placement
check_placement
global_connect
set step [lap "Repair" $step]

save_stage clock_tree

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
puts [format "%-6s %-6s %9s %9s %9s %9s" Clock Corner "First ps" "Last ps" "Mean ps" "Skew ps"]
foreach clock {clk aclk} {
    set pins [register_clock_pins $clock]
    foreach corner {slow fast} {
        lassign [arrival_spread $pins $corner] first last mean
        puts [format "%-6s %-6s %9.1f %9.1f %9.1f %9.1f" $clock $corner $first $last $mean [expr {$last - $first}]]
    }
}
puts [format "Hold buffers     %d" $hold_buffers]
foreach corner {slow fast} {
    puts "Corner $corner"
    report_checks -path_delay max -corner $corner -format end -group_path_count 5
    report_checks -path_delay min -corner $corner -format end -group_path_count 5
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
report_checks -path_delay max -fields {slew capacitance fanout} -digits 1 > $report_dir/clock_tree_worst_setup.rpt
report_checks -path_delay min -corner fast -fields {slew capacitance fanout} -digits 1 > $report_dir/clock_tree_worst_hold.rpt
report_cts -out_file $report_dir/clock_tree_cts.rpt
report_design_area

puts "Clock tree took [stage_time $start]"
