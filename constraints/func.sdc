# ----------------------------------------------------------------------------
# func.sdc
# Functional-mode constraints for auriga_ubd
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_core -period 1000 [get_ports clk_core]

# The divided clocks are defined on the buffers behind the scan multiplexers,
# because the tree builder stops on a clock defined at a divider's own output.
create_generated_clock -name clk_half    -source [get_ports clk_core] -divide_by 2 \
    [get_pins u_clkgen.u_half_buffer.u_cell/Y]
create_generated_clock -name clk_quarter -source [get_ports clk_core] -divide_by 4 \
    [get_pins u_clkgen.u_quarter_buffer.u_cell/Y]

create_clock -name hclk -period 5000 [get_ports hclk]

set_clock_uncertainty -setup 30  [get_clocks clk_core]
set_clock_uncertainty -setup 60  [get_clocks clk_half]
set_clock_uncertainty -setup 120 [get_clocks clk_quarter]
set_clock_uncertainty -setup 150 [get_clocks hclk]
set_clock_uncertainty -hold  8   [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# functional clocks through the scan multiplexers
set_case_analysis 0 [get_ports scan_mode]

# scan flops capture their functional input
set_case_analysis 0 [get_ports scan_en]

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
# West: front end (clk_core)
# ----------------------------------------------------------------------------

set front_end [get_ports {fe_i[*] fe_q[*] fe_valid}]
set core_clock [at_mean_arrival clk_core]

set_input_delay {*}$core_clock -max 450 $front_end
set_input_delay {*}$core_clock -min 0   $front_end

# rst_core_n is asynchronous and enters only the clk_core reset synchronizer,
# whose first stage must see it within one clk_core period. The zero input
# delay only makes the port a start point for that bound.
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]

# ----------------------------------------------------------------------------
# East: bin-power stream and report link (clk_core)
# ----------------------------------------------------------------------------

set bin_power [get_ports {bp_power[*] bp_bin[*] bp_occupied bp_valid}]
set report    [get_ports {rpt_data[*] rpt_valid}]

set_output_delay {*}$core_clock -max 500 $bin_power
set_output_delay {*}$core_clock -min 0   $bin_power
set_output_delay {*}$core_clock -max 550 $report
set_output_delay {*}$core_clock -min 0   $report
set_input_delay  {*}$core_clock -max 500 [get_ports rpt_ready]
set_input_delay  {*}$core_clock -min 0   [get_ports rpt_ready]

# ----------------------------------------------------------------------------
# North: AHB-Lite slave (hclk)
# ----------------------------------------------------------------------------

set ahb_inputs  [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hresp hrdata[*]}]
set bus_clock   [at_mean_arrival hclk]

set_input_delay  {*}$bus_clock -max 2000 $ahb_inputs
set_input_delay  {*}$bus_clock -min 0    $ahb_inputs
set_output_delay {*}$bus_clock -max 2250 $ahb_outputs
set_output_delay {*}$bus_clock -min 0    $ahb_outputs

# ----------------------------------------------------------------------------
# Crossings between hclk and clk_core
# ----------------------------------------------------------------------------

# Configuration words cross to the clk_core shadow under a synchronized
# reload request and are held until it is acknowledged; bound them to one
# clk_core period so that they settle before the enable arrives.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]

# Counters, status and the acknowledge return to hclk through synchronizers
# and held snapshots; the same one-period bound applies.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]

# ----------------------------------------------------------------------------
# North: scan
# ----------------------------------------------------------------------------

# The chains carry data only in shift mode. Here the scan ports keep a loose
# bound of one scan_clk period, so that the chain ends are timed but never
# held to the functional clocks; the zero delays only make them path ends.
set_input_delay  0 -clock clk_core [get_ports {scan_in[*]}]
set_output_delay 0 -clock clk_core [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
                                               scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]
                                               scan_out[10] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]

# Chain 11 holds the hclk flops, so its end is timed against hclk.
set_output_delay 0 -clock hclk [get_ports {scan_out[11]}]
set_max_delay 10000 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_max_delay 10000 -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]
