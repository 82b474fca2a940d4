// Four-state reset bench of the top

`timescale 1ns/1ps

module tb_fourstate_top;

  import fourstate_pkg::*;

  real core_period_ns = 0.8889;
  string test_case = "plain";
  int errors = 0;
  int checked = 0;

  initial begin
    void'($value$plusargs("case=%s", test_case));
    if (test_case != "plain" && test_case != "gates_off") begin
      $display("FOURSTATE FAIL: unknown case %s", test_case);
      $finish;
    end
  end

  // Clocks
  logic clk_core = 1'b0;
  logic hclk = 1'b0;

  initial begin
    #0.3;
    forever #(core_period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #0.7;
    forever #1.25 hclk = ~hclk;
  end

  // Design under test, every register from X
  logic         core_rst_n = 1'b1;
  logic         hresetn = 1'b1;
  logic [3:0]   obs_valid = 4'b0;
  logic [329:0] obs_data = '0;
  wire  [3:0]   obs_ready;
  wire  [3:0]   tap_valid;
  wire  [143:0] tap_data [4];
  wire  [1:0]   tap_sc [4];
  wire  [3:0]   tap_word [4];
  logic         ahb_hsel = 1'b0;
  logic [7:0]   ahb_haddr = 8'h0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [31:0]  ahb_hwdata = 32'h0;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire  [31:0]  ahb_hrdata;
  wire  [39:0]  scan_out;

  tracker_top dut (
    .clk_core(clk_core), .hclk(hclk), .core_rst_n(core_rst_n), .hresetn(hresetn),
    .scan_en(1'b0), .scan_in(40'h0), .scan_out(scan_out),
    .obs0_valid(obs_valid[0]), .obs0_ready(obs_ready[0]), .obs0_data(obs_data),
    .tap0_valid(tap_valid[0]), .tap0_data(tap_data[0]), .tap0_sc(tap_sc[0]), .tap0_word(tap_word[0]),
    .obs1_valid(obs_valid[1]), .obs1_ready(obs_ready[1]), .obs1_data(obs_data),
    .tap1_valid(tap_valid[1]), .tap1_data(tap_data[1]), .tap1_sc(tap_sc[1]), .tap1_word(tap_word[1]),
    .obs2_valid(obs_valid[2]), .obs2_ready(obs_ready[2]), .obs2_data(obs_data),
    .tap2_valid(tap_valid[2]), .tap2_data(tap_data[2]), .tap2_sc(tap_sc[2]), .tap2_word(tap_word[2]),
    .obs3_valid(obs_valid[3]), .obs3_ready(obs_ready[3]), .obs3_data(obs_data),
    .tap3_valid(tap_valid[3]), .tap3_data(tap_data[3]), .tap3_sc(tap_sc[3]), .tap3_word(tap_word[3]),
    .ahb_hsel(ahb_hsel), .ahb_haddr(ahb_haddr), .ahb_htrans(ahb_htrans), .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(3'd2), .ahb_hburst(3'd0), .ahb_hprot(4'd0), .ahb_hwdata(ahb_hwdata), .ahb_hready(1'b1),
    .ahb_hreadyout(ahb_hreadyout), .ahb_hresp(ahb_hresp), .ahb_hrdata(ahb_hrdata)
  );

  // Hold every gate enable register closed until reset
  task automatic close_gates();
    force dut.u_part0.root_enable_q = 1'b0;
    force dut.u_part1.root_enable_q = 1'b0;
    force dut.u_part2.root_enable_q = 1'b0;
    force dut.u_part3.root_enable_q = 1'b0;
    force dut.u_collector.clock_enable = 1'b0;
    force dut.u_tracker.clock_enable = 1'b0;
    force dut.u_history.clock_enable = 1'b0;
    force dut.u_broadcast.clock_enable = 4'b0000;
  endtask

  task automatic open_gates();
    release dut.u_part0.root_enable_q;
    release dut.u_part1.root_enable_q;
    release dut.u_part2.root_enable_q;
    release dut.u_part3.root_enable_q;
    release dut.u_collector.clock_enable;
    release dut.u_tracker.clock_enable;
    release dut.u_history.clock_enable;
    release dut.u_broadcast.clock_enable;
  endtask

  // Check the control outputs on every edge once checking starts
  always @(negedge clk_core) begin
    if (checking) begin
      checked++;
      for (int p = 0; p < 4; p++) begin
        if ($isunknown(obs_ready[p]) || $isunknown(tap_valid[p])) begin
          errors++;
          if (errors <= 10)
            $display("unknown at %0.1f ns: obs%0d_ready=%b tap%0d_valid=%b", $realtime, p, obs_ready[p], p, tap_valid[p]);
        end
      end
    end
  end

  always @(negedge hclk) begin
    if (checking) begin
      checked++;
      if ($isunknown(ahb_hreadyout) || $isunknown(ahb_hresp)) begin
        errors++;
        if (errors <= 10)
          $display("unknown at %0.1f ns: ahb_hreadyout=%b ahb_hresp=%b", $realtime, ahb_hreadyout, ahb_hresp);
      end
    end
  end

  int ready_seen [4];
  int taps_seen [4];

  always @(posedge clk_core) begin
    for (int p = 0; p < 4; p++) begin
      if (checking && obs_ready[p] === 1'b1) ready_seen[p]++;
      if (checking && tap_valid[p] === 1'b1) taps_seen[p]++;
    end
  end

  initial begin
    $display("fourstate top: case %s, registers and memories start unknown", test_case);
    if (test_case == "gates_off") close_gates();
    repeat (20) @(posedge clk_core);

    $display("gate enables before reset: parts %b%b%b%b, collector %b, tracker %b, history %b, broadcast %b",
             dut.u_part3.root_enable_q, dut.u_part2.root_enable_q, dut.u_part1.root_enable_q, dut.u_part0.root_enable_q,
             dut.u_collector.clock_enable, dut.u_tracker.clock_enable, dut.u_history.clock_enable,
             dut.u_broadcast.clock_enable);

    // Pulse each reset for one cycle of its clock
    @(negedge clk_core);
    core_rst_n = 1'b0;
    if (test_case == "gates_off") begin
      open_gates();
      $display("gate enables released at %0.1f ns", $realtime);
    end
    @(negedge clk_core);
    core_rst_n = 1'b1;
    @(negedge hclk);
    hresetn = 1'b0;
    @(negedge hclk);
    hresetn = 1'b1;
    $display("core_rst_n and hresetn pulsed, released at %0.1f ns", $realtime);

    // Check from two cycles after each release, as the synchronizers release on the second edge
    repeat (3) @(posedge hclk);
    checking = 1'b1;
    $display("checking obs<p>_ready, tap<p>_valid, ahb_hreadyout and ahb_hresp from %0.1f ns", $realtime);
    repeat (600) @(posedge clk_core);

    // Offer observations of zero data so the partitions leave idle
    $display("offering observations at %0.1f ns", $realtime);
    obs_valid = 4'hF;
    repeat (400) @(posedge clk_core);
    obs_valid = 4'h0;
    repeat (200) @(posedge clk_core);
    checking = 1'b0;

    for (int p = 0; p < 4; p++)
      $display("p%0d: obs_ready high in %0d cycles, tap_valid high in %0d cycles", p, ready_seen[p], taps_seen[p]);
    if (ahb_hreadyout !== 1'b1) begin
      errors++;
      $display("ahb_hreadyout is %b after reset, expected 1", ahb_hreadyout);
    end
    for (int p = 0; p < 4; p++) begin
      if (ready_seen[p] == 0) begin
        errors++;
        $display("obs%0d_ready never rose after reset", p);
      end
    end
    $display("%0d clock gate enables unknown at a clock edge", unknown_enables);
    $display("%0d samples checked, %0d unknown", checked, errors);
    if (errors == 0 && unknown_enables == 0) $display("FOURSTATE PASS");
    else $display("FOURSTATE FAIL: %0d unknown or missing control outputs, %0d unknown gate enables", errors, unknown_enables);
    $finish;
  end

  // Watchdog
  initial begin
    #20000.0;
    $display("FOURSTATE FAIL: watchdog at %0.1f ns", $realtime);
    $finish;
  end

endmodule
