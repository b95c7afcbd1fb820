# ----------------------------------------------------------------------------
# pdn.tcl
# Core and macro power grid for the block
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# The supply pins are the M6 straps, where the chip grid lands. The grid stops
# at M6; a strap on M7 would need add_pdn_connect -cut_pitch 0.078 on M6-M7,
# since the default V6 arrays break the via spacing rule.
define_pdn_grid -name core -voltage_domains CORE -pins M6

add_pdn_stripe  -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe  -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------

# The fakeram supply pins are M4 bars across the whole view. Denser M5 straps
# over each macro take them up to the core's M6 straps.
define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 MY} \
  -cells {fakeram_256x64 fakeram_256x128} -halo {2 2 2 2} -grid_over_boundary

add_pdn_stripe  -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
