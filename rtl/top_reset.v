// Reset synchronizers and stretch

module top_reset (
  input  wire       clk_core,
  input  wire       hclk,
  input  wire       core_rst_n,
  input  wire       hresetn,
  output wire       core_sync_n,
  output reg        core_rst_q_n,
  output reg  [3:0] part_rst_n,
  output wire       hclk_sync_n,
  output wire       core_rst_in_hclk_n,
  output wire       hclk_rst_in_core_n
);

  reg [2:0] stretch;

  // Synchronize the pin resets
  reset_sync u_core_sync (
    .clk(clk_core),
    .arst_n(core_rst_n),
    .rst_n(core_sync_n)
  );

  reset_sync u_hclk_sync (
    .clk(hclk),
    .arst_n(hresetn),
    .rst_n(hclk_sync_n)
  );

  // Stretch the core reset to at least four cycles
  // These flops clear with the synchronizer, so the units and partitions are held in reset from the
  // moment the pin falls, including the first cycles after power-up, whatever the flops held before.
  always @(posedge clk_core or negedge core_sync_n) begin
    if (!core_sync_n) begin
      stretch <= 3'b000;
      core_rst_q_n <= 1'b0;
      part_rst_n <= 4'b0000;
    end else begin
      stretch <= {stretch[1:0], 1'b1};
      core_rst_q_n <= stretch[2];
      part_rst_n <= {4{stretch[2]}};
    end
  end

  // Pass each domain's reset state to the other
  reset_sync u_core_in_hclk (
    .clk(hclk),
    .arst_n(core_rst_q_n),
    .rst_n(core_rst_in_hclk_n)
  );

  reset_sync u_hclk_in_core (
    .clk(clk_core),
    .arst_n(hclk_sync_n),
    .rst_n(hclk_rst_in_core_n)
  );

endmodule
