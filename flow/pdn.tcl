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

# The supply pins are the M7 straps, the only layer of the grid that the chip
# can reach through the abstract. M6 is no pin, since the chip could land on
# it only through the block's own M7 and the IR drop must count the V6 vias.
define_pdn_grid -name core -voltage_domains CORE -pins M7

add_pdn_stripe  -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe  -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 also carries signal and clock wires, so its straps are kept sparse. A
# pair every 10.8 um (two M6 pitches) takes about 8% of the M7 tracks. The
# width is the M6 strap's, a width of the M7 table and the length of the
# kit's V6 bar cut, which must span the M7 wire exactly.
add_pdn_stripe  -grid core -layer M7 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7 -snap_to_grid

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default V6 arrays break the cut spacing rule, so the cuts are set at
# the M7_M6 rule's own pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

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
