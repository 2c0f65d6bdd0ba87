// ----------------------------------------------------------------------
// navelwort_trc_xcheck.sv  Unknown outputs after reset, four-state
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module navelwort_trc_xcheck;

  localparam real CORE_PERIOD  = 1.0;
  localparam real TRACE_PERIOD = 1.25;
  localparam real APB_PERIOD   = 10.0;

  // Drive times after the rising edge, inside each port's input delay
  localparam real CORE_DRIVE   = 0.2;
  localparam real TRACE_DRIVE  = 0.3;
  localparam real APB_DRIVE    = 2.0;

  // The core reset rises just after a core edge, the other two between
  // edges of their clocks
  localparam int  CORE_RELEASE  = 50;
  localparam real TRACE_RELEASE = 51.37;
  localparam real APB_RELEASE   = 53.1;

  localparam real CHECK_START   = 40.0;
  localparam real TIMEOUT       = 1000.0;

  localparam logic [31:0] BLOCK_ID = 32'h4E54_5201;

  localparam bit RECEIVE  = 1'b0;
  localparam bit TRANSMIT = 1'b1;

  logic [1:0]   rx_tap_valid;
  logic [255:0] rx_tap_hdr;
  logic [25:0]  rx_tap_bytes;
  logic [7:0]   rx_tap_status;
  logic [1:0]   tx_tap_valid;
  logic [255:0] tx_tap_hdr;
  logic [25:0]  tx_tap_bytes;
  logic [7:0]   tx_tap_status;
  logic         trace_valid;
  logic [255:0] trace_data;
  logic         trace_ready;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         core_clk    = 1'b0;
  logic         core_rst_n  = 1'b0;
  logic         trace_clk   = 1'b0;
  logic         trace_rst_n = 1'b0;
  logic         apb_pclk    = 1'b0;
  logic         apb_presetn = 1'b0;
  logic [15:0]  scan_out;

  navelwort_trc dut (
    .rx_tap_valid  (rx_tap_valid),
    .rx_tap_hdr    (rx_tap_hdr),
    .rx_tap_bytes  (rx_tap_bytes),
    .rx_tap_status (rx_tap_status),
    .tx_tap_valid  (tx_tap_valid),
    .tx_tap_hdr    (tx_tap_hdr),
    .tx_tap_bytes  (tx_tap_bytes),
    .tx_tap_status (tx_tap_status),
    .trace_valid   (trace_valid),
    .trace_data    (trace_data),
    .trace_ready   (trace_ready),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .trace_clk     (trace_clk),
    .trace_rst_n   (trace_rst_n),
    .apb_pclk      (apb_pclk),
    .apb_presetn   (apb_presetn),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'bx),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------

  always #(CORE_PERIOD / 2.0) core_clk = !core_clk;

  initial begin
    #0.37;
    forever #(TRACE_PERIOD / 2.0) trace_clk = !trace_clk;
  end

  always #(APB_PERIOD / 2.0) apb_pclk = !apb_pclk;

  // --------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------

  logic checking = 1'b0;
  int   failures = 0;

  task automatic report_unknown(input string name, input string value);
    failures++;
    if (failures <= 20) begin
      $display("XCHECK FAIL %0.3f ns: %s is %s", $realtime, name, value);
    end
  endtask

  initial begin
    #(CHECK_START);
    checking = 1'b1;
  end

  // Control outputs, at every change
  always @(trace_valid or checking) begin
    if (checking && $isunknown(trace_valid)) begin
      report_unknown("trace_valid", $sformatf("%b", trace_valid));
    end
  end

  always @(apb_pready or checking) begin
    if (checking && $isunknown(apb_pready)) begin
      report_unknown("apb_pready", $sformatf("%b", apb_pready));
    end
  end

  always @(apb_pslverr or checking) begin
    if (checking && $isunknown(apb_pslverr)) begin
      report_unknown("apb_pslverr", $sformatf("%b", apb_pslverr));
    end
  end

  always @(scan_out or checking) begin
    if (checking && $isunknown(scan_out)) begin
      report_unknown("scan_out", $sformatf("%b", scan_out));
    end
  end

  // Data outputs, in the middle of a cycle that qualifies them
  int trace_words = 0;

  always @(negedge trace_clk) begin
    if (checking && trace_valid === 1'b1) begin
      if ($isunknown(trace_data)) begin
        report_unknown("trace_data", $sformatf("%h", trace_data));
      end
      if (trace_ready === 1'b1) begin
        trace_words++;
      end
    end
  end

  always @(negedge apb_pclk) begin
    if (checking && apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pwrite === 1'b0 && apb_pready === 1'b1) begin
      if ($isunknown(apb_prdata)) begin
        report_unknown("apb_prdata", $sformatf("%h", apb_prdata));
      end
    end
  end

  // --------------------------------------------------------------------
  // Receive and transmit taps
  // --------------------------------------------------------------------

  // Header, double word 0 in the low bits
  function automatic logic [127:0] header(input logic [31:0] word0, input logic [31:0] word1,
                                          input logic [31:0] word2, input logic [31:0] word3);
    return {word3, word2, word1, word0};
  endfunction

  // An idle slot leaves its header, byte count and status unknown
  task automatic clear_taps();
    rx_tap_valid  = 2'b00;
    rx_tap_hdr    = 'x;
    rx_tap_bytes  = 'x;
    rx_tap_status = 'x;
    tx_tap_valid  = 2'b00;
    tx_tap_hdr    = 'x;
    tx_tap_bytes  = 'x;
    tx_tap_status = 'x;
  endtask

  task automatic put_slot(input bit tap, input int slot, input logic [127:0] tlp, input logic [12:0] bytes);
    if (tap == TRANSMIT) begin
      tx_tap_valid[slot]             = 1'b1;
      tx_tap_hdr[slot * 128 +: 128]  = tlp;
      tx_tap_bytes[slot * 13 +: 13]  = bytes;
      tx_tap_status[slot * 4 +: 4]   = 4'd0;
    end else begin
      rx_tap_valid[slot]             = 1'b1;
      rx_tap_hdr[slot * 128 +: 128]  = tlp;
      rx_tap_bytes[slot * 13 +: 13]  = bytes;
      rx_tap_status[slot * 4 +: 4]   = 4'd0;
    end
  endtask

  task automatic next_core_cycle();
    @(posedge core_clk);
    #(CORE_DRIVE);
    clear_taps();
  endtask

  // Slots in reset are dropped, so even their valid bits are unknown
  initial begin
    clear_taps();
    rx_tap_valid = 2'bxx;
    tx_tap_valid = 2'bxx;

    repeat (CORE_RELEASE) @(posedge core_clk);
    #(CORE_DRIVE);
    core_rst_n = 1'b1;
    clear_taps();

    // Outbound read, tag 5, and a 64-bit write
    put_slot(TRANSMIT, 0, header(32'h0000_0001, 32'h0100_050F, 32'h1000_0040, 'x), 13'd0);
    put_slot(RECEIVE,  0, header(32'h6000_0002, 32'h0200_00FF, 32'h0000_0001, 32'h2000_0000), 13'd8);
    next_core_cycle();
    next_core_cycle();

    // Inbound read, tag 0x21
    put_slot(RECEIVE, 1, header(32'h0000_0001, 32'h0300_210F, 32'h0000_2000, 'x), 13'd0);
    next_core_cycle();
    next_core_cycle();
    next_core_cycle();

    // Completion with data, and an Unsupported Request completion
    put_slot(RECEIVE,  0, header(32'h4A00_0001, 32'h0000_0004, 32'h0100_0540, 'x), 13'd4);
    put_slot(TRANSMIT, 1, header(32'h0A00_0000, 32'h0000_2004, 32'h0300_2100, 'x), 13'd0);
    next_core_cycle();

    // Message, four double words
    put_slot(TRANSMIT, 0, header(32'h3400_0000, 32'h0000_0010, 32'h0000_0000, 32'h0000_0000), 13'd0);
    next_core_cycle();
  end

  // --------------------------------------------------------------------
  // Trace port
  // --------------------------------------------------------------------

  // Ready is unknown only while the output register is in reset
  initial begin
    int cycle;
    trace_ready = 1'bx;
    #(TRACE_RELEASE);
    trace_rst_n = 1'b1;
    cycle = 0;
    forever begin
      trace_ready = (cycle % 3) != 2;
      @(posedge trace_clk);
      #(TRACE_DRIVE);
      cycle++;
    end
  end

  // --------------------------------------------------------------------
  // APB
  // --------------------------------------------------------------------

  logic        read_done = 1'b0;
  logic [31:0] read_data;
  logic        read_error;

  task automatic idle_bus();
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'bx;
    apb_paddr   = 'x;
    apb_pwdata  = 'x;
  endtask

  // The read of ID starts with the release, so it waits for the bridge
  initial begin
    idle_bus();
    apb_psel    = 1'bx;
    apb_penable = 1'bx;
    #(APB_RELEASE);
    apb_presetn = 1'b1;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = 12'h000;

    @(posedge apb_pclk);
    #(APB_DRIVE);
    apb_penable = 1'b1;

    do begin
      @(negedge apb_pclk);
    end while (apb_pready !== 1'b1);
    read_data  = apb_prdata;
    read_error = apb_pslverr;

    @(posedge apb_pclk);
    #(APB_DRIVE);
    idle_bus();
    read_done = 1'b1;
  end

  // --------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------

  initial begin
    fork
      wait (read_done && trace_words > 0);
      #(TIMEOUT);
    join_any
    repeat (20) @(posedge core_clk);

    if (!read_done) begin
      $display("XCHECK FAIL the read of ID did not complete by %0.0f ns", TIMEOUT);
      failures++;
    end else if (read_data !== BLOCK_ID || read_error !== 1'b0) begin
      $display("XCHECK FAIL the read of ID returned %h, error %b", read_data, read_error);
      failures++;
    end
    if (trace_words == 0) begin
      $display("XCHECK FAIL no trace word was taken by %0.0f ns", TIMEOUT);
      failures++;
    end

    $display("XCHECK %0d trace words, ID %h, %0d failures, %0.1f ns",
             trace_words, read_data, failures, $realtime);
    if (failures == 0) begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
