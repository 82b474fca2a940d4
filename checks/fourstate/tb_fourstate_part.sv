// Four-state reset bench of the partition

`timescale 1ns/1ps

module tb_fourstate_part;

  import fourstate_pkg::*;

  real period_ns = 0.8889;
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

  logic clk_core = 1'b0;

  initial begin
    #0.3;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  // Design under test, configuration at its reset values
  logic         rst_n = 1'b1;
  logic         obs_valid = 1'b0;
  logic [329:0] obs_data = '0;
  logic         cfg_loaded = 1'b0;
  wire          obs_ready;
  wire          tap_valid;
  wire  [143:0] tap_data;
  wire  [1:0]   tap_sc;
  wire  [3:0]   tap_word;
  wire          stokes_valid;
  wire  [1:0]   stokes_sc;
  wire  [95:0]  stokes_data;
  wire  [31:0]  stokes_errpow;
  wire  [7:0]   scan_out;

  tracker_part dut (
    .clk_core(clk_core), .rst_n(rst_n), .scan_en(1'b0), .scan_in(8'h0), .scan_out(scan_out),
    .obs_valid(obs_valid), .obs_ready(obs_ready), .obs_data(obs_data),
    .tap_valid(tap_valid), .tap_data(tap_data), .tap_sc(tap_sc), .tap_word(tap_word),
    .stokes_valid(stokes_valid), .stokes_sc(stokes_sc), .stokes_data(stokes_data), .stokes_errpow(stokes_errpow),
    .jones_valid(1'b0), .jones_data(128'h0),
    .cfg_loaded(cfg_loaded), .cfg_block_len(5'd16), .cfg_acq_len(16'd1024), .cfg_mu_shift(4'd8),
    .cfg_reg_shift(4'd4), .cfg_r2_cma(20'h0D333), .cfg_r2_rd0(20'h02000), .cfg_r2_rd1(20'h0A000),
    .cfg_r2_rd2(20'h12000)
  );

  always @(negedge clk_core) begin
    if (checking) begin
      checked++;
      if ($isunknown(obs_ready) || $isunknown(tap_valid) || $isunknown(stokes_valid)) begin
        errors++;
        if (errors <= 10)
          $display("unknown at %0.1f ns: obs_ready=%b tap_valid=%b stokes_valid=%b",
                   $realtime, obs_ready, tap_valid, stokes_valid);
      end
    end
  end

  int ready_seen = 0;
  int taps_seen = 0;
  int reports_seen = 0;

  always @(posedge clk_core) begin
    if (checking && obs_ready === 1'b1) ready_seen++;
    if (checking && tap_valid === 1'b1) taps_seen++;
    if (checking && stokes_valid === 1'b1) reports_seen++;
  end

  initial begin
    $display("fourstate partition: case %s, registers and memories start unknown", test_case);
    if (test_case == "gates_off") force dut.root_enable_q = 1'b0;
    repeat (20) @(posedge clk_core);
    $display("root gate enable before reset: %b", dut.root_enable_q);

    // Hold rst_n low for four cycles
    @(negedge clk_core);
    rst_n = 1'b0;
    if (test_case == "gates_off") begin
      release dut.root_enable_q;
      $display("root gate enable released at %0.1f ns", $realtime);
    end
    repeat (4) @(negedge clk_core);
    rst_n = 1'b1;
    $display("rst_n released at %0.1f ns", $realtime);

    // The outputs are defined from the second edge of rst_n low onward
    checking = 1'b1;
    $display("checking obs_ready, tap_valid and stokes_valid from %0.1f ns", $realtime);
    repeat (100) @(posedge clk_core);
    cfg_loaded = 1'b1;
    repeat (200) @(posedge clk_core);

    // Offer observations of zero data for a few blocks
    $display("offering observations at %0.1f ns", $realtime);
    obs_valid = 1'b1;
    repeat (800) @(posedge clk_core);
    obs_valid = 1'b0;
    repeat (200) @(posedge clk_core);
    checking = 1'b0;

    $display("obs_ready high in %0d cycles, tap_valid in %0d, stokes_valid in %0d", ready_seen, taps_seen, reports_seen);
    if (ready_seen == 0) begin
      errors++;
      $display("obs_ready never rose after reset");
    end
    if (reports_seen == 0) begin
      errors++;
      $display("no Stokes report after reset");
    end
    $display("%0d clock gate enables unknown at a clock edge", unknown_enables);
    $display("%0d samples checked, %0d unknown or missing", checked, errors);
    if (errors == 0 && unknown_enables == 0) $display("FOURSTATE PASS");
    else $display("FOURSTATE FAIL: %0d unknown or missing control outputs, %0d unknown gate enables", errors, unknown_enables);
    $finish;
  end

  initial begin
    #20000.0;
    $display("FOURSTATE FAIL: watchdog at %0.1f ns", $realtime);
    $finish;
  end

endmodule
