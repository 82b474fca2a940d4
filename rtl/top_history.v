// History capture and readback

module top_history (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         checks_armed,
  input  wire         scan_en,
  input  wire         capture_en,
  input  wire         round_close,
  input  wire         partial_valid,
  input  wire [511:0] round_errpow,
  input  wire         update_next,
  input  wire         update_valid,
  input  wire [15:0]  a_re,
  input  wire [15:0]  a_im,
  input  wire [15:0]  b_re,
  input  wire [15:0]  b_im,
  input  wire         xfer_ready,
  input  wire         fetch_req,
  input  wire [8:0]   fetch_addr,
  output reg          fetch_ack,
  output reg  [63:0]  fetch_data,
  output reg  [17:0]  fetch_ptr
);

  // Set the gate enable a cycle ahead
  reg  clock_enable;
  reg  errpow_active;
  wire gclk;

  always @(posedge clk) begin
    if (!rst_n) begin
      clock_enable <= 1'b1;
    end else begin
      clock_enable <= round_close | partial_valid | errpow_active | update_next | update_valid;
    end
  end

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(clock_enable),
    .scan_en(scan_en),
    .gclk(gclk)
  );

  // Write error power every other cycle
  reg  [3:0] errpow_phase;
  reg  [7:0] errpow_ptr;
  reg        errpow_wrapped;
  wire       errpow_write;

  assign errpow_write = errpow_active & ~errpow_phase[0];

  always @(posedge gclk) begin
    if (!rst_n) begin
      errpow_active <= 1'b0;
      errpow_phase <= 4'd0;
    end else if (partial_valid & capture_en) begin
      errpow_active <= 1'b1;
      errpow_phase <= 4'd0;
    end else if (errpow_active) begin
      errpow_active <= (errpow_phase != 4'd14);
      errpow_phase <= errpow_phase + 4'd1;
    end
  end

  always @(posedge gclk) begin
    if (!rst_n) begin
      errpow_ptr <= 8'd0;
      errpow_wrapped <= 1'b0;
    end else if (errpow_write) begin
      errpow_ptr <= errpow_ptr + 8'd1;
      if (errpow_ptr == 8'd255) begin
        errpow_wrapped <= 1'b1;
      end
    end
  end

  // Check that rounds do not overlap
  always @(posedge clk) begin
    if (checks_armed && partial_valid && capture_en) begin
      assert (!errpow_active);
    end
  end

  // Write a trace entry per update
  reg  [7:0] trace_ptr;
  reg        trace_wrapped;
  wire       trace_write;

  assign trace_write = update_valid & capture_en;

  always @(posedge gclk) begin
    if (!rst_n) begin
      trace_ptr <= 8'd0;
      trace_wrapped <= 1'b0;
    end else if (trace_write) begin
      trace_ptr <= trace_ptr + 8'd1;
      if (trace_ptr == 8'd255) begin
        trace_wrapped <= 1'b1;
      end
    end
  end

  // Fetch for the hclk side after capture
  wire        req_sync;
  wire        fetch_wanted;
  wire        fetch_trace;
  wire        fetch_go;
  reg         fetch_busy;
  reg         fetch_buffer;
  wire [63:0] errpow_read;
  wire [63:0] trace_read;

  sync_2ff u_req_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(fetch_req),
    .q(req_sync)
  );

  assign fetch_wanted = xfer_ready & (req_sync != fetch_ack) & ~fetch_busy;
  assign fetch_trace = fetch_addr[8];
  assign fetch_go = fetch_wanted & (fetch_trace ? ~trace_write : ~errpow_write);

  always @(posedge clk) begin
    if (!rst_n) begin
      fetch_busy <= 1'b0;
      fetch_buffer <= 1'b0;
      fetch_ack <= 1'b0;
    end else if (!xfer_ready) begin
      fetch_busy <= 1'b0;
      fetch_ack <= req_sync;
    end else if (fetch_busy) begin
      fetch_busy <= 1'b0;
      fetch_ack <= req_sync;
    end else if (fetch_go) begin
      fetch_busy <= 1'b1;
      fetch_buffer <= fetch_trace;
    end
  end

  // Gate the fetched entry with the busy register, which is high in every cycle that loads it
  wire fetch_clk;

  clock_gate u_fetch_gate (
    .clk(clk),
    .enable(fetch_busy),
    .scan_en(scan_en),
    .gclk(fetch_clk)
  );

  always @(posedge fetch_clk) begin
    if (xfer_ready && fetch_busy) begin
      fetch_data <= fetch_buffer ? trace_read : errpow_read;
      fetch_ptr <= {trace_wrapped, errpow_wrapped, trace_ptr, errpow_ptr};
    end
  end

  // Instantiate the rings
  reg [63:0] errpow_entry;
  integer    k;

  always @(*) begin
    errpow_entry = 64'd0;
    for (k = 0; k < 8; k = k + 1) begin
      if (errpow_phase[3:1] == k[2:0]) begin
        errpow_entry = round_errpow[64 * k +: 64];
      end
    end
  end

  sram_hist u_errpow_ram (
    .clk(clk),
    .enable(errpow_write | (fetch_go & ~fetch_trace)),
    .write(errpow_write),
    .address(errpow_write ? errpow_ptr : fetch_addr[7:0]),
    .write_data(errpow_entry),
    .read_data(errpow_read)
  );

  sram_hist u_trace_ram (
    .clk(clk),
    .enable(trace_write | (fetch_go & fetch_trace)),
    .write(trace_write),
    .address(trace_write ? trace_ptr : fetch_addr[7:0]),
    .write_data({b_im, b_re, a_im, a_re}),
    .read_data(trace_read)
  );

endmodule
