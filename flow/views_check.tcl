# ============================================================================
# views_check.tcl    Hand-off views read back as the top reads them
# ============================================================================

foreach name {VIEW_DIR BUILD_DIR VIEW_CORNER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name must be set"
    }
}
if {$::env(VIEW_CORNER) ni {SS TT FF}} {
    error "VIEW_CORNER must be SS, TT or FF, not $::env(VIEW_CORNER)"
}

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report_libraries.tcl]
set start [clock milliseconds]

set corner   $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
set design   yuv_sampler
set instance sampler

set corner_liberty_files [lmap file $liberty_files {string map [list _SS_ _${corner}_] $file}]

foreach file [list $design.lef ${design}_$corner.lib $design.v ${design}_$corner.spef func.sdc shift.sdc] {
    if {![file readable $view_dir/$file]} {
        error "no view $view_dir/$file"
    }
}

# Fails on any list of names that is not empty, showing ten names of each.
proc fail_on {args} {
    set faults {}
    foreach {names message} $args {
        if {[llength $names] > 0} {
            set shown [lrange $names 0 9]
            if {[llength $names] > 10} {
                lappend shown "and [expr {[llength $names] - 10}] more"
            }
            lappend faults "[llength $names] $message: [join $shown {, }]"
        }
    }
    if {$faults ne {}} {
        error [join $faults \n]
    }
}

# Lines of a hand-off SDC, which must be resolved and so read without
# the sign-off installation's scripts
proc read_constraints {path} {
    set file [open $path]
    set lines [split [read $file] \n]
    close $file
    fail_on [lsearch -all -inline -regexp $lines {^\s*source\s|at_mean_arrival|mean_clock_arrival}] \
        "unresolved lines in $path"
    return $lines
}

# ============================================================================
# Block in a top of its own
# ============================================================================

# ----------------------------------------------------------------------------
# Abstract and timing model
# ----------------------------------------------------------------------------

foreach file $lef_files {
    read_lef $file
}
read_lef $view_dir/$design.lef
foreach file $corner_liberty_files {
    read_liberty $file
}
read_liberty $view_dir/${design}_$corner.lib

set master [[ord::get_db] findMaster $design]
if {$master eq "NULL" || $master eq ""} {
    error "$view_dir/$design.lef has no macro $design"
}
if {![$master isBlock]} {
    error "macro $design is of class [$master getType], not BLOCK"
}
set lib_cell [get_lib_cells -quiet ${design}_$corner/$design]
if {$lib_cell eq ""} {
    error "$view_dir/${design}_$corner.lib has no cell $design in a library ${design}_$corner"
}

# ----------------------------------------------------------------------------
# Pins of the abstract against the timing model
# ----------------------------------------------------------------------------

set lef_pins    [dict create]
set supply_pins {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supply_pins [$mterm getName]
        continue
    }
    dict set lef_pins [$mterm getName] [string map {INPUT input OUTPUT output INOUT bidirect} [$mterm getIoType]]
}

set lib_pins [dict create]
foreach port [get_lib_pins -of_objects $lib_cell] {
    dict set lib_pins [get_name $port] [get_property $port direction]
}

set lef_only {}
set lib_only {}
set turned   {}
dict for {name direction} $lef_pins {
    if {![dict exists $lib_pins $name]} {
        lappend lef_only $name
    } elseif {[dict get $lib_pins $name] ne $direction} {
        lappend turned "$name ($direction in LEF, [dict get $lib_pins $name] in Liberty)"
    }
}
dict for {name direction} $lib_pins {
    if {![dict exists $lef_pins $name]} {
        lappend lib_only $name
    }
}

