# ============================================================================
# supply.tcl    Edge straps of the top supply layers
# ============================================================================

source [file join [file dirname [info script]] .. setup.tcl]
set start [clock milliseconds]

read_db $::env(BASE_DATABASE)

set db    [ord::get_db]
set tech  [$db getTech]
set block [ord::get_db_block]
set die   [$block getDieArea]
set units [$block getDefUnits]
proc um {value} { return [format %.3f [expr {$value / double($::units)}]] }

# A bump pad that overhangs an edge of the die covers only its last few um.
# The start has a strap of one rail there and the other rail's pad feeds
# nothing, so each named edge gets a strap of that other rail as close to
# the die edge as the layout deck allows. The comparison of the candidates
# names the edges in SUPPLY_EDGES.
set edges {north east south west}
if {[info exists ::env(SUPPLY_EDGES)] && $::env(SUPPLY_EDGES) ne ""} {
    set edges $::env(SUPPLY_EDGES)
}

#   edge strap width, space to the next strap, clearance to the die edge
set edge_width     [expr {round(0.750 * $units)}]
set strap_space    [expr {round(1.000 * $units)}]
set edge_clearance [expr {round(0.500 * $units)}]
set min_width      [expr {round(0.750 * $units)}]

# ----------------------------------------------------------------------------
# Straps of the start
# ----------------------------------------------------------------------------

# Straps are kept as {net layer xMin yMin xMax yMax}. The M8 and M9 straps
# and the V7 and V8 vias of both rails come out of the database here and
# go back in below, and the M7 straps are read only.
set straps {}
set m7_straps {}
set removed_vias 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via ne "NULL" && [regexp {^via[78]_} [$via getName]]} {
                    odb::dbSBox_destroy $box
                    incr removed_vias
                }
                continue
            }
            set layer [[$box getTechLayer] getName]
            set shape [list $net_name $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {$layer eq "M7"} {
                lappend m7_straps $shape
            } elseif {$layer in {M8 M9}} {
                lappend straps $shape
                odb::dbSBox_destroy $box
            }
        }
    }
}
puts [format "Start            %d M8 and M9 straps, %d V7 and V8 vias taken out" [llength $straps] $removed_vias]

proc other_rail {net} { return [expr {$net eq "VDD" ? "VSS" : "VDD"}] }

# Index of the strap of one layer nearest to an edge
proc outermost {layer edge} {
    set best -1
    set best_value {}
    set index 0
    foreach strap $::straps {
        lassign $strap net strap_layer x_min y_min x_max y_max
        if {$strap_layer eq $layer} {
            switch $edge {
                north { set value $y_max }
                east  { set value $x_max }
                south { set value [expr {-$y_min}] }
                west  { set value [expr {-$x_min}] }
            }
            if {$best < 0 || $value > $best_value} {
                set best $index
                set best_value $value
            }
        }
        incr index
    }
    return $best
}

# Extent of the straps of one rail and layer, {xMin yMin xMax yMax}
proc rail_extent {net layer} {
    set extent {}
    foreach strap $::straps {
        lassign $strap strap_net strap_layer x_min y_min x_max y_max
        if {$strap_net ne $net || $strap_layer ne $layer} {
            continue
        }
        if {$extent eq {}} {
            set extent [list $x_min $y_min $x_max $y_max]
            continue
        }
        lassign $extent low_x low_y high_x high_y
        set extent [list [expr {min($low_x, $x_min)}] [expr {min($low_y, $y_min)}] \
                         [expr {max($high_x, $x_max)}] [expr {max($high_y, $y_max)}]]
    }
    return $extent
}

# ----------------------------------------------------------------------------
# Edge straps
# ----------------------------------------------------------------------------

