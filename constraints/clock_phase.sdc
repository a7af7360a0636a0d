# ============================================================================
# clock_phase.sdc    Phase of aclk against clk at the block's pins
# ============================================================================

# Read after the mode's own constraints. The chip advances each clock by
# its own mean insertion delay, so aclk can reach its pin before or after
# clk by the difference of the two means and the spine's own mismatch.
# Every transfer between the clocks carries that tolerance in both
# directions on top of the common uncertainty.
set clock_phase_ps 20

# clk to aclk
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks aclk] -setup [expr {30 + $clock_phase_ps}]
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks aclk] -hold  [expr {8 + $clock_phase_ps}]

# aclk to clk
set_clock_uncertainty -from [get_clocks aclk] -to [get_clocks clk] -setup [expr {30 + $clock_phase_ps}]
set_clock_uncertainty -from [get_clocks aclk] -to [get_clocks clk] -hold  [expr {8 + $clock_phase_ps}]
