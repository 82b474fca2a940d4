// Stokes collector

module top_collector (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire [3:0]   stokes_valid,
  input  wire [7:0]   stokes_sc,
  input  wire [383:0] stokes_data,
  input  wire [127:0] stokes_errpow,
  input  wire [15:0]  sc_enable,
  input  wire         cfg_load,
  output wire         round_close,
  output reg          partial_valid,
  output reg  [511:0] round_errpow,
  output reg  [35:0]  sum12,
  output reg  [35:0]  sum13,
  output reg  [16:0]  average_scale
);

  integer s;
  integer t;
  integer u;
  integer w;
  integer v;

  // Register reports beside each partition
  reg  [15:0] hit;
  wire [31:0] in_p12    [0:3];
  wire [31:0] in_p13    [0:3];
  wire [31:0] in_errpow [0:3];

  // Decode the subcarrier and the sum masks at the input
  // The masks replace a bypass mux in front of the adders. The enable mask is
  // delayed with them, so one cycle's sums and close see the same enables.
  reg  [15:0] enabled;
  reg  [15:0] keep12;
  reg  [15:0] keep13;
  reg  [3:0]  take12;
  reg  [3:0]  take13;
  reg         cfg_load_late;
  reg  [15:0] hit_next;
  reg  [3:0]  take_next;

  always @(*) begin
    for (v = 0; v < 4; v = v + 1) begin
      hit_next[4 * v +: 4] = {4{stokes_valid[v]}} & (4'b0001 << stokes_sc[2 * v +: 2]);
      take_next[v] = |(hit_next[4 * v +: 4] & sc_enable[4 * v +: 4]);
    end
  end

  // Set the gate enable a cycle ahead
  reg  clock_enable;
  wire gclk;

  always @(posedge clk) begin
    if (!rst_n) begin
      clock_enable <= 1'b1;
    end else begin
      clock_enable <= (|stokes_valid) | cfg_load | cfg_load_late | round_close | partial_valid;
    end
  end

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(clock_enable),
    .scan_en(scan_en),
    .gclk(gclk)
  );

  // Gate the decode registers with this cycle's reports and the registered enable
  // Their next value differs from their own only in a cycle with a report, the cycle after one, or the cycle
  // after a configuration load, and the registered enable covers the last two.
  wire decode_clk;

  clock_gate u_decode_gate (
    .clk(clk),
    .enable((|stokes_valid) | clock_enable),
    .scan_en(scan_en),
    .gclk(decode_clk)
  );

  always @(posedge decode_clk) begin
    if (!rst_n) begin
      hit <= 16'd0;
      enabled <= 16'd0;
      keep12 <= 16'd0;
      keep13 <= 16'd0;
      take12 <= 4'd0;
      take13 <= 4'd0;
    end else begin
      hit <= hit_next;
      enabled <= sc_enable;
      keep12 <= sc_enable & ~hit_next;
      keep13 <= sc_enable & ~hit_next;
      take12 <= take_next;
      take13 <= take_next;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      cfg_load_late <= 1'b0;
    end else begin
      cfg_load_late <= cfg_load;
    end
  end

  // Gate each partition's input registers with its report valid
  // The valid leaves a partition register, so it drives the gate with no logic between.
  genvar q;

  generate
    for (q = 0; q < 4; q = q + 1) begin : g_input
      wire        input_clk;
      reg  [31:0] p12;
      reg  [31:0] p13;
      reg  [31:0] errpow;

      clock_gate u_clock_gate (
        .clk(clk),
        .enable(stokes_valid[q]),
        .scan_en(scan_en),
        .gclk(input_clk)
      );

      always @(posedge input_clk) begin
        if (stokes_valid[q]) begin
          p12 <= stokes_data[96 * q +: 32];
          p13 <= stokes_data[96 * q + 32 +: 32];
          errpow <= stokes_errpow[32 * q +: 32];
        end
      end

      assign in_p12[q] = p12;
      assign in_p13[q] = p13;
      assign in_errpow[q] = errpow;
    end
  endgenerate

  // View the store with this cycle's reports
  reg  [31:0] store_p12    [0:15];
  reg  [31:0] store_p13    [0:15];
  reg  [31:0] store_errpow [0:15];
  reg  [31:0] cur_errpow   [0:15];
  reg  [15:0] reported;
  wire [15:0] reported_now;

  always @(*) begin
    for (t = 0; t < 16; t = t + 1) begin
      cur_errpow[t] = hit[t] ? in_errpow[t / 4] : store_errpow[t];
    end
  end

  assign reported_now = reported | hit;
  assign round_close = (|enabled) && (&(reported_now | ~enabled));

  // Keep the latest report per subcarrier
  always @(posedge gclk) begin
    for (s = 0; s < 16; s = s + 1) begin
      if (hit[s]) begin
        store_p12[s] <= in_p12[s / 4];
        store_p13[s] <= in_p13[s / 4];
      end
    end
  end

  // Clear error power at reset
  // The history writes every subcarrier's value, enabled or not, so it must
  // be known from the first round.
  always @(posedge gclk) begin
    for (u = 0; u < 16; u = u + 1) begin
      if (!rst_n) begin
        store_errpow[u] <= 32'd0;
      end else if (hit[u]) begin
        store_errpow[u] <= in_errpow[u / 4];
      end
    end
  end

  always @(posedge gclk) begin
    if (!rst_n) begin
      reported <= 16'd0;
    end else if (round_close) begin
      reported <= 16'd0;
    end else begin
      reported <= reported_now;
    end
  end

  // Sum four groups of four
  reg  [33:0] partial12 [0:3];
  reg  [33:0] partial13 [0:3];
  reg  [4:0]  enabled_count;
  reg  [33:0] group12   [0:3];
  reg  [33:0] group13   [0:3];
  reg  [4:0]  count;
  integer     g;
  integer     j;
  integer     e;

  always @(*) begin
    for (g = 0; g < 4; g = g + 1) begin
      group12[g] = 34'd0;
      group13[g] = 34'd0;
      for (j = 0; j < 4; j = j + 1) begin
        if (keep12[4 * g + j]) begin
          group12[g] = group12[g] + {{2{store_p12[4 * g + j][31]}}, store_p12[4 * g + j]};
        end
        if (keep13[4 * g + j]) begin
          group13[g] = group13[g] + {{2{store_p13[4 * g + j][31]}}, store_p13[4 * g + j]};
        end
      end
      if (take12[g]) begin
        group12[g] = group12[g] + {{2{in_p12[g][31]}}, in_p12[g]};
      end
      if (take13[g]) begin
        group13[g] = group13[g] + {{2{in_p13[g][31]}}, in_p13[g]};
      end
    end
    count = 5'd0;
    for (e = 0; e < 16; e = e + 1) begin
      count = count + {4'd0, enabled[e]};
    end
  end

  always @(posedge gclk) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= round_close;
    end
  end

  always @(posedge gclk) begin
    if (round_close) begin
      for (w = 0; w < 4; w = w + 1) begin
        partial12[w] <= group12[w];
        partial13[w] <= group13[w];
      end
      enabled_count <= count;
      for (w = 0; w < 16; w = w + 1) begin
        round_errpow[32 * w +: 32] <= cur_errpow[w];
      end
    end
  end

  // Add the totals and pick the scale
  always @(posedge gclk) begin
    if (partial_valid) begin
      sum12 <= {{2{partial12[0][33]}}, partial12[0]} + {{2{partial12[1][33]}}, partial12[1]}
             + {{2{partial12[2][33]}}, partial12[2]} + {{2{partial12[3][33]}}, partial12[3]};
      sum13 <= {{2{partial13[0][33]}}, partial13[0]} + {{2{partial13[1][33]}}, partial13[1]}
             + {{2{partial13[2][33]}}, partial13[2]} + {{2{partial13[3][33]}}, partial13[3]};
      case (enabled_count)
        5'd1:    average_scale <= 17'd65536;
        5'd2:    average_scale <= 17'd32768;
        5'd3:    average_scale <= 17'd21845;
        5'd4:    average_scale <= 17'd16384;
        5'd5:    average_scale <= 17'd13107;
        5'd6:    average_scale <= 17'd10923;
        5'd7:    average_scale <= 17'd9362;
        5'd8:    average_scale <= 17'd8192;
        5'd9:    average_scale <= 17'd7282;
        5'd10:   average_scale <= 17'd6554;
        5'd11:   average_scale <= 17'd5958;
        5'd12:   average_scale <= 17'd5461;
        5'd13:   average_scale <= 17'd5041;
        5'd14:   average_scale <= 17'd4681;
        5'd15:   average_scale <= 17'd4369;
        default: average_scale <= 17'd4096;
      endcase
    end
  end

endmodule
