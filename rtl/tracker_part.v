// Polarization tracker partition

`include "tracker_config.vh"

module tracker_part #(
  parameter integer LANES = `TRACKER_LANES
) (
  input  wire         clk_core,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire [7:0]   scan_in,
  output wire [7:0]   scan_out,
  input  wire         obs_valid,
  output reg          obs_ready,
  input  wire [329:0] obs_data,
  output reg          tap_valid,
  output wire [143:0] tap_data,
  output wire [1:0]   tap_sc,
  output wire [3:0]   tap_word,
  output reg          stokes_valid,
  output wire [1:0]   stokes_sc,
  output wire [95:0]  stokes_data,
  output wire [31:0]  stokes_errpow,
  input  wire         jones_valid,
  input  wire [127:0] jones_data,
  input  wire         cfg_loaded,
  input  wire [4:0]   cfg_block_len,
  input  wire [15:0]  cfg_acq_len,
  input  wire [3:0]   cfg_mu_shift,
  input  wire [3:0]   cfg_reg_shift,
  input  wire [19:0]  cfg_r2_cma,
  input  wire [19:0]  cfg_r2_rd0,
  input  wire [19:0]  cfg_r2_rd1,
  input  wire [19:0]  cfg_r2_rd2
);

  localparam integer WORDS = 36 / LANES;
  localparam [3:0]   LAST_WORD = WORDS - 1;

  assign scan_out = 8'd0;

  // Registered reset on the trunk
  reg  reset_n_q;
  wire reset = ~reset_n_q;

  always @(posedge clk_core) begin
    reset_n_q <= rst_n;
  end

  // Configuration registers on the trunk, so a change while idle is never missed
  reg        loaded_q;
  reg [4:0]  block_len_q;
  reg [15:0] acq_len_q;
  reg [3:0]  mu_shift_q;
  reg [3:0]  reg_shift_q;
  reg [19:0] r2_cma_q;
  reg [19:0] r2_rd0_q;
  reg [19:0] r2_rd1_q;
  reg [19:0] r2_rd2_q;

  always @(posedge clk_core) begin
    loaded_q <= cfg_loaded;
    block_len_q <= cfg_block_len;
    acq_len_q <= cfg_acq_len;
    mu_shift_q <= cfg_mu_shift;
    reg_shift_q <= cfg_reg_shift;
    r2_cma_q <= cfg_r2_cma;
    r2_rd0_q <= cfg_r2_rd0;
    r2_rd1_q <= cfg_r2_rd1;
    r2_rd2_q <= cfg_r2_rd2;
  end

  // Input holding register, clocked only on an accept
  wire         accept = obs_valid & obs_ready;
  wire         hold_clk;
  reg  [329:0] hold;
  reg          hold_valid;

  clock_gate u_hold_gate (
    .clk(clk_core),
    .enable(accept | reset),
    .scan_en(scan_en),
    .gclk(hold_clk)
  );

  always @(posedge hold_clk) begin
    hold <= obs_data;
  end

  always @(posedge clk_core) begin
    hold_valid <= accept & ~reset;
  end

  // Jones register, clocked only by a broadcast
  wire         jones_clk;
  reg  [127:0] jones;

  clock_gate u_jones_gate (
    .clk(clk_core),
    .enable(jones_valid | reset),
    .scan_en(scan_en),
    .gclk(jones_clk)
  );

  // Reset to the identity matrix
  always @(posedge jones_clk) begin
    if (reset) begin
      jones <= {16'd0, 16'd16384, 32'd0, 32'd0, 16'd0, 16'd16384};
    end else begin
      jones <= jones_data;
    end
  end

  // Root clock gate, enable set one cycle ahead
  reg  root_enable_q;
  wire root_clk;
  wire root_busy;

  always @(posedge clk_core) begin
    if (reset) begin
      root_enable_q <= 1'b1;
    end else begin
      root_enable_q <= obs_valid | jones_valid | root_busy;
    end
  end

  clock_gate u_root_gate (
    .clk(clk_core),
    .enable(root_enable_q | reset),
    .scan_en(scan_en),
    .gclk(root_clk)
  );

  // Initialization: clear the accumulators and write the initial master words
  reg [5:0] init_index;
  reg       init_active;

  always @(posedge root_clk) begin
    if (reset) begin
      init_index <= 6'd0;
      init_active <= 1'b1;
    end else if (init_active) begin
      init_index <= init_index + 1'b1;
      init_active <= (init_index != 6'd63);
    end
  end

  wire init_valid = init_active & ~reset;

  // Count the spacing on the trunk, because an accept can come while the root gate is still closed
  reg  [3:0] spacing;
  wire [3:0] spacing_next = accept ? LAST_WORD : (spacing != 4'd0 ? spacing - 1'b1 : 4'd0);

  always @(posedge clk_core) begin
    if (reset) begin
      spacing <= 4'd0;
    end else begin
      spacing <= spacing_next;
    end
  end

  always @(posedge clk_core) begin
    obs_ready <= rst_n & ~reset & ~init_active & loaded_q & (spacing_next == 4'd0);
  end

  // Stage 1: block and acquisition counters of the subcarrier
  wire [1:0]  hold_sc = hold[329:328];
  reg  [4:0]  block_count [0:3];
  reg  [4:0]  block_len [0:3];
  reg  [15:0] acq_count [0:3];
  wire [4:0]  count_now = block_count[hold_sc];
  wire [4:0]  length_now = (count_now == 5'd0) ? block_len_q : block_len[hold_sc];
  wire        block_end_now = (count_now == length_now - 1'b1);
  wire        cma_now = (acq_count[hold_sc] < acq_len_q);
  reg         window_select;
  integer     sc;

  always @(posedge root_clk) begin
    for (sc = 0; sc < 4; sc = sc + 1) begin
      if (reset) begin
        block_count[sc] <= 5'd0;
        block_len[sc] <= 5'd0;
        acq_count[sc] <= 16'd0;
      end else if (hold_valid && hold_sc == sc) begin
        block_count[sc] <= block_end_now ? 5'd0 : count_now + 1'b1;
        if (count_now == 5'd0) begin
          block_len[sc] <= block_len_q;
        end
        if (acq_count[sc] != 16'hffff) begin
          acq_count[sc] <= acq_count[sc] + 1'b1;
        end
      end
    end
  end

  always @(posedge root_clk) begin
    if (reset) begin
      window_select <= 1'b0;
    end else if (hold_valid) begin
      window_select <= ~window_select;
    end
  end

  // Window registers, two so the lanes work on one while the next arrives
  wire         window0_clk;
  wire         window1_clk;
  reg  [287:0] window0;
  reg  [287:0] window1;

  clock_gate u_window0_gate (
    .clk(root_clk),
    .enable((hold_valid & ~window_select) | reset),
    .scan_en(scan_en),
    .gclk(window0_clk)
  );

  clock_gate u_window1_gate (
    .clk(root_clk),
    .enable((hold_valid & window_select) | reset),
    .scan_en(scan_en),
    .gclk(window1_clk)
  );

  always @(posedge window0_clk) begin
    window0 <= hold[287:0];
  end

  always @(posedge window1_clk) begin
    window1 <= hold[287:0];
  end

  // Observation control pipeline, stages 2 to 7
  reg [7:2] valid;
  reg [1:0] meta_sc [2:7];
  reg       meta_close [2:7];
  reg [3:0] meta_word [2:7];
  reg       meta_end [2:7];
  reg       meta_window [2:7];
  integer   stage;
  integer   delay;

  always @(posedge root_clk) begin
    if (reset) begin
      valid <= 6'd0;
    end else begin
      valid <= {valid[6:2], hold_valid};
    end
  end

  always @(posedge root_clk) begin
    meta_sc[2] <= hold_sc;
    meta_close[2] <= (count_now < WORDS);
    meta_word[2] <= count_now[3:0];
    meta_end[2] <= block_end_now;
    meta_window[2] <= window_select;
    for (stage = 3; stage <= 7; stage = stage + 1) begin
      meta_sc[stage] <= meta_sc[stage - 1];
      meta_close[stage] <= meta_close[stage - 1];
      meta_word[stage] <= meta_word[stage - 1];
      meta_end[stage] <= meta_end[stage - 1];
      meta_window[stage] <= meta_window[stage - 1];
    end
  end

  // Error unit, stages 1 to 5
  wire [19:0] power_x;
  wire [19:0] power_y;
  wire [19:0] error_x;
  wire [19:0] error_y;

  error_unit u_error (
    .clk(root_clk),
    .stage1_valid(hold_valid),
    .stage4_valid(valid[4]),
    .stage5_valid(valid[5]),
    .out_x(hold[307:288]),
    .out_y(hold[327:308]),
    .cma_mode(cma_now),
    .r2_cma(r2_cma_q),
    .r2_rd0(r2_rd0_q),
    .r2_rd1(r2_rd1_q),
    .r2_rd2(r2_rd2_q),
    .power_x(power_x),
    .power_y(power_y),
    .error_x(error_x),
    .error_y(error_y)
  );

  // Lane sequencer, one lane word a cycle from stage 6 on
  reg       lane_valid;
  reg [3:0] lane_word;
  reg [1:0] lane_sc;
  reg       lane_close_valid;
  reg [3:0] lane_close_word;
  reg       lane_window;

  always @(posedge root_clk) begin
    if (reset) begin
      lane_valid <= 1'b0;
      lane_word <= 4'd0;
    end else if (valid[5]) begin
      lane_valid <= 1'b1;
      lane_word <= 4'd0;
    end else if (lane_word == LAST_WORD) begin
      lane_valid <= 1'b0;
    end else if (lane_valid) begin
      lane_word <= lane_word + 1'b1;
    end
  end

  always @(posedge root_clk) begin
    if (valid[5]) begin
      lane_sc <= meta_sc[5];
      lane_close_valid <= meta_close[5];
      lane_close_word <= meta_word[5];
      lane_window <= meta_window[5];
    end
  end

  wire         lane_close = lane_valid & lane_close_valid & (lane_close_word == lane_word);
  wire [287:0] lane_samples = lane_window ? window1 : window0;

  // Close timing: the lane sums leave four cycles after the lane word starts
  reg [4:1] close_valid;
  reg [1:0] close_sc [1:4];
  reg [3:0] close_word [1:4];
  reg [4:1] lane_busy;

  always @(posedge root_clk) begin
    if (reset) begin
      close_valid <= 4'd0;
      lane_busy <= 4'd0;
    end else begin
      close_valid <= {close_valid[3:1], lane_close};
      lane_busy <= {lane_busy[3:1], lane_valid};
    end
  end

  always @(posedge root_clk) begin
    close_sc[1] <= lane_sc;
    close_word[1] <= lane_word;
    for (delay = 2; delay <= 4; delay = delay + 1) begin
      close_sc[delay] <= close_sc[delay - 1];
      close_word[delay] <= close_word[delay - 1];
    end
  end

  // Gradient lanes
  wire [LANES*46-1:0] close_sums;
  wire                clear_valid = init_valid & (init_index[3:0] < WORDS);

  genvar lane;

  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
      gradient_lane #(
        .LANES(LANES),
        .LANE(lane)
      ) u_lane (
        .clk(root_clk),
        .reset(reset),
        .scan_en(scan_en),
        .in_valid(lane_valid),
        .in_word(lane_word),
        .in_subcarrier(lane_sc),
        .in_close(lane_close),
        .window(lane_samples),
        .error_x(error_x),
        .error_y(error_y),
        .clear_valid(clear_valid),
        .clear_address(init_index),
        .close_sum(close_sums[lane*46 +: 46])
      );
    end
  endgenerate

  // Tap updater
  wire updater_busy;
  wire beat_load;

  tap_updater #(
    .LANES(LANES)
  ) u_update (
    .clk(root_clk),
    .reset(reset),
    .scan_en(scan_en),
    .close_valid(close_valid[4]),
    .close_subcarrier(close_sc[4]),
    .close_word(close_word[4]),
    .close_sums(close_sums),
    .init_valid(init_valid),
    .init_index(init_index),
    .mu_shift(mu_shift_q),
    .reg_shift(reg_shift_q),
    .jones(jones),
    .busy(updater_busy),
    .beat_load(beat_load),
    .tap_data(tap_data),
    .tap_sc(tap_sc),
    .tap_word(tap_word)
  );

  always @(posedge clk_core) begin
    tap_valid <= rst_n & ~reset & beat_load;
  end

  // Stokes accumulator
  stokes_accumulator u_stokes (
    .clk(root_clk),
    .reset(reset),
    .scan_en(scan_en),
    .stage1_valid(hold_valid),
    .stage2_valid(valid[2]),
    .stage3_valid(valid[3]),
    .stage4_valid(valid[4]),
    .stage4_sc(meta_sc[4]),
    .stage6_valid(valid[6]),
    .stage7_valid(valid[7]),
    .stage7_sc(meta_sc[7]),
    .stage7_block_end(meta_end[7]),
    .out_x(hold[307:288]),
    .out_y(hold[327:308]),
    .power_x(power_x),
    .power_y(power_y),
    .error_x(error_x),
    .error_y(error_y),
    .report_sc(stokes_sc),
    .report_data(stokes_data),
    .report_errpow(stokes_errpow)
  );

  always @(posedge clk_core) begin
    stokes_valid <= rst_n & ~reset & valid[7] & meta_end[7];
  end

  // Root enable: anything in flight needs the next edge
  assign root_busy = init_active | hold_valid | (|valid) | lane_valid | (|lane_busy) | updater_busy;

endmodule
