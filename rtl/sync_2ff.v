// Two-flop synchronizer

module sync_2ff #(
  parameter integer RESET_VALUE = 0
) (
  input  wire clk,
  input  wire rst_n,
  input  wire d,
  output wire q
);

  reg meta;
  reg sync;

  always @(posedge clk) begin
    if (!rst_n) begin
      meta <= RESET_VALUE[0];
      sync <= RESET_VALUE[0];
    end else begin
      meta <= d;
      sync <= meta;
    end
  end

  assign q = sync;

endmodule
