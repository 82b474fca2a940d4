// Clock gate cell model for the four-state benches

module ICGx1_ASAP7_75t_R (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg enable_latch;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  // Hold the gated clock low on an unknown enable. A simulator takes a rise to X as an edge, which
  // would clock the registers behind the gate and hide an enable that is never set.
  assign GCLK = CLK & (enable_latch === 1'b1);

  always @(posedge CLK) begin
    if (fourstate_pkg::checking && enable_latch !== 1'b0 && enable_latch !== 1'b1) begin
      fourstate_pkg::unknown_enables++;
      if (fourstate_pkg::unknown_enables <= 10)
        $display("unknown clock gate enable at %0.1f ns in %m", $realtime);
    end
  end

endmodule
