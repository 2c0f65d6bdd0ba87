// ----------------------------------------------------------------------
// navelwort_trc_scan.sv  Shift flush through every scan chain
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module navelwort_trc_scan;

  localparam int  CHAINS         = 16;
  localparam real PERIOD         = 10.0;
  localparam int  PATTERN_LENGTH = 24;
  localparam int  MARGIN         = 16;
  localparam int  MAX_CYCLES     = 8192;

  // --------------------------------------------------------------------
  // Design in shift mode
  // --------------------------------------------------------------------

  // One tester clock drives all three clock ports in phase. test_mode
  // holds the synchronized resets released, so the reset inputs and all
  // functional inputs are left unknown.
  logic              shift_clock = 1'b0;
  logic [CHAINS-1:0] scan_in     = '0;
  logic [CHAINS-1:0] scan_out;

  navelwort_trc dut (
    .rx_tap_valid  (2'bx),
    .rx_tap_hdr    (256'bx),
    .rx_tap_bytes  (26'bx),
    .rx_tap_status (8'bx),
    .tx_tap_valid  (2'bx),
    .tx_tap_hdr    (256'bx),
    .tx_tap_bytes  (26'bx),
    .tx_tap_status (8'bx),
    .trace_valid   (),
    .trace_data    (),
    .trace_ready   (1'bx),
    .apb_psel      (1'bx),
    .apb_penable   (1'bx),
    .apb_pwrite    (1'bx),
    .apb_paddr     (12'bx),
    .apb_pwdata    (32'bx),
    .apb_prdata    (),
    .apb_pready    (),
    .apb_pslverr   (),
    .core_clk      (shift_clock),
    .core_rst_n    (1'bx),
    .trace_clk     (shift_clock),
    .trace_rst_n   (1'bx),
    .apb_pclk      (shift_clock),
    .apb_presetn   (1'bx),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #(PERIOD / 2.0) shift_clock = !shift_clock;

  // --------------------------------------------------------------------
  // Chain list
  // --------------------------------------------------------------------

  // Lines are "chain position cell clock instance". Positions count flops
  // only: a lockup latch carries the position of the flop behind it, and
  // adds no shift cycle. Every flop inverts, so a chain's parity is its
  // flop count modulo two.
  int  listed_length [CHAINS];
  int  lockups [CHAINS];
  int  list_errors = 0;

  task automatic list_error(input int line_number, input string message);
    list_errors++;
    if (list_errors <= 10) begin
      $display("SCAN FAIL chain list line %0d: %s", line_number, message);
    end
  endtask

  task automatic read_chain_list(input string path);
    int    file;
    int    line_number;
    int    fields;
    int    chain;
    int    position;
    string line;
    string kind;
    string clock;
    string name;
    string rest;

    file = $fopen(path, "r");
    if (file == 0) begin
      list_error(0, {"cannot open ", path});
      return;
    end
    for (int c = 0; c < CHAINS; c++) begin
      listed_length[c] = 0;
      lockups[c]       = 0;
    end

    line_number = 0;
    while ($fgets(line, file) != 0) begin
      line_number++;
      if (line.len() > 0 && line.substr(line.len() - 1, line.len() - 1) == "\n") begin
        line = line.substr(0, line.len() - 2);
      end
      if (line.substr(0, 0) == "#") begin
        continue;
      end
      rest   = "";
      fields = $sscanf(line, "%d %d %s %s %s %s", chain, position, kind, clock, name, rest);
      if (fields != 5) begin
        list_error(line_number, {"not five fields: ", line});
        continue;
      end
      if (chain < 0 || chain >= CHAINS) begin
        list_error(line_number, $sformatf("chain %0d out of range", chain));
        continue;
      end
      if (clock != "core_clk" && clock != "trace_clk" && clock != "apb_pclk") begin
        list_error(line_number, {"unknown clock ", clock});
      end
      if (position != listed_length[chain]) begin
        list_error(line_number, $sformatf("position %0d in chain %0d, expected %0d",
                                          position, chain, listed_length[chain]));
      end
      if (kind == "flop") begin
        listed_length[chain]++;
      end else if (kind == "lockup") begin
        lockups[chain]++;
      end else begin
        list_error(line_number, {"unknown cell kind ", kind});
      end
    end
    $fclose(file);

    for (int c = 0; c < CHAINS; c++) begin
      if (listed_length[c] == 0) begin
        list_error(line_number, $sformatf("chain %0d has no flop", c));
      end
    end
  endtask

  // --------------------------------------------------------------------
  // Patterns
  // --------------------------------------------------------------------

  // 0011 0101, the chain number and its complement, so that no two chains
  // carry the same bits, then a walking one. Zeros follow to the end.
  function automatic logic pattern_bit(input int chain, input int cycle);
    logic [PATTERN_LENGTH-1:0] pattern;
    pattern = {8'b0011_0101, 4'(chain), ~4'(chain), 8'b0000_1000};
    if (cycle < 0 || cycle >= PATTERN_LENGTH) begin
      return 1'b0;
    end
    return pattern[PATTERN_LENGTH - 1 - cycle];
  endfunction

  // --------------------------------------------------------------------
  // Flush
  // --------------------------------------------------------------------

  logic [CHAINS-1:0] observed [MAX_CYCLES];
  int                cycles;

  // A new bit is set up at each falling edge and shifted at the rising
  // edge after it. The output is sampled at the same falling edge, so the
  // bit presented at cycle t reaches the output at cycle t + length.
  task automatic flush();
    for (int t = 0; t < cycles; t++) begin
      @(negedge shift_clock);
      observed[t] = scan_out;
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = pattern_bit(c, t);
      end
    end
  endtask

  // --------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------

  function automatic logic expected_bit(input int chain, input int cycle, input int length, input logic parity);
    return pattern_bit(chain, cycle - length) ^ parity;
  endfunction

  function automatic bit fits(input int chain, input int length, input logic parity);
    for (int t = length; t < cycles; t++) begin
      if (observed[t][chain] !== expected_bit(chain, t, length, parity)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // The shift and inversion that a failing chain shows, or -1
  task automatic measure(input int chain, output int length, output logic parity);
    length = -1;
    parity = 1'bx;
    for (int shift = 1; shift < cycles - PATTERN_LENGTH && length < 0; shift++) begin
      for (int p = 0; p < 2; p++) begin
        if (length < 0 && fits(chain, shift, 1'(p))) begin
          length = shift;
          parity = 1'(p);
        end
      end
    end
  endtask

  initial begin
    string list_path;
    int    longest;
    int    failures;
    int    first_bad;
    int    length;
    logic  parity;
    logic  measured_parity;

    if (!$value$plusargs("chains=%s", list_path)) begin
      $display("SCAN FAIL no chain list given (+chains=FILE)");
      $finish;
    end
    read_chain_list(list_path);
    if (list_errors != 0) begin
      $display("SCAN FAIL %0d errors in %s", list_errors, list_path);
      $finish;
    end

    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      longest = (listed_length[c] > longest) ? listed_length[c] : longest;
    end
    cycles = longest + PATTERN_LENGTH + MARGIN;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FAIL a chain of %0d flops is longer than the bench holds", longest);
      $finish;
    end

    flush();

    failures = 0;
    for (int c = 0; c < CHAINS; c++) begin
      length = listed_length[c];
      parity = 1'(length % 2);
      first_bad = -1;
      for (int t = length; t < cycles && first_bad < 0; t++) begin
        if (observed[t][c] !== expected_bit(c, t, length, parity)) begin
          first_bad = t;
        end
      end

      if (first_bad < 0) begin
        $display("SCAN chain %2d  %4d flops  %0d lockup  parity %0d  ok", c, length, lockups[c], parity);
      end else begin
        failures++;
        $display("SCAN FAIL chain %2d  %4d flops  parity %0d: cycle %0d gave %b, expected %b",
                 c, length, parity, first_bad, observed[first_bad][c],
                 expected_bit(c, first_bad, length, parity));
        measure(c, length, measured_parity);
        if (length < 0) begin
          $display("SCAN FAIL chain %2d matches the pattern at no length", c);
        end else begin
          $display("SCAN FAIL chain %2d shifts as %0d flops with parity %0d", c, length, measured_parity);
        end
      end
    end

    $display("SCAN %0d chains, %0d failed, %0d shift cycles", CHAINS, failures, cycles);
    if (failures == 0) begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
