// Configuration shadow

module top_shadow (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        hclk_rst_n,
  input  wire        cfg_req,
  output reg         cfg_ack,
  output wire        cfg_load,
  output wire        xfer_ready,
  input  wire        bundle_track_en,
  input  wire        bundle_capture_en,
  input  wire [4:0]  bundle_block_len,
  input  wire [15:0] bundle_acq_len,
  input  wire [3:0]  bundle_mu_shift,
  input  wire [3:0]  bundle_reg_shift,
  input  wire [4:0]  bundle_track_shift,
  input  wire [19:0] bundle_r2_cma,
  input  wire [19:0] bundle_r2_rd0,
  input  wire [19:0] bundle_r2_rd1,
  input  wire [19:0] bundle_r2_rd2,
  input  wire [15:0] bundle_sc_enable,
  output reg         track_en,
  output reg         capture_en,
  output reg  [4:0]  track_shift,
  output reg  [15:0] sc_enable,
  output reg  [3:0]  cfg_loaded,
  output reg  [19:0] cfg_block_len,
  output reg  [63:0] cfg_acq_len,
  output reg  [15:0] cfg_mu_shift,
  output reg  [15:0] cfg_reg_shift,
  output reg  [79:0] cfg_r2_cma,
  output reg  [79:0] cfg_r2_rd0,
  output reg  [79:0] cfg_r2_rd1,
  output reg  [79:0] cfg_r2_rd2
);

  integer p;

  // Synchronize the request
  wire req_sync;

  sync_2ff u_req_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(cfg_req),
    .q(req_sync)
  );

  // Hold off four cycles after either reset
  reg [2:0] settle_count;

  always @(posedge clk) begin
    if (!rst_n || !hclk_rst_n) begin
      settle_count <= 3'd0;
    end else if (settle_count != 3'd4) begin
      settle_count <= settle_count + 3'd1;
    end
  end

  assign xfer_ready = (settle_count == 3'd4);
  assign cfg_load = xfer_ready && (req_sync != cfg_ack);

  // Follow the request with the acknowledge
  always @(posedge clk) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= req_sync;
    end
  end

  // Load the top's own fields
  always @(posedge clk) begin
    if (!rst_n) begin
      track_en <= 1'b0;
      capture_en <= 1'b0;
      track_shift <= 5'd10;
      sc_enable <= 16'hffff;
    end else if (cfg_load) begin
      track_en <= bundle_track_en;
      capture_en <= bundle_capture_en;
      track_shift <= bundle_track_shift;
      sc_enable <= bundle_sc_enable;
    end
  end

  // Load one set per partition
  always @(posedge clk) begin
    for (p = 0; p < 4; p = p + 1) begin
      if (!rst_n) begin
        cfg_loaded[p] <= 1'b0;
        cfg_block_len[5 * p +: 5] <= 5'd16;
        cfg_acq_len[16 * p +: 16] <= 16'd1024;
        cfg_mu_shift[4 * p +: 4] <= 4'd8;
        cfg_reg_shift[4 * p +: 4] <= 4'd4;
        cfg_r2_cma[20 * p +: 20] <= 20'h0D333;
        cfg_r2_rd0[20 * p +: 20] <= 20'h02000;
        cfg_r2_rd1[20 * p +: 20] <= 20'h0A000;
        cfg_r2_rd2[20 * p +: 20] <= 20'h12000;
      end else if (cfg_load) begin
        cfg_loaded[p] <= 1'b1;
        cfg_block_len[5 * p +: 5] <= bundle_block_len;
        cfg_acq_len[16 * p +: 16] <= bundle_acq_len;
        cfg_mu_shift[4 * p +: 4] <= bundle_mu_shift;
        cfg_reg_shift[4 * p +: 4] <= bundle_reg_shift;
        cfg_r2_cma[20 * p +: 20] <= bundle_r2_cma;
        cfg_r2_rd0[20 * p +: 20] <= bundle_r2_rd0;
        cfg_r2_rd1[20 * p +: 20] <= bundle_r2_rd1;
        cfg_r2_rd2[20 * p +: 20] <= bundle_r2_rd2;
      end
    end
  end

endmodule
