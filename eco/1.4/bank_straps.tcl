# ============================================================================
# bank_straps.tcl    Supply straps on M6 and M7 over the upper banks
# ============================================================================

source [file join [file dirname [info script]] .. setup.tcl]
set start [clock milliseconds]

read_db $build_dir/eco_supply.odb

set db    [ord::get_db]
set tech  [$db getTech]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Region
# ----------------------------------------------------------------------------

# The banks of the upper tier, whose drop is the largest where a row of the
# bump array falls off the north edge. BANK_STRAP_REGION=banks takes each
# bank's own box, tier the box of all five.
set region_kind tier
if {[info exists ::env(BANK_STRAP_REGION)] && $::env(BANK_STRAP_REGION) ne ""} {
    set region_kind $::env(BANK_STRAP_REGION)
}
set banks {}
set top_y {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $bank_macro} {
        lappend banks $inst
        set y [[$inst getBBox] yMin]
        if {$top_y eq {} || $y > $top_y} {
            set top_y $y
        }
    }
}
set regions {}
foreach inst $banks {
    set box [$inst getBBox]
    if {[$box yMin] == $top_y} {
        lappend regions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {$region_kind eq "tier"} {
    set x_min [tcl::mathfunc::min {*}[lmap box $regions {lindex $box 0}]]
    set x_max [tcl::mathfunc::max {*}[lmap box $regions {lindex $box 2}]]
    set regions [list [list $x_min $top_y $x_max [lindex [lindex $regions 0] 3]]]
}
puts [format "Region           %s, %d boxes" $region_kind [llength $regions]]

# ----------------------------------------------------------------------------
# Straps
# ----------------------------------------------------------------------------

# Each M6 and M7 gap between straps of the two rails gets a strap of the
# width of its layer at its middle, alternately of each rail, so that each
# rail gains a strap per pitch of the start.
proc layer_straps {layer} {
    set straps {}
    foreach net_name {VDD VSS} {
        foreach swire [[$::block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq $layer && [$box getWireShapeType] eq "STRIPE"} {
                    lappend straps [list $net_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    return $straps
}

# BANK_STRAP_LAYERS names the layers that take straps (both if empty).
set strap_layers {M6 M7}
if {[info exists ::env(BANK_STRAP_LAYERS)] && $::env(BANK_STRAP_LAYERS) ne ""} {
    set strap_layers $::env(BANK_STRAP_LAYERS)
}

set new_straps {}
foreach layer $strap_layers {
    set vertical [expr {$layer eq "M7"}]
    set straps [layer_straps $layer]
    # centre line, width and rail of each strap, across the layer's direction
    set lines {}
    foreach strap $straps {
        lassign $strap net x_min y_min x_max y_max
        if {$vertical} {
            lappend lines [list [expr {($x_min + $x_max) / 2}] [expr {$x_max - $x_min}] $net]
        } else {
            lappend lines [list [expr {($y_min + $y_max) / 2}] [expr {$y_max - $y_min}] $net]
        }
    }
    set lines [lsort -unique -integer -index 0 $lines]
    set added 0
    foreach line $lines next [lrange $lines 1 end] {
        if {$next eq {}} {
            break
        }
        lassign $line centre width net
        lassign $next next_centre next_width next_net
        if {$net eq $next_net} {
            continue
        }
        set middle [expr {($centre + $next_centre) / 2}]
        set half [expr {$width / 2}]
        foreach region $regions {
            lassign $region region_x_min region_y_min region_x_max region_y_max
            if {$vertical} {
                if {$middle - $half < $region_x_min || $middle + $half > $region_x_max} {
                    continue
                }
                set box [list [expr {$middle - $half}] $region_y_min [expr {$middle + $half}] $region_y_max]
            } else {
                if {$middle - $half < $region_y_min || $middle + $half > $region_y_max} {
                    continue
                }
                set box [list $region_x_min [expr {$middle - $half}] $region_x_max [expr {$middle + $half}]]
            }
            # the rail of the strap below or left of the gap for one gap,
            # the other rail for the next
            lappend new_straps [list $net $layer {*}$box]
            incr added
        }
    }
    puts [format "%s               %d straps added" $layer $added]
}

# ----------------------------------------------------------------------------
# Signal wires in the way
# ----------------------------------------------------------------------------

# The next stage routes every signal anew around the straps. With
# BANK_STRAP_FIT=1 every signal wire stays as routed instead, and each new
# strap is drawn in pieces between the signal shapes that cross its line,
# kept 0.15 um clear of them, which is twice the wide-metal spacing of both
# layers. A piece under 1 um is left out.
set fit [expr {[info exists ::env(BANK_STRAP_FIT)] && $::env(BANK_STRAP_FIT) eq "1"}]
set clearance 150
set min_piece 1000

if {$fit} {
    set shape [odb::dbShape]
    set signal_boxes {M6 {} M7 {}}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} {
            continue
        }
        set itr [odb::dbWireShapeItr]
        $itr begin [$net getWire]
        while {[$itr next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            } else {
                set layers [list [[$shape getTechLayer] getName]]
            }
            foreach layer $layers {
                if {$layer in {M6 M7}} {
                    dict lappend signal_boxes $layer [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                }
            }
        }
    }

    set pieces {}
    set full_length 0
    set drawn_length 0
    foreach strap $new_straps {
        lassign $strap net layer x_min y_min x_max y_max
        set vertical [expr {$layer eq "M7"}]
        set low  [expr {$vertical ? $y_min : $x_min}]
        set high [expr {$vertical ? $y_max : $x_max}]
        set gaps {}
        foreach box [dict get $signal_boxes $layer] {
            lassign $box box_x_min box_y_min box_x_max box_y_max
            if {$vertical} {
                if {$box_x_max + $clearance <= $x_min || $box_x_min - $clearance >= $x_max} {
                    continue
                }
                lappend gaps [list [expr {$box_y_min - $clearance}] [expr {$box_y_max + $clearance}]]
            } else {
                if {$box_y_max + $clearance <= $y_min || $box_y_min - $clearance >= $y_max} {
                    continue
                }
                lappend gaps [list [expr {$box_x_min - $clearance}] [expr {$box_x_max + $clearance}]]
            }
        }
        set position $low
        foreach gap [concat [lsort -integer -index 0 $gaps] [list [list $high $high]]] {
            lassign $gap gap_low gap_high
            set end [expr {min($gap_low, $high)}]
            if {$end - $position >= $min_piece} {
                if {$vertical} {
                    lappend pieces [list $net $layer $x_min $position $x_max $end]
                } else {
                    lappend pieces [list $net $layer $position $y_min $end $y_max]
                }
                incr drawn_length [expr {$end - $position}]
            }
            set position [expr {max($position, $gap_high)}]
        }
        incr full_length [expr {$high - $low}]
    }
    set new_straps $pieces
    puts [format "Pieces           %d, %.1f of %.1f um of strap drawn" [llength $pieces] \
        [expr {$drawn_length / 1000.0}] [expr {$full_length / 1000.0}]]
}

# ----------------------------------------------------------------------------
# Straps and vias into the database
# ----------------------------------------------------------------------------

foreach net_name {VDD VSS} {
    set rail_swire($net_name) [lindex [[$block findNet $net_name] getSWires] 0]
}

# Vias of the start's own patterns: every crossing here is of two whole
# straps of the sizes that the start already has.
set via_names {
    M5_M6 via5_6_120_288_1_2_58_322
    M6_M7 via6_7_544_288_4_7_78_78
    M7_M8 via7_8_544_2000_26_7_78_78
}
foreach name [dict values $via_names] {
    if {[$block findVia $name] eq "NULL"} {
        error "the start has no via $name"
    }
}
set start_straps {}
foreach layer {M5 M6 M7 M8} {
    foreach strap [layer_straps $layer] {
        lassign $strap net x_min y_min x_max y_max
        lappend start_straps [list $net $layer $x_min $y_min $x_max $y_max]
    }
}

# Each new piece against the start's straps of the layers below and above
# it, and the new M6 pieces against the new M7 pieces. A piece with no via
# to a strap of the start is left out, with its vias to other pieces.
set crossing_layers {M6 {M5 M7} M7 {M6 M8}}
set vias {}
set anchored {}
set skipped_vias 0
set index 0
foreach strap $new_straps {
    lassign $strap net layer x_min y_min x_max y_max
    set others [lmap other $start_straps {list start $other}]
    if {$layer eq "M6"} {
        set other_index 0
        foreach other $new_straps {
            if {[lindex $other 1] eq "M7"} {
                lappend others [list $other_index $other]
            }
            incr other_index
        }
    }
    foreach entry $others {
        lassign $entry source other
        lassign $other other_net other_layer other_x_min other_y_min other_x_max other_y_max
        if {$other_net ne $net || $other_layer ni [dict get $crossing_layers $layer]} {
            continue
        }
        set low_x  [expr {max($x_min, $other_x_min)}]
        set high_x [expr {min($x_max, $other_x_max)}]
        set low_y  [expr {max($y_min, $other_y_min)}]
        set high_y [expr {min($y_max, $other_y_max)}]
        if {$high_x <= $low_x || $high_y <= $low_y} {
            continue
        }
        set via [$block findVia [dict get $via_names [join [lsort [list $layer $other_layer]] _]]]
        set via_box [$via getBBox]
        # a piece that ends within the crossing gets no via there
        if {[$via_box getDX] > $high_x - $low_x || [$via_box getDY] > $high_y - $low_y} {
            incr skipped_vias
            continue
        }
        lappend vias [list $index $source $net $via [expr {($low_x + $high_x) / 2}] [expr {($low_y + $high_y) / 2}]]
        if {$source eq "start"} {
            dict set anchored $index 1
        }
    }
    incr index
}

set index 0
set kept 0
foreach strap $new_straps {
    lassign $strap net layer x_min y_min x_max y_max
    if {[dict exists $anchored $index]} {
        odb::dbSBox_create $rail_swire($net) [$tech findLayer $layer] $x_min $y_min $x_max $y_max STRIPE
        incr kept
    }
    incr index
}
set added_vias 0
foreach entry $vias {
    lassign $entry index source net via x y
    if {[dict exists $anchored $index] && ($source eq "start" || [dict exists $anchored $source])} {
        odb::dbSBox_create $rail_swire($net) $via $x $y STRIPE
        incr added_vias
    }
}
puts [format "Vias             %d pieces kept, %d vias, %d crossings cut short" $kept $added_vias $skipped_vias]

foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} {
        error "$net grid is not connected"
    }
}

save_stage eco_bank_straps
puts "Bank straps took [stage_time $start]"
