// AHB-Lite slave and register file

module top_ahb (
  input  wire        hclk,
  input  wire        rst_n,
  input  wire        core_rst_n,
  input  wire        scan_en,
  input  wire        ahb_hsel,
  input  wire [7:0]  ahb_haddr,
  input  wire [1:0]  ahb_htrans,
  input  wire        ahb_hwrite,
  input  wire [2:0]  ahb_hsize,
  input  wire [31:0] ahb_hwdata,
  input  wire        ahb_hready,
  output wire        ahb_hreadyout,
  output wire        ahb_hresp,
  output reg  [31:0] ahb_hrdata,
  output reg         cfg_req,
  input  wire        cfg_ack,
  output reg         bundle_track_en,
  output reg         bundle_capture_en,
  output reg  [4:0]  bundle_block_len,
  output reg  [15:0] bundle_acq_len,
  output reg  [3:0]  bundle_mu_shift,
  output reg  [3:0]  bundle_reg_shift,
  output reg  [4:0]  bundle_track_shift,
  output reg  [19:0] bundle_r2_cma,
  output reg  [19:0] bundle_r2_rd0,
  output reg  [19:0] bundle_r2_rd1,
  output reg  [19:0] bundle_r2_rd2,
  output reg  [15:0] bundle_sc_enable,
  output reg         fetch_req,
  output reg  [8:0]  fetch_addr,
  input  wire        fetch_ack,
  input  wire [63:0] fetch_data,
  input  wire [17:0] fetch_ptr
);

