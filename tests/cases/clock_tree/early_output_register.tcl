# ----------------------------------------------------------------------------
# early_output_register.tcl
# Bad case: one east output register clocked from the root
# ----------------------------------------------------------------------------

# The bin stream's valid register launches only an east output. Its clock pin
# moves to the net behind the core clock multiplexer, so it leaves the port
# registers' spread.
set register [[ord::get_db_block] findInst {u_bin_stream.bp_valid$_SDFF_PP0_}]
if {$register eq "NULL"} {
  error "no bp_valid register"
}
set clock_pin [$register findITerm CLK]
$clock_pin disconnect
$clock_pin connect [[ord::get_db_block] findNet u_clkgen.clk_core_muxed]
