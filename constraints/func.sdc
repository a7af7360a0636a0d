# ============================================================================
# func.sdc    Functional-mode timing constraints of the sampler
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# aclk is clk divided by two outside the block, so both start at 0 and every
# transfer between them is timed as a synchronous path.
create_clock -name clk  -period  888.9 -waveform {0 444.45} [get_ports clk]
create_clock -name aclk -period 1777.8 -waveform {0 888.9}  [get_ports aclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold   8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, so their own delays carry 10 %.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

# Held low at sign-off only. Synthesis and layout leave scan_en free, so the
# shift paths get their hold repair from this mode as well.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Core clock ports
# ----------------------------------------------------------------------------

set outside [at_mean_arrival clk]

# resets and scan
set_input_delay  {*}$outside -min 0   [get_ports {rst_n scan_en}]
set_input_delay  {*}$outside -max 200 [get_ports {rst_n scan_en}]
set_input_delay  {*}$outside -min 0   [get_ports scan_in]
set_input_delay  {*}$outside -max 400 [get_ports scan_in]
set_output_delay {*}$outside -min 0   [get_ports scan_out]
set_output_delay {*}$outside -max 400 [get_ports scan_out]

# probe
set probe_inputs [get_ports -filter "direction == input" probe_*]
set_input_delay  {*}$outside -min 0   $probe_inputs
set_input_delay  {*}$outside -max 360 $probe_inputs
set_output_delay {*}$outside -min 0   [get_ports probe_ready]
set_output_delay {*}$outside -max 360 [get_ports probe_ready]

# fill
set fill_inputs [get_ports -filter "direction == input" fill_*]
set_input_delay  {*}$outside -min 0   $fill_inputs
set_input_delay  {*}$outside -max 440 $fill_inputs
set_output_delay {*}$outside -min 0   [get_ports fill_ready]
set_output_delay {*}$outside -max 440 [get_ports fill_ready]

# sample
set sample_outputs [get_ports -filter "direction == output" sample_*]
set_input_delay  {*}$outside -min 0   [get_ports sample_ready]
set_input_delay  {*}$outside -max 400 [get_ports sample_ready]
set_output_delay {*}$outside -min 0   $sample_outputs
set_output_delay {*}$outside -max 400 $sample_outputs

# ----------------------------------------------------------------------------
# Register clock ports
# ----------------------------------------------------------------------------

set outside [at_mean_arrival aclk]

# reset
set_input_delay  {*}$outside -min 0   [get_ports aresetn]
set_input_delay  {*}$outside -max 800 [get_ports aresetn]

# AXI4-Lite
set axi_inputs  [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay  {*}$outside -min 0   $axi_inputs
set_input_delay  {*}$outside -max 800 $axi_inputs
set_output_delay {*}$outside -min 0   $axi_outputs
set_output_delay {*}$outside -max 800 $axi_outputs
