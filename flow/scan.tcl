# ============================================================================
# scan.tcl    Scan flop swap and chain stitching by location
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
set start [clock milliseconds]

open_stage slice_placement

set db    [ord::get_db]
set block [ord::get_db_block]

set chain_count 16

proc net_of {inst pin} {
    set iterm [$inst findITerm $pin]
    return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

proc new_net {name} {
    return [odb::dbNet_create $::block [$::block makeNewNetName $name]]
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# The kit's scan flops have QN only, as the plain flops that synthesis uses,
# so every flop keeps its pins and gains SE and SI. A flop without a twin
# stops the run.
set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
    set scan_en [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_en
}

# SI is held low until the chains are stitched after the first placement.
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set tie        [odb::dbInst_create $block $tie_master scan_si_tie]
set tie_net    [new_net scan_si_tie]
[$tie findITerm L] connect $tie_net

set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(L|SL)$} $master -> edge drive flavor]} {
        if {[regexp {^(DFF|ASYNC)} $master]} {
            error "no scan twin for [$inst getName] ($master)"
        }
        continue
    }
    set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavor]

    set name   [$inst getName]
    set group  [$inst getGroup]
    set status [$inst getPlacementStatus]
    set orient [$inst getOrient]
    lassign [$inst getLocation] x y
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $twin $name]
    $flop setOrient $orient
    $flop setLocation $x $y
    $flop setPlacementStatus $status
    if {$group ne "NULL"} {
        $group addInst $flop
    }
    foreach {pin net} $pins {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_en
    [$flop findITerm SI] connect $tie_net
    incr swapped
}
global_connect
puts "Flops swapped    $swapped"

# ----------------------------------------------------------------------------
# First placement
# ----------------------------------------------------------------------------

global_placement -density 0.65 -skip_io

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# Clock port behind a flop's clock pin, through clock gates and buffers
proc clock_root {inst} {
    set net [net_of $inst CLK]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set source [$driver getInst]
        set input  [expr {[$source findITerm CLK] ne "NULL" ? "CLK" : "A"}]
        set net    [net_of $source $input]
    }
    error "no clock port behind [$inst getName]"
}

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst [clock_root $inst] $x $y]
    }
}

# Flops are ordered on a path that runs up and down strips of the core, one
# strip per chain, the aclk flops first, so at most one chain changes clock.
# The flops behind one clock gate stay together on the path, in the place of
# their centre, because neighbours on different gates differ in clock
# arrival by up to the tree's skew, and every such link would need hold
# delay in shift.
set core       [$block getCoreArea]
set strip      [expr {double([$core dx]) / $chain_count}]

proc path_key {x y} {
    global core strip
    set column [expr {int(($x - [$core xMin]) / $strip)}]
    return [list $column [expr {$column % 2 ? -$y : $y}] $x]
}

proc path_order {entries} {
    set sorted [lsort -real -index 2 $entries]
    set sorted [lsort -real -index 1 $sorted]
    return [lsort -integer -index 0 $sorted]
}

set ordered {}
set gate_groups 0
foreach clock {aclk clk} {
    set groups {}
    foreach flop [lsearch -all -inline -index 1 $flops $clock] {
        lassign $flop inst root x y
        dict lappend groups [[net_of $inst CLK] getName] $flop
    }
    set keyed {}
    dict for {net members} $groups {
        set sum_x 0
        set sum_y 0
        foreach flop $members {
            set sum_x [expr {$sum_x + [lindex $flop 2]}]
            set sum_y [expr {$sum_y + [lindex $flop 3]}]
        }
        set count [llength $members]
        lappend keyed [concat [path_key [expr {$sum_x / $count}] [expr {$sum_y / $count}]] [list $members]]
        incr gate_groups
    }
    foreach group [path_order $keyed] {
        set inner {}
        foreach flop [lindex $group 3] {
            lassign $flop inst root x y
            lappend inner [concat [path_key $x $y] [list $flop]]
        }
        foreach entry [path_order $inner] {
            lappend ordered [lindex $entry 3]
        }
    }
}
puts "Clock groups     $gate_groups"
if {[llength $ordered] != [llength $flops]} {
    error "flops on clocks other than clk and aclk"
}

set total      [llength $ordered]
set base       [expr {$total / $chain_count}]
set longer     [expr {$total % $chain_count}]
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
set chain_file [open $build_dir/scan_chains.txt w]
puts $chain_file "# Scan chains of yuv_sampler, stitched by location"
puts $chain_file "# Each flop feeds QN to the SI of the next, so each stage inverts."
puts $chain_file "# A lockup latch (transparent low, clocked by the flop ahead) passes its D unchanged."
puts $chain_file "# chain <index> <scan input> <scan output> <flops>"
puts $chain_file "# <position> <instance> <clock> | lockup <instance> <clock>"

