// Reset synchronizer

module reset_sync (
  input  wire clk,
  input  wire arst_n,
  output wire rst_n
);

  reg meta;
  reg sync;

  // Assert at once, release on the second edge
  always @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      meta <= 1'b0;
      sync <= 1'b0;
    end else begin
      meta <= 1'b1;
      sync <= meta;
    end
  end

  assign rst_n = sync;

endmodule
