// March C- runs from the TAP on the final netlists, with a macro fault and with resets in mid-BIST.
`timescale 1ns/1ps
module bist_sim_tb #(
  parameter bit LAST_FLAG = 1'b0              // release records mark the last of an advance in bit 32
);

  import window_pkg::*;
  import macro_fault_pkg::*;

  localparam real PERIOD = 1.176;
  localparam real TCK_PERIOD = 20.0;
  localparam real TCK_OFFSET = 7.3;           // tck runs free of clk
  localparam real SAMPLE_LEAD = 0.05;         // ports sampled this long before the rising edge of clk
  localparam int RESET_CYCLES = 8;            // minimum rst_n length
  localparam int READY_CYCLES = 135;          // rst_n release to both readies high
  localparam int RUN_LOW_MIN = 773 + 128;     // a 128-row March and the sweep behind it
  localparam int MID_RUN_CYCLES = 400;        // from the fall of the readies to a reset in mid-BIST
  localparam int STATUS_POLLS = 8;
  localparam int RECORD_WAIT = 200;

  // TEST GROUPS
  localparam int GROUP = 5;
  localparam int RANK = 3;
  localparam int OTHER_RANK = 40;
  localparam logic [15:0] START = 16'h0123;
  localparam logic [15:0] REOPEN_START = 16'h7ff0;
  localparam int LANE1_GROUP = 62;
  localparam int LANE1_RANK = 17;
  localparam logic [15:0] LANE1_START = 16'hfffe;

  logic clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic hdr0_valid = 1'b0;
  logic [95:0] hdr0_data = '0;
  logic hdr1_valid = 1'b0;
  logic [95:0] hdr1_data = '0;
  logic cpl_ready = 1'b1;
  wire hdr0_ready;
  wire hdr1_ready;
  wire cpl_valid;
  wire [95:0] cpl_data;
  wire tdo;
  wire tdo_en;
  wire [15:0] scan_out;

  always #(PERIOD / 2) clk = ~clk;

  initial begin
    #(TCK_OFFSET);
    forever #(TCK_PERIOD / 2) tck = ~tck;
  end

  // DEVICE UNDER TEST
  // Functional mode throughout.
  window_engine dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .hdr0_valid (hdr0_valid),
    .hdr0_data  (hdr0_data),
    .hdr0_ready (hdr0_ready),
    .hdr1_valid (hdr1_valid),
    .hdr1_data  (hdr1_data),
    .hdr1_ready (hdr1_ready),
    .cpl_valid  (cpl_valid),
    .cpl_data   (cpl_data),
    .cpl_ready  (cpl_ready),
    .tck        (tck),
    .tms        (tms),
    .tdi        (tdi),
    .trst_n     (trst_n),
    .tdo        (tdo),
    .tdo_en     (tdo_en),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (16'd0),
    .scan_out   (scan_out)
  );

  // RESULTS
  int failures;

  task automatic fail(string text);
    failures++;
    $display("FAIL %s", text);
  endtask

  // PORT MONITOR
  // The bench drives at the falling edge of clk and samples the ports just before the rising edge,
  // where a transfer happens if valid and ready are both high.
  int cycle;
  bit released;
  int low_run;
  int last_low_run;
  int lane_transfers [2];
  logic [95:0] records [$];
  bit record_held;
  logic [95:0] held_record;

  always @(negedge clk) begin
    #(PERIOD / 2 - SAMPLE_LEAD);
    cycle++;
    if (!rst_n && (hdr0_ready !== 1'b0 || hdr1_ready !== 1'b0 || cpl_valid !== 1'b0))
      fail($sformatf("a ready or cpl_valid is not 0 during rst_n at cycle %0d", cycle));
    if (!rst_n)
      record_held = 1'b0;
    if (released && rst_n) begin
      if ((^{hdr0_ready, hdr1_ready, cpl_valid}) === 1'bx)
        fail($sformatf("hdr0_ready %b, hdr1_ready %b, cpl_valid %b at cycle %0d", hdr0_ready, hdr1_ready, cpl_valid,
                       cycle));
      if (hdr0_valid && hdr0_ready)
        lane_transfers[0]++;
      if (hdr1_valid && hdr1_ready)
        lane_transfers[1]++;
      if (record_held && (cpl_valid !== 1'b1 || cpl_data !== held_record))
        fail($sformatf("a record offered with cpl_ready low changed or was withdrawn at cycle %0d", cycle));
      if (cpl_valid === 1'b1 && cpl_ready)
        records.push_back(cpl_data);
      record_held = cpl_valid === 1'b1 && !cpl_ready;
      held_record = cpl_data;
      if (hdr0_ready === 1'b0 && hdr1_ready === 1'b0)
        low_run++;
      else if (low_run > 0) begin
        last_low_run = low_run;
        low_run = 0;
      end
    end
  end

  function automatic bit readies_high();
    return hdr0_ready === 1'b1 && hdr1_ready === 1'b1;
  endfunction

  task automatic tick(int cycles = 1);
    repeat (cycles)
      @(negedge clk);
  endtask

  // Counts falling edges from the first one after rst_n is released until both readies are high
  task automatic wait_readies_after_reset(string where);
    int waited;
    waited = 0;
    while (!readies_high() && waited < 4 * READY_CYCLES) begin
      @(negedge clk);
      waited++;
    end
    if (waited != READY_CYCLES)
      fail($sformatf("%s: the readies rose %0d cycles after rst_n was released, not %0d", where, waited,
                     READY_CYCLES));
    else
      $display("%s: the readies rose %0d cycles after rst_n was released", where, waited);
  endtask

  task automatic wait_readies_low(string where, int limit);
    int waited;
    waited = 0;
    while ((hdr0_ready !== 1'b0 || hdr1_ready !== 1'b0) && waited < limit) begin
      tick();
      waited++;
    end
    if (hdr0_ready !== 1'b0 || hdr1_ready !== 1'b0)
      fail($sformatf("%s: the readies did not fall within %0d cycles", where, limit));
  endtask

  task automatic wait_readies_high(string where, int limit);
    int waited;
    waited = 0;
    while (!readies_high() && waited < limit) begin
      tick();
      waited++;
    end
    if (!readies_high())
      fail($sformatf("%s: the readies did not rise within %0d cycles", where, limit));
  endtask

  // PACKETS AND RECORDS
  function automatic logic [95:0] packet(logic [1:0] kind, int group, int rank, logic [15:0] sequence_number,
                                         logic [63:0] mask);
    logic [95:0] result;
    result = '0;
    result[KIND_HI:KIND_LO] = kind;
    result[GROUP_HI:GROUP_LO] = group[5:0];
    result[RANK_HI:RANK_LO] = rank[5:0];
    result[SEQ_HI:SEQ_LO] = sequence_number;
    result[MASK_HI:MASK_LO] = mask;
    return result;
  endfunction

  function automatic logic [95:0] counter_record(int group, logic [15:0] out_of_window, logic [15:0] stale);
    logic [95:0] result;
    result = '0;
    result[KIND_HI:KIND_LO] = RECORD_COUNTERS;
    result[GROUP_HI:GROUP_LO] = group[5:0];
    result[OOW_HI:OOW_LO] = out_of_window;
    result[STALE_HI:STALE_LO] = stale;
    return result;
  endfunction

  function automatic logic [95:0] release_record(int group, logic [15:0] sequence_number);
    logic [95:0] result;
    result = '0;
    result[KIND_HI:KIND_LO] = RECORD_RELEASE;
    result[GROUP_HI:GROUP_LO] = group[5:0];
    result[SEQ_HI:SEQ_LO] = sequence_number;
    result[32] = LAST_FLAG;                    // every release here is an advance of one slot
    return result;
  endfunction

  // Offers a packet from a falling edge and holds it until the edge that takes it. A TAP scan ends
  // on a tck edge, so the packet waits for the next falling edge of clk.
  task automatic send(int lane, logic [95:0] data, int limit = 2000);
    int waited;
    tick();
    if (lane == 0) begin
      hdr0_data = data;
      hdr0_valid = 1'b1;
    end
    else begin
      hdr1_data = data;
      hdr1_valid = 1'b1;
    end
    waited = 0;
    while ((lane == 0 ? hdr0_ready : hdr1_ready) !== 1'b1 && waited < limit) begin
      tick();
      waited++;
    end
    if ((lane == 0 ? hdr0_ready : hdr1_ready) !== 1'b1)
      fail($sformatf("lane %0d did not take a packet within %0d cycles", lane, limit));
    tick();
    if (lane == 0)
      hdr0_valid = 1'b0;
    else
      hdr1_valid = 1'b0;
  endtask

  task automatic expect_record(string where, logic [95:0] expected);
    int waited;
    logic [95:0] record;
    waited = 0;
    while (records.size() == 0 && waited < RECORD_WAIT) begin
      tick();
      waited++;
    end
    if (records.size() == 0) begin
      fail($sformatf("%s: no record within %0d cycles, expected %h", where, RECORD_WAIT, expected));
      return;
    end
    record = records.pop_front();
    if (record !== expected)
      fail($sformatf("%s: record %h, expected %h", where, record, expected));
    else
      $display("%s: record %h", where, record);
  endtask

  task automatic expect_no_record(string where);
    tick(RECORD_WAIT);
    if (records.size() != 0)
      fail($sformatf("%s: %0d unexpected records, the first %h", where, records.size(), records[0]));
  endtask

  // TAP
  // tms and tdi change at the falling edge of tck and tdo is sampled at the rising edge.
  task automatic tap_cycle(bit mode, bit data, output bit sample);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    sample = tdo;
  endtask

  // Two cycles in Test-Logic-Reset, then Run-Test/Idle
  task automatic tap_start();
    bit sample;
    tap_cycle(1'b1, 1'b0, sample);
    tap_cycle(1'b1, 1'b0, sample);
    tap_cycle(1'b0, 1'b0, sample);
  endtask

  task automatic tap_ir(logic [3:0] code);
    bit sample;
    logic [3:0] captured;
    tap_cycle(1'b1, 1'b0, sample);
    tap_cycle(1'b1, 1'b0, sample);
    tap_cycle(1'b0, 1'b0, sample);
    tap_cycle(1'b0, 1'b0, sample);
    for (int index = 0; index < 4; index++) begin
      tap_cycle(index == 3, code[index], sample);
      captured[index] = sample;
    end
    tap_cycle(1'b1, 1'b0, sample);
    tap_cycle(1'b0, 1'b0, sample);
    if (captured !== 4'b0101)
      fail($sformatf("Capture-IR shifted out %b, expected 0101", captured));
  endtask

  task automatic tap_dr(int length, logic [63:0] data, output logic [63:0] captured);
    bit sample;
    captured = '0;
    tap_cycle(1'b1, 1'b0, sample);
    tap_cycle(1'b0, 1'b0, sample);
    tap_cycle(1'b0, 1'b0, sample);
    for (int index = 0; index < length; index++) begin
      tap_cycle(index == length - 1, data[index], sample);
      captured[index] = sample;
    end
    tap_cycle(1'b1, 1'b0, sample);
    tap_cycle(1'b0, 1'b0, sample);
  endtask

  task automatic check_idcode(string where);
    logic [63:0] captured;
    tap_dr(32, '0, captured);
    if (captured[31:0] !== IDCODE)
      fail($sformatf("%s: IDCODE read %h, expected %h", where, captured[31:0], IDCODE));
    else
      $display("%s: IDCODE %h", where, captured[31:0]);
  endtask

  // BIST_CTRL captures the request as it stands before the update
  task automatic bist_write(bit request, bit standing);
    logic [63:0] captured;
    tap_ir(IR_BIST_CTRL);
    tap_dr(1, {63'b0, request}, captured);
    if (captured[0] !== standing)
      fail($sformatf("BIST_CTRL captured %b, the request was %0d", captured[0], standing));
  endtask

  task automatic bist_read(output logic [40:0] status);
    logic [63:0] captured;
    tap_ir(IR_BIST_STATUS);
    tap_dr(STATUS_BITS, '0, captured);
    status = captured[40:0];
  endtask

  task automatic poll_status(string where, output logic [40:0] status);
    int polls;
    tap_ir(IR_BIST_STATUS);
    polls = 0;
    status = '0;
    while (status[0] !== 1'b1 && polls < STATUS_POLLS) begin
      logic [63:0] captured;
      tap_dr(STATUS_BITS, '0, captured);
      status = captured[40:0];
      polls++;
      if (status[0] === 1'b0 && status !== '0)
        fail($sformatf("%s: BIST_STATUS %h has fields set while done is 0", where, status));
    end
    if (status[0] !== 1'b1)
      fail($sformatf("%s: BIST_STATUS done not set after %0d reads", where, polls));
  endtask

  task automatic check_status(string where, logic [40:0] status, bit done, bit aborted, bit failed, int macro,
                              int row, logic [25:0] map);
    string text;
    text = $sformatf("BIST_STATUS %s: done %b aborted %b fail %b macro %0d row %0d map %h", where, status[0],
                     status[1], status[2], status[7:3], status[14:8], status[40:15]);
    if (status !== {map, 7'(row), 5'(macro), failed, aborted, done})
      fail({text, " is not as expected"});
    else
      $display("%s", text);
  endtask

  // FAULT INJECTION
  // The own register file model flips one read bit of one row of one instance, found by its path.
  function automatic string macro_instance(int macro);
    if (macro < MACRO_MASK0)
      return $sformatf("u_pointer_store.u_regfile%0d.", macro);
    if (macro <= MACRO_MASK1)
      return $sformatf("u_mask_store.u_regfile%0d.", macro - MACRO_MASK0);
    return $sformatf("u_bank%0d.u_pipe%0d.", (macro - MACRO_BITMAP0) / 4, (macro - MACRO_BITMAP0) % 4);
  endfunction

  // WINDOW STATE AROUND A RUN
  // An open group with one accepted header, whose next header is accepted only if no sweep ran
  task automatic open_before_run();
    send(0, packet(KIND_OPEN, GROUP, 0, START, (64'd1 << RANK) | (64'd1 << OTHER_RANK)));
    send(0, packet(KIND_DATA, GROUP, RANK, START, '0));
    send(0, packet(KIND_READ, GROUP, 0, '0, '0));
    expect_record("counters before the run", counter_record(GROUP, 0, 0));
  endtask

  // After a sweep the group is closed, so the rank's next header is stale
  task automatic check_swept(string where);
    send(0, packet(KIND_DATA, GROUP, RANK, START + 16'd1, '0));
    send(0, packet(KIND_READ, GROUP, 0, '0, '0));
    expect_record({where, ", counters of the swept group"}, counter_record(GROUP, 0, 1));
  endtask

  // One slot completed and released on each lane
  task automatic check_traffic(string where);
    send(0, packet(KIND_OPEN, GROUP, 0, REOPEN_START, 64'd1 << RANK));
    send(0, packet(KIND_DATA, GROUP, RANK, REOPEN_START, '0));
    expect_record({where, ", lane 0 release"}, release_record(GROUP, REOPEN_START));
    send(1, packet(KIND_OPEN, LANE1_GROUP, 0, LANE1_START, 64'd1 << LANE1_RANK));
    send(1, packet(KIND_DATA, LANE1_GROUP, LANE1_RANK, LANE1_START, '0));
    expect_record({where, ", lane 1 release"}, release_record(LANE1_GROUP, LANE1_START));
    expect_no_record(where);
  endtask

  // A whole run from the request to the status, with the readies low for the March and the sweep
  task automatic full_run(string where, bit standing, logic [40:0] expected);
    logic [40:0] status;
    bist_write(1'b1, standing);
    wait_readies_low(where, 200);
    wait_readies_high(where, 4 * RUN_LOW_MIN);
    tick();
    if (last_low_run < RUN_LOW_MIN)
      fail($sformatf("%s: the readies were low for %0d cycles, fewer than a run takes (%0d)", where, last_low_run,
                     RUN_LOW_MIN));
    else
      $display("%s: the readies were low for %0d cycles", where, last_low_run);
    poll_status(where, status);
    check_status(where, status, expected[0], expected[1], expected[2], expected[7:3], expected[14:8],
                 expected[40:15]);
    bist_write(1'b0, 1'b1);
  endtask

  // CASES
  task automatic case_clean();
    open_before_run();
    full_run("clean run", 1'b0, 41'b1);
    check_swept("clean run");
    check_traffic("after the clean run");
  endtask

  task automatic case_fault();
    int macro;
    int row;
    int fault_bit;
    int fault_value;
    int claimed_macro;
    int claimed_row;
    logic [25:0] map;
    macro = 19;
    row = 77;
    fault_bit = 17;
    fault_value = 1;
    void'($value$plusargs("fault_macro=%d", macro));
    void'($value$plusargs("fault_row=%d", row));
    void'($value$plusargs("fault_bit=%d", fault_bit));
    void'($value$plusargs("fault_value=%d", fault_value));
    claimed_macro = macro;
    claimed_row = row;
    void'($value$plusargs("claim_macro=%d", claimed_macro));
    void'($value$plusargs("claim_row=%d", claimed_row));
    if (macro < 0 || macro >= MACROS || row < 0 || row >= (macro == MACRO_MASK0 || macro == MACRO_MASK1 ? 64 : 128))
      $fatal(1, "no row %0d in macro %0d", row, macro);
    fault_instance = macro_instance(macro);
    fault_row = row;
    fault_bit = fault_bit;
    fault_value = fault_value[0];
    $display("fault: macro %0d (%s), row %0d, read bit %0d stuck at %0d", macro, fault_instance,
             row, fault_bit, fault_value);

    open_before_run();
    fault_enable = 1'b1;
    map = 26'd1 << claimed_macro;
    full_run("faulty run", 1'b0, {map, 7'(claimed_row), 5'(claimed_macro), 1'b1, 1'b0, 1'b1});
    fault_enable = 1'b0;
    check_swept("faulty run");
    check_traffic("after the faulty run");
  endtask

  // trst_n in mid-BIST withdraws the request, the engines stop and the sweep runs
  task automatic case_trst();
    logic [40:0] status;
    logic [63:0] captured;
    int start;
    open_before_run();
    bist_write(1'b1, 1'b0);
    wait_readies_low("trst_n in mid-BIST", 200);
    start = cycle;
    tick(MID_RUN_CYCLES);
    @(negedge tck);
    #(TCK_PERIOD * 0.3);
    trst_n = 1'b0;
    tms = 1'b1;
    #(2 * TCK_PERIOD);
    trst_n = 1'b1;
    wait_readies_high("trst_n in mid-BIST", 4 * RUN_LOW_MIN);
    tick();
    if (last_low_run >= RUN_LOW_MIN)
      fail($sformatf("trst_n in mid-BIST: the readies were low for %0d cycles, as long as a whole run",
                     last_low_run));
    else
      $display("trst_n in mid-BIST: the readies were low for %0d cycles, %0d before trst_n", last_low_run,
               MID_RUN_CYCLES);
    tap_start();
    check_idcode("after trst_n");
    bist_read(status);
    check_status("trst_n in mid-BIST", status, 1'b1, 1'b1, 1'b0, 0, 0, '0);
    tap_ir(IR_BIST_CTRL);
    tap_dr(1, '0, captured);
    if (captured[0] !== 1'b0)
      fail("BIST_CTRL captured 1 after trst_n");
    check_swept("trst_n in mid-BIST");
    check_traffic("after trst_n in mid-BIST");
    full_run("run after trst_n", 1'b0, 41'b1);
  endtask

  // trst_n in the drain aborts the run before it starts. A counter record held by cpl_ready low keeps
  // the drain waiting, no sweep runs and the open group keeps its window.
  task automatic case_trst_drain();
    logic [40:0] status;
    open_before_run();
    tick();
    cpl_ready = 1'b0;
    send(0, packet(KIND_READ, GROUP, 0, '0, '0));
    tick(RECORD_WAIT);
    if (cpl_valid !== 1'b1)
      fail("trst_n in the drain: no counter record waits at the port");
    bist_write(1'b1, 1'b0);
    wait_readies_low("trst_n in the drain", 200);
    tick(MID_RUN_CYCLES);
    if (readies_high() || cpl_valid !== 1'b1)
      fail("trst_n in the drain: the drain did not wait for the held record");
    @(negedge tck);
    #(TCK_PERIOD * 0.3);
    trst_n = 1'b0;
    tms = 1'b1;
    #(2 * TCK_PERIOD);
    trst_n = 1'b1;
    wait_readies_high("trst_n in the drain", 4 * RUN_LOW_MIN);
    tick();
    $display("trst_n in the drain: the readies were low for %0d cycles, %0d before trst_n, with cpl_ready low",
             last_low_run, MID_RUN_CYCLES);
    cpl_ready = 1'b1;
    expect_record("record held across the drain", counter_record(GROUP, 0, 0));
    tap_start();
    check_idcode("after trst_n");
    bist_read(status);
    check_status("trst_n in the drain", status, 1'b1, 1'b1, 1'b0, 0, 0, '0);

    // The group is still open, so both ranks complete the first slot
    send(0, packet(KIND_DATA, GROUP, RANK, START + 16'd1, '0));
    send(0, packet(KIND_DATA, GROUP, OTHER_RANK, START, '0));
    expect_record("group opened before the drain", release_record(GROUP, START));
    send(0, packet(KIND_READ, GROUP, 0, '0, '0));
    expect_record("group opened before the drain, counters", counter_record(GROUP, 0, 0));
    check_traffic("after trst_n in the drain");
  endtask

  // rst_n in mid-BIST cancels the run and the reset sweep runs. The request stays high, so the run is
  // reported aborted and no new run starts until the request has been written to 0.
  task automatic case_rst();
    logic [40:0] status;
    int idle_low;
    open_before_run();
    bist_write(1'b1, 1'b0);
    wait_readies_low("rst_n in mid-BIST", 200);
    tick(MID_RUN_CYCLES);

    // A counter read is offered on lane 1 across the reset, so it is the first packet after it
    @(posedge clk);
    #(0.37 * PERIOD);
    rst_n = 1'b0;
    hdr1_data = packet(KIND_READ, GROUP, 0, '0, '0);
    hdr1_valid = 1'b1;
    #(RESET_CYCLES * PERIOD);
    rst_n = 1'b1;
    if (lane_transfers[1] != 0)
      fail("lane 1 took a packet in reset");
    tick();
    wait_readies_after_reset("rst_n in mid-BIST");
    tick();
    hdr1_valid = 1'b0;
    if (lane_transfers[1] != 1)
      fail($sformatf("lane 1 took %0d packets at the first ready edge after rst_n", lane_transfers[1]));
    expect_record("first packet after rst_n", counter_record(GROUP, 0, 0));

    bist_read(status);
    check_status("rst_n in mid-BIST", status, 1'b1, 1'b1, 1'b0, 0, 0, '0);
    check_swept("rst_n in mid-BIST");
    check_traffic("after rst_n in mid-BIST");

    // No new run while the request stands
    idle_low = 0;
    repeat (2 * RUN_LOW_MIN) begin
      tick();
      idle_low += !readies_high();
    end
    if (idle_low != 0)
      fail($sformatf("the readies were low in %0d cycles while the request stood after rst_n", idle_low));
    bist_read(status);
    check_status("request still standing", status, 1'b1, 1'b1, 1'b0, 0, 0, '0);
    bist_write(1'b0, 1'b1);
    full_run("run after rst_n", 1'b0, 41'b1);
  endtask

  // MAIN
  string case_name;
  real limit_us;

  initial begin
    limit_us = 60.0;
    void'($value$plusargs("limit_us=%f", limit_us));
    #(limit_us * 1000.0);
    fail($sformatf("time-out after %0.1f us", limit_us));
    $display("case %s: %0d failures", case_name, failures);
    $finish;
  end

  initial begin
    if (!$value$plusargs("case=%s", case_name))
      $fatal(1, "no +case=NAME");
    if (case_name != "clean" && case_name != "fault" && case_name != "trst" && case_name != "trst_drain" &&
        case_name != "rst")
      $fatal(1, "unknown case %s", case_name);

    // Both resets from the start, trst_n across three rising tck edges and rst_n released at a falling edge
    #(TCK_OFFSET + 2.75 * TCK_PERIOD);
    trst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    released = 1'b1;
    wait_readies_after_reset("power-on reset");
    tap_start();
    check_idcode("after power-on reset");
    begin
      logic [40:0] status;
      bist_read(status);
      check_status("before any run", status, 1'b0, 1'b0, 1'b0, 0, 0, '0);
    end

    if (case_name == "clean")
      case_clean();
    else if (case_name == "fault")
      case_fault();
    else if (case_name == "trst")
      case_trst();
    else if (case_name == "trst_drain")
      case_trst_drain();
    else
      case_rst();

    $display("case %s: %0d failures at %0.3f us", case_name, failures, $realtime / 1000.0);
    $finish;
  end

endmodule
