// ----------------------------------------------------------------------------
// auriga_ubd.sv
// Burst rate and format detector, top level
// ----------------------------------------------------------------------------

module auriga_ubd #(
  parameter int LANES = 2
) (
  // west
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic [11:0] fe_i,
  input  logic [11:0] fe_q,
  input  logic        fe_valid,

  // east
  output logic [15:0] bp_power,
  output logic [3:0]  bp_bin,
  output logic        bp_occupied,
  output logic        bp_valid,
  output logic [63:0] rpt_data,
  output logic        rpt_valid,
  input  logic        rpt_ready,

  // north
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // --------------------------------------------------------------------------
  // Nets
  // --------------------------------------------------------------------------

  // clocks, resets, phase
  logic                         clk_core_tree;
  logic                         clk_half_tree;
  logic                         clk_quarter_tree;
  logic                         hclk_tree;
  logic                         rst_core;
  logic                         rst_half;
  logic                         rst_quarter;
  logic [1:0]                   core_phase;

  // wideband samples
  logic                         wb_valid;
  logic [11:0]                  wb_i;
  logic [11:0]                  wb_q;
  logic [1:0]                   wb_align;

  // channelizer bins
  logic                         bin_valid;
  logic [3:0]                   bin_index;
  logic [15:0]                  bin_re;
  logic [15:0]                  bin_im;
  logic [15:0]                  bin_power;
  logic                         bin_last;
  logic [23:0]                  bin_frame;

  // detector
  logic                         det_valid;
  logic [3:0]                   det_bin;
  logic [15:0]                  det_power;
  logic                         det_occupied;

  // channel events
  logic                         event_valid;
  logic                         event_start;
  logic [2:0]                   event_channel;
  logic [23:0]                  event_frame;

  // delayed samples
  logic                         dl_valid;
  logic [11:0]                  dl_i;
  logic [11:0]                  dl_q;
  logic [23:0]                  dl_frame;
  logic                         dl_first;

  // allocation
  logic [LANES-1:0]             alloc_valid;
  logic [LANES-1:0]             alloc_settled;
  logic [LANES-1:0][23:0]       alloc_freq;
  logic [LANES-1:0][1:0]        alloc_width;
  logic [LANES-1:0][2:0]        alloc_channel;
  logic [LANES-1:0][15:0]       alloc_confirm;
  logic [LANES-1:0][23:0]       alloc_frame;
  logic [LANES-1:0]             end_valid;
  logic [23:0]                  end_frame;
  logic [LANES-1:0]             queue_taken;
  logic                         queue_valid;
  logic [1:0]                   queue_lane;
  logic                         queue_pop;

  // down-converter output
  logic [LANES-1:0]             ddc_valid;
  logic [15:0]                  ddc_i;
  logic [15:0]                  ddc_q;
  logic [23:0]                  ddc_frame;

  // lanes
  logic [LANES-1:0]             lane_busy;
  logic [LANES-1:0]             lane_complete;
  logic [LANES-1:0][2:0]        lane_channel;
  logic [LANES-1:0][1:0]        lane_width;
  logic [LANES-1:0]             lane_done;
  logic [LANES-1:0][10:0]       lane_length;
  logic [LANES-1:0][26:0]       lane_power_sum;
  logic [LANES-1:0][23:0]       lane_start_frame;
  logic [LANES-1:0][127:0]      lane_read_data;
  logic [LANES-1:0]             lane_unconfirmed;
  logic [LANES-1:0]             lane_release;

  // buffer read ports
  logic [LANES-1:0]             engine_read;
  logic [7:0]                   engine_address;
  logic [LANES-1:0]             engine_read_done;
  logic [LANES-1:0]             classifier_read;
  logic [7:0]                   classifier_address;

  // engine result
  logic                         result_valid;
  logic                         result_accept;
  logic [1:0]                   result_lane;
  logic [9:0]                   result_peak_bin;
  logic [15:0]                  result_phase;
  logic [16:0]                  result_mean;
  logic [10:0]                  result_length;
  logic [2:0]                   result_channel;
  logic [1:0]                   result_width;
  logic [23:0]                  result_start_frame;

  // reports
  logic                         report_valid;
  logic [63:0]                  report_data;
  logic                         report_full;
  logic [2:0]                   report_level;

  // configuration shadow
  logic                         cfg_enable;
  logic [15:0]                  cfg_bin_on;
  logic [15:0]                  cfg_bin_off;
  logic [7:0]                   cfg_ch_enable;
  logic [7:0][1:0]              cfg_ch_width;
  logic [7:0][23:0]             cfg_ch_freq;
  logic [7:0][15:0]             cfg_ch_thresh;
  logic [7:0][15:0]             cfg_ch_confirm;

  // counter pulses
  logic                         count_dropped;
  logic                         count_unconfirmed;
  logic                         count_report;
  logic                         count_start;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  clkgen u_clkgen (
    .clk_core         (clk_core),
    .hclk             (hclk),
    .scan_clk         (scan_clk),
    .scan_mode        (scan_mode),
    .rst_core_n       (rst_core_n),
    .clk_core_tree    (clk_core_tree),
    .clk_half_tree    (clk_half_tree),
    .clk_quarter_tree (clk_quarter_tree),
    .hclk_tree        (hclk_tree),
    .rst_core         (rst_core),
    .rst_half         (rst_half),
    .rst_quarter      (rst_quarter),
    .core_phase       (core_phase)
  );

  // --------------------------------------------------------------------------
  // West port
  // --------------------------------------------------------------------------

  fe_port u_fe_port (
    .clk_core    (clk_core_tree),
    .clk_quarter (clk_quarter_tree),
    .rst_core    (rst_core),
    .rst_quarter (rst_quarter),
    .core_phase  (core_phase),
    .fe_i        (fe_i),
    .fe_q        (fe_q),
    .fe_valid    (fe_valid),
    .wb_valid    (wb_valid),
    .wb_i        (wb_i),
    .wb_q        (wb_q),
    .wb_align    (wb_align)
  );

  // --------------------------------------------------------------------------
  // Detection
  // --------------------------------------------------------------------------

  channelizer u_channelizer (
    .clk_quarter (clk_quarter_tree),
    .rst_quarter (rst_quarter),
    .wb_valid    (wb_valid),
    .wb_i        (wb_i),
    .wb_q        (wb_q),
    .bin_valid   (bin_valid),
    .bin_index   (bin_index),
    .bin_re      (bin_re),
    .bin_im      (bin_im),
    .bin_power   (bin_power),
    .bin_last    (bin_last),
    .bin_frame   (bin_frame)
  );

  detector u_detector (
    .clk_quarter  (clk_quarter_tree),
    .rst_quarter  (rst_quarter),
    .bin_valid    (bin_valid),
    .bin_index    (bin_index),
    .bin_power    (bin_power),
    .bin_last     (bin_last),
    .cfg_bin_on   (cfg_bin_on),
    .cfg_bin_off  (cfg_bin_off),
    .det_valid    (det_valid),
    .det_bin      (det_bin),
    .det_power    (det_power),
    .det_occupied (det_occupied),
    .det_last     ()
  );

  channel_monitor u_channel_monitor (
    .clk_quarter   (clk_quarter_tree),
    .rst_quarter   (rst_quarter),
    .bin_valid     (bin_valid),
    .bin_index     (bin_index),
    .bin_re        (bin_re),
    .bin_im        (bin_im),
    .bin_last      (bin_last),
    .bin_frame     (bin_frame),
    .cfg_enable    (cfg_enable),
    .cfg_ch_enable (cfg_ch_enable),
    .cfg_ch_width  (cfg_ch_width),
    .cfg_ch_freq   (cfg_ch_freq),
    .cfg_ch_thresh (cfg_ch_thresh),
    .event_valid   (event_valid),
    .event_start   (event_start),
    .event_channel (event_channel),
    .event_frame   (event_frame)
  );

  // --------------------------------------------------------------------------
  // Bin-power stream to the east port
  // --------------------------------------------------------------------------

  bin_stream u_bin_stream (
    .clk_core     (clk_core_tree),
    .clk_quarter  (clk_quarter_tree),
    .rst_core     (rst_core),
    .rst_quarter  (rst_quarter),
    .core_phase   (core_phase),
    .det_valid    (det_valid),
    .det_bin      (det_bin),
    .det_power    (det_power),
    .det_occupied (det_occupied),
    .wb_align     (wb_align),
    .bp_power     (bp_power),
    .bp_bin       (bp_bin),
    .bp_occupied  (bp_occupied),
    .bp_valid     (bp_valid)
  );

  // --------------------------------------------------------------------------
  // Delay line and capture
  // --------------------------------------------------------------------------

  delay_line u_delay_line (
    .clk_half   (clk_half_tree),
    .rst_half   (rst_half),
    .wb_valid   (wb_valid),
    .wb_i       (wb_i),
    .wb_q       (wb_q),
    .dl_valid   (dl_valid),
    .dl_i       (dl_i),
    .dl_q       (dl_q),
    .dl_frame   (dl_frame),
    .dl_first   (dl_first)
  );

  lane_allocator #(
    .LANES (LANES)
  ) u_lane_allocator (
    .clk_core         (clk_core_tree),
    .rst_core         (rst_core),
    .core_phase       (core_phase),
    .event_valid      (event_valid),
    .event_start      (event_start),
    .event_channel    (event_channel),
    .event_frame      (event_frame),
    .cfg_ch_freq      (cfg_ch_freq),
    .cfg_ch_width     (cfg_ch_width),
    .cfg_ch_confirm   (cfg_ch_confirm),
    .lane_busy        (lane_busy),
    .lane_complete    (lane_complete),
    .alloc_valid      (alloc_valid),
    .lane_channel     (alloc_channel),
    .lane_freq        (alloc_freq),
    .lane_width       (alloc_width),
    .lane_confirm     (alloc_confirm),
    .lane_start_frame (alloc_frame),
    .end_valid        (end_valid),
    .end_frame        (end_frame),
    .queue_taken      (queue_taken),
    .eng_queue_valid  (queue_valid),
    .eng_queue_lane   (queue_lane),
    .eng_queue_pop    (queue_pop),
    .count_dropped    (count_dropped),
    .count_start      (count_start)
  );

  ddc #(
    .LANES (LANES)
  ) u_ddc (
    .clk_core         (clk_core_tree),
    .rst_core         (rst_core),
    .core_phase       (core_phase),
    .dl_valid         (dl_valid),
    .dl_i             (dl_i),
    .dl_q             (dl_q),
    .dl_frame         (dl_frame),
    .dl_first         (dl_first),
    .lane_freq        (alloc_freq),
    .lane_width       (alloc_width),
    .lane_start_frame (alloc_frame),
    .lane_clear       (alloc_valid),
    .lane_settled     (alloc_settled),
    .out_valid        (ddc_valid),
    .out_i            (ddc_i),
    .out_q            (ddc_q),
    .out_frame        (ddc_frame)
  );

  // An instance array rather than a generate loop, so that each buffer is
  // named u_lane[n].u_buffer. Vector nets are split one slice per lane,
  // lane n taking slice n; nets of one lane's width are shared by all.
  lane u_lane [LANES-1:0] (
    .clk_core         (clk_core_tree),
    .clk_half         (clk_half_tree),
    .rst_core         (rst_core),
    .core_phase       (core_phase),
    .alloc_valid      (alloc_valid),
    .alloc_settled    (alloc_settled),
    .lane_channel     (alloc_channel),
    .lane_width       (alloc_width),
    .lane_confirm     (alloc_confirm),
    .lane_start_frame (alloc_frame),
    .end_valid        (end_valid),
    .end_frame        (end_frame),
    .queue_taken      (queue_taken),
    .ddc_valid        (ddc_valid),
    .ddc_i            (ddc_i),
    .ddc_q            (ddc_q),
    .ddc_frame        (ddc_frame),
    .eng_rd_en        (engine_read),
    .eng_rd_addr      (engine_address),
    .eng_read_done    (engine_read_done),
    .cls_rd_en        (classifier_read),
    .cls_rd_addr      (classifier_address),
    .cls_release      (lane_release),
    .rd_data          (lane_read_data),
    .busy             (lane_busy),
    .complete         (lane_complete),
    .unconfirmed      (lane_unconfirmed),
    .done             (lane_done),
    .length           (lane_length),
    .power_sum        (lane_power_sum),
    .channel          (lane_channel),
    .width            (lane_width),
    .start_frame      (lane_start_frame)
  );

  // One pulse per cycle reaches the counter, so each lane raises its
  // unconfirmed pulse in its own DDC slot and no two lanes share a cycle.
  assign count_unconfirmed = |lane_unconfirmed;

  // --------------------------------------------------------------------------
  // Engine, classifier and reports
  // --------------------------------------------------------------------------

  fft_engine #(
    .LANES (LANES)
  ) u_fft_engine (
    .clk_core           (clk_core_tree),
    .rst_core           (rst_core),
    .core_phase         (core_phase),
    .eng_queue_valid    (queue_valid),
    .eng_queue_lane     (queue_lane),
    .eng_queue_pop      (queue_pop),
    .lane_length        (lane_length),
    .lane_power_sum     (lane_power_sum),
    .lane_channel       (lane_channel),
    .lane_width         (lane_width),
    .lane_start_frame   (lane_start_frame),
    .eng_rd_en          (engine_read),
    .eng_rd_addr        (engine_address),
    .rd_data            (lane_read_data),
    .eng_read_done      (engine_read_done),
    .result_valid       (result_valid),
    .result_accept      (result_accept),
    .result_lane        (result_lane),
    .result_peak_bin    (result_peak_bin),
    .result_phase       (result_phase),
    .result_mean        (result_mean),
    .result_length      (result_length),
    .result_channel     (result_channel),
    .result_width       (result_width),
    .result_start_frame (result_start_frame)
  );

  classifier #(
    .LANES (LANES)
  ) u_classifier (
    .clk_quarter        (clk_quarter_tree),
    .rst_quarter        (rst_quarter),
    .result_valid       (result_valid),
    .result_accept      (result_accept),
    .result_lane        (result_lane),
    .result_peak_bin    (result_peak_bin),
    .result_phase       (result_phase),
    .result_mean        (result_mean),
    .result_length      (result_length),
    .result_channel     (result_channel),
    .result_width       (result_width),
    .result_start_frame (result_start_frame),
    .cls_rd_en          (classifier_read),
    .cls_rd_addr        (classifier_address),
    .rd_data            (lane_read_data),
    .cls_release        (lane_release),
    .report_push        (report_valid),
    .report_data        (report_data),
    .report_full        (report_full)
  );

  report_link u_report_link (
    .clk_core     (clk_core_tree),
    .rst_core     (rst_core),
    .core_phase   (core_phase),
    .push_valid   (report_valid),
    .push_data    (report_data),
    .push_full    (report_full),
    .rpt_data     (rpt_data),
    .rpt_valid    (rpt_valid),
    .rpt_ready    (rpt_ready),
    .count_report (count_report),
    .report_level (report_level)
  );

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  ahb_regs #(
    .LANES (LANES)
  ) u_ahb_regs (
    .hclk              (hclk_tree),
    .hresetn           (hresetn),
    .hsel              (hsel),
    .haddr             (haddr),
    .htrans            (htrans),
    .hwrite            (hwrite),
    .hsize             (hsize),
    .hwdata            (hwdata),
    .hready            (hready),
    .hreadyout         (hreadyout),
    .hresp             (hresp),
    .hrdata            (hrdata),
    .clk_core          (clk_core_tree),
    .rst_core          (rst_core),
    .core_phase        (core_phase),
    .cfg_enable        (cfg_enable),
    .cfg_bin_on        (cfg_bin_on),
    .cfg_bin_off       (cfg_bin_off),
    .cfg_ch_enable     (cfg_ch_enable),
    .cfg_ch_width      (cfg_ch_width),
    .cfg_ch_freq       (cfg_ch_freq),
    .cfg_ch_thresh     (cfg_ch_thresh),
    .cfg_ch_confirm    (cfg_ch_confirm),
    .count_dropped     (count_dropped),
    .count_unconfirmed (count_unconfirmed),
    .count_report      (count_report),
    .count_start       (count_start),
    .lane_busy         (lane_busy),
    .report_level      (report_level)
  );

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------

  // chains are stitched after synthesis
  assign scan_out = 16'd0;

endmodule
