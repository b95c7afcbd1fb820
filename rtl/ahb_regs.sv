// ----------------------------------------------------------------------------
// ahb_regs.sv
// AHB-Lite register slave with configuration and status crossings
// ----------------------------------------------------------------------------

module ahb_regs #(
  parameter int LANES = 2
) (
  input  logic             hclk,
  input  logic             hresetn,
  input  logic             hsel,
  input  logic [11:0]      haddr,
  input  logic [1:0]       htrans,
  input  logic             hwrite,
  input  logic [2:0]       hsize,
  input  logic [31:0]      hwdata,
  input  logic             hready,
  output logic             hreadyout,
  output logic             hresp,
  output logic [31:0]      hrdata,
  input  logic             clk_core,
  input  logic             rst_core,
  input  logic [1:0]       core_phase,
  output logic             cfg_enable,
  output logic [15:0]      cfg_bin_on,
  output logic [15:0]      cfg_bin_off,
  output logic [7:0]       cfg_ch_enable,
  output logic [7:0][1:0]  cfg_ch_width,
  output logic [7:0][23:0] cfg_ch_freq,
  output logic [7:0][15:0] cfg_ch_thresh,
  output logic [7:0][15:0] cfg_ch_confirm,
  input  logic             count_dropped,
  input  logic             count_unconfirmed,
  input  logic             count_report,
  input  logic             count_start,
  input  logic [LANES-1:0] lane_busy,
  input  logic [2:0]       report_level
);

  // word addresses, haddr[11:2]
  localparam logic [9:0] ADDR_ID                = 10'h000;
  localparam logic [9:0] ADDR_CTRL              = 10'h001;
  localparam logic [9:0] ADDR_STATUS            = 10'h002;
  localparam logic [9:0] ADDR_BIN_THRESH        = 10'h003;
  localparam logic [9:0] ADDR_COUNT_DROPPED     = 10'h004;
  localparam logic [9:0] ADDR_COUNT_UNCONFIRMED = 10'h005;
  localparam logic [9:0] ADDR_COUNT_REPORTS     = 10'h006;
  localparam logic [9:0] ADDR_COUNT_STARTS      = 10'h007;
  localparam logic [4:0] CHANNEL_BLOCK          = 5'b00010;
  localparam logic [1:0] CHANNEL_CTRL           = 2'd0;
  localparam logic [1:0] CHANNEL_FREQ           = 2'd1;
  localparam logic [1:0] CHANNEL_THRESH         = 2'd2;
  localparam logic [31:0] ID_VALUE              = 32'h5542_4401;

  logic             transfer;
  logic [3:0]       byte_strobe;
  logic             write_pending;
  logic [9:0]       data_address;
  logic [3:0]       write_strobe;
  logic             read_pending;
  logic             stretch;
  logic             write_stall;
  logic             write_land;
  logic [31:0]      write_mask;
  logic [2:0]       write_channel;

  logic             reg_enable;
  logic [15:0]      reg_bin_on;
  logic [15:0]      reg_bin_off;
  logic [7:0]       reg_ch_enable;
  logic [7:0][1:0]  reg_ch_width;
  logic [7:0][23:0] reg_ch_freq;
  logic [7:0][15:0] reg_ch_thresh;
  logic [7:0][15:0] reg_ch_confirm;

  logic             reload_wanted;
  logic             reload_request;
  logic             reload_start;
  logic             reload_busy;
  logic             reload_acknowledge;
  logic             acknowledge_sync;
  logic             core_reset_sync;

  logic [15:0]      dropped_value;
  logic [15:0]      unconfirmed_value;
  logic [15:0]      report_value;
  logic [15:0]      start_value;
  logic [LANES-1:0] lane_busy_value;
  logic [2:0]       report_level_value;
  logic [2:0]       lane_busy_field;
  logic [31:0]      read_value;
  logic [2:0]       read_channel;

  // --------------------------------------------------------------------------
  // Address phase
  // --------------------------------------------------------------------------

  assign transfer = hsel && hready && htrans[1];

  always_comb begin
    case (hsize)
      3'd0:    byte_strobe = 4'b0001 << haddr[1:0];
      3'd1:    byte_strobe = haddr[1] ? 4'b1100 : 4'b0011;
      default: byte_strobe = 4'b1111;
    endcase
  end

  // A write's data phase waits while a reload is in flight and unacknowledged,
  // because the clk_core shadow may be sampling the register file.
  assign stretch     = reload_request && !acknowledge_sync;
  assign write_stall = write_pending && stretch;
  assign write_land  = write_pending && !stretch;
  assign hreadyout   = !(hresetn && write_stall);
  assign hresp       = 1'b0;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      write_pending <= 1'b0;
      read_pending  <= 1'b0;
    end
    else if (!write_stall) begin
      write_pending <= transfer && hwrite;
      read_pending  <= transfer && !hwrite;
    end
  end

  always_ff @(posedge hclk) begin
    if (!write_stall && transfer) begin
      data_address <= haddr[11:2];
      write_strobe <= byte_strobe;
    end
  end

  // --------------------------------------------------------------------------
  // Register file
  // --------------------------------------------------------------------------

  assign write_mask    = {{8{write_strobe[3]}}, {8{write_strobe[2]}},
                          {8{write_strobe[1]}}, {8{write_strobe[0]}}};
  assign write_channel = data_address[4:2];

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      reg_enable  <= 1'b0;
      reg_bin_on  <= 16'h0400;
      reg_bin_off <= 16'h0200;
      for (int n = 0; n < 8; n++) begin
        reg_ch_enable[n]  <= 1'b0;
        reg_ch_width[n]   <= 2'd0;
        reg_ch_freq[n]    <= 24'd0;
        reg_ch_thresh[n]  <= 16'h0100;
        reg_ch_confirm[n] <= 16'h0040;
      end
    end
    else if (write_land) begin
      if (data_address == ADDR_CTRL && write_strobe[0])
        reg_enable <= hwdata[0];
      if (data_address == ADDR_BIN_THRESH) begin
        reg_bin_on  <= (reg_bin_on  & ~write_mask[15:0])  | (hwdata[15:0]  & write_mask[15:0]);
        reg_bin_off <= (reg_bin_off & ~write_mask[31:16]) | (hwdata[31:16] & write_mask[31:16]);
      end
      if (data_address[9:5] == CHANNEL_BLOCK) begin
        case (data_address[1:0])
          CHANNEL_CTRL: begin
            if (write_strobe[0]) begin
              reg_ch_enable[write_channel] <= hwdata[0];
              reg_ch_width[write_channel]  <= hwdata[2:1];
            end
          end
          CHANNEL_FREQ: begin
            reg_ch_freq[write_channel] <= (reg_ch_freq[write_channel] & ~write_mask[23:0])
                                        | (hwdata[23:0] & write_mask[23:0]);
          end
          CHANNEL_THRESH: begin
            reg_ch_thresh[write_channel]  <= (reg_ch_thresh[write_channel] & ~write_mask[15:0])
                                           | (hwdata[15:0] & write_mask[15:0]);
            reg_ch_confirm[write_channel] <= (reg_ch_confirm[write_channel] & ~write_mask[31:16])
                                           | (hwdata[31:16] & write_mask[31:16]);
          end
          default: begin
          end
        endcase
      end
    end
  end

  // --------------------------------------------------------------------------
  // Shadow reload, hclk side
  // --------------------------------------------------------------------------

  synchronizer #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk (hclk),
    .d   (reload_acknowledge),
    .q   (acknowledge_sync)
  );

  synchronizer #(
    .WIDTH (1)
  ) u_core_reset_sync (
    .clk (hclk),
    .d   (rst_core),
    .q   (core_reset_sync)
  );

  // Four-phase handshake. A reload is wanted after either reset and after
  // every write; it starts once the previous one has fully returned to idle
  // and never while the core is in reset. A write that lands in the cycle the
  // request rises is covered by that reload.
  assign reload_start = (reload_wanted || write_land)
                      && !reload_request
                      && !acknowledge_sync
                      && !core_reset_sync;

  assign reload_busy = reload_wanted || reload_request || acknowledge_sync;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      reload_wanted  <= 1'b1;
      reload_request <= 1'b0;
    end
    else begin
      if (reload_start)
        reload_wanted <= 1'b0;
      else if (write_land || core_reset_sync)
        reload_wanted <= 1'b1;
      if (reload_start)
        reload_request <= 1'b1;
      else if (acknowledge_sync)
        reload_request <= 1'b0;
    end
  end

  config_shadow u_config_shadow (
    .clk_core           (clk_core),
    .rst_core           (rst_core),
    .core_phase         (core_phase),
    .reload_request     (reload_request),
    .reload_acknowledge (reload_acknowledge),
    .reg_enable         (reg_enable),
    .reg_bin_on         (reg_bin_on),
    .reg_bin_off        (reg_bin_off),
    .reg_ch_enable      (reg_ch_enable),
    .reg_ch_width       (reg_ch_width),
    .reg_ch_freq        (reg_ch_freq),
    .reg_ch_thresh      (reg_ch_thresh),
    .reg_ch_confirm     (reg_ch_confirm),
    .cfg_enable         (cfg_enable),
    .cfg_bin_on         (cfg_bin_on),
    .cfg_bin_off        (cfg_bin_off),
    .cfg_ch_enable      (cfg_ch_enable),
    .cfg_ch_width       (cfg_ch_width),
    .cfg_ch_freq        (cfg_ch_freq),
    .cfg_ch_thresh      (cfg_ch_thresh),
    .cfg_ch_confirm     (cfg_ch_confirm)
  );

  // --------------------------------------------------------------------------
  // Counters and status
  // --------------------------------------------------------------------------

  status_crossing #(
    .LANES (LANES)
  ) u_status_crossing (
    .clk_core           (clk_core),
    .rst_core           (rst_core),
    .count_dropped      (count_dropped),
    .count_unconfirmed  (count_unconfirmed),
    .count_report       (count_report),
    .count_start        (count_start),
    .lane_busy          (lane_busy),
    .report_level       (report_level),
    .hclk               (hclk),
    .hresetn            (hresetn),
    .dropped_value      (dropped_value),
    .unconfirmed_value  (unconfirmed_value),
    .report_value       (report_value),
    .start_value        (start_value),
    .lane_busy_value    (lane_busy_value),
    .report_level_value (report_level_value)
  );

  // --------------------------------------------------------------------------
  // Read data, zero-wait
  // --------------------------------------------------------------------------

  always_comb begin
    lane_busy_field             = 3'd0;
    lane_busy_field[LANES-1:0]  = lane_busy_value;
  end

  assign read_channel = data_address[4:2];

  always_comb begin
    read_value = 32'd0;
    case (data_address)
      ADDR_ID:                read_value = ID_VALUE;
      ADDR_CTRL:              read_value = {31'd0, reg_enable};
      ADDR_STATUS:            read_value = {23'd0, reload_busy, 1'b0, report_level_value, 1'b0, lane_busy_field};
      ADDR_BIN_THRESH:        read_value = {reg_bin_off, reg_bin_on};
      ADDR_COUNT_DROPPED:     read_value = {16'd0, dropped_value};
      ADDR_COUNT_UNCONFIRMED: read_value = {16'd0, unconfirmed_value};
      ADDR_COUNT_REPORTS:     read_value = {16'd0, report_value};
      ADDR_COUNT_STARTS:      read_value = {16'd0, start_value};
      default: begin
        if (data_address[9:5] == CHANNEL_BLOCK) begin
          case (data_address[1:0])
            CHANNEL_CTRL:   read_value = {29'd0, reg_ch_width[read_channel], reg_ch_enable[read_channel]};
            CHANNEL_FREQ:   read_value = {8'd0, reg_ch_freq[read_channel]};
            CHANNEL_THRESH: read_value = {reg_ch_confirm[read_channel], reg_ch_thresh[read_channel]};
            default:        read_value = 32'd0;
          endcase
        end
      end
    endcase
  end

  assign hrdata = read_pending ? read_value : 32'd0;

endmodule
