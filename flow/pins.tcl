# ----------------------------------------------------------------------------
# pins.tcl
# Pin sides for the placer, grouped by interface
# ----------------------------------------------------------------------------

# Regions count in microns from the die's south-west corner. The north window
# lies over the AHB slave and the delay line, clear of the burst buffers.

set die    [[ord::get_db_block] getDieArea]
set middle [expr {round([$die dy] / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron])}]

# west: clock and reset at the middle of the edge, then the front end
set_io_pin_constraint -region left:[expr {$middle - 5}]-[expr {$middle + 5}] -pin_names {clk_core rst_core_n}
set_io_pin_constraint -region left:*      -pin_names [get_ports {fe_i[*] fe_q[*] fe_valid}]

# east: bin-power stream and report link
set_io_pin_constraint -region right:*     -pin_names [get_ports {bp_* rpt_*}]

# north: AHB-Lite slave and scan
set_io_pin_constraint -region top:48-52   -pin_names {hclk scan_clk}
set_io_pin_constraint -region top:30-70   -pin_names [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*]
                                                       hwdata[*] hready hreadyout hresp hrdata[*]
                                                       scan_mode scan_en scan_in[*] scan_out[*]}]
