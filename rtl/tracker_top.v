// Polarization tracker top level

module tracker_top (
  input  wire         clk_core,
  input  wire         hclk,
  input  wire         core_rst_n,
  input  wire         hresetn,
  input  wire         scan_en,
  input  wire [39:0]  scan_in,
  output wire [39:0]  scan_out,
  input  wire         obs0_valid,
  output wire         obs0_ready,
  input  wire [329:0] obs0_data,
  output wire         tap0_valid,
  output wire [143:0] tap0_data,
  output wire [1:0]   tap0_sc,
  output wire [3:0]   tap0_word,
  input  wire         obs1_valid,
  output wire         obs1_ready,
  input  wire [329:0] obs1_data,
  output wire         tap1_valid,
  output wire [143:0] tap1_data,
  output wire [1:0]   tap1_sc,
  output wire [3:0]   tap1_word,
  input  wire         obs2_valid,
  output wire         obs2_ready,
  input  wire [329:0] obs2_data,
  output wire         tap2_valid,
  output wire [143:0] tap2_data,
  output wire [1:0]   tap2_sc,
  output wire [3:0]   tap2_word,
  input  wire         obs3_valid,
  output wire         obs3_ready,
  input  wire [329:0] obs3_data,
  output wire         tap3_valid,
  output wire [143:0] tap3_data,
  output wire [1:0]   tap3_sc,
  output wire [3:0]   tap3_word,
  input  wire         ahb_hsel,
  input  wire [7:0]   ahb_haddr,
  input  wire [1:0]   ahb_htrans,
  input  wire         ahb_hwrite,
  input  wire [2:0]   ahb_hsize,
  input  wire [2:0]   ahb_hburst,
  input  wire [3:0]   ahb_hprot,
  input  wire [31:0]  ahb_hwdata,
  input  wire         ahb_hready,
  output wire         ahb_hreadyout,
  output wire         ahb_hresp,
  output wire [31:0]  ahb_hrdata
);

  // Synchronize and stretch resets
  wire       core_sync_n;
  wire       core_rst_q_n;
  wire [3:0] part_rst_n;
  wire       hclk_sync_n;
  wire       core_rst_in_hclk_n;
  wire       hclk_rst_in_core_n;

  top_reset u_reset (
    .clk_core(clk_core),
    .hclk(hclk),
    .core_rst_n(core_rst_n),
    .hresetn(hresetn),
    .core_sync_n(core_sync_n),
    .core_rst_q_n(core_rst_q_n),
    .part_rst_n(part_rst_n),
    .hclk_sync_n(hclk_sync_n),
    .core_rst_in_hclk_n(core_rst_in_hclk_n),
    .hclk_rst_in_core_n(hclk_rst_in_core_n)
  );

  // Serve the AHB registers
  wire        cfg_req;
  wire        cfg_ack;
  wire        bundle_track_en;
  wire        bundle_capture_en;
  wire [4:0]  bundle_block_len;
  wire [15:0] bundle_acq_len;
  wire [3:0]  bundle_mu_shift;
  wire [3:0]  bundle_reg_shift;
  wire [4:0]  bundle_track_shift;
  wire [19:0] bundle_r2_cma;
  wire [19:0] bundle_r2_rd0;
  wire [19:0] bundle_r2_rd1;
  wire [19:0] bundle_r2_rd2;
  wire [15:0] bundle_sc_enable;
  wire        fetch_req;
  wire [8:0]  fetch_addr;
  wire        fetch_ack;
  wire [63:0] fetch_data;
  wire [17:0] fetch_ptr;

  top_ahb u_ahb (
    .hclk(hclk),
    .rst_n(hclk_sync_n),
    .core_rst_n(core_rst_in_hclk_n),
    .scan_en(scan_en),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .cfg_req(cfg_req),
    .cfg_ack(cfg_ack),
    .bundle_track_en(bundle_track_en),
    .bundle_capture_en(bundle_capture_en),
    .bundle_block_len(bundle_block_len),
    .bundle_acq_len(bundle_acq_len),
    .bundle_mu_shift(bundle_mu_shift),
    .bundle_reg_shift(bundle_reg_shift),
    .bundle_track_shift(bundle_track_shift),
    .bundle_r2_cma(bundle_r2_cma),
    .bundle_r2_rd0(bundle_r2_rd0),
    .bundle_r2_rd1(bundle_r2_rd1),
    .bundle_r2_rd2(bundle_r2_rd2),
    .bundle_sc_enable(bundle_sc_enable),
    .fetch_req(fetch_req),
    .fetch_addr(fetch_addr),
    .fetch_ack(fetch_ack),
    .fetch_data(fetch_data),
    .fetch_ptr(fetch_ptr)
  );

  // Hold the configuration shadow
  wire        cfg_load;
  wire        xfer_ready;
  wire        track_en;
  wire        capture_en;
  wire [4:0]  track_shift;
  wire [15:0] sc_enable;
  wire [3:0]  cfg_loaded;
  wire [19:0] cfg_block_len;
  wire [63:0] cfg_acq_len;
  wire [15:0] cfg_mu_shift;
  wire [15:0] cfg_reg_shift;
  wire [79:0] cfg_r2_cma;
  wire [79:0] cfg_r2_rd0;
  wire [79:0] cfg_r2_rd1;
  wire [79:0] cfg_r2_rd2;

  top_shadow u_shadow (
    .clk(clk_core),
    .rst_n(core_rst_q_n),
    .hclk_rst_n(hclk_rst_in_core_n),
    .scan_en(scan_en),
    .cfg_req(cfg_req),
    .cfg_ack(cfg_ack),
    .cfg_load(cfg_load),
    .xfer_ready(xfer_ready),
    .bundle_track_en(bundle_track_en),
    .bundle_capture_en(bundle_capture_en),
    .bundle_block_len(bundle_block_len),
    .bundle_acq_len(bundle_acq_len),
    .bundle_mu_shift(bundle_mu_shift),
    .bundle_reg_shift(bundle_reg_shift),
    .bundle_track_shift(bundle_track_shift),
    .bundle_r2_cma(bundle_r2_cma),
    .bundle_r2_rd0(bundle_r2_rd0),
    .bundle_r2_rd1(bundle_r2_rd1),
    .bundle_r2_rd2(bundle_r2_rd2),
    .bundle_sc_enable(bundle_sc_enable),
    .track_en(track_en),
    .capture_en(capture_en),
    .track_shift(track_shift),
    .sc_enable(sc_enable),
    .cfg_loaded(cfg_loaded),
    .cfg_block_len(cfg_block_len),
    .cfg_acq_len(cfg_acq_len),
    .cfg_mu_shift(cfg_mu_shift),
    .cfg_reg_shift(cfg_reg_shift),
    .cfg_r2_cma(cfg_r2_cma),
    .cfg_r2_rd0(cfg_r2_rd0),
    .cfg_r2_rd1(cfg_r2_rd1),
    .cfg_r2_rd2(cfg_r2_rd2)
  );

  // Place partitions south to north
  wire [3:0]   part_obs_ready;
  wire [3:0]   part_tap_valid;
  wire [3:0]   stokes_valid;
  wire [7:0]   stokes_sc;
  wire [383:0] stokes_data;
  wire [127:0] stokes_errpow;
  wire [3:0]   jones_valid;
  wire [511:0] jones_data;

  tracker_part u_part0 (
    .clk_core(clk_core),
    .rst_n(part_rst_n[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[7:0]),
    .scan_out(scan_out[7:0]),
    .obs_valid(obs0_valid),
    .obs_ready(part_obs_ready[0]),
    .obs_data(obs0_data),
    .tap_valid(part_tap_valid[0]),
    .tap_data(tap0_data),
    .tap_sc(tap0_sc),
    .tap_word(tap0_word),
    .stokes_valid(stokes_valid[0]),
    .stokes_sc(stokes_sc[1:0]),
    .stokes_data(stokes_data[95:0]),
    .stokes_errpow(stokes_errpow[31:0]),
    .jones_valid(jones_valid[0]),
    .jones_data(jones_data[127:0]),
    .cfg_loaded(cfg_loaded[0]),
    .cfg_block_len(cfg_block_len[4:0]),
    .cfg_acq_len(cfg_acq_len[15:0]),
    .cfg_mu_shift(cfg_mu_shift[3:0]),
    .cfg_reg_shift(cfg_reg_shift[3:0]),
    .cfg_r2_cma(cfg_r2_cma[19:0]),
    .cfg_r2_rd0(cfg_r2_rd0[19:0]),
    .cfg_r2_rd1(cfg_r2_rd1[19:0]),
    .cfg_r2_rd2(cfg_r2_rd2[19:0])
  );

  tracker_part u_part1 (
    .clk_core(clk_core),
    .rst_n(part_rst_n[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[15:8]),
    .scan_out(scan_out[15:8]),
    .obs_valid(obs1_valid),
    .obs_ready(part_obs_ready[1]),
    .obs_data(obs1_data),
    .tap_valid(part_tap_valid[1]),
    .tap_data(tap1_data),
    .tap_sc(tap1_sc),
    .tap_word(tap1_word),
    .stokes_valid(stokes_valid[1]),
    .stokes_sc(stokes_sc[3:2]),
    .stokes_data(stokes_data[191:96]),
    .stokes_errpow(stokes_errpow[63:32]),
    .jones_valid(jones_valid[1]),
    .jones_data(jones_data[255:128]),
    .cfg_loaded(cfg_loaded[1]),
    .cfg_block_len(cfg_block_len[9:5]),
    .cfg_acq_len(cfg_acq_len[31:16]),
    .cfg_mu_shift(cfg_mu_shift[7:4]),
    .cfg_reg_shift(cfg_reg_shift[7:4]),
    .cfg_r2_cma(cfg_r2_cma[39:20]),
    .cfg_r2_rd0(cfg_r2_rd0[39:20]),
    .cfg_r2_rd1(cfg_r2_rd1[39:20]),
    .cfg_r2_rd2(cfg_r2_rd2[39:20])
  );

  tracker_part u_part2 (
    .clk_core(clk_core),
    .rst_n(part_rst_n[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[23:16]),
    .scan_out(scan_out[23:16]),
    .obs_valid(obs2_valid),
    .obs_ready(part_obs_ready[2]),
    .obs_data(obs2_data),
    .tap_valid(part_tap_valid[2]),
    .tap_data(tap2_data),
    .tap_sc(tap2_sc),
    .tap_word(tap2_word),
    .stokes_valid(stokes_valid[2]),
    .stokes_sc(stokes_sc[5:4]),
    .stokes_data(stokes_data[287:192]),
    .stokes_errpow(stokes_errpow[95:64]),
    .jones_valid(jones_valid[2]),
    .jones_data(jones_data[383:256]),
    .cfg_loaded(cfg_loaded[2]),
    .cfg_block_len(cfg_block_len[14:10]),
    .cfg_acq_len(cfg_acq_len[47:32]),
    .cfg_mu_shift(cfg_mu_shift[11:8]),
    .cfg_reg_shift(cfg_reg_shift[11:8]),
    .cfg_r2_cma(cfg_r2_cma[59:40]),
    .cfg_r2_rd0(cfg_r2_rd0[59:40]),
    .cfg_r2_rd1(cfg_r2_rd1[59:40]),
    .cfg_r2_rd2(cfg_r2_rd2[59:40])
  );

  tracker_part u_part3 (
    .clk_core(clk_core),
    .rst_n(part_rst_n[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[31:24]),
    .scan_out(scan_out[31:24]),
    .obs_valid(obs3_valid),
    .obs_ready(part_obs_ready[3]),
    .obs_data(obs3_data),
    .tap_valid(part_tap_valid[3]),
    .tap_data(tap3_data),
    .tap_sc(tap3_sc),
    .tap_word(tap3_word),
    .stokes_valid(stokes_valid[3]),
    .stokes_sc(stokes_sc[7:6]),
    .stokes_data(stokes_data[383:288]),
    .stokes_errpow(stokes_errpow[127:96]),
    .jones_valid(jones_valid[3]),
    .jones_data(jones_data[511:384]),
    .cfg_loaded(cfg_loaded[3]),
    .cfg_block_len(cfg_block_len[19:15]),
    .cfg_acq_len(cfg_acq_len[63:48]),
    .cfg_mu_shift(cfg_mu_shift[15:12]),
    .cfg_reg_shift(cfg_reg_shift[15:12]),
    .cfg_r2_cma(cfg_r2_cma[79:60]),
    .cfg_r2_rd0(cfg_r2_rd0[79:60]),
    .cfg_r2_rd1(cfg_r2_rd1[79:60]),
    .cfg_r2_rd2(cfg_r2_rd2[79:60])
  );

  // Drop ready and tap valid at once in core reset
  // The partitions' own reset is registered, so it follows an edge later.
  assign obs0_ready = part_obs_ready[0] & core_sync_n;
  assign obs1_ready = part_obs_ready[1] & core_sync_n;
  assign obs2_ready = part_obs_ready[2] & core_sync_n;
  assign obs3_ready = part_obs_ready[3] & core_sync_n;
  assign tap0_valid = part_tap_valid[0] & core_sync_n;
  assign tap1_valid = part_tap_valid[1] & core_sync_n;
  assign tap2_valid = part_tap_valid[2] & core_sync_n;
  assign tap3_valid = part_tap_valid[3] & core_sync_n;

  // Tie off top chains until stitching
  assign scan_out[39:32] = 8'd0;

  // Collect Stokes reports
  wire         round_close;
  wire         partial_valid;
  wire [511:0] round_errpow;
  wire [35:0]  sum12;
  wire [35:0]  sum13;
  wire [16:0]  average_scale;

  top_collector u_collector (
    .clk(clk_core),
    .rst_n(core_rst_q_n),
    .scan_en(scan_en),
    .stokes_valid(stokes_valid),
    .stokes_sc(stokes_sc),
    .stokes_data(stokes_data),
    .stokes_errpow(stokes_errpow),
    .sc_enable(sc_enable),
    .cfg_load(cfg_load),
    .round_close(round_close),
    .partial_valid(partial_valid),
    .round_errpow(round_errpow),
    .sum12(sum12),
    .sum13(sum13),
    .average_scale(average_scale)
  );

  // Track the common rotation
  wire        update_next;
  wire        update_valid;
  wire [15:0] a_re;
  wire [15:0] a_im;
  wire [15:0] b_re;
  wire [15:0] b_im;

  top_rotation u_tracker (
    .clk(clk_core),
    .rst_n(core_rst_q_n),
    .scan_en(scan_en),
    .track_en(track_en),
    .track_shift(track_shift),
    .round_close(round_close),
    .sum12(sum12),
    .sum13(sum13),
    .average_scale(average_scale),
    .update_next(update_next),
    .update_valid(update_valid),
    .a_re(a_re),
    .a_im(a_im),
    .b_re(b_re),
    .b_im(b_im)
  );

  // Broadcast the Jones matrix
  top_broadcast u_broadcast (
    .clk(clk_core),
    .rst_n(core_rst_q_n),
    .scan_en(scan_en),
    .update_next(update_next),
    .update_valid(update_valid),
    .a_re(a_re),
    .a_im(a_im),
    .b_re(b_re),
    .b_im(b_im),
    .jones_valid(jones_valid),
    .jones_data(jones_data)
  );

  // Arm the assertions once the pin reset has reached the units
  // From an arbitrary power-up state the registered reset is itself unknown
  // until the first edge, so the checks also wait for the pin.
  wire checks_armed = core_rst_n & core_rst_q_n;

  // Capture history
  top_history u_history (
    .clk(clk_core),
    .rst_n(core_rst_q_n),
    .checks_armed(checks_armed),
    .scan_en(scan_en),
    .capture_en(capture_en),
    .round_close(round_close),
    .partial_valid(partial_valid),
    .round_errpow(round_errpow),
    .update_next(update_next),
    .update_valid(update_valid),
    .a_re(a_re),
    .a_im(a_im),
    .b_re(b_re),
    .b_im(b_im),
    .xfer_ready(xfer_ready),
    .fetch_req(fetch_req),
    .fetch_addr(fetch_addr),
    .fetch_ack(fetch_ack),
    .fetch_data(fetch_data),
    .fetch_ptr(fetch_ptr)
  );

  // Check the rotation loop
  // The age counts from the closing report's stokes_valid at a partition
  // port. Jones must reach the ports by cycle 13 so that the partition's
  // input register holds it by cycle 14.
  reg       loop_busy;
  reg [4:0] loop_age;

  always @(posedge clk_core) begin
    if (!core_rst_q_n) begin
      loop_busy <= 1'b0;
      loop_age <= 5'd0;
    end else if (round_close && track_en) begin
      loop_busy <= 1'b1;
      loop_age <= 5'd2;
    end else if (loop_busy) begin
      loop_busy <= ~(&jones_valid);
      loop_age <= loop_age + 5'd1;
    end
  end

  always @(posedge clk_core) begin
    if (checks_armed && loop_busy) begin
      assert ((&jones_valid) || (loop_age < 5'd13));
    end
  end

endmodule
