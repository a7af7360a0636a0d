# ============================================================================
# shift.sdc    Scan shift timing constraints of the sampler
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The tester drives both clock pins in phase at 200 MHz while shifting.
create_clock -name clk  -period 5000 -waveform {0 2500} [get_ports clk]
create_clock -name aclk -period 5000 -waveform {0 2500} [get_ports aclk]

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

# Shift mode: scan_en high selects the scan inputs and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Core clock ports
# ----------------------------------------------------------------------------

# Every port keeps the share of its clock period that its functional budget
# takes (for example 360 of 888.9 ps for the probe port gives 2025 of 5000).
# Only the scan ports carry data in this mode, and the rest stay timed so that
# no path is left unconstrained.
set outside [at_mean_arrival clk]

# resets and scan
set_input_delay  {*}$outside -min 0    [get_ports {rst_n scan_en}]
set_input_delay  {*}$outside -max 1125 [get_ports {rst_n scan_en}]
set_input_delay  {*}$outside -min 0    [get_ports scan_in]
set_input_delay  {*}$outside -max 2250 [get_ports scan_in]
set_output_delay {*}$outside -min 0    [get_ports scan_out]
set_output_delay {*}$outside -max 2250 [get_ports scan_out]

# probe
set probe_inputs [get_ports -filter "direction == input" probe_*]
set_input_delay  {*}$outside -min 0    $probe_inputs
set_input_delay  {*}$outside -max 2025 $probe_inputs
set_output_delay {*}$outside -min 0    [get_ports probe_ready]
set_output_delay {*}$outside -max 2025 [get_ports probe_ready]

# fill
set fill_inputs [get_ports -filter "direction == input" fill_*]
set_input_delay  {*}$outside -min 0    $fill_inputs
set_input_delay  {*}$outside -max 2475 $fill_inputs
set_output_delay {*}$outside -min 0    [get_ports fill_ready]
set_output_delay {*}$outside -max 2475 [get_ports fill_ready]

# sample
set sample_outputs [get_ports -filter "direction == output" sample_*]
set_input_delay  {*}$outside -min 0    [get_ports sample_ready]
set_input_delay  {*}$outside -max 2250 [get_ports sample_ready]
set_output_delay {*}$outside -min 0    $sample_outputs
set_output_delay {*}$outside -max 2250 $sample_outputs

# ----------------------------------------------------------------------------
# Register clock ports
# ----------------------------------------------------------------------------

set outside [at_mean_arrival aclk]

# reset
set_input_delay  {*}$outside -min 0    [get_ports aresetn]
set_input_delay  {*}$outside -max 2250 [get_ports aresetn]

# AXI4-Lite
set axi_inputs  [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay  {*}$outside -min 0    $axi_inputs
set_input_delay  {*}$outside -max 2250 $axi_inputs
set_output_delay {*}$outside -min 0    $axi_outputs
set_output_delay {*}$outside -max 2250 $axi_outputs
