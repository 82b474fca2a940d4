// Jones broadcast

module top_broadcast (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         update_valid,
  input  wire [15:0]  a_re,
  input  wire [15:0]  a_im,
  input  wire [15:0]  b_re,
  input  wire [15:0]  b_im,
  output reg  [3:0]   jones_valid,
  output reg  [511:0] jones_data
);

  integer p;

  function automatic [15:0] negate16;
    input [15:0] value;
    begin
      if (value == 16'h8000) begin
        negate16 = 16'h7fff;
      end else begin
        negate16 = 16'd0 - value;
      end
    end
  endfunction

  // Form xx = a, xy = -b*, yx = b, yy = a*
  wire [127:0] matrix;

  assign matrix = {negate16(a_im), a_re, b_im, b_re, b_im, negate16(b_re), a_im, a_re};

  // Register the matrix per partition
  always @(posedge clk) begin
    if (!rst_n) begin
      jones_valid <= 4'b0000;
    end else begin
      jones_valid <= {4{update_valid}};
    end
  end

  always @(posedge clk) begin
    for (p = 0; p < 4; p = p + 1) begin
      if (!rst_n) begin
        jones_data[128 * p +: 128] <= {16'd0, 16'd16384, 32'd0, 32'd0, 16'd0, 16'd16384};
      end else if (update_valid) begin
        jones_data[128 * p +: 128] <= matrix;
      end
    end
  end

endmodule