# North and south take an M8 strap, east and west an M9 strap. The
# outermost strap of the start is narrowed where the space to the new one
# would be under 1 um, and the straps of the new one's rail on the other
# layer are drawn out to cross it.
foreach edge {east west north south} {
    if {$edge ni $edges} {
        continue
    }
    set layer [expr {$edge in {north south} ? "M8" : "M9"}]
    set cross [expr {$layer eq "M8" ? "M9" : "M8"}]
    set index [outermost $layer $edge]
    lassign [lindex $straps $index] outer_net outer_layer x_min y_min x_max y_max
    set net [other_rail $outer_net]

    switch $edge {
        north {
            set high [expr {[$die yMax] - $edge_clearance}]
            set low  [expr {$high - $edge_width}]
            set y_max [expr {min($y_max, $low - $strap_space)}]
        }
        south {
            set low  [expr {[$die yMin] + $edge_clearance}]
            set high [expr {$low + $edge_width}]
            set y_min [expr {max($y_min, $high + $strap_space)}]
        }
        east {
            set high [expr {[$die xMax] - $edge_clearance}]
            set low  [expr {$high - $edge_width}]
            set x_max [expr {min($x_max, $low - $strap_space)}]
        }
        west {
            set low  [expr {[$die xMin] + $edge_clearance}]
            set high [expr {$low + $edge_width}]
            set x_min [expr {max($x_min, $high + $strap_space)}]
        }
    }
    set width [expr {$layer eq "M8" ? $y_max - $y_min : $x_max - $x_min}]
    if {$width < $min_width} {
        error "$edge: the outermost $outer_net $layer strap would be [um $width] um wide"
    }
    lset straps $index [list $outer_net $outer_layer $x_min $y_min $x_max $y_max]

    lassign [rail_extent $net $cross] cross_x_min cross_y_min cross_x_max cross_y_max
    if {$layer eq "M8"} {
        lappend straps [list $net M8 $cross_x_min $low $cross_x_max $high]
    } else {
        lappend straps [list $net M9 $low $cross_y_min $high $cross_y_max]
    }

    # The rail's straps of the crossing layer reach over the new strap.
    set drawn 0
    set index 0
    foreach strap $straps {
        lassign $strap strap_net strap_layer x_min y_min x_max y_max
        if {$strap_net eq $net && $strap_layer eq $cross} {
            switch $edge {
                north { set y_max [expr {max($y_max, $high)}] }
                south { set y_min [expr {min($y_min, $low)}] }
                east  { set x_max [expr {max($x_max, $high)}] }
                west  { set x_min [expr {min($x_min, $low)}] }
            }
            if {[list $strap_net $strap_layer $x_min $y_min $x_max $y_max] ne $strap} {
                lset straps $index [list $strap_net $strap_layer $x_min $y_min $x_max $y_max]
                incr drawn
            }
        }
        incr index
    }
    puts [format "%-5s            %s %s strap from %s to %s um, outer %s strap %s um wide, %d %s straps drawn out" \
        $edge $net $layer [um $low] [um $high] $outer_net [um $width] $drawn $cross]
}

# ----------------------------------------------------------------------------
# Straps and vias back into the database
# ----------------------------------------------------------------------------

foreach net_name {VDD VSS} {
    set rail_swire($net_name) [lindex [[$block findNet $net_name] getSWires] 0]
}
foreach strap $straps {
    lassign $strap net layer x_min y_min x_max y_max
    odb::dbSBox_create $rail_swire($net) [$tech findLayer $layer] $x_min $y_min $x_max $y_max STRIPE
}

