# ============================================================================
# setup.tcl    Paths, libraries and stage files of the layout flow
# ============================================================================

set build_dir    [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/flow"}]
set netlist      [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "build/synth/yuv_sampler.v"}]
set sdc_file     [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/func.sdc"}]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set bank_macro   [expr {[info exists ::env(BANK_MACRO)] ? $::env(BANK_MACRO) : "fakeregfile_128x64"}]

file mkdir $build_dir

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set lib_dir $platform_dir/lib/NLDM
set liberty_files {}
foreach vt {LVT SLVT} {
    lappend liberty_files \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend liberty_files $lib_dir/$bank_macro.lib

set lef_files [list \
    $platform_dir/lef/asap7_tech_1x_201209.lef \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform_dir/lef/$bank_macro.lef]

proc read_libraries {} {
    foreach file $::liberty_files {
        read_liberty $file
    }
}

# The fast corner (FF) for hold. The banks have a typical view only, which
# serves both corners.
set fast_liberty_files {}
foreach file $liberty_files {
    lappend fast_liberty_files [string map {_SS_ _FF_} $file]
}

proc read_corner_libraries {} {
    define_corners slow fast
    foreach slow $::liberty_files fast $::fast_liberty_files {
        read_liberty -corner slow $slow
        read_liberty -corner fast $fast
    }
}

# Repairs keep to the cells that the platform routes well, and leave scan
# flops and clock gates to the scan and clock steps. The platform's list
# bars the hold delay cells (HB1 to HB4) with the other xp cells. They are
# freed in LVT, so that hold repair can put one delay cell where it would
# otherwise string several buffers.
proc set_repair_cells {} {
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DLL* DHL*}
    unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
}

# ----------------------------------------------------------------------------
# Stage databases
# ----------------------------------------------------------------------------

proc open_stage {stage} {
    read_libraries
    read_db $::build_dir/$stage.odb
    read_sdc $::sdc_file
    source $::platform_dir/setRC.tcl
    set_repair_cells
}

# Stages after the clock tree time both corners with propagated clocks, and
# the port budgets in the constraints then follow the tree.
proc open_clocked_stage {stage} {
    read_corner_libraries
    read_db $::build_dir/$stage.odb
    set ::clock_tree_built 1
    read_sdc $::sdc_file
    set_propagated_clock [all_clocks]
    source $::platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    set_repair_cells
}

proc save_stage {stage} {
    write_db $::build_dir/$stage.odb
    write_def $::build_dir/$stage.def
}

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------

# Rising-edge arrival at a clock pin at one corner, midway between the
# early and the late arrival, in ps
proc clock_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock edge at [get_full_name $pin] in the $corner corner"
    }
    return [expr {($early + $late) / 2.0}]
}

# Clock pins of the rising-edge registers of a clock, banks left out
proc register_clock_pins {clock} {
    set blocks {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[$master isBlock]} {
                lappend blocks [$master getName]
            }
        }
    }
    set pins {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] ni $blocks} {
            lappend pins $pin
        }
    }
    return $pins
}

# Clock pins of the registers that drive a bank's inputs
proc bank_register_pins {bank} {
    set inputs [get_pins -of_objects $bank -filter "direction == input && is_clock == false"]
    set pins {}
    foreach cell [get_fanin -to $inputs -startpoints_only -only_cells] {
        set clock_pin [get_pins -quiet -of_objects $cell -filter "name == CLK"]
        if {$clock_pin ne {}} {
            lappend pins $clock_pin
        }
    }
    return $pins
}

# Least, greatest and mean arrival over a list of clock pins
proc arrival_spread {pins corner} {
    set times [lmap pin $pins {clock_arrival $pin $corner}]
    set mean  [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean]
}

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDefUnits]}]
}

proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc snap_down {value step} {
    return [expr {floor($value / $step + 1e-6) * $step}]
}

proc stage_time {start} {
    return [format "%.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
}
