# ----------------------------------------------------------------------------
# shift.sdc
# Scan-shift constraints for auriga_ubd
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold  8   [get_clocks scan_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# scan_clk through every scan multiplexer
set_case_analysis 1 [get_ports scan_mode]

# every scan flop loads its scan input, and clock gates pass
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are typical only, so their arcs take 10% at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk_core hclk scan_clk}]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# North: scan chains (scan_clk)
# ----------------------------------------------------------------------------

set scan_clock [at_mean_arrival scan_clk]

set_input_delay  {*}$scan_clock -max 4000 [get_ports {scan_in[*]}]
set_input_delay  {*}$scan_clock -min 0    [get_ports {scan_in[*]}]
set_output_delay {*}$scan_clock -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_clock -min 0    [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Functional ports (scan_clk)
# ----------------------------------------------------------------------------

# The tester drives and strobes every other port on scan_clk with the same
# budget; with scan_en high no flop takes a functional input.
set functional_inputs  [get_ports {fe_i[*] fe_q[*] fe_valid rpt_ready hresetn hsel haddr[*]
                                   htrans[*] hwrite hsize[*] hwdata[*] hready}]
set functional_outputs [get_ports {bp_power[*] bp_bin[*] bp_occupied bp_valid rpt_data[*] rpt_valid
                                   hreadyout hresp hrdata[*]}]

set_input_delay  {*}$scan_clock -max 4000 $functional_inputs
set_input_delay  {*}$scan_clock -min 0    $functional_inputs
set_output_delay {*}$scan_clock -max 4000 $functional_outputs
set_output_delay {*}$scan_clock -min 0    $functional_outputs

# rst_core_n is asynchronous to every clock and enters only the clk_core reset
# synchronizer, whose first stage it must reach within one clk_core period,
# as in functional mode; the tester holds it inactive through shift. The
# zero input delay only makes the port a start point for that bound.
set_input_delay 0 -clock scan_clk [get_ports rst_core_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
