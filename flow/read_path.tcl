# ============================================================================
# read_path.tcl    Bank read paths of a placed or clocked database
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

set stage [expr {[info exists ::env(READ_STAGE)] ? $::env(READ_STAGE) : "clock_tree"}]
if {$stage eq "place"} {
    open_stage place
} else {
    open_clocked_stage $stage
}
estimate_parasitics -placement

set block [ord::get_db_block]

# Top of the lane array, from the word registers of the rotator
set array_top -Inf
foreach inst [$block getInsts] {
    if {[regexp {^u_lane_rotator[./]word_texel_q} [string map {\\ {}} [$inst getName]]]} {
        set array_top [expr {max($array_top, [microns [[$inst getBBox] yMax]])}]
    }
}
if {$array_top == -Inf} {
    error "no word registers of the rotator"
}

# Worst setup path through each macro's read data, and the distance from
# the middle of its pin edge down to the lane array
set corner [expr {$stage eq "place" ? "" : "-corner slow"}]
set rows {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    set pins [get_pins [get_full_name [get_cells $name]]/rdata_out*]
    set path [find_timing_paths -through $pins -path_delay max {*}$corner]
    if {$path eq {}} {
        error "no timed path through the read data of $name"
    }
    set box  [$inst getBBox]
    set edge [expr {[$inst getOrient] in {MY R180} ? [$box xMax] : [$box xMin]}]
    set distance [expr {[microns [expr {([$box yMin] + [$box yMax]) / 2}]] - $array_top}]
    lappend rows [list $name [microns $edge] $distance [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
}

puts [format "Read paths of %s, array top at %.2f um" $stage $array_top]
puts [format "%-48s %8s %9s %9s  %s" Macro "Edge x" "Down um" "Slack ps" Endpoint]
foreach row [lsort -real -index 3 $rows] {
    puts [format "%-48s %8.1f %9.1f %9.1f  %s" {*}$row]
}
set slacks    [lmap row $rows {lindex $row 3}]
set distances [lmap row $rows {lindex $row 2}]
puts [format "Read summary     %d macros, worst slack %.1f ps, mean slack %.1f ps, mean distance %.1f um" \
    [llength $rows] [tcl::mathfunc::min {*}$slacks] [expr {[tcl::mathop::+ {*}$slacks] / [llength $slacks]}] \
    [expr {[tcl::mathop::+ {*}$distances] / [llength $distances]}]]
