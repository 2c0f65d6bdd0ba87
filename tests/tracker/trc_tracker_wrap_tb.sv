// ----------------------------------------------------------------------
// trc_tracker_wrap_tb.sv  Tracker wrap counts and long latencies
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module trc_tracker_wrap_tb;

  import trc_pkg::*;
  import trc_tracker_pkg::*;

  localparam real PERIOD  = 1.0;
  localparam real DRIVE   = 0.2;
  localparam real TIMEOUT = 20000.0;

  localparam int BURST  = 24;
  localparam int MIDDLE = BURST / 2;
  localparam int GAP    = 4;
  localparam int DRAIN  = 40;

  localparam longint unsigned REQUEST_LEAD    = 64'(MIDDLE + GAP);
  localparam longint unsigned COMPLETION_LEAD = 64'(GAP + 3);

  localparam longint unsigned STEP       = 64'd1 << 26;
  localparam longint unsigned HOP        = 64'd1 << 25;
  localparam longint unsigned LIMIT      = 64'd1 << 32;
  localparam longint unsigned COUNT_MASK = (64'd1 << 42) - 1;

  localparam logic [15:0] ROOT_PORT = 16'h0008;
  localparam logic [15:0] ENDPOINT  = 16'h0300;

  logic              clk   = 1'b0;
  logic              reset = 1'b1;
  slot_t [SLOTS-1:0] slots;
  logic  [SLOTS-1:0] passed;
  record_t           outbound_record;
  record_t           inbound_record;
  increment_t        completions;
  increment_t        byte_errors;
  increment_t        unexpected;
  increment_t        queue_drops;
  increment_t        collisions;
  increment_t        record_drops;

  trc_tracker #(
    .QUEUE_DEPTH (4)
  ) dut (
    .clk                (clk),
    .reset              (reset),
    .enable             (1'b1),
    .slots_in           (slots),
    .pass_in            (passed),
    .outbound_record    (outbound_record),
    .inbound_record     (inbound_record),
    .count_completions  (completions),
    .count_byte_errors  (byte_errors),
    .count_unexpected   (unexpected),
    .count_queue_drops  (queue_drops),
    .count_collisions   (collisions),
    .count_record_drops (record_drops)
  );

  always #(PERIOD / 2.0) clk = !clk;

  // --------------------------------------------------------------------
  // Failures
  // --------------------------------------------------------------------

  string case_name = "reset";
  int    failures  = 0;

  function automatic void fail(input string message);
    failures++;
    if (failures <= 20) begin
      $display("TRACKER WRAP FAIL %s: %s", case_name, message);
    end
  endfunction

  // --------------------------------------------------------------------
  // Cycle counter model
  // --------------------------------------------------------------------

  // history[n] is the count that the edge closing cycle n samples, a
  // preset included
  int              cycle       = 0;
  longint unsigned count_model = 0;
  longint unsigned history [$];

  always @(posedge clk) begin
    history.push_back(count_model);
    count_model = reset ? 64'd0 : (count_model + 1) & COUNT_MASK;
    cycle++;
  end

  // The counter is written between edges, so that every flop that follows
  // it sees a clean value at the next edge. Call at a falling edge only.
  function automatic void preset(input longint unsigned value);
    dut.cycle_count = 42'(value);
    count_model     = value & COUNT_MASK;
  endfunction

  // Steps of 2^25 stand for the long wait. A single jump would pass
  // several changes of bit 26 that the wrap counts then never see.
  task automatic advance_to(input longint unsigned value);
    longint unsigned distance;
    forever begin
      @(negedge clk);
      distance = (value - count_model) & COUNT_MASK;
      if (distance > COUNT_MASK / 2) begin
        fail($sformatf("count %0d is past the target %0d", count_model, value & COUNT_MASK));
        break;
      end
      if (distance <= HOP) begin
        break;
      end
      preset(count_model + HOP);
    end
    preset(value);
  endtask

  // Changes of bit 26 in the cycles after first, up to last
  function automatic int changes(input int first, input int last);
    int total;
    total = 0;
    for (int n = first + 1; n <= last; n++) begin
      total += int'(history[n][26] != history[n-1][26]);
    end
    return total;
  endfunction

  // --------------------------------------------------------------------
  // Slots
  // --------------------------------------------------------------------

  task automatic next_cycle();
    @(posedge clk);
    #(DRIVE);
    slots  = '0;
    passed = '0;
  endtask

  function automatic slot_t read_request(input logic [15:0] requester, input logic [9:0] tag);
    slot_t slot;
    slot             = '0;
    slot.valid       = 1'b1;
    slot.fmt_type    = 8'h00;
    slot.type_class  = CLASS_MRD;
    slot.is_request  = 1'b1;
    slot.has_address = 1'b1;
    slot.length      = 10'd1;
    slot.tag         = tag;
    slot.requester   = requester;
    slot.first_be    = 4'hF;
    slot.address     = 64'h0000_0000_8000_1000;
    return slot;
  endfunction

  function automatic slot_t completion(input logic [15:0] requester, input logic [15:0] completer,
                                       input logic [9:0] tag);
    slot_t slot;
    slot               = '0;
    slot.valid         = 1'b1;
    slot.fmt_type      = 8'h4A;
    slot.type_class    = CLASS_CPLD;
    slot.is_completion = 1'b1;
    slot.has_data      = 1'b1;
    slot.length        = 10'd1;
    slot.tag           = tag;
    slot.requester     = requester;
    slot.completer     = completer;
    slot.byte_count    = 12'd4;
    slot.payload_bytes = 13'd4;
    return slot;
  endfunction

  // --------------------------------------------------------------------
  // Requests in flight
  // --------------------------------------------------------------------

  typedef struct {
    int request_cycle;
    int completion_cycle;
  } request_t;

  request_t pending [int unsigned];

  function automatic string table_name(input bit inbound);
    if (inbound) begin
      return "inbound";
    end
    return "outbound";
  endfunction

  function automatic int unsigned key(input bit inbound, input logic [15:0] requester, input logic [9:0] tag);
    return {5'd0, inbound, requester, tag};
  endfunction

  // Inbound entry: Tag[8:0] XOR the folded requester, bank in the low bits
  function automatic int unsigned inbound_index(input logic [15:0] requester, input logic [9:0] tag);
    logic [8:0] index;
    index = tag[8:0] ^ requester[8:0] ^ {2'b00, requester[15:9]};
    return 32'(index);
  endfunction

  function automatic logic [1:0] wrap_count(input int unsigned index);
    case (index % 4)
      0:       return dut.u_inbound_bank0.u_entries.g_wrap.wrap[index / 4];
      1:       return dut.u_inbound_bank1.u_entries.g_wrap.wrap[index / 4];
      2:       return dut.u_inbound_bank2.u_entries.g_wrap.wrap[index / 4];
      default: return dut.u_inbound_bank3.u_entries.g_wrap.wrap[index / 4];
    endcase
  endfunction

  // --------------------------------------------------------------------
  // Expected records
  // --------------------------------------------------------------------

  // A request's time is the count in its slot's cycle, and its last
  // completion's T2 reads the count two cycles after that slot's cycle.
  // The inbound wrap count takes the changes of bit 26 in between.
  int records       = 0;
  int wrong_records = 0;
  int wrap_reads    = 0;
  int wrong_wraps   = 0;
  int wrap_seen [4] = '{0, 0, 0, 0};
  int below_limit   = 0;
  int above_limit   = 0;

  function automatic void check_record(input bit inbound, input record_t record);
    logic [31:0]     word0;
    logic [31:0]     word1;
    logic [31:0]     word2;
    logic [9:0]      tag;
    logic [15:0]     requester;
    int unsigned     id;
    longint unsigned elapsed;
    int              wraps;
    bit              saturated;
    logic [31:0]     latency;
    logic [31:0]     expected0;
    logic [31:0]     expected1;

    word0     = record.data[31:0];
    word1     = record.data[63:32];
    word2     = record.data[95:64];
    tag       = word0[9:0];
    requester = word1[31:16];
    id        = key(inbound, requester, tag);

    if (!pending.exists(id) || pending[id].completion_cycle < 0) begin
      fail($sformatf("%s record for requester %h tag %h matches no completed request",
                     table_name(inbound), requester, tag));
      return;
    end

    elapsed = (history[pending[id].completion_cycle + 2] - history[pending[id].request_cycle]) & COUNT_MASK;
    wraps   = changes(pending[id].request_cycle, pending[id].completion_cycle + 2);
    if (wraps > 3) begin
      wraps = 3;
    end

    if (inbound) begin
      saturated = wraps == 3;
      latency   = saturated ? 32'(3 * STEP) : 32'(elapsed);
      wrap_seen[wraps]++;
    end else begin
      saturated = elapsed >= LIMIT;
      latency   = saturated ? 32'hFFFF_FFFF : 32'(elapsed);
      if (saturated) begin
        above_limit++;
      end else if (elapsed >= LIMIT - 64'(BURST)) begin
        below_limit++;
      end
    end

    expected0 = {KIND_LATENCY, inbound, 1'b1, 4'b0000, saturated, 1'b0, 11'd0, tag};
    expected1 = {requester, 16'd0};

    if (record.length != 3'd3 || word0 !== expected0 || word1 !== expected1 || word2 !== latency) begin
      fail($sformatf("%s requester %h tag %h, T2 - T0 = %0d, %0d wraps: words %h %h %h, expected %h %h %h",
                     table_name(inbound), requester, tag, elapsed, wraps,
                     word0, word1, word2, expected0, expected1, latency));
      wrong_records++;
    end
    records++;
    pending.delete(id);
  endfunction

  // Records stay one cycle at the outputs
  longint completions_total = 0;
  longint errors_total      = 0;

  always @(negedge clk) begin
    if (!reset) begin
      if (outbound_record.valid) begin
        check_record(1'b0, outbound_record);
      end
      if (inbound_record.valid) begin
        check_record(1'b1, inbound_record);
      end
      completions_total += longint'(completions);
      errors_total      += longint'(byte_errors) + longint'(unexpected) + longint'(queue_drops)
                         + longint'(collisions) + longint'(record_drops);
    end
  end

  // --------------------------------------------------------------------
  // One case
  // --------------------------------------------------------------------

  // The middle request reads request_time and the middle completion's T2
  // reads completion_time. A pitch of 2 sweeps the latency by one cycle
  // a request.
  int case_index = 0;

  task automatic run_case(input string           name,
                          input longint unsigned request_time,
                          input longint unsigned completion_time,
                          input int              pitch,
                          input longint unsigned request_jump    = 0,
                          input longint unsigned completion_jump = 0);
    logic [9:0] inbound_tag  [BURST];
    logic [9:0] outbound_tag [BURST];
    int         first_record;

    case_name    = name;
    first_record = records;
    case_index++;

    for (int i = 0; i < BURST; i++) begin
      inbound_tag[i]  = {case_index[0], 9'(case_index * 32 + i)};
      outbound_tag[i] = {2'(case_index), 8'(case_index * 32 + i)};
    end

    // Requests
    next_cycle();
    @(negedge clk);
    preset(request_time - REQUEST_LEAD);
    repeat (GAP - 1) begin
      next_cycle();
    end

    for (int i = 0; i < BURST; i++) begin
      next_cycle();
      slots[RX_SLOT0]  = read_request(ENDPOINT, inbound_tag[i]);
      slots[TX_SLOT0]  = read_request(ROOT_PORT, outbound_tag[i]);
      passed[RX_SLOT0] = 1'b1;
      passed[TX_SLOT0] = 1'b1;
      pending[key(1'b1, ENDPOINT, inbound_tag[i])]   = '{cycle, -1};
      pending[key(1'b0, ROOT_PORT, outbound_tag[i])] = '{cycle, -1};
      if (i == MIDDLE && request_jump != 0) begin
        @(negedge clk);
        preset(count_model + request_jump);
      end
    end

    // Long wait
    next_cycle();
    advance_to(completion_time - COMPLETION_LEAD - 64'(pitch) * 64'(MIDDLE));
    repeat (GAP) begin
      next_cycle();
    end

    // The banks and their wrap counts see the count two cycles late
    for (int i = 0; i < BURST; i++) begin
      int         expected;
      logic [1:0] count;
      expected = changes(pending[key(1'b1, ENDPOINT, inbound_tag[i])].request_cycle, cycle - 2);
      expected = expected > 3 ? 3 : expected;
      count    = wrap_count(inbound_index(ENDPOINT, inbound_tag[i]));
      if (int'(count) != expected) begin
        fail($sformatf("inbound requester %h tag %h: wrap count %0d before the completions, expected %0d",
                       ENDPOINT, inbound_tag[i], count, expected));
        wrong_wraps++;
      end
      wrap_reads++;
    end

    // Completions
    for (int i = 0; i < BURST; i++) begin
      if (i > 0) begin
        repeat (pitch - 1) begin
          next_cycle();
        end
      end
      next_cycle();
      slots[RX_SLOT0]  = completion(ROOT_PORT, ENDPOINT, outbound_tag[i]);
      slots[TX_SLOT0]  = completion(ENDPOINT, ROOT_PORT, inbound_tag[i]);
      passed[RX_SLOT0] = 1'b1;
      passed[TX_SLOT0] = 1'b1;
      pending[key(1'b1, ENDPOINT, inbound_tag[i])].completion_cycle   = cycle;
      pending[key(1'b0, ROOT_PORT, outbound_tag[i])].completion_cycle = cycle;
      if (i == MIDDLE && completion_jump != 0) begin
        @(negedge clk);
        preset(count_model + completion_jump);
      end
    end

    repeat (DRAIN) begin
      next_cycle();
    end

    foreach (pending[id]) begin
      fail($sformatf("%s requester %h tag %h: no record", table_name(id[26]),
                     id[25:10], id[9:0]));
    end
    pending.delete();

    $display("TRACKER WRAP case %-32s %0d records", name, records - first_record);
  endtask

  // --------------------------------------------------------------------
  // Cases
  // --------------------------------------------------------------------

  initial begin
    #(TIMEOUT);
    fail($sformatf("watchdog at %0.0f ns", $realtime));
    $display("TRACKER WRAP FAIL");
    $finish;
  end

  initial begin
    slots  = '0;
    passed = '0;
    repeat (4) begin
      @(posedge clk);
    end
    #(DRIVE);
    reset = 1'b0;
    repeat (8) begin
      next_cycle();
    end

    // Phase of T0 and T2
    run_case("preset under both bursts",       5000,                  9000,                      1, 700, 300);

    // Short waits across bit 26
    run_case("2^26 under the requests",        STEP,                  STEP + 40,                 1);
    run_case("2^26 under the completions",     STEP - 100,            STEP,                      1);

    // Waits around 2^26 and 2^27
    run_case("wait across 2^26",               STEP + 5,              2 * STEP,                  2);
    run_case("wait 2^26 + 3",                  STEP,                  2 * STEP + 3,              1);
    run_case("wait 2^27 - 3",                  STEP,                  3 * STEP - 3,              1);
    run_case("wait across 2^27",               STEP,                  3 * STEP,                  2);
    run_case("wait 2^27 + 3",                  STEP,                  3 * STEP + 3,              1);
    run_case("wait past 2^27, saturating",     STEP - 12,             3 * STEP,                  2);

    // Request time bits 26:0 wrapping
    run_case("2^27 under the requests",        2 * STEP,              3 * STEP + 5,              1);
    run_case("2^27 under the requests, 2^27",  2 * STEP,              4 * STEP,                  2);

    // Wrap count 2 and saturation
    run_case("wait 3 x 2^26 - 3",              STEP,                  4 * STEP - 3,              1);
    run_case("wait 5 x 2^26",                  3 * STEP,              8 * STEP,                  1);

    // Outbound 32-bit latency field
    run_case("outbound wait across 2^32",      7000,                  7000 + LIMIT,              2);
    run_case("2^32 under the requests",        LIMIT,                 LIMIT + 40,                1);
    run_case("count wrapping at 2^42",         COUNT_MASK - 3,        COUNT_MASK + 37,           1);

    // Coverage of the boundaries
    case_name = "summary";
    for (int count = 0; count < 4; count++) begin
      if (wrap_seen[count] == 0) begin
        fail($sformatf("no inbound record with a wrap count of %0d", count));
      end
    end
    if (below_limit == 0 || above_limit == 0) begin
      fail($sformatf("outbound latencies just below 2^32: %0d, above: %0d", below_limit, above_limit));
    end
    if (records != 2 * BURST * case_index) begin
      fail($sformatf("%0d records, expected %0d", records, 2 * BURST * case_index));
    end
    if (completions_total != 2 * BURST * case_index || errors_total != 0) begin
      fail($sformatf("%0d completions counted, expected %0d, and %0d errors, drops or collisions",
                     completions_total, 2 * BURST * case_index, errors_total));
    end

    $display("TRACKER WRAP %0d records, inbound wrap counts 0/1/2/3: %0d/%0d/%0d/%0d, %0d wrap counts read",
             records, wrap_seen[0], wrap_seen[1], wrap_seen[2], wrap_seen[3], wrap_reads);
    $display("TRACKER WRAP outbound latencies %0d just below 2^32, %0d saturated", below_limit, above_limit);
    $display("TRACKER WRAP %0d failures: %0d records wrong, %0d wrap counts wrong", failures, wrong_records, wrong_wraps);
    if (failures == 0) begin
      $display("TRACKER WRAP PASS");
    end else begin
      $display("TRACKER WRAP FAIL");
    end
    $finish;
  end

endmodule
