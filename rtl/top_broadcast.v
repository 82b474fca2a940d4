// Jones broadcast

module top_broadcast (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         update_next,
  input  wire         update_valid,
  input  wire [15:0]  a_re,
  input  wire [15:0]  a_im,
  input  wire [15:0]  b_re,
  input  wire [15:0]  b_im,
  output reg  [3:0]   jones_valid,
  output wire [511:0] jones_data
);

  genvar p;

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

  always @(posedge clk) begin
    if (!rst_n) begin
      jones_valid <= 4'b0000;
    end else begin
      jones_valid <= {4{update_valid}};
    end
  end

  // Set each copy's gate enable a cycle ahead
  // The matrix loads once a round, so each copy sits behind a gate of its own beside its partition.
  reg  [3:0] clock_enable;
  wire [3:0] gclk;

  always @(posedge clk) begin
    if (!rst_n) begin
      clock_enable <= 4'b1111;
    end else begin
      clock_enable <= {4{update_next}};
    end
  end

  // Register the matrix per partition
  generate
    for (p = 0; p < 4; p = p + 1) begin : g_copy
      reg [127:0] jones;

      clock_gate u_clock_gate (
        .clk(clk),
        .enable(clock_enable[p]),
        .scan_en(scan_en),
        .gclk(gclk[p])
      );

      always @(posedge gclk[p]) begin
        if (!rst_n) begin
          jones <= {16'd0, 16'd16384, 32'd0, 32'd0, 16'd0, 16'd16384};
        end else if (update_valid) begin
          jones <= matrix;
        end
      end

      assign jones_data[128 * p +: 128] = jones;
    end
  endgenerate

endmodule
