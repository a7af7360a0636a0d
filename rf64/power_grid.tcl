# ============================================================================
# power_grid.tcl    Supply grid of the register-file derivative
# ============================================================================

source flow/setup.tcl
set start [clock milliseconds]

open_stage pins

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

#              layer      width          spacing          pitch          offset
add_pdn_stripe -layer M5 -width 0.120 -spacing 0.960 -pitch  2.160 -offset 0.300 -grid core
add_pdn_stripe -layer M6 -width 0.288 -spacing 1.872 -pitch  4.320 -offset 0.513 -grid core
add_pdn_stripe -layer M7 -width 0.544 -spacing 3.776 -pitch  8.640 -offset 1.000 -grid core

# The mesh starts with VDD, so that the 153.792 um core, 25 pitches and a
# third across, has a VDD strap under each side edge. The bump pads that
# overhang the east edge then feed the corner macros, which stand 50 um
# from the nearest whole VDD pad. The mesh covers a third of M8 and M9
# with each rail. The layout deck
# wants 1 um between edges of 1 um or longer on these layers, whatever the
# LEF's spacing table allows, so the straps are 2 um wide and 1 um apart.
add_pdn_stripe -layer M8 -width 2.000 -spacing 1.000 -pitch  6.000 -offset 1.000 -grid core -starts_with POWER
add_pdn_stripe -layer M9 -width 2.000 -spacing 1.000 -pitch  6.000 -offset 1.000 -grid core -starts_with POWER

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# Default via arrays break the cut spacing of V6 and V8.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Bank grid
# ----------------------------------------------------------------------------

# M5 straps cross each bank and drop onto its horizontal M4 supply pins.
define_pdn_grid -name banks -macro -cells $bank_macro \
    -voltage_domains CORE -halo 0

add_pdn_stripe -grid banks -layer M5 -width 0.120 -spacing 0.960 -pitch 2.160 -offset 0.600

add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

pdngen

foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} {
        error "$net grid is not connected"
    }
}

save_stage power_grid
puts "Power grid took [stage_time $start]"