set counts [dict create input 0 output 0 bidirect 0]
dict for {name direction} $lef_pins {
    dict incr counts $direction
}
set tech_dbu     [[ord::get_db_tech] getDbUnitsPerMicron]
set block_width  [expr {double([$master getWidth]) / $tech_dbu}]
set block_height [expr {double([$master getHeight]) / $tech_dbu}]
puts [format "%-24s %.3f x %.3f um" "Block size (LEF)" $block_width $block_height]
puts [format "%-24s %d signal (%d input, %d output, %d inout), supply %s" "Block pins (LEF)" \
    [dict size $lef_pins] [dict get $counts input] [dict get $counts output] \
    [dict get $counts bidirect] [join $supply_pins {, }]]
puts [format "%-24s %d signal" "Block pins (Liberty)" [dict size $lib_pins]]

fail_on \
    $lef_only "LEF pins missing from the Liberty cell" \
    $lib_only "Liberty pins missing from the LEF macro" \
    $turned   "pins with another direction in LEF and Liberty"

# ----------------------------------------------------------------------------
# Top netlist
# ----------------------------------------------------------------------------

# Bits of a bus become one port of the same range, as in the block.
set buses         [dict create]
set bus_direction [dict create]
dict for {name direction} $lef_pins {
    if {[regexp {^(.+)\[([0-9]+)\]$} $name -> base bit]} {
        dict lappend buses $base $bit
        dict set bus_direction $base $direction
    } else {
        dict set buses $name {}
        dict set bus_direction $name $direction
    }
}

set declarations {}
set connections  {}
foreach base [lsort [dict keys $buses]] {
    set bits      [lsort -integer [dict get $buses $base]]
    set direction [string map {bidirect inout} [dict get $bus_direction $base]]
    if {$bits eq {}} {
        lappend declarations "  $direction $base;"
    } else {
        set low  [lindex $bits 0]
        set high [lindex $bits end]
        if {[llength $bits] != $high - $low + 1} {
            error "bus $base has gaps: bits $bits"
        }
        lappend declarations "  $direction \[$high:$low\] $base;"
    }
    lappend connections "    .$base\($base\)"
}

set top_file $build_dir/chip_top_$corner.v
set out [open $top_file w]
puts $out "module chip_top ([join [lsort [dict keys $buses]] {, }]);"
puts $out [join $declarations \n]
puts $out "  $design $instance (\n[join $connections ,\n]\n  );"
puts $out "endmodule"
close $out

read_verilog $top_file
link_design chip_top

# ----------------------------------------------------------------------------
# Floorplan, macro and pins
# ----------------------------------------------------------------------------

set block_margin 20.0
set core_margin  2.16

set die_width  [expr {$block_width + 2 * $block_margin}]
set die_height [expr {$block_height + 2 * $block_margin}]
initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                    [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
    -site      asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
set block [ord::get_db_block]

# place_macro leaves the macro LOCKED. The top keeps it FIRM, which later
# steps may still read as fixed.
place_macro -macro_name $instance -location [list $block_margin $block_margin] -orientation R0
set macro [$block findInst $instance]
$macro setPlacementStatus FIRM
set status [$macro getPlacementStatus]
if {$status ne "FIRM"} {
    error "macro $instance is $status, not FIRM"
}
set box [$macro getBBox]
puts [format "%-24s %.3f %.3f to %.3f %.3f um, %s, %s" "Macro" \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] \
    [$macro getOrient] $status]

place_pins -hor_layers M4 -ver_layers M5

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
        lappend unplaced [$bterm getName]
    }
}
fail_on $unplaced "top ports without a pin"
puts [format "%-24s %d placed" "Top pins" [llength [$block getBTerms]]]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The block's derates are left out because its timing model already
# carries them. The reference pins of the port delays are inside the
# block, so they are removed, and the delays count from the ideal clocks
# of the top, to which the model adds the block's insertion.
set kept {}
foreach line [read_constraints $view_dir/func.sdc] {
    if {![regexp {^\s*(set_timing_derate|current_design)\s} $line]} {
        lappend kept [regsub -all {\s+-reference_pin\s+\[get_pins \{[^\}]*\}\]} $line {}]
    }
}
set top_sdc $build_dir/chip_top_$corner.sdc
set sdc_out [open $top_sdc w]
puts $sdc_out [join $kept \n]
close $sdc_out
read_sdc $top_sdc