`include "tracker_config.vh"

  localparam integer BLOCK_LEN_LOW = (36 / `TRACKER_LANES > 6) ? (36 / `TRACKER_LANES) : 6;
  localparam [4:0]   BLOCK_LEN_MIN = BLOCK_LEN_LOW[4:0];
  localparam [31:0] ID_VALUE = 32'h5054_0100 + `TRACKER_LANES;

  localparam [5:0] REG_CTRL       = 6'h00;
  localparam [5:0] REG_BLOCK_LEN  = 6'h01;
  localparam [5:0] REG_ACQ_LEN    = 6'h02;
  localparam [5:0] REG_TAP_STEP   = 6'h03;
  localparam [5:0] REG_TRACK_STEP = 6'h04;
  localparam [5:0] REG_R2_CMA     = 6'h05;
  localparam [5:0] REG_R2_RD0     = 6'h06;
  localparam [5:0] REG_R2_RD1     = 6'h07;
  localparam [5:0] REG_R2_RD2     = 6'h08;
  localparam [5:0] REG_SC_ENABLE  = 6'h09;
  localparam [5:0] REG_STATUS     = 6'h0a;
  localparam [5:0] REG_HIST_PTR   = 6'h0b;
  localparam [5:0] REG_HIST_ADDR  = 6'h0c;
  localparam [5:0] REG_HIST_LO    = 6'h0d;
  localparam [5:0] REG_HIST_HI    = 6'h0e;
  localparam [5:0] REG_ID         = 6'h0f;

  localparam [2:0] STATE_IDLE      = 3'd0;
  localparam [2:0] STATE_DATA      = 3'd1;
  localparam [2:0] STATE_ERROR1    = 3'd2;
  localparam [2:0] STATE_ERROR2    = 3'd3;
  localparam [2:0] STATE_CHECK     = 3'd4;
  localparam [2:0] STATE_FETCH     = 3'd5;

  // Synchronize the acknowledges
  wire cfg_ack_sync;
  wire fetch_ack_sync;

  sync_2ff u_cfg_ack_sync (
    .clk(hclk),
    .rst_n(rst_n),
    .d(cfg_ack),
    .q(cfg_ack_sync)
  );

  sync_2ff u_fetch_ack_sync (
    .clk(hclk),
    .rst_n(rst_n),
    .d(fetch_ack),
    .q(fetch_ack_sync)
  );

  // Wait four cycles after either reset
  reg [2:0] settle_count;
  wire      core_ready;

  always @(posedge hclk) begin
    if (!rst_n || !core_rst_n) begin
      settle_count <= 3'd0;
    end else if (settle_count != 3'd4) begin
      settle_count <= settle_count + 3'd1;
    end
  end

  assign core_ready = (settle_count == 3'd4);

  // Decode the address phase
  reg  [2:0] state;
  reg        data_write;
  reg  [5:0] data_index;
  wire       accept;
  wire       data_done;
  wire [5:0] index;

  assign index = ahb_haddr[7:2];
  assign accept = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign data_done = (state == STATE_IDLE) || (state == STATE_DATA) || (state == STATE_ERROR2);

  // Write the registers
  reg        track_en;
  reg        capture_en;
  reg [4:0]  block_len;
  reg [15:0] acq_len;
  reg [3:0]  mu_shift;
  reg [3:0]  reg_shift;
  reg [4:0]  track_shift;
  reg [19:0] r2_cma;
  reg [19:0] r2_rd0;
  reg [19:0] r2_rd1;
  reg [19:0] r2_rd2;
  reg [15:0] sc_enable;
  reg [8:0]  hist_addr;
  reg [31:0] hist_lo;
  reg [31:0] hist_hi;
  reg [17:0] hist_ptr;
  reg        cfg_dirty;
  reg        fetch_sent;
  wire       write_now;
  wire       cfg_write;
  wire       block_len_legal;
  wire       cfg_send;
  wire       fetch_done;

  assign write_now = (state == STATE_DATA) && data_write;
  assign cfg_write = (write_now && (data_index <= REG_SC_ENABLE) && (data_index != REG_BLOCK_LEN))
                   || ((state == STATE_CHECK) && block_len_legal);
  assign block_len_legal = (ahb_hwdata[4:0] >= BLOCK_LEN_MIN) && (ahb_hwdata[4:0] <= 5'd16);

  // Gate the register file in the write and check phases and in reset
  wire registers_clk;

  clock_gate u_registers_gate (
    .clk(hclk),
    .enable(write_now | (state == STATE_CHECK) | ~rst_n),
    .scan_en(scan_en),
    .gclk(registers_clk)
  );

  always @(posedge registers_clk) begin
    if (!rst_n) begin
      track_en <= 1'b0;
      capture_en <= 1'b0;
      block_len <= 5'd16;
      acq_len <= 16'd1024;
      mu_shift <= 4'd8;
      reg_shift <= 4'd4;
      track_shift <= 5'd10;
      r2_cma <= 20'h0D333;
      r2_rd0 <= 20'h02000;
      r2_rd1 <= 20'h0A000;
      r2_rd2 <= 20'h12000;
      sc_enable <= 16'hffff;
      hist_addr <= 9'd0;
    end else if (state == STATE_CHECK) begin
      if (block_len_legal) begin
        block_len <= ahb_hwdata[4:0];
      end
    end else if (write_now) begin
      case (data_index)
        REG_CTRL: begin
          track_en <= ahb_hwdata[0];
          capture_en <= ahb_hwdata[1];
        end
        REG_ACQ_LEN: begin
          acq_len <= ahb_hwdata[15:0];
        end
        REG_TAP_STEP: begin
          mu_shift <= ahb_hwdata[3:0];
          reg_shift <= ahb_hwdata[11:8];
        end
        REG_TRACK_STEP: begin
          track_shift <= ahb_hwdata[4:0];
        end
        REG_R2_CMA: begin
          r2_cma <= ahb_hwdata[19:0];
        end
        REG_R2_RD0: begin
          r2_rd0 <= ahb_hwdata[19:0];
        end
        REG_R2_RD1: begin
          r2_rd1 <= ahb_hwdata[19:0];
        end
        REG_R2_RD2: begin
          r2_rd2 <= ahb_hwdata[19:0];
        end
        REG_SC_ENABLE: begin
          sc_enable <= ahb_hwdata[15:0];
        end
        REG_HIST_ADDR: begin
          hist_addr <= ahb_hwdata[8:0];
        end
        default: begin
        end
      endcase
    end
  end

  // Sequence the data phase
  always @(posedge hclk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      data_write <= 1'b0;
      data_index <= 6'd0;
    end else begin
      case (state)
        STATE_ERROR1: begin
          state <= STATE_ERROR2;
        end
        STATE_CHECK: begin
          state <= block_len_legal ? STATE_DATA : STATE_ERROR1;
          data_write <= 1'b0;
        end
        STATE_FETCH: begin
          if (!core_rst_n) begin
            state <= STATE_ERROR1;
          end else if (fetch_done) begin
            state <= STATE_DATA;
          end
        end
        default: begin
          if (accept) begin
            data_write <= ahb_hwrite;
            data_index <= index;
            if (ahb_hsize != 3'd2) begin
              state <= STATE_ERROR1;
            end else if (ahb_hwrite && (index == REG_BLOCK_LEN)) begin
              state <= STATE_CHECK;
            end else if (!ahb_hwrite && (index == REG_HIST_LO)) begin
              state <= core_rst_n ? STATE_FETCH : STATE_ERROR1;
            end else begin
              state <= STATE_DATA;
            end
          end else begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  assign ahb_hreadyout = rst_n && data_done;
  assign ahb_hresp = (state == STATE_ERROR1) || (state == STATE_ERROR2);

  // Select read data
  always @(*) begin
    ahb_hrdata = 32'd0;
    if ((state == STATE_DATA) && !data_write) begin
      case (data_index)
        REG_CTRL: ahb_hrdata = {30'd0, capture_en, track_en};
        REG_BLOCK_LEN: ahb_hrdata = {27'd0, block_len};
        REG_ACQ_LEN: ahb_hrdata = {16'd0, acq_len};
        REG_TAP_STEP: ahb_hrdata = {20'd0, reg_shift, 4'd0, mu_shift};
        REG_TRACK_STEP: ahb_hrdata = {27'd0, track_shift};
        REG_R2_CMA: ahb_hrdata = {12'd0, r2_cma};
        REG_R2_RD0: ahb_hrdata = {12'd0, r2_rd0};
        REG_R2_RD1: ahb_hrdata = {12'd0, r2_rd1};
        REG_R2_RD2: ahb_hrdata = {12'd0, r2_rd2};
        REG_SC_ENABLE: ahb_hrdata = {16'd0, sc_enable};
        REG_STATUS: ahb_hrdata = {30'd0, core_rst_n && (cfg_dirty || (cfg_req != cfg_ack_sync)), ~core_rst_n};
        REG_HIST_PTR: ahb_hrdata = {14'd0, hist_ptr};
        REG_HIST_ADDR: ahb_hrdata = {23'd0, hist_addr};
        REG_HIST_LO: ahb_hrdata = hist_lo;
        REG_HIST_HI: ahb_hrdata = hist_hi;
        REG_ID: ahb_hrdata = ID_VALUE;
        default: ahb_hrdata = 32'd0;
      endcase
    end
  end

  // Send the configuration bundle
  // The bundle is held until the acknowledge returns, so writes meanwhile go
  // with the next transfer.
  assign cfg_send = cfg_dirty && core_ready && (cfg_req == cfg_ack_sync);

  always @(posedge hclk) begin
    if (!rst_n) begin
      cfg_dirty <= 1'b1;
      cfg_req <= 1'b0;
    end else begin
      cfg_dirty <= cfg_write || !core_rst_n || (cfg_dirty && !cfg_send);
      if (cfg_send) begin
        cfg_req <= ~cfg_req;
      end
    end
  end

  // Gate the bundle with its send
  wire bundle_clk;

  clock_gate u_bundle_gate (
    .clk(hclk),
    .enable(cfg_send),
    .scan_en(scan_en),
    .gclk(bundle_clk)
  );

  always @(posedge bundle_clk) begin
    if (cfg_send) begin
      bundle_track_en <= track_en;
      bundle_capture_en <= capture_en;
      bundle_block_len <= block_len;
      bundle_acq_len <= acq_len;
      bundle_mu_shift <= mu_shift;
      bundle_reg_shift <= reg_shift;
      bundle_track_shift <= track_shift;
      bundle_r2_cma <= r2_cma;
      bundle_r2_rd0 <= r2_rd0;
      bundle_r2_rd1 <= r2_rd1;
      bundle_r2_rd2 <= r2_rd2;
      bundle_sc_enable <= sc_enable;
    end
  end

  // Fetch a history entry
  // A late acknowledge after a core reset only brings the toggles back into
  // agreement and completes no read.
  wire fetch_start;

  assign fetch_start = (state == STATE_FETCH) && core_rst_n && !fetch_sent && core_ready
                     && (fetch_req == fetch_ack_sync);
  assign fetch_done = fetch_sent && (fetch_req == fetch_ack_sync);

  always @(posedge hclk) begin
    if (!rst_n) begin
      fetch_req <= 1'b0;
      fetch_sent <= 1'b0;
    end else if (state != STATE_FETCH || !core_rst_n) begin
      fetch_sent <= 1'b0;
    end else if (fetch_start) begin
      fetch_req <= ~fetch_req;
      fetch_sent <= 1'b1;
    end else if (fetch_done) begin
      fetch_sent <= 1'b0;
    end
  end

  // Gate the fetch address and the fetched entry in the fetch phase and in reset
  wire history_clk;

  clock_gate u_history_gate (
    .clk(hclk),
    .enable((state == STATE_FETCH) | ~rst_n),
    .scan_en(scan_en),
    .gclk(history_clk)
  );

  always @(posedge history_clk) begin
    if (!rst_n) begin
      fetch_addr <= 9'd0;
    end else if (fetch_start) begin
      fetch_addr <= hist_addr;
    end
  end

  always @(posedge history_clk) begin
    if (!rst_n) begin
      hist_lo <= 32'd0;
      hist_hi <= 32'd0;
      hist_ptr <= 18'd0;
    end else if ((state == STATE_FETCH) && core_rst_n && fetch_done) begin
      hist_lo <= fetch_data[31:0];
      hist_hi <= fetch_data[63:32];
      hist_ptr <= fetch_ptr;
    end
  end

endmodule
