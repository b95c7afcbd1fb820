# ----------------------------------------------------------------------------
# early_sram.tcl
# Bad case: one SRAM clocked from the clk_core root
# ----------------------------------------------------------------------------

# The first FFT store's clock pin moves from its leaf to the net behind the
# core clock multiplexer, so it arrives far ahead of the window.
set macro [[ord::get_db_block] findInst {u_fft_engine.u_store\[0\].u_store.u_macro}]
set clock_pin [$macro findITerm clk]
$clock_pin disconnect
$clock_pin connect [[ord::get_db_block] findNet u_clkgen.clk_core_muxed]
