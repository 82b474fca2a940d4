// Rotation tracker

module top_rotation (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        track_en,
  input  wire [4:0]  track_shift,
  input  wire        round_close,
  input  wire [35:0] sum12,
  input  wire [35:0] sum13,
  input  wire [16:0] average_scale,
  output wire        update_next,
  output wire        update_valid,
  output reg  [15:0] a_re,
  output reg  [15:0] a_im,
  output reg  [15:0] b_re,
  output reg  [15:0] b_im
);

  // Track stage valids
  // Index k is the cycle counted from the closing report's Stokes output
  // register. Track enable is sampled once, at the close.
  reg [11:2] stage_valid;

  always @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 10'd0;
    end else begin
      stage_valid[2] <= round_close & track_en;
      stage_valid[11:3] <= stage_valid[10:2];
    end
  end

  reg update_done;

  always @(posedge clk) begin
    if (!rst_n) begin
      update_done <= 1'b0;
    end else begin
      update_done <= stage_valid[11];
    end
  end

  assign update_next = stage_valid[11];
  assign update_valid = update_done;

  // Set the gate enable a cycle ahead
  reg  clock_enable;
  wire gclk;

  always @(posedge clk) begin
    if (!rst_n) begin
      clock_enable <= 1'b1;
    end else begin
      clock_enable <= |stage_valid[10:2];
    end
  end

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(clock_enable),
    .scan_en(scan_en),
    .gclk(gclk)
  );

  // Multiply by the scale in four parts
  reg  signed [26:0] part12_hh;
  reg  signed [26:0] part12_hl;
  reg         [25:0] part12_lh;
  reg         [26:0] part12_ll;
  reg  signed [26:0] part13_hh;
  reg  signed [26:0] part13_hl;
  reg         [25:0] part13_lh;
  reg         [26:0] part13_ll;
  reg         [4:0]  shift4;
  wire signed [9:0]  scale_low;
  wire signed [8:0]  scale_high;

  assign scale_low = {1'b0, average_scale[8:0]};
  assign scale_high = {1'b0, average_scale[16:9]};

  always @(posedge gclk) begin
    if (stage_valid[3]) begin
      part12_hh <= $signed(sum12[35:18]) * scale_high;
      part12_hl <= $signed(sum12[35:18]) * scale_low;
      part12_lh <= sum12[17:0] * average_scale[16:9];
      part12_ll <= sum12[17:0] * average_scale[8:0];
      part13_hh <= $signed(sum13[35:18]) * scale_high;
      part13_hl <= $signed(sum13[35:18]) * scale_low;
      part13_lh <= sum13[17:0] * average_scale[16:9];
      part13_ll <= sum13[17:0] * average_scale[8:0];
      shift4 <= track_shift;
    end
  end

  // Join the parts and add the rounding term
  // The mean's >>> 16 and rnd_s are folded into one shift by s + 16, which is
  // exact. The S1 S3 term is negated here as -floor(x) = floor(-x + 2^k - 1),
  // with each operand inverted and the four carries added to the constant.
  reg  signed [39:0] total12;
  reg  signed [39:0] total13_negated;
  wire        [55:0] join12;
  wire        [55:0] join13_negated;
  reg         [4:0]  shift5;
  wire        [55:0] round_term;
  wire        [55:0] negate_term;
  wire        [55:0] term12_hh;
  wire        [55:0] term12_hl;
  wire        [55:0] term12_lh;
  wire        [55:0] term12_ll;
  wire        [55:0] term13_hh;
  wire        [55:0] term13_hl;
  wire        [55:0] term13_lh;
  wire        [55:0] term13_ll;

  assign round_term = (shift4 == 5'd0) ? 56'd0 : (56'd1 << ({1'b0, shift4} + 6'd15));
  assign negate_term = (56'd1 << ({1'b0, shift4} + 6'd16)) - round_term + 56'd3;
  assign term12_hh = {{2{part12_hh[26]}}, part12_hh, 27'd0};
  assign term12_hl = {{11{part12_hl[26]}}, part12_hl, 18'd0};
  assign term12_lh = {21'd0, part12_lh, 9'd0};
  assign term12_ll = {29'd0, part12_ll};
  assign term13_hh = {{2{part13_hh[26]}}, part13_hh, 27'd0};
  assign term13_hl = {{11{part13_hl[26]}}, part13_hl, 18'd0};
  assign term13_lh = {21'd0, part13_lh, 9'd0};
  assign term13_ll = {29'd0, part13_ll};

  assign join12 = term12_hh + term12_hl + term12_lh + term12_ll + round_term;
  assign join13_negated = (~term13_hh) + (~term13_hl) + (~term13_lh) + (~term13_ll) + negate_term;

  always @(posedge gclk) begin
    if (stage_valid[4]) begin
      total12 <= join12[55:16];
      total13_negated <= join13_negated[55:16];
      shift5 <= shift4;
    end
  end

  // Shift and saturate to delta
  reg  signed [15:0] delta_re;
  reg  signed [15:0] delta_im;
  wire signed [39:0] shifted12;
  wire signed [39:0] shifted13;

  assign shifted12 = total12 >>> shift5;
  assign shifted13 = total13_negated >>> shift5;

  function automatic [15:0] saturate40;
    input signed [39:0] value;
    begin
      if (value > 40'sd32767) begin
        saturate40 = 16'h7fff;
      end else if (value < -40'sd32768) begin
        saturate40 = 16'h8000;
      end else begin
        saturate40 = value[15:0];
      end
    end
  endfunction

  // Copy J beside the multipliers to keep its load off the Jones register
  reg  signed [15:0] jones_entry [0:3];

  always @(posedge gclk) begin
    if (stage_valid[5]) begin
      delta_re <= saturate40(shifted12);
      delta_im <= saturate40(shifted13);
      jones_entry[0] <= a_re;
      jones_entry[1] <= a_im;
      jones_entry[2] <= b_re;
      jones_entry[3] <= b_im;
    end
  end

  // Multiply a and b by delta in bytes
  // Index: 0 re*a_re, 1 re*a_im, 2 re*b_re, 3 re*b_im, 4 to 7 the same with im.
  reg  signed [24:0] product_high [0:7];
  reg  signed [24:0] product_low  [0:7];
  wire signed [8:0]  delta_low    [0:1];
  wire signed [7:0]  delta_high   [0:1];
  integer i;

  assign delta_low[0] = {1'b0, delta_re[7:0]};
  assign delta_low[1] = {1'b0, delta_im[7:0]};
  assign delta_high[0] = delta_re[15:8];
  assign delta_high[1] = delta_im[15:8];

  always @(posedge gclk) begin
    if (stage_valid[6]) begin
      for (i = 0; i < 8; i = i + 1) begin
        product_high[i] <= delta_high[i / 4] * jones_entry[i % 4];
        product_low[i] <= delta_low[i / 4] * jones_entry[i % 4];
      end
    end
  end

  // Form a1 and b1 with the rounding folded in
  // Subtracting a rounded product uses floor(a 2^14 - p + 2^13 - 1), so the
  // constants differ between the a and b terms.
  reg  signed [18:0] a1_re;
  reg  signed [18:0] a1_im;
  reg  signed [18:0] b1_re;
  reg  signed [18:0] b1_im;
  reg  signed [35:0] product      [0:7];
  wire signed [35:0] a1_re_sum;
  wire signed [35:0] a1_im_sum;
  wire signed [35:0] b1_re_sum;
  wire signed [35:0] b1_im_sum;
  integer m;

  always @(*) begin
    for (m = 0; m < 8; m = m + 1) begin
      product[m] = {{3{product_high[m][24]}}, product_high[m], 8'd0} + {{11{product_low[m][24]}}, product_low[m]};
    end
  end

  assign a1_re_sum = {{6{jones_entry[0][15]}}, jones_entry[0], 14'd0} - product[2] - product[7] + 36'sd8191;
  assign a1_im_sum = {{6{jones_entry[1][15]}}, jones_entry[1], 14'd0} - product[3] + product[6] + 36'sd8191;
  assign b1_re_sum = {{6{jones_entry[2][15]}}, jones_entry[2], 14'd0} + product[0] - product[5] + 36'sd8192;
  assign b1_im_sum = {{6{jones_entry[3][15]}}, jones_entry[3], 14'd0} + product[1] + product[4] + 36'sd8192;

  always @(posedge gclk) begin
    if (stage_valid[7]) begin
      a1_re <= a1_re_sum[32:14];
      a1_im <= a1_im_sum[32:14];
      b1_re <= b1_re_sum[32:14];
      b1_im <= b1_im_sum[32:14];
    end
  end

  // Square the components
  reg         [35:0] square_ar;
  reg         [35:0] square_ai;
  reg         [35:0] square_br;
  reg         [35:0] square_bi;
  reg  signed [18:0] a2_re;
  reg  signed [18:0] a2_im;
  reg  signed [18:0] b2_re;
  reg  signed [18:0] b2_im;
  wire signed [37:0] square_ar_full;
  wire signed [37:0] square_ai_full;
  wire signed [37:0] square_br_full;
  wire signed [37:0] square_bi_full;

  assign square_ar_full = a1_re * a1_re;
  assign square_ai_full = a1_im * a1_im;
  assign square_br_full = b1_re * b1_re;
  assign square_bi_full = b1_im * b1_im;

  always @(posedge gclk) begin
    if (stage_valid[8]) begin
      square_ar <= square_ar_full[35:0];
      square_ai <= square_ai_full[35:0];
      square_br <= square_br_full[35:0];
      square_bi <= square_bi_full[35:0];
      a2_re <= a1_re;
      a2_im <= a1_im;
      b2_re <= b1_re;
      b2_im <= b1_im;
    end
  end

  // Compute k = (3 * 2^14 - rnd_14(norm)) >>> 1
  // Both shifts fold into one, with 8191 carrying the 2^13 of the rounding.
  // k is held once per component to keep the load on each copy small.
  reg  signed [23:0] newton [0:3];
  reg  signed [18:0] a3_re;
  reg  signed [18:0] a3_im;
  reg  signed [18:0] b3_re;
  reg  signed [18:0] b3_im;
  wire signed [39:0] newton_sum;

  assign newton_sum = 40'sd805314559 - $signed({4'd0, square_ar}) - $signed({4'd0, square_ai})
                    - $signed({4'd0, square_br}) - $signed({4'd0, square_bi});

  always @(posedge gclk) begin
    if (stage_valid[9]) begin
      newton[0] <= newton_sum[38:15];
      newton[1] <= newton_sum[38:15];
      newton[2] <= newton_sum[38:15];
      newton[3] <= newton_sum[38:15];
      a3_re <= a2_re;
      a3_im <= a2_im;
      b3_re <= b2_re;
      b3_im <= b2_im;
    end
  end

  // Scale by k in three bytes
  reg  signed [27:0] scaled_top    [0:3];
  reg  signed [27:0] scaled_middle [0:3];
  reg  signed [27:0] scaled_bottom [0:3];
  wire signed [18:0] component     [0:3];
  wire signed [7:0]  newton_top    [0:3];
  wire signed [8:0]  newton_middle [0:3];
  wire signed [8:0]  newton_bottom [0:3];
  integer c;
  integer d;
  genvar  n;

  assign component[0] = a3_re;
  assign component[1] = a3_im;
  assign component[2] = b3_re;
  assign component[3] = b3_im;

  generate
    for (n = 0; n < 4; n = n + 1) begin : g_newton
      assign newton_top[n] = newton[n][23:16];
      assign newton_middle[n] = {1'b0, newton[n][15:8]};
      assign newton_bottom[n] = {1'b0, newton[n][7:0]};
    end
  endgenerate

  always @(posedge gclk) begin
    if (stage_valid[10]) begin
      for (c = 0; c < 4; c = c + 1) begin
        scaled_top[c] <= component[c] * newton_top[c];
        scaled_middle[c] <= component[c] * newton_middle[c];
        scaled_bottom[c] <= component[c] * newton_bottom[c];
      end
    end
  end

  // Round, saturate and load J
  reg  signed [44:0] scaled_sum [0:3];
  reg         [15:0] jones_next [0:3];

  function automatic [15:0] saturate31;
    input signed [30:0] value;
    begin
      if (value > 31'sd32767) begin
        saturate31 = 16'h7fff;
      end else if (value < -31'sd32768) begin
        saturate31 = 16'h8000;
      end else begin
        saturate31 = value[15:0];
      end
    end
  endfunction

  always @(*) begin
    for (d = 0; d < 4; d = d + 1) begin
      scaled_sum[d] = {{1{scaled_top[d][27]}}, scaled_top[d], 16'd0}
                    + {{9{scaled_middle[d][27]}}, scaled_middle[d], 8'd0}
                    + {{17{scaled_bottom[d][27]}}, scaled_bottom[d]}
                    + 45'sd8192;
      jones_next[d] = saturate31(scaled_sum[d][44:14]);
    end
  end

  always @(posedge gclk) begin
    if (!rst_n) begin
      a_re <= 16'd16384;
      a_im <= 16'd0;
      b_re <= 16'd0;
      b_im <= 16'd0;
    end else if (stage_valid[11]) begin
      a_re <= jones_next[0];
      a_im <= jones_next[1];
      b_re <= jones_next[2];
      b_im <= jones_next[3];
    end
  end

endmodule
