# ============================================================================
# slice_placement.tcl    Bit-sliced slots of the lane rotator registers
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
set start [clock milliseconds]

open_stage power_grid

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

# Names as the netlist writes them, with the index escapes removed: word
# registers by footprint row, texel and bit, lane registers by lane and bit.
set word_pattern {^u_lane_rotator[./]word_texel_q\[([0-9]+)\]\[([0-9]+)\]\[([0-9]+)\]}
set lane_pattern {^u_lane_rotator[./]lane_q\[([0-9]+)\]\[([0-9]+)\]}

set words {}
set lanes {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp $word_pattern $name -> row texel bit]} {
        lappend words [list $inst $row $texel $bit]
    } elseif {[regexp $lane_pattern $name -> lane bit]} {
        lappend lanes [list $inst $lane $bit]
    }
}

proc most {entries index} {
    return [tcl::mathfunc::max {*}[lmap entry $entries {lindex $entry $index}]]
}

if {[llength $lanes] != 320} {
    error "expected 320 lane registers, found [llength $lanes]"
}
if {$words eq {}} {
    error "no word rotation registers found"
}
set footprint_rows [expr {[most $words 1] + 1}]
set lane_count     [expr {[most $lanes 1] + 1}]
set bits           [expr {max([most $words 3], [most $lanes 2]) + 1}]
set row_lanes      [expr {$lane_count / $footprint_rows}]

# Each footprint row gets one column for each texel that a lane can take,
# including the last container, which a shift never reaches and which is
# not kept. A lane stands in the middle of the four texels it selects from.
set row_columns [expr {[most $words 2] + 2}]
set columns     [expr {$footprint_rows * $row_columns}]

set word_slots {}
foreach entry $words {
    lassign $entry inst row texel bit
    lappend word_slots [list $inst [expr {$row * $row_columns + $texel + 0.5}] $bit]
}
set lane_slots {}
foreach entry $lanes {
    lassign $entry inst lane bit
    set row [expr {$lane / $row_lanes}]
    lappend lane_slots [list $inst [expr {$row * $row_columns + $lane % $row_lanes + 2.0}] $bit]
}

# ----------------------------------------------------------------------------
# Slot grid
# ----------------------------------------------------------------------------

# The array spans the bank block and starts one row below the top tier of
# banks. Each bit takes a band of five rows (four where the rows between
# two tiers are too few): word registers in the second, lane registers in
# the fourth, and the rest left to the rotator logic.
set row_lx Inf
set row_ux -Inf
set row_ly -Inf
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set row_lx [expr {min($row_lx, [$box xMin])}]
        set row_ux [expr {max($row_ux, [$box xMax])}]
        set row_ly [expr {max($row_ly, [$box yMin])}]
    }
}

# Rows that cross the whole block under the top tier, from the top down
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= $row_lx && [$box xMax] >= $row_ux && [$box yMax] <= $row_ly} {
        lappend rows [list [$box yMin] $row]
    }
}
set rows [lmap entry [lsort -integer -decreasing -index 0 $rows] {lindex $entry 1}]

# Only rows next to each other form the array.
set row_height [[[lindex $rows 0] getBBox] getDY]
set next 1
while {$next < [llength $rows] && [[[lindex $rows [expr {$next - 1}]] getBBox] yMin] \
        - [[[lindex $rows $next] getBBox] yMin] == $row_height} {
    incr next
}
set rows [lrange $rows 0 [expr {$next - 1}]]

set gap_rows  1
set word_row  1
set lane_row  3
set band_rows [expr {min(5, ([llength $rows] - $gap_rows) / $bits)}]
if {$band_rows < 4} {
    error "[llength $rows] rows under the top tier are too few for $bits bit bands"
}

set site_width [[[lindex $rows 0] getSite] getWidth]
set row_width  [expr {$row_ux - $row_lx}]

# Fixed cells already in the array rows (taps), as {x_min x_max} by row
set fixed {}
foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

# Nearest site to x in a row that keeps clear of fixed cells and of the
# slots taken so far
proc free_site {row x width} {
    global fixed site_width
    set box    [$row getBBox]
    set y      [$box yMin]
    set origin [$box xMin]
    set x      [expr {$origin + round(double($x - $origin) / $site_width) * $site_width}]
    set taken  [expr {[dict exists $fixed $y] ? [dict get $fixed $y] : {}}]
    for {set step 0} {$step < 200} {incr step} {
        foreach candidate [list [expr {$x + $step * $site_width}] [expr {$x - $step * $site_width}]] {
            set clear 1
            foreach interval $taken {
                lassign $interval low high
                if {$candidate < $high && $candidate + $width > $low} {
                    set clear 0
                    break
                }
            }
            if {$clear} {
                dict lappend fixed $y [list $candidate [expr {$candidate + $width}]]
                return $candidate
            }
        }
    }
    error "no free site near [microns $x] in row [$row getName]"
}

# Each slot holds the scan flop that the later swap puts in its place.
proc slot_width {inst} {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(L|SL)$} $master -> edge drive flavor]} {
        error "slot register [$inst getName] is a $master"
    }
    return [[[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_$flavor] getWidth]
}

set slot_file [open $build_dir/slice_slots.txt w]
puts $slot_file "# instance slot_x_um slot_y_um"

proc slot_x {column} {
    global row_lx row_width columns
    return [expr {$row_lx + $column * $row_width / $columns}]
}

proc place_slots {entries row_offset} {
    global rows band_rows gap_rows slot_file
    foreach entry $entries {
        lassign $entry inst column bit
        set row [lindex $rows [expr {$gap_rows + $bit * $band_rows + $row_offset}]]
        set width [slot_width $inst]
        set x [free_site $row [expr {round([slot_x $column] - $width / 2.0)}] $width]
        set y [[$row getBBox] yMin]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        puts $slot_file [format "%s %.3f %.3f" [$inst getName] [microns $x] [microns $y]]
    }
}

place_slots $word_slots $word_row
place_slots $lane_slots $lane_row
close $slot_file

# ----------------------------------------------------------------------------
# Slot table
# ----------------------------------------------------------------------------

puts [format "Slice array      %d bits, %d columns of %.3f um from x %.3f um" \
    $bits $columns [microns [expr {$row_width / $columns}]] [microns $row_lx]]
puts [format "%-5s %12s %12s" Bit "Word row y" "Lane row y"]
for {set bit 0} {$bit < $bits} {incr bit} {
    set band [expr {$gap_rows + $bit * $band_rows}]
    puts [format "%-5d %12.3f %12.3f" $bit \
        [microns [[[lindex $rows [expr {$band + $word_row}]] getBBox] yMin]] \
        [microns [[[lindex $rows [expr {$band + $lane_row}]] getBBox] yMin]]]
}
puts [format "%-6s %-7s %10s      %-6s %10s" Row Texel "Word x" Lane "Lane x"]
for {set index 0} {$index < $columns} {incr index} {
    set row   [expr {$index / $row_columns}]
    set texel [expr {$index % $row_columns}]
    set line  [format "%-6d %-7d %10.3f" $row $texel [microns [slot_x [expr {$index + 0.5}]]]]
    if {$index < $lane_count} {
        set lane_row_index [expr {$index / $row_lanes}]
        set column [expr {$lane_row_index * $row_columns + $index % $row_lanes + 2.0}]
        append line [format "      %-6d %10.3f" $index [microns [slot_x $column]]]
    }
    puts $line
}

save_stage slice_placement
puts "Slice placement took [stage_time $start]"
