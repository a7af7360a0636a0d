# ============================================================================
# synthesis.tcl    Gate-level synthesis of the sampler
# ============================================================================

set out_dir  [lindex $argv 0]
set threads  [expr {[llength $argv] > 1 ? [lindex $argv 1] : 6}]
set sdc_file [expr {[info exists ::env(SYNTH_SDC)] ? $::env(SYNTH_SDC) : "constraints/func.sdc"}]
set kit     $::env(FLOW_HOME)/platforms/asap7
set bank    [expr {[info exists ::env(BANK_MACRO)] ? $::env(BANK_MACRO) : "fakeregfile_128x64"}]
set lib_dir $kit/lib/NLDM

file mkdir $out_dir/reports
set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# LVT is read first: it sets the units and gives the flip-flops and clock gates.
read_liberty [list \
    $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz]

# SLVT combinational cells only
read_liberty [list \
    $lib_dir/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz]

# The SRAM view names no time unit, so it must not come first.
read_liberty $lib_dir/$bank.lib

read_lef [list \
    $kit/lef/asap7_tech_1x_201209.lef \
    $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $kit/lef/$bank.lef]
flow_source $kit/setRC.tcl

# An SLVT cell counts a tenth larger than its LVT twin. That keeps the SLVT
# share well under its limit of 28 % of the cells and leaves room for repair.
set_layout_estimate -figures {leak_price 0.1}

# Scan replaces each flip-flop by SDFH in the layout, and SDFH has only QN, so
# every flip-flop must be a DFFHQN. Scan cells and latches come only from the
# layout, and the smallest cells are barred as in the kit's stock flow, to
# ease congestion.
set_dont_use [list \
    *x1p*_ASAP7* *xp*_ASAP7* \
    DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF*]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set sources  {}
set includes {}
set list_file [open rtl/files.f]
foreach line [split [read $list_file] \n] {
    set line [string trim [regsub {(#|//).*} $line {}]]
    if {$line eq ""} continue
    if {[regexp {^\+incdir\+(.*)$} $line -> folder]} {
        lappend includes -include [string trimright $folder +]
    } else {
        lappend sources $line
    }
}
close $list_file

read_rtl -top yuv_sampler {*}$includes $sources

# Registers keep their names and stay apart when equal, such as the address
# copy beside each bank. Each stores the RTL's value, never its complement, so
# that the equivalence checks can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc_file

# Cells are timed 5 % later than the constraints say, to leave room for what
# placement loses. The reports go back to the constraints as written.
set_timing_derate -late 1.10 -cell_delay

# Instantiated clock gates stay, also those whose enable is constant.
set clock_gates {}
foreach cell [get_cells -hierarchical *] {
    set lib_cell [get_property $cell liberty_cell]
    if {$lib_cell ne "" && [string match ICG* [get_name $lib_cell]]} { lappend clock_gates $cell }
}
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synthesize -stages $out_dir/stages

read_sdc -read_dir /opt/signoff $sdc_file

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_results                 > $out_dir/reports/results.rpt
report_cell_usage -flat        > $out_dir/reports/cell_usage.rpt
report_checks -path_count 20   > $out_dir/reports/timing.rpt
report_checks -path_count 200 -format end > $out_dir/reports/endpoints.rpt
report_check_types -violators  > $out_dir/reports/design_rules.rpt

# cell counts by kind and threshold voltage
set counts [dict create total 0 registers 0 clock_gates 0 buffers 0 inverters 0 macros 0 L 0 SL 0]
set areas  [dict create cells 0.0 macros 0.0]
foreach cell [get_cells *] {
    set lib_cell [get_property $cell liberty_cell]
    set area     [get_property $lib_cell area]
    if {[get_property $cell is_macro]} {
        dict incr counts macros
        dict set areas macros [expr {[dict get $areas macros] + $area}]
        continue
    }
    dict incr counts total
    dict set areas cells [expr {[dict get $areas cells] + $area}]
    set name [get_property $cell ref_name]
    if {[string match DFF* $name]} { dict incr counts registers }
    if {[string match ICG* $name]} { dict incr counts clock_gates }
    if {[get_property $lib_cell is_buffer]} { dict incr counts buffers }
    if {[get_property $lib_cell is_inverter]} { dict incr counts inverters }
    if {[regexp {_ASAP7_75t_(SL|L)$} $name -> flavour]} { dict incr counts $flavour }
}

set total  [dict get $counts total]
set report [open $out_dir/reports/cells.rpt w]
puts $report [format "%-22s %10s %8s" Group Cells Share]
foreach {label key} {
    Registers registers "Clock gates" clock_gates Buffers buffers Inverters inverters
    LVT L SLVT SL
} {
    set count [dict get $counts $key]
    puts $report [format "%-22s %10d %7.1f%%" $label $count [expr {100.0 * $count / $total}]]
}
puts $report [format "%-22s %10d" "Standard cells" $total]
puts $report [format "%-22s %10d" "Macros" [dict get $counts macros]]
puts $report ""
puts $report [format "%-22s %10.1f um2" "Standard cell area" [dict get $areas cells]]
puts $report [format "%-22s %10.1f um2" "Macro area" [dict get $areas macros]]
close $report

write_netlist $out_dir/yuv_sampler.v
