// Equalizer error unit

module error_unit (
  input  wire        clk,
  input  wire        stage1_valid,
  input  wire        stage4_valid,
  input  wire        stage5_valid,
  input  wire [19:0] out_x,
  input  wire [19:0] out_y,
  input  wire        cma_mode,
  input  wire [19:0] r2_cma,
  input  wire [19:0] r2_rd0,
  input  wire [19:0] r2_rd1,
  input  wire [19:0] r2_rd2,
  output reg  [19:0] power_x,
  output reg  [19:0] power_y,
  output reg  [19:0] error_x,
  output reg  [19:0] error_y
);

  // Stage 1: output power
  wire signed [9:0] x_re = out_x[9:0];
  wire signed [9:0] x_im = out_x[19:10];
  wire signed [9:0] y_re = out_y[9:0];
  wire signed [9:0] y_im = out_y[19:10];

  reg [19:0] out_x_2;
  reg [19:0] out_y_2;
  reg        cma_2;

  always @(posedge clk) begin
    if (stage1_valid) begin
      power_x <= x_re * x_re + x_im * x_im;
      power_y <= y_re * y_re + y_im * y_im;
      out_x_2 <= out_x;
      out_y_2 <= out_y;
      cma_2 <= cma_mode;
    end
  end

  // Stage 2: distance to each radius
  reg signed [20:0] diff_cma_x;
  reg signed [20:0] diff_rd0_x;
  reg signed [20:0] diff_rd1_x;
  reg signed [20:0] diff_rd2_x;
  reg signed [20:0] diff_cma_y;
  reg signed [20:0] diff_rd0_y;
  reg signed [20:0] diff_rd1_y;
  reg signed [20:0] diff_rd2_y;
  reg [19:0] out_x_3;
  reg [19:0] out_y_3;
  reg        cma_3;

  always @(posedge clk) begin
    diff_cma_x <= {1'b0, power_x} - {1'b0, r2_cma};
    diff_rd0_x <= {1'b0, power_x} - {1'b0, r2_rd0};
    diff_rd1_x <= {1'b0, power_x} - {1'b0, r2_rd1};
    diff_rd2_x <= {1'b0, power_x} - {1'b0, r2_rd2};
    diff_cma_y <= {1'b0, power_y} - {1'b0, r2_cma};
    diff_rd0_y <= {1'b0, power_y} - {1'b0, r2_rd0};
    diff_rd1_y <= {1'b0, power_y} - {1'b0, r2_rd1};
    diff_rd2_y <= {1'b0, power_y} - {1'b0, r2_rd2};
    out_x_3 <= out_x_2;
    out_y_3 <= out_y_2;
    cma_3 <= cma_2;
  end

  // Stage 3: nearest radius, lower index on a tie
  reg signed [20:0] d_x;
  reg signed [20:0] d_y;
  reg [19:0] out_x_4;
  reg [19:0] out_y_4;

  always @(posedge clk) begin
    d_x <= cma_3 ? diff_cma_x : nearest(diff_rd0_x, diff_rd1_x, diff_rd2_x);
    d_y <= cma_3 ? diff_cma_y : nearest(diff_rd0_y, diff_rd1_y, diff_rd2_y);
    out_x_4 <= out_x_3;
    out_y_4 <= out_y_3;
  end

  // Stage 4: scale the output
  reg signed [30:0] prod_x_re;
  reg signed [30:0] prod_x_im;
  reg signed [30:0] prod_y_re;
  reg signed [30:0] prod_y_im;

  always @(posedge clk) begin
    if (stage4_valid) begin
      prod_x_re <= $signed(out_x_4[9:0]) * d_x;
      prod_x_im <= $signed(out_x_4[19:10]) * d_x;
      prod_y_re <= $signed(out_y_4[9:0]) * d_y;
      prod_y_im <= $signed(out_y_4[19:10]) * d_y;
    end
  end

  // Stage 5: round and saturate, held for the whole observation
  always @(posedge clk) begin
    if (stage5_valid) begin
      error_x <= {round_saturate(prod_x_im), round_saturate(prod_x_re)};
      error_y <= {round_saturate(prod_y_im), round_saturate(prod_y_re)};
    end
  end

  function automatic signed [20:0] nearest;
    input signed [20:0] d0;
    input signed [20:0] d1;
    input signed [20:0] d2;
    reg [20:0] a0;
    reg [20:0] a1;
    reg [20:0] a2;
    begin
      a0 = d0[20] ? -d0 : d0;
      a1 = d1[20] ? -d1 : d1;
      a2 = d2[20] ? -d2 : d2;
      if (a0 <= a1 && a0 <= a2) begin
        nearest = d0;
      end else if (a1 <= a2) begin
        nearest = d1;
      end else begin
        nearest = d2;
      end
    end
  endfunction

  function automatic [9:0] round_saturate;
    input signed [30:0] value;
    reg signed [31:0] rounded;
    reg signed [17:0] shifted;
    begin
      rounded = value + 32'sd8192;
      shifted = rounded >>> 14;
      if (shifted > 18'sd511) begin
        round_saturate = 10'h1ff;
      end else if (shifted < -18'sd512) begin
        round_saturate = 10'h200;
      end else begin
        round_saturate = shifted[9:0];
      end
    end
  endfunction

endmodule
