// Stokes accumulator

module stokes_accumulator (
  input  wire        clk,
  input  wire        reset,
  input  wire        scan_en,
  input  wire        stage1_valid,
  input  wire        stage2_valid,
  input  wire        stage3_valid,
  input  wire        stage4_valid,
  input  wire [1:0]  stage4_sc,
  input  wire        stage6_valid,
  input  wire        stage7_valid,
  input  wire [1:0]  stage7_sc,
  input  wire        stage7_block_end,
  input  wire [19:0] out_x,
  input  wire [19:0] out_y,
  input  wire [19:0] power_x,
  input  wire [19:0] power_y,
  input  wire [19:0] error_x,
  input  wire [19:0] error_y,
  output reg  [1:0]  report_sc,
  output reg  [95:0] report_data,
  output reg  [31:0] report_errpow
);

  // Accumulator clock
  wire stokes_clk;

  clock_gate u_gate (
    .clk(clk),
    .enable(stage1_valid | stage2_valid | stage3_valid | stage4_valid | stage6_valid | stage7_valid | reset),
    .scan_en(scan_en),
    .gclk(stokes_clk)
  );

  // Stage 1: cross products
  wire signed [9:0] x_re = out_x[9:0];
  wire signed [9:0] x_im = out_x[19:10];
  wire signed [9:0] y_re = out_y[9:0];
  wire signed [9:0] y_im = out_y[19:10];
  reg signed [19:0] cross_rr;
  reg signed [19:0] cross_ii;
  reg signed [19:0] cross_ir;
  reg signed [19:0] cross_ri;

  always @(posedge stokes_clk) begin
    if (stage1_valid) begin
      cross_rr <= x_re * y_re;
      cross_ii <= x_im * y_im;
      cross_ir <= x_im * y_re;
      cross_ri <= x_re * y_im;
    end
  end

  // Stage 2: Stokes components, S2 and S3 kept at half scale
  reg signed [20:0] s1;
  reg signed [20:0] s2_half;
  reg signed [20:0] s3_half;

  always @(posedge stokes_clk) begin
    if (stage2_valid) begin
      s1 <= $signed({1'b0, power_x}) - $signed({1'b0, power_y});
      s2_half <= cross_rr + cross_ii;
      s3_half <= cross_ir - cross_ri;
    end
  end

  // Stage 3: second-order products at half or quarter scale
  reg signed [41:0] prod_12;
  reg signed [41:0] prod_13;
  reg signed [41:0] prod_23;

  always @(posedge stokes_clk) begin
    if (stage3_valid) begin
      prod_12 <= s1 * s2_half;
      prod_13 <= s1 * s3_half;
      prod_23 <= s2_half * s3_half;
    end
  end

  // Stage 4: block sums of the products
  reg [31:0] sum_12 [0:3];
  reg [31:0] sum_13 [0:3];
  reg [31:0] sum_23 [0:3];
  reg [31:0] sum_err [0:3];
  integer    sc;

  // Stage 6: error power
  reg [20:0] errpow;

  always @(posedge stokes_clk) begin
    if (stage6_valid) begin
      errpow <= square(error_x[9:0]) + square(error_x[19:10]) + square(error_y[9:0]) + square(error_y[19:10]);
    end
  end

  // Stage 7: error power sum and the report at block end
  wire [31:0] errpow_total = sum_err[stage7_sc] + errpow;

  always @(posedge stokes_clk) begin
    if (stage7_valid && stage7_block_end) begin
      report_sc <= stage7_sc;
      report_data <= {sum_23[stage7_sc], sum_13[stage7_sc], sum_12[stage7_sc]};
      report_errpow <= errpow_total;
    end
  end

  always @(posedge stokes_clk) begin
    for (sc = 0; sc < 4; sc = sc + 1) begin
      if (reset) begin
        sum_12[sc] <= 32'd0;
        sum_13[sc] <= 32'd0;
        sum_23[sc] <= 32'd0;
        sum_err[sc] <= 32'd0;
      end else begin
        if (stage4_valid && stage4_sc == sc) begin
          sum_12[sc] <= sum_12[sc] + round_shift(prod_12, 15);
          sum_13[sc] <= sum_13[sc] + round_shift(prod_13, 15);
          sum_23[sc] <= sum_23[sc] + round_shift(prod_23, 14);
        end
        if (stage7_valid && stage7_sc == sc) begin
          if (stage7_block_end) begin
            sum_12[sc] <= 32'd0;
            sum_13[sc] <= 32'd0;
            sum_23[sc] <= 32'd0;
            sum_err[sc] <= 32'd0;
          end else begin
            sum_err[sc] <= errpow_total;
          end
        end
      end
    end
  end

  function automatic [19:0] square;
    input signed [9:0] value;
    begin
      square = value * value;
    end
  endfunction

  // The halved components move the factor of 2 or 4 into the shift
  function automatic [31:0] round_shift;
    input signed [41:0] value;
    input integer shift;
    reg signed [42:0] rounded;
    begin
      rounded = value + (43'sd1 <<< (shift - 1));
      round_shift = rounded >>> shift;
    end
  endfunction

endmodule
