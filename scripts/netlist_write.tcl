# ----------------------------------------------------------------------------
# netlist_write.tcl
# Writes a placed or final database as Verilog
# ----------------------------------------------------------------------------

read_db $::env(NETLIST_ODB)

# Physical-only cells have no simulation model.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_VERILOG)