# The periods of the grade whose views these are, clk first
set periods [expr {[info exists ::env(VIEW_PERIODS)] ? $::env(VIEW_PERIODS) : "888.9 1777.8"}]
foreach clock {clk aclk} period $periods {
    set found [get_clocks -quiet $clock]
    if {$found eq ""} {
        error "func.sdc makes no clock $clock"
    }
    set given [get_property $found period]
    if {abs($given - $period) > 0.01} {
        error "clock $clock has a period of $given, not $period ps"
    }
    set sources [lmap pin [get_property $found sources] {get_full_name $pin}]
    if {$sources ne [list $clock]} {
        error "clock $clock is made at $sources, not at the top port $clock"
    }
}
report_clock_properties

# ----------------------------------------------------------------------------
# Timing at the block's pins
# ----------------------------------------------------------------------------

set block_pins    [get_pins $instance/*]
set block_inputs  [get_pins $instance/* -filter "direction == input"]
set block_outputs [get_pins $instance/* -filter "direction == output"]

# Output paths start inside the model at a clock pin, so they are found
# through the block's outputs rather than from them.
report_checks -path_delay max -to $block_inputs -format full_clock -digits 1
report_checks -path_delay min -to $block_inputs -format full_clock -digits 1
report_checks -path_delay max -through $block_outputs -format full_clock -digits 1
report_checks -path_delay min -through $block_outputs -format full_clock -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_delay -min_delay -max_slew -max_capacitance -digits 1

with_output_to_variable setup_text {check_setup -unconstrained_endpoints -verbose}
puts $setup_text
set unconstrained_endpoints 0
if {[string match -nocase *unconstrained* $setup_text]
    && ![regexp {([0-9]+)\s+unconstrained endpoints?} $setup_text -> unconstrained_endpoints]} {
    error "check_setup gave no count of unconstrained endpoints:\n$setup_text"
}
puts [format "%-24s %d" "Unconstrained endpoints" $unconstrained_endpoints]

# ----------------------------------------------------------------------------
# Unconstrained pins
# ----------------------------------------------------------------------------

# No register field uses these inputs. They are not connected inside the
# block and have no arcs in the timing model.
set unused_inputs {}
foreach bit {7 11 12 13 14 15 20 21 22 23 24 25 26 27 28 29 30 31} {
    lappend unused_inputs "axi_wdata\[$bit\]"
}
lappend unused_inputs "axi_wstrb\[3\]"

set arc_pins [dict create]
foreach arc_set [get_timing_edges -of_objects $lib_cell] {
    dict set arc_pins [get_name [$arc_set from]] 1
    dict set arc_pins [get_name [$arc_set to]] 1
}

# A data pin counts as constrained when a setup and a hold path pass it,
# a clock pin when its clock reaches it.
set constrained   0
set unconstrained {}
set without_arcs  {}
set unlisted      {}
foreach pin $block_pins {
    set name [get_name [get_property $pin liberty_port]]
    if {$name in {clk aclk}} {
        set timed [expr {[lmap clock [get_property $pin clocks] {get_name $clock}] eq [list $name]}]
    } else {
        set timed [expr {[find_timing_paths -through $pin -path_delay max] ne ""
                         && [find_timing_paths -through $pin -path_delay min] ne ""}]
    }
    if {$timed} {
        incr constrained
    } elseif {![dict exists $arc_pins $name]} {
        lappend without_arcs $name
        if {$name ni $unused_inputs} {
            lappend unlisted $name
        }
    } else {
        lappend unconstrained $name
    }
}

puts [format "%-24s %d of %d" "Pins constrained" $constrained [llength $block_pins]]
puts [format "%-24s %d (%d of them unused inputs)" "Pins without arcs" \
    [llength $without_arcs] [expr {[llength $without_arcs] - [llength $unlisted]}]]

fail_on \
    $unconstrained "block pins with arcs but without a setup and a hold path" \
    $unlisted      "block pins without arcs that are not among the unused inputs"
if {$unconstrained_endpoints > 0} {
    error "$unconstrained_endpoints unconstrained endpoints at the top"
}

puts "Top ($corner) took [stage_time $start]"

# ============================================================================
# Constraints on the block netlist
# ============================================================================

set start [clock milliseconds]

# Port delays of an SDC as {port {direction,side clock}}. A delay without
# -min or -max sets both sides.
proc port_delays {lines} {
    set delays [dict create]
    foreach line $lines {
        if {![regexp {^\s*set_(input|output)_delay\s+(.*)\[get_ports \{([^\}]*)\}\]\s*$} $line -> direction options ports]
            || ![regexp {\-clock\s+\[get_clocks \{([^\}]+)\}\]} $options -> clock]} {
            continue
        }
        set sides [lmap side [regexp -all -inline {\-(?:min|max)\M} $options] {string trimleft $side -}]
        if {$sides eq {}} {
            set sides {min max}
        }
        foreach port $ports {
            foreach side $sides {
                dict set delays $port $direction,$side $clock
            }
        }
    }
    return $delays
}

# The netlist is linked anew for each mode, because the port delays of
# one mode cannot be replaced by those of the other once they have a
# reference pin.
puts [format "%-24s %-10s %10s %10s %8s %10s" Constraints Corner Ports "Ref. pins" Setup Hold]
foreach mode {func shift} {
    set lines [read_constraints $view_dir/$mode.sdc]

    ord::clear
    foreach file $corner_liberty_files {
        read_liberty $file
    }
    read_verilog $view_dir/$design.v
    link_design $design

    set delays  [port_delays $lines]
    set missing {}
    set ports   0
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in {clk aclk}} {
            continue
        }
        incr ports
        set direction [get_property $port direction]
        foreach side {min max} {
            if {![dict exists $delays $name $direction,$side]} {
                lappend missing "$name ($direction $side)"
            }
        }
    }

    set references [lsort -unique [lmap {match pin} [regexp -all -inline \
        {\-reference_pin\s+\[get_pins \{([^\}]*)\}\]} [join $lines \n]] {set pin}]]
    set absent {}
    foreach pin $references {
        if {[get_pins -quiet $pin] eq ""} {
            lappend absent $pin
        }
    }
    fail_on \
        $missing "port delays missing from $mode.sdc" \
        $absent  "reference pins of $mode.sdc missing from $design.v"

    read_sdc $view_dir/$mode.sdc
    set_propagated_clock [all_clocks]
    read_spef $view_dir/${design}_$corner.spef

    set slack {}
    foreach side {max min} {
        with_output_to_variable text [list report_worst_slack -$side -digits 1]
        if {![regexp {worst slack \S+ ([-0-9.]+)} $text -> worst]} {
            error "report_worst_slack -$side gave no slack for $mode.sdc:\n$text"
        }
        lappend slack $worst
    }
    puts [format "%-24s %-10s %10d %10d %8.1f %10.1f" "Constraints $mode.sdc" $corner \
        $ports [llength $references] {*}$slack]
}

puts "Constraints ($corner) took [stage_time $start]"

# ============================================================================
# Block netlist and parasitics
# ============================================================================

# Only the slow corner's session reads the netlist, and with it the
# parasitics of all three corners.
if {$corner ne "SS"} {
    exit
}
set start [clock milliseconds]

foreach file [list ${design}_TT.spef ${design}_FF.spef] {
    if {![file readable $view_dir/$file]} {
        error "no view $view_dir/$file"
    }
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# The netlist is linked in a new database from Liberty alone, as a timing
# tool reads it, so the top and the abstracts are dropped first.
ord::clear
foreach file $corner_liberty_files {
    read_liberty $file
}
read_verilog $view_dir/$design.v
link_design $design

# Nets that have both a driver and a load
set loaded_nets [dict create]
set driven      0
foreach net [get_nets *] {
    set drivers 0
    set loads   0
    foreach pin [get_pins -quiet -of_objects $net] {
        switch [get_property $pin direction] {
            input    { incr loads }
            output   -
            tristate { incr drivers }
            bidirect { incr drivers; incr loads }
        }
    }
    foreach port [get_ports -quiet -of_objects $net] {
        switch [get_property $port direction] {
            input    { incr drivers }
            output   -
            tristate { incr loads }
            bidirect { incr drivers; incr loads }
        }
    }
    if {$drivers > 0} {
        incr driven
        if {$loads > 0} {
            dict set loaded_nets [get_full_name $net] 1
        }
    }
}
puts [format "%-24s %d nets, %d with a driver, %d with a driver and a load" "Netlist" \
    [llength [get_nets *]] $driven [dict size $loaded_nets]]

# The top check lets the unused inputs go without arcs, so the netlist
# must show them without loads.
set used {}
foreach name $unused_inputs {
    set port [get_ports -quiet $name]
    if {$port eq ""} {
        lappend used "$name (no such port)"
    } elseif {[dict exists $loaded_nets [get_full_name [get_nets -of_objects $port]]]} {
        lappend used $name
    }
}
fail_on $used "unused inputs with a load in the netlist"

# ----------------------------------------------------------------------------
# Parasitics of each corner
# ----------------------------------------------------------------------------

# Nets that a SPEF file lacks keep the parasitics read before, so the
# design is linked anew for each file.
puts [format "%-6s %9s %10s %10s %14s %8s %6s" Corner "SPEF nets" Annotated Without "Without, load" Partial Open]
foreach spef_corner {SS TT FF} {
    set spef_file $view_dir/${design}_$spef_corner.spef
    if {$spef_corner ne "SS"} {
        link_design $design
    }
    read_spef $spef_file

    set in_file 0
    set spef_in [open $spef_file]
    while {[gets $spef_in line] >= 0} {
        if {[string match {\*D_NET *} $line]} {
            incr in_file
        }
    }
    close $spef_in

    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found ([0-9]+) unannotated drivers} $text -> missing]
        || ![regexp {Found ([0-9]+) partially unannotated drivers} $text -> partial]} {
        error "report_parasitic_annotation gave no counts for $spef_file:\n$text"
    }

    set without {}
    set bare    {}
    set open    0
    foreach line [split $text \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} {
            continue
        }
        set object [get_pins -quiet $name]
        if {$object eq ""} {
            set object [get_ports -quiet $name]
        }
        if {$object eq ""} {
            error "report_parasitic_annotation names $name, which is no pin or port"
        }
        # Spare cells leave their outputs open, with no net to annotate.
        if {[catch {get_full_name [get_nets -of_objects $object]} net]} {
            incr open
            continue
        }
        lappend without $net
        if {[dict exists $loaded_nets $net]} {
            lappend bare $net
        }
    }
    if {[llength $without] + $open != $missing + $partial} {
        error "report_parasitic_annotation counts [expr {$missing + $partial}] drivers but names [expr {[llength $without] + $open}]"
    }

    set annotated [expr {$driven - [llength [lsort -unique $without]]}]
    puts [format "%-6s %9d %10d %10d %14d %8d %6d" $spef_corner $in_file $annotated \
        [llength [lsort -unique $without]] [llength $bare] $partial $open]
    fail_on $bare "nets with a driver and a load but no parasitics in $spef_file"
    if {$partial > 0} {
        error "$partial drivers are only partly annotated by $spef_file"
    }
    if {$annotated != $in_file} {
        error "$spef_file holds $in_file nets, but $annotated are annotated"
    }
}

puts "Netlist and parasitics took [stage_time $start]"