set first   0
set latches 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$base + ($chain < $longer)}]
    set members [lrange $ordered $first [expr {$first + $length - 1}]]
    incr first $length

    set scan_in  [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    puts $chain_file "chain $chain [$scan_in getName] [$scan_out getName] $length"

    set feed [$scan_in getNet]
    if {$feed eq "NULL"} {
        set feed [new_net scan_in_$chain]
        $scan_in connect $feed
    }
    set previous {}
    foreach member $members position [lsearch -all $members *] {
        lassign $member inst clock
        if {$previous ne {} && [lindex $previous 1] ne $clock} {
            # Lockup latch, clocked by the flop ahead of it
            set ahead [lindex $previous 0]
            set latch [odb::dbInst_create $block $latch_master scan_lockup_$latches]
            lassign [$ahead getLocation] x y
            $latch setLocation $x $y
            $latch setPlacementStatus PLACED
            [$latch findITerm D] connect $feed
            [$latch findITerm CLK] connect [net_of $ahead CLK]
            set feed [new_net scan_lockup_$latches]
            [$latch findITerm Q] connect $feed
            puts $chain_file "  lockup [$latch getName] [lindex $previous 1]"
            incr latches
        }
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $feed
        puts $chain_file "  $position [string map {\\ {}} [$inst getName]] $clock"

        set feed [net_of $inst QN]
        if {$feed eq "NULL"} {
            set feed [new_net scan_q]
            [$inst findITerm QN] connect $feed
        }
        set previous $member
    }

    # The netlist drives each scan output low, through a buffer or from a
    # tie cell. The tie is replaced by the chain's last flop.
    set out_net [$scan_out getNet]
    set driver  [expr {$out_net eq "NULL" ? "NULL" : [$out_net getFirstOutput]}]
    if {$driver ne "NULL" && [[$driver getInst] findITerm A] ne "NULL"} {
        set buffer_input [[$driver getInst] findITerm A]
        $buffer_input disconnect
        $buffer_input connect $feed
    } else {
        $scan_out disconnect
        $scan_out connect $feed
    }
}
close $chain_file

# Ties and nets left without loads. A revision bit's spare tie cell stays
# open on purpose.
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^TIE(LO|HI)x1_} $master -> level] || [string match *.u_tie.u_* [$inst getName]]} {
        continue
    }
    set net [net_of $inst [expr {$level eq "LO" ? "L" : "H"}]]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
    }
}
global_connect

puts [format "Chains           %d of %d or %d flops, %d lockup latches" \
    $chain_count $base [expr {$base + ($longer > 0)}] $latches]

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

# Each chain is traced from its scan input to its scan output through the
# SI and lockup D pins and must hold the flops that it was given.
proc scan_load {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        set pin  [[$iterm getMTerm] getName]
        set cell [[[$iterm getInst] getMaster] getName]
        if {($pin eq "SI" && [string match SDF* $cell]) || ($pin eq "D" && [string match DLL* $cell])} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc reaches_port {net port} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} {
            return 1
        }
    }
    foreach iterm [$net getITerms] {
        set buffer [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "A" && [$buffer findITerm Y] ne "NULL"} {
            set output [[$buffer findITerm Y] getNet]
            if {$output ne "NULL" && [llength [$output getBTerms]] == 1
                && [[lindex [$output getBTerms] 0] getName] eq $port} {
                return 1
            }
        }
    }
    return 0
}

set first 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$base + ($chain < $longer)}]
    set net    [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set count  0
    while {![reaches_port $net "scan_out\[$chain\]"]} {
        set loads [scan_load $net]
        if {[llength $loads] != 1} {
            error "chain $chain breaks after $count flops at net [$net getName]"
        }
        set inst [[lindex $loads 0] getInst]
        if {[string match SDF* [[$inst getMaster] getName]]} {
            if {[lindex $ordered [expr {$first + $count}] 0] ne $inst} {
                error "chain $chain holds [$inst getName] at position $count"
            }
            incr count
            set net [net_of $inst QN]
        } else {
            set net [net_of $inst Q]
        }
    }
    if {$count != $length} {
        error "chain $chain traced $count flops of $length"
    }
    incr first $length
}
puts "Chains traced    $chain_count, from scan_in to scan_out"

save_stage scan
puts "Scan took [stage_time $start]"
