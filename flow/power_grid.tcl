# ============================================================================
# power_grid.tcl   Rails, straps, SRAM grids and the M8/M9 mesh
# ============================================================================

source flow/libraries.tcl
source $platform_dir/liberty_suppressions.tcl

read_db $::env(PINS_DB)

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------------
# The M9 straps are the block's supply pins. Most of the drop lies between
# the mesh and the rails, so the M5 straps are as close as over the SRAMs
# (2.16 um), which took a rough static drop from 3.9% to 3.0%.
#
# Every connection joins neighbouring layers. A via stack from M5 straight to
# M8 left landings of M8's width on M6, and the deck allows M6 no shape over
# 640 nm tall (M6.W.2); its M7 landings broke V7.M7.EN.1. M7 straps carry
# the stack instead.
#
# At this pitch the core holds eight VDD and nine VSS straps on M8, and its
# north rows lie 7.6 um from the nearest VDD strap. A pitch of 10.2 um held
# nine of each, but its M7 landings took 323 of M7's routing resources, and
# the global route of run pass14 then ended with 113 overflows where run
# out2's, with the same placement, had none.
#
# M8 and M9 are drawn at the deck's maximum width (2.0 um, M8.W.5, M9.W.5).
# The west SRAM sits 19 um from a VDD feed but 44 um from a VSS feed, and
# its VSS current crosses that distance on M8, which held the worst drop at
# 17.9 mV. The M8 offset keeps every strap's upper edge where it was, so the
# M7 straps end exactly as before.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48  -pitch 10.8 -offset 1.4
add_pdn_stripe -grid core -layer M8 -width 2.0   -spacing 3.4   -pitch 10.8 -offset 2.5
add_pdn_stripe -grid core -layer M9 -width 2.0   -spacing 2.0   -pitch 8.0  -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------
# The macros' supplies are horizontal M4 stripes across their whole width.
# Close M5 straps over each macro take them up to the core grid's M6.
define_pdn_grid -name sram -macro -cells $macro_names -voltage_domains CORE -grid_over_pg_pins \
  -halo [list $::env(MACRO_HALO_X) $::env(MACRO_HALO_Y) $::env(MACRO_HALO_X) $::env(MACRO_HALO_Y)]

add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0

add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# ----------------------------------------------------------------------------
# Top metal resistance
# ----------------------------------------------------------------------------
# The kit gives M8 and M9 no resistance, which stops the flow's drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-10

foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $::env(GRID_DB)