# A via array of the grid generator's pattern for the overlap of two
# straps: cut size, cut spacing and the least enclosure of each layer
# across and along its strap, so that the arrays of the start come out as
# they were.
proc via_array {level width height} {
    if {$level == 7} {
        lassign {32 46 15 8} cut space bottom_min top_min
    } else {
        lassign {40 74 11 68} cut space top_min bottom_min
    }
    set pitch [expr {$cut + $space}]
    if {$level == 7} {
        set columns [expr {($width - 2 * $bottom_min + $space) / $pitch}]
        set rows    [expr {($height - 2 * $top_min + $space) / $pitch}]
    } else {
        set columns [expr {($width - 2 * $top_min + $space) / $pitch}]
        set rows    [expr {($height - 2 * $bottom_min + $space) / $pitch}]
    }
    if {$columns < 1 || $rows < 1} {
        return NULL
    }
    set name [format "via%d_%d_%d_%d_%d_%d_%d_%d" $level [expr {$level + 1}] $width $height $rows $columns \
        $pitch $pitch]
    set via [$::block findVia $name]
    if {$via ne "NULL"} {
        return $via
    }
    set template [$::block findVia [expr {$level == 7 ? "via7_8_544_2000_26_7_78_78" : "via8_9_2000_2000_17_18_114_114"}]]
    if {$template eq "NULL"} {
        error "no V$level via of the start to take the pattern from"
    }
    set across [expr {($width - $columns * $cut - ($columns - 1) * $space) / 2}]
    set along  [expr {($height - $rows * $cut - ($rows - 1) * $space) / 2}]
    set params [$template getViaParams]
    $params setNumCutRows $rows
    $params setNumCutCols $columns
    if {$level == 7} {
        $params setXBottomEnclosure $across
        $params setYTopEnclosure $along
    } else {
        $params setXTopEnclosure $across
        $params setYBottomEnclosure $along
    }
    set via [odb::dbVia_create $::block $name]
    $via setViaGenerateRule [$template getViaGenerateRule]
    $via setViaParams $params
    return $via
}

# V7 where an M8 strap crosses an M7 strap of its rail, V8 where it
# crosses an M9 strap
set added_vias [dict create 7 0 8 0]
foreach strap $straps {
    lassign $strap net layer x_min y_min x_max y_max
    if {$layer ne "M8"} {
        continue
    }
    set crossings {}
    foreach other [concat $m7_straps $straps] {
        lassign $other other_net other_layer other_x_min other_y_min other_x_max other_y_max
        if {$other_net ne $net || $other_layer ni {M7 M9}} {
            continue
        }
        set low_x  [expr {max($x_min, $other_x_min)}]
        set high_x [expr {min($x_max, $other_x_max)}]
        set low_y  [expr {max($y_min, $other_y_min)}]
        set high_y [expr {min($y_max, $other_y_max)}]
        if {$high_x <= $low_x || $high_y <= $low_y} {
            continue
        }
        set level [expr {$other_layer eq "M7" ? 7 : 8}]
        set via [via_array $level [expr {$high_x - $low_x}] [expr {$high_y - $low_y}]]
        if {$via eq "NULL"} {
            error [format "%s M8 strap at y %s um crosses %s at x %s um too narrowly for a via" \
                $net [um $y_min] $other_layer [um $low_x]]
        }
        odb::dbSBox_create $rail_swire($net) $via [expr {($low_x + $high_x) / 2}] [expr {($low_y + $high_y) / 2}] STRIPE
        dict incr added_vias $level
    }
}
puts [format "Vias             %d V7 and %d V8 arrays" [dict get $added_vias 7] [dict get $added_vias 8]]

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------

# The pins of each rail are its M9 straps, as the grid generator wrote them.
foreach net_name {VDD VSS} {
    set bterm [$block findBTerm $net_name]
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    set count 0
    foreach strap $straps {
        lassign $strap net layer x_min y_min x_max y_max
        if {$net eq $net_name && $layer eq "M9"} {
            odb::dbBox_create $bpin [$tech findLayer M9] $x_min $y_min $x_max $y_max
            incr count
        }
    }
    $bpin setPlacementStatus FIRM
    puts [format "%s pin           %d M9 shapes" $net_name $count]
}

foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} {
        error "$net grid is not connected"
    }
}

save_stage eco_supply
puts "Supply took [stage_time $start]"
