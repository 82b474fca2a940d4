// Configuration shadow

module top_shadow (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        hclk_rst_n,
  input  wire        scan_en,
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
  output wire [3:0]  cfg_loaded,
  output wire [19:0] cfg_block_len,
  output wire [63:0] cfg_acq_len,
  output wire [15:0] cfg_mu_shift,
  output wire [15:0] cfg_reg_shift,
  output wire [79:0] cfg_r2_cma,
  output wire [79:0] cfg_r2_rd0,
  output wire [79:0] cfg_r2_rd1,
  output wire [79:0] cfg_r2_rd2
);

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

  // Open the gates while a request is pending or in reset
  // A request is pending from the synchronized toggle until the acknowledge follows it, which covers every
  // cycle of cfg_load. The enable is two gates from registers, since the toggle cannot be seen a cycle earlier
  // without reading the synchronizer's first stage.
  wire       load_enable;
  wire       fields_clk;
  wire [3:0] part_clk;

  assign load_enable = (req_sync ^ cfg_ack) | ~rst_n;

  clock_gate u_fields_gate (
    .clk(clk),
    .enable(load_enable),
    .scan_en(scan_en),
    .gclk(fields_clk)
  );

  genvar g;

  generate
    for (g = 0; g < 4; g = g + 1) begin : g_part_gate
      clock_gate u_clock_gate (
        .clk(clk),
        .enable(load_enable),
        .scan_en(scan_en),
        .gclk(part_clk[g])
      );
    end
  endgenerate

  // Load the top's own fields
  always @(posedge fields_clk) begin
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
  generate
    for (g = 0; g < 4; g = g + 1) begin : g_part
      reg        loaded;
      reg [4:0]  block_len;
      reg [15:0] acq_len;
      reg [3:0]  mu_shift;
      reg [3:0]  reg_shift;
      reg [19:0] r2_cma;
      reg [19:0] r2_rd0;
      reg [19:0] r2_rd1;
      reg [19:0] r2_rd2;

      always @(posedge part_clk[g]) begin
        if (!rst_n) begin
          loaded <= 1'b0;
          block_len <= 5'd16;
          acq_len <= 16'd1024;
          mu_shift <= 4'd8;
          reg_shift <= 4'd4;
          r2_cma <= 20'h0D333;
          r2_rd0 <= 20'h02000;
          r2_rd1 <= 20'h0A000;
          r2_rd2 <= 20'h12000;
        end else if (cfg_load) begin
          loaded <= 1'b1;
          block_len <= bundle_block_len;
          acq_len <= bundle_acq_len;
          mu_shift <= bundle_mu_shift;
          reg_shift <= bundle_reg_shift;
          r2_cma <= bundle_r2_cma;
          r2_rd0 <= bundle_r2_rd0;
          r2_rd1 <= bundle_r2_rd1;
          r2_rd2 <= bundle_r2_rd2;
        end
      end

      assign cfg_loaded[g] = loaded;
      assign cfg_block_len[5 * g +: 5] = block_len;
      assign cfg_acq_len[16 * g +: 16] = acq_len;
      assign cfg_mu_shift[4 * g +: 4] = mu_shift;
      assign cfg_reg_shift[4 * g +: 4] = reg_shift;
      assign cfg_r2_cma[20 * g +: 20] = r2_cma;
      assign cfg_r2_rd0[20 * g +: 20] = r2_rd0;
      assign cfg_r2_rd1[20 * g +: 20] = r2_rd1;
      assign cfg_r2_rd2[20 * g +: 20] = r2_rd2;
    end
  endgenerate

endmodule
