module window_engine_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import window_pkg::*;

  // RUN SETTINGS
  string test_name;
  int unsigned seed;
  real period_ns;
  real clk_half;
  real tck_half;
  int cycle_limit;

  // PORTS
  logic clk;
  logic rst_n;
  logic hdr0_valid;
  logic [95:0] hdr0_data;
  wire hdr0_ready;
  logic hdr1_valid;
  logic [95:0] hdr1_data;
  wire hdr1_ready;
  wire cpl_valid;
  wire [95:0] cpl_data;
  logic cpl_ready;
  logic tck;
  logic tms;
  logic tdi;
  logic trst_n;
  wire tdo;
  wire tdo_en;
  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  wire [15:0] scan_out;

  window_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .hdr0_valid(hdr0_valid),
    .hdr0_data(hdr0_data),
    .hdr0_ready(hdr0_ready),
    .hdr1_valid(hdr1_valid),
    .hdr1_data(hdr1_data),
    .hdr1_ready(hdr1_ready),
    .cpl_valid(cpl_valid),
    .cpl_data(cpl_data),
    .cpl_ready(cpl_ready),
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .trst_n(trst_n),
    .tdo(tdo),
    .tdo_en(tdo_en),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // MODEL AND STIMULUS
  window_ref model;
  window_random random;
  window_stimulus stimulus;
  window_traffic traffic;

  localparam int CPL_HIGH = 0;
  localparam int CPL_RANDOM = 1;
  localparam int CPL_LOW = 2;

  int cycle;
  bit started;
  string timeout_what;
  int cpl_mode;
  int cpl_percent;

  bit lane_valid[2];
  bit [95:0] lane_data[2];
  bit lane_from_queue[2];
  int taken_index[2][$];
  int taken_cycle[2][$];
  int last_record_cycle;
  bit sample_ready[2];

  // Port activity
  bit in_reset;
  bit rst_previous;
  int since_release;
  bit ready_after_reset;
  int resets_seen;
  bit cpl_hold;
  bit [95:0] cpl_held_data;
  int last_progress;
  int header_transfers;
  int data_transfers;
  int record_transfers;
  bit x_checks;
  bit measuring;
  int measure_cycles;
  int measure_headers;
  int first_data_cycle;
  int last_data_cycle;
  int readies_low;
  int readies_low_max;
  bit log_releases;
  int release_log[$];

  // TAP
  localparam int TEST_LOGIC_RESET = 0;
  localparam int RUN_TEST_IDLE = 1;
  localparam int SELECT_DR = 2;
  localparam int CAPTURE_DR = 3;
  localparam int SHIFT_DR = 4;
  localparam int EXIT1_DR = 5;
  localparam int PAUSE_DR = 6;
  localparam int EXIT2_DR = 7;
  localparam int UPDATE_DR = 8;
  localparam int SELECT_IR = 9;
  localparam int CAPTURE_IR = 10;
  localparam int SHIFT_IR = 11;
  localparam int EXIT1_IR = 12;
  localparam int PAUSE_IR = 13;
  localparam int EXIT2_IR = 14;
  localparam int UPDATE_IR = 15;

  int tap_state;
  bit tap_disturbed;
  int trst_edges;
  int trst_low_edges;
  bit request_value;
  event tap_exit_event;
  event tap_update_event;
  bit tap_go;
  int tap_kind;
  int tap_length;
  bit [127:0] tap_tms;
  bit [127:0] tap_tdi;
  bit [127:0] tap_tdo;
  bit [3:0] tap_code;
  int tap_bits;
  bit [63:0] tap_data;
  bit tap_background;
  int tap_background_reads;
  bit [63:0] loaded_mask[64];
  int loaded_rank[64];
  bit [15:0] loaded_next[64];

  // REPORTING
  function automatic void fail(string text);
    model.fail(text);
  endfunction

  task automatic stop_on_errors();
    if (model.errors >= 10) begin
      $display("BENCH FAIL: %0d mismatches in run %s, stopped at cycle %0d", model.errors, test_name, cycle);
      $finish(0);
    end
  endtask

  // Waiting steps only name what they waited for, and the clock process stops the run
  function automatic void timeout(string what);
    if (timeout_what == "")
      timeout_what = what;
  endfunction

  task automatic stop_waiting();
    fail({"timed out waiting for ", timeout_what});
    for (int lane = 0; lane < 2; lane++)
      $display("lane %0d: valid %0d ready %0d packet %h, %0d queued, %0d taken", lane, lane_valid[lane],
               sample_ready[lane], lane_data[lane], stimulus.queued(lane), model.lane_count[lane]);
    $display("completion: valid %0d ready %0d, %0d records and %0d responses still expected", cpl_valid, cpl_ready,
             model.missing_records(), model.reads[0].size() + model.reads[1].size());
    $display("BENCH FAIL: run %s stopped at cycle %0d", test_name, cycle);
    $finish(0);
  endtask

  // CLOCKS
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    clk_half = period_ns / 2.0;
    forever
      #(clk_half) clk = ~clk;
  end

  initial begin
    tck = 1'b0;
    tck_half = 10.0;
    forever
      #(tck_half) tck = ~tck;
  end

  // PACKETS
  function automatic bit [95:0] data_packet(int group, int rank, bit [15:0] sequence_number);
    return stimulus.data(group, rank, sequence_number);
  endfunction

  function automatic bit [95:0] open_packet(int group, bit [15:0] first, bit [63:0] ranks);
    return stimulus.open(group, first, ranks);
  endfunction

  function automatic bit [95:0] read_packet(int group);
    return stimulus.read(group);
  endfunction

  // LANE DRIVER
  function automatic void next_packet(int lane);
    bit [95:0] packet;
    bit have;
    have = 1'b0;
    lane_from_queue[lane] = 1'b0;
    if (stimulus.queued(lane) > 0) begin
      have = stimulus.take(lane, packet);
      lane_from_queue[lane] = have;
    end
    else if (rst_n) begin
      traffic.lane_valid = lane_valid;
      traffic.lane_data = lane_data;
      have = traffic.next(lane, packet);
    end
    if (have) begin
      lane_valid[lane] = 1'b1;
      lane_data[lane] = packet;
    end
  endfunction

  function automatic void accept(int lane);
    if (lane_from_queue[lane]) begin
      taken_index[lane].push_back(model.lane_count[lane]);
      taken_cycle[lane].push_back(cycle);
    end
    if (lane_data[lane][KIND_HI:KIND_LO] == KIND_DATA) begin
      data_transfers++;
      if (first_data_cycle < 0)
        first_data_cycle = cycle;
      last_data_cycle = cycle;
      if (measuring)
        measure_headers++;
    end
    void'(model.packet(lane, lane_data[lane]));
    header_transfers++;
    last_progress = cycle;
    lane_valid[lane] = 1'b0;
  endfunction

  always @(posedge clk) begin
    cycle++;
    model.cycle = cycle;
    sample_ready[0] = hdr0_ready;
    sample_ready[1] = hdr1_ready;

    if (!rst_n) begin
      if (hdr0_ready !== 1'b0 || hdr1_ready !== 1'b0 || cpl_valid !== 1'b0)
        fail("hdr0_ready, hdr1_ready or cpl_valid is high at a clock edge while rst_n is asserted");
      if (!in_reset) begin
        in_reset = 1'b1;
        resets_seen++;
        model.reset();
        traffic.reset_phases();
      end
      since_release = 0;
      ready_after_reset = 1'b0;
      cpl_hold = 1'b0;
    end
    else begin
      in_reset = 1'b0;
      since_release++;

      // Readies after the reset sweep
      if (!ready_after_reset && (hdr0_ready || hdr1_ready)) begin
        ready_after_reset = 1'b1;
        if (since_release < 128)
          fail($sformatf("a ready rose %0d cycles after rst_n was released, before the sweep of 128 cycles", since_release));
      end
      if (!ready_after_reset && since_release == 1000)
        fail("no ready within 1000 cycles after rst_n was released");

      // Completion stream
      if (x_checks && ($isunknown({hdr0_ready, hdr1_ready, cpl_valid}) || (cpl_valid && $isunknown(cpl_data))))
        fail("unknown value on hdr0_ready, hdr1_ready, cpl_valid or cpl_data");
      if (rst_previous && cpl_hold && (cpl_valid !== 1'b1 || cpl_data !== cpl_held_data))
        fail($sformatf("cpl_valid fell or cpl_data changed while cpl_ready was low (held %h)", cpl_held_data));
      if (cpl_valid && cpl_ready) begin
        model.record(cpl_data);
        record_transfers++;
        if (log_releases && cpl_data[KIND_HI:KIND_LO] == RECORD_RELEASE)
          release_log.push_back(int'(cpl_data[GROUP_HI:GROUP_LO]));
        last_record_cycle = cycle;
        last_progress = cycle;
      end
      cpl_hold = cpl_valid && !cpl_ready;
      cpl_held_data = cpl_data;

      // Header lanes
      for (int lane = 0; lane < 2; lane++)
        if (lane_valid[lane] && sample_ready[lane])
          accept(lane);
      if (!hdr0_ready && !hdr1_ready)
        readies_low++;
      else
        readies_low = 0;
      if (readies_low > readies_low_max)
        readies_low_max = readies_low;
    end
    rst_previous = rst_n;

    if (measuring)
      measure_cycles++;
    if (rst_n)
      traffic.tick();
    for (int lane = 0; lane < 2; lane++)
      if (!lane_valid[lane])
        next_packet(lane);
    hdr0_valid <= lane_valid[0];
    hdr0_data <= lane_valid[0] ? lane_data[0] : stimulus.blank();
    hdr1_valid <= lane_valid[1];
    hdr1_data <= lane_valid[1] ? lane_data[1] : stimulus.blank();
    case (cpl_mode)
      CPL_LOW: cpl_ready <= 1'b0;
      CPL_RANDOM: cpl_ready <= random.below(100) < cpl_percent;
      default: cpl_ready <= 1'b1;
    endcase

    // Watchdogs
    if (!lane_valid[0] && !lane_valid[1])
      last_progress = cycle;
    if (cycle - last_progress > 6000)
      timeout("a header transfer (6000 cycles without one)");
    if (cycle > cycle_limit)
      timeout($sformatf("the end of the run (limit %0d cycles)", cycle_limit));
    if (timeout_what != "")
      stop_waiting();
    stop_on_errors();
  end

  // Readies fall in the cycle rst_n asserts
  always @(negedge rst_n)
    if (x_checks) begin
      #0.001;
      if (hdr0_ready !== 1'b0 || hdr1_ready !== 1'b0 || cpl_valid !== 1'b0)
        fail("hdr0_ready, hdr1_ready or cpl_valid still high after rst_n asserted");
    end

  // STEPS FOR DIRECTED TESTS
  task automatic tick(int count = 1);
    repeat (count)
      @(posedge clk);
    #0.01;
  endtask

  function automatic int push(int lane, bit [95:0] packet, int gap = 0);
    return stimulus.push(lane, packet, gap);
  endfunction

  task automatic wait_taken(int lane, int ticket, int limit = 20000);
    int waited;
    waited = 0;
    while (taken_index[lane].size() <= ticket) begin
      tick();
      waited++;
      if (waited > limit)
        timeout($sformatf("lane %0d to take a queued packet", lane));
    end
  endtask

  task automatic wait_lanes(int limit = 20000);
    int waited;
    waited = 0;
    while (stimulus.queued(0) > 0 || stimulus.queued(1) > 0 || (lane_valid[0] && lane_from_queue[0])
           || (lane_valid[1] && lane_from_queue[1])) begin
      tick();
      waited++;
      if (waited > limit)
        timeout("the lanes to take every queued packet");
    end
  endtask

  // Learns that every packet taken so far on the lane has taken effect
  task automatic sync_lane(int lane, int limit = 20000);
    int ticket;
    int index;
    int waited;
    ticket = push(lane, read_packet(window_traffic::SYNC_GROUP));
    wait_taken(lane, ticket, limit);
    index = taken_index[lane][ticket];
    waited = 0;
    while (model.watermark[lane] <= index && !in_reset) begin
      tick();
      waited++;
      if (waited > limit)
        timeout($sformatf("the response to a counter read on lane %0d", lane));
    end
  endtask

  task automatic wait_quiet(int limit = 20000);
    int waited;
    waited = 0;
    wait_lanes(limit);
    while (model.pending_work() != 0) begin
      tick();
      waited++;
      if (waited > limit) begin
        model.finish_check();
        timeout("every expected release record and counter response");
      end
    end
  endtask

  task automatic wait_records(int count, int limit = 2000);
    int waited;
    waited = 0;
    while (record_transfers < count) begin
      tick();
      waited++;
      if (waited > limit)
        timeout($sformatf("completion record %0d", count));
    end
  endtask

  task automatic wait_seen(int group, int count, int limit = 20000);
    int waited;
    waited = 0;
    while (model.seen_offset[group] < count) begin
      tick();
      waited++;
      if (waited > limit)
        timeout($sformatf("release records of group %0d (%0d of %0d seen)", group, model.seen_offset[group], count));
    end
  endtask

  // Opens a group that no generator drives, and waits until the open has taken effect
  task automatic open_window(int lane, int group, bit [15:0] first, bit [63:0] ranks);
    int ticket;
    if (!model.known_done(group, 1 - lane))
      sync_lane(1 - lane);
    void'(push(lane, open_packet(group, first, ranks)));
    ticket = push(lane, read_packet(group));
    wait_taken(lane, ticket);
    while (model.open_pending(group, 1 - lane) && !in_reset)
      tick();
  endtask

  task automatic wait_ready(int limit);
    int waited;
    waited = 0;
    while (!(sample_ready[0] && sample_ready[1] && rst_n)) begin
      tick();
      waited++;
      if (waited > limit)
        timeout("hdr0_ready and hdr1_ready");
    end
  endtask

  // Both readies low with no packet offered means the engine has stopped accepting
  task automatic wait_accept_off(int limit);
    int waited;
    waited = 0;
    while (sample_ready[0] || sample_ready[1]) begin
      tick();
      waited++;
      if (waited > limit)
        timeout("the readies to fall");
    end
  endtask

  // RESETS
  // Reset pulses of exactly the given length, from a phase after an edge
  task automatic pulse_rst(int cycles, real phase_ns);
    @(posedge clk);
    #(phase_ns);
    rst_n = 1'b0;
    #(cycles * period_ns);
    rst_n = 1'b1;
  endtask

  task automatic pulse_trst(int cycles);
    @(negedge tck);
    #(tck_half * (0.05 + random.below(90) / 100.0));
    trst_n = 1'b0;
    #(cycles * 2.0 * tck_half);
    trst_n = 1'b1;
  endtask

  // TAP
  function automatic int tap_next(int state, bit mode);
    case (state)
      TEST_LOGIC_RESET: return mode ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: return mode ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return mode ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: return mode ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return mode ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: return mode ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return mode ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: return mode ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: return mode ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: return mode ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return mode ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: return mode ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return mode ? UPDATE_IR : SHIFT_IR;
      default: return mode ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  endfunction

  // The TAP's reset synchronizer holds it in Test-Logic-Reset for two rising edges after trst_n rises, except in
  // test_mode, and tdo_en is judged from the third
  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      if (tck && trst_low_edges == 1 && x_checks && (tdo !== 1'b0 || tdo_en !== 1'b0))
        fail("tdo or tdo_en not 0 across trst_n");
      if (tck)
        trst_low_edges++;
      else
        trst_low_edges = 0;
      tap_state = TEST_LOGIC_RESET;
      tap_disturbed = 1'b1;
      trst_edges = 0;
      request_value = 1'b0;
    end
    else begin
      if (trst_edges >= 2 && x_checks) begin
        if ($isunknown(tdo_en) || (tdo_en && $isunknown(tdo)))
          fail("unknown value on tdo_en or tdo");
        else if (tdo_en != (tap_state == SHIFT_DR || tap_state == SHIFT_IR))
          fail($sformatf("tdo_en is %0d in TAP state %0d", tdo_en, tap_state));
      end
      if (trst_edges >= 2 || test_mode)
        tap_state = tap_next(tap_state, tms);
      if (tap_state == TEST_LOGIC_RESET)
        request_value = 1'b0;
      trst_edges++;
    end
  end

  // tdo changes on a falling edge, and only in Shift-IR and Shift-DR
  always @(tdo)
    if (trst_n && trst_edges >= 2 && x_checks) begin
      if (tck === 1'b1)
        fail("tdo changed while tck is high");
      else if (tap_state != SHIFT_DR && tap_state != SHIFT_IR)
        fail($sformatf("tdo changed in TAP state %0d", tap_state));
    end

  // One process runs every TAP scan, so that a scan is not copied into each caller
  localparam int SCAN_VECTOR = 0;
  localparam int SCAN_IR = 1;
  localparam int SCAN_DR = 2;

  initial begin
    tap_go = 1'b0;
    forever begin
      int exit_mark;
      int update_mark;
      wait (tap_go);
      exit_mark = -1;
      update_mark = -1;

      // Select-DR, Select-IR, Capture-IR, Shift-IR, four shifts, Update-IR, Run-Test/Idle
      if (tap_kind == SCAN_IR) begin
        tap_length = 10;
        tap_tms = 128'h183;
        tap_tdi = '0;
        tap_tdi[7:4] = tap_code;
      end

      // Select-DR, Capture-DR, Shift-DR, the shifts, Update-DR, Run-Test/Idle
      if (tap_kind == SCAN_DR) begin
        tap_tms = '0;
        tap_tdi = '0;
        tap_tms[0] = 1'b1;
        tap_tms[tap_bits + 2] = 1'b1;
        tap_tms[tap_bits + 3] = 1'b1;
        for (int index = 0; index < tap_bits; index++)
          tap_tdi[index + 3] = tap_data[index];
        tap_length = tap_bits + 5;
        exit_mark = tap_bits + 2;
        update_mark = tap_bits + 3;
      end

      for (int index = 0; index < tap_length; index++) begin
        @(negedge tck);
        tms = tap_tms[index];
        tdi = tap_tdi[index];
        @(posedge tck);
        tap_tdo[index] = tdo;
        if (index == exit_mark)
          -> tap_exit_event;
        if (index == update_mark)
          -> tap_update_event;
      end

      if (tap_kind == SCAN_IR && !tap_disturbed && tap_tdo[7:4] != 4'b0101)
        fail($sformatf("IR capture shifted out %b, expected 0101", tap_tdo[7:4]));
      tap_data = '0;
      if (tap_kind == SCAN_DR)
        for (int index = 0; index < tap_bits; index++)
          tap_data[index] = tap_tdo[index + 3];
      tap_go = 1'b0;
    end
  end

  task automatic tap_vector(int length, bit [127:0] mode, bit [127:0] data, output bit [127:0] captured);
    tap_kind = SCAN_VECTOR;
    tap_length = length;
    tap_tms = mode;
    tap_tdi = data;
    tap_go = 1'b1;
    wait (!tap_go);
    captured = tap_tdo;
  endtask

  task automatic tap_reset_tms();
    bit [127:0] captured;
    tap_vector(6, 128'h1f, '0, captured);
    tap_disturbed = 1'b0;
  endtask

  task automatic tap_ir(bit [3:0] code);
    tap_disturbed = 1'b0;
    tap_kind = SCAN_IR;
    tap_code = code;
    tap_go = 1'b1;
    wait (!tap_go);
  endtask

  task automatic tap_dr(int length, bit [63:0] data, output bit [63:0] captured);
    tap_kind = SCAN_DR;
    tap_bits = length;
    tap_data = data;
    tap_go = 1'b1;
    wait (!tap_go);
    captured = tap_data;
  endtask

  task automatic read_idcode(string where);
    bit [63:0] captured;
    tap_ir(IR_IDCODE);
    tap_dr(32, '0, captured);
    if (!tap_disturbed && captured[31:0] != IDCODE)
      fail($sformatf("%s: IDCODE read %h, expected %h", where, captured[31:0], IDCODE));
  endtask

  // BIST_CTRL capture returns the request as it stands
  task automatic bist_write(bit request);
    bit [63:0] captured;
    tap_ir(IR_BIST_CTRL);
    tap_dr(1, {63'b0, request}, captured);
    if (!tap_disturbed && captured[0] != request_value)
      fail($sformatf("BIST_CTRL captured %0d, the request was %0d", captured[0], request_value));
    if (!tap_disturbed)
      request_value = request;
  endtask

  task automatic bist_read(output bit [40:0] status);
    bit [63:0] captured;
    tap_ir(IR_BIST_STATUS);
    tap_dr(STATUS_BITS, '0, captured);
    status = captured[40:0];
  endtask

  task automatic check_status(string where, bit [40:0] status, bit done, bit aborted, bit failed, int macro, int row,
                              bit [25:0] map);
    string text;
    text = $sformatf("%s: BIST_STATUS done %0d aborted %0d fail %0d macro %0d row %0d map %h", where, status[0],
                     status[1], status[2], status[7:3], status[14:8], status[40:15]);
    $display("%s", text);
    if (status != {map, 7'(row), 5'(macro), failed, aborted, done})
      fail({text, " is not as expected"});
  endtask

  // Background IDCODE reads, checked when no TAP reset cut into them
  task automatic tap_reader();
    while (tap_background) begin
      read_idcode("background read");
      if (tap_disturbed)
        tap_reset_tms();
      else
        tap_background_reads++;
    end
  endtask

  // EVERY GROUP ACROSS A SWEEP
  // Opens every group with a random mask and start, and leaves counts, highest-seen values and bitmaps behind
  task automatic load_every_group();
    sync_lane(1);
    for (int group = 0; group < 64; group++) begin
      bit [63:0] ranks;
      ranks = random.ranks(random.range(2, 6));
      loaded_mask[group] = ranks;
      void'(push(0, open_packet(group, 16'(random.word()), ranks)));
    end
    sync_lane(0);
    for (int group = 0; group < 64; group++)
      for (int rank = 0; rank < 64; rank++)
        if (loaded_mask[group][rank]) begin
          loaded_rank[group] = rank;
          void'(push(model.plan_lane[group][rank], data_packet(group, rank, model.start[group])));
          void'(push(model.plan_lane[group][rank], data_packet(group, rank, model.start[group] + 16'd2)));
        end
    wait_quiet();
    for (int group = 0; group < 64; group++)
      loaded_next[group] = model.highest[group][loaded_rank[group]] + 16'd1;
  endtask

  // After the sweep every group is closed, so the next header of a loaded rank is stale
  task automatic probe_every_group();
    for (int group = 0; group < 64; group++)
      void'(push(model.plan_lane[group][loaded_rank[group]], data_packet(group, loaded_rank[group], loaded_next[group])));
    wait_quiet();
    final_counters();
  endtask

  // EVERY SLOT OF EVERY GROUP REUSED
  // Rank A of each group (the group's number) runs through its whole window and rank B (32 above it) completes the
  // first 24 slots. Starts of 20 mod 32 put those 24 slots and the eight that only rank A has reached on both sides
  // of the half boundary in every bank, so the rows of both halves hold done bits and partial bitmaps when an open
  // or a reset comes behind them.
  bit [15:0] reuse_first[64];

  function automatic bit [63:0] reuse_ranks(int group);
    return (64'd1 << group) | (64'd1 << ((group + 32) % 64));
  endfunction

  task automatic fill_every_window(bit reopen);
    sync_lane(0);
    sync_lane(1);
    for (int group = 0; group < 64; group++) begin
      model.plan_lane[group][group] = group % 2;
      model.plan_lane[group][(group + 32) % 64] = group % 2;
      reuse_first[group] = {11'(random.word()), 5'd20};
      void'(push(0, open_packet(group, reuse_first[group], reuse_ranks(group))));
    end
    sync_lane(0);
    for (int group = 0; group < 64; group++) begin
      for (int offset = 0; offset < 32; offset++)
        void'(push(group % 2, data_packet(group, group, reuse_first[group] + 16'(offset))));
      for (int offset = 0; offset < 24; offset++)
        void'(push(group % 2, data_packet(group, (group + 32) % 64, reuse_first[group] + 16'(offset))));
      if (reopen) begin
        reuse_first[group] = 16'(random.word());
        void'(push(group % 2, open_packet(group, reuse_first[group], reuse_ranks(group))));
      end
    end
  endtask

  // Rank B sends the whole new window first, so a bitmap bit or a done bit left from before completes or releases
  // a slot that rank A has not reached. Rank A then goes one slot per group in turn, with two idle cycles before
  // each header. The completion port releases one slot a cycle, so at that pace it keeps up, and a slot released
  // early leaves about 25 cycles after the header before it, long before rank A's next header of that group.
  task automatic reuse_every_window(bit reopen);
    if (reopen) begin
      sync_lane(1);
      for (int group = 0; group < 64; group++) begin
        reuse_first[group] = 16'(random.word());
        void'(push(0, open_packet(group, reuse_first[group], reuse_ranks(group))));
      end
      sync_lane(0);
    end
    for (int group = 0; group < 64; group++)
      for (int offset = 0; offset < 32; offset++)
        void'(push(group % 2, data_packet(group, (group + 32) % 64, reuse_first[group] + 16'(offset))));
    for (int offset = 0; offset < 32; offset++)
      for (int group = 0; group < 64; group++)
        void'(push(group % 2, data_packet(group, group, reuse_first[group] + 16'(offset)), 2));
    for (int group = 0; group < 64; group++)
      wait_seen(group, 32);
  endtask

  // RUN STEPS
  task automatic final_counters();
    for (int lane = 0; lane < 2; lane++) begin
      sync_lane(1 - lane);
      for (int group = 0; group < 64; group++)
        void'(push(lane, read_packet(group)));
      wait_quiet();
    end
  endtask

  task automatic finish_run();
    traffic.kind = window_traffic::NONE;
    cpl_mode = CPL_HIGH;
    wait_quiet();
    final_counters();
    wait_quiet();
    model.finish_check();
    model.report();
    $display("ports: headers %0d data headers %0d records %0d resets %0d", header_transfers, data_transfers,
             record_transfers, resets_seen);
    $display("FIGURE cycles %0d", cycle);
    if (model.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d mismatches in run %s", model.errors, test_name);
    $finish(0);
  endtask

  // RANDOM TRAFFIC TEST
  task automatic test_random();
    cycle_limit = 40000;
    traffic.random_plan();
    traffic.random_settings();
    stimulus.junk_fields = 1'b1;
    cpl_mode = CPL_RANDOM;
    cpl_percent = 75;
    traffic.kind = window_traffic::RANDOM;
    traffic.reset_phases();
    tick(12000);
    finish_run();
  endtask

  // SECOND PICKS IN A FILLING BUFFER
  // Fillers of eight groups, all for bitmap macro head_macro of one bank and one word per group, arrive at two
  // headers a cycle. Headers for second_macro of seven more groups arrive between them and are picked from
  // buffer positions 1 to 7. Every filler slot is then completed, so a header that is lost or doubled leaves a
  // release missing. A second header also sent to another pipe either moves its own done bit or, where the slot
  // index merges back into its own, clears a word that rank C has filled ahead. Rank B therefore runs up to
  // offset reach, past every word that a wrong pipe of this pair of macros can reach.
  function automatic int filler_rank(int index, int count);
    return 8 * (count / 4) + 4 * (index % 2) + count % 4;
  endfunction

  // B0 of the filling bank, one step of the fill per cycle from an empty buffer. The head issues, and with it
  // the oldest of entries 1 to 7 that targets the other macro or the head's word. Two fillers of one group
  // share a word, so B0 merges them once they lie within seven entries, and the buffer stops deepening after
  // a few steps. That is why the position of a second depends on every step before it.
  function automatic void second_positions(int filler_index[2][$], int second_at[7], output int position[7]);
    int entry[$];                      // filler index, or 8 + second
    int step;
    step = 0;
    position = '{default: 0};
    while (step < filler_index[0].size() || entry.size() > 0) begin
      if (entry.size() > 0) begin
        for (int i = 1; i < entry.size() && i < 8; i++)
          if ((entry[i] >= 8) != (entry[0] >= 8) || entry[i] == entry[0]) begin
            if (entry[i] >= 8)
              position[entry[i] - 8] = i;
            entry.delete(i);
            break;
          end
        void'(entry.pop_front());
      end
      if (step < filler_index[0].size()) begin
        for (int lane = 0; lane < 2; lane++)
          if (filler_index[lane][step] >= 0)
            entry.push_back(filler_index[lane][step]);
          else
            for (int pick = 0; pick < 7; pick++)
              if (second_at[pick] == step)
                entry.push_back(8 + pick);
        step++;
      end
    end
  endfunction

  task automatic second_picks(int bank, int head_macro, int second_macro, int reach);
    int second_at[7];
    int filler_index[2][$];
    int filler_use[2][$];
    int uses[8];
    bit [15:0] filler_start[8];
    bit [15:0] second_start[7];
    int position[7];
    bit [7:0] positions_seen;
    string planned;
    int fill_ticket[2][$];
    int first_cycle;
    int last_second;
    bit late_step;
    // Steps of the seven seconds, chosen with the model below, which must place them at positions 1 to 7 once
    // each. They lie in the first 13 steps, before the bank's credits run short, and the run checks that the
    // ports took those steps two a cycle, as the model assumes.
    second_at = '{0, 2, 4, 6, 9, 11, 12};
    last_second = 0;
    foreach (second_at[pick])
      if (second_at[pick] > last_second)
        last_second = second_at[pick];
    for (int index = 0; index < 8; index++)
      uses[index] = 0;
    for (int step = 0; step < 48; step++)
      for (int lane = 0; lane < 2; lane++) begin
        int index;
        index = lane == 1 && step inside {second_at} ? -1 : 2 * (step % 4) + lane;
        filler_index[lane].push_back(index);
        filler_use[lane].push_back(index < 0 ? 0 : uses[index]);
        if (index >= 0)
          uses[index]++;
      end

    // Planned positions
    second_positions(filler_index, second_at, position);
    positions_seen = '0;
    planned = "";
    foreach (position[pick]) begin
      positions_seen[position[pick]] = 1'b1;
      planned = $sformatf("%s %0d", planned, position[pick]);
    end
    if (positions_seen != 8'hFE)
      fail($sformatf("second picks: the fill model places the seconds at positions%s, not at each of 1 to 7",
                     planned));

    // Fillers are groups 48 to 55 on lane index % 2 with a closing rank held back. Seconds are groups 56 to 62,
    // with rank B on lane 1 and rank C, which runs ahead, on lane index % 2.
    sync_lane(1);
    for (int index = 0; index < 8; index++) begin
      bit [63:0] ranks;
      ranks = 64'd1 << filler_rank(index, 31);
      for (int count = 0; count < uses[index]; count++)
        ranks[filler_rank(index, count)] = 1'b1;
      for (int rank = 0; rank < 64; rank++)
        if (ranks[rank])
          model.plan_lane[48 + index][rank] = index % 2;
      filler_start[index] = {11'(random.word()), 1'b0, 2'(head_macro), 2'(bank)};
      void'(push(0, open_packet(48 + index, filler_start[index], ranks)));
    end
    for (int index = 0; index < 7; index++) begin
      model.plan_lane[56 + index][8 * index + 5] = 1;
      model.plan_lane[56 + index][8 * index + 4 * (index % 2) + 2] = index % 2;
      second_start[index] = {11'(random.word()), 1'b0, 2'(second_macro), 2'(bank)};
      void'(push(0, open_packet(56 + index, second_start[index],
                                (64'd1 << (8 * index + 5)) | (64'd1 << (8 * index + 4 * (index % 2) + 2)))));
    end
    sync_lane(0);
    for (int offset = 0; offset <= reach; offset++)
      for (int index = 0; index < 7; index++)
        void'(push(index % 2, data_packet(56 + index, 8 * index + 4 * (index % 2) + 2,
                                          second_start[index] + 16'(offset))));
    wait_quiet();
    tick(20);

    // Filling
    for (int step = 0; step < 48; step++)
      for (int lane = 0; lane < 2; lane++) begin
        int index;
        index = filler_index[lane][step];
        if (index < 0) begin
          for (int pick = 0; pick < 7; pick++)
            if (second_at[pick] == step)
              fill_ticket[1].push_back(push(1, data_packet(56 + pick, 8 * pick + 5, second_start[pick])));
        end
        else
          fill_ticket[lane].push_back(push(lane, data_packet(48 + index, filler_rank(index, filler_use[lane][step]),
                                                             filler_start[index])));
      end

    // Completion of every slot
    for (int index = 0; index < 8; index++)
      void'(push(index % 2, data_packet(48 + index, filler_rank(index, 31), filler_start[index])));
    for (int offset = 1; offset <= reach; offset++)
      for (int index = 0; index < 7; index++)
        void'(push(1, data_packet(56 + index, 8 * index + 5, second_start[index] + 16'(offset))));
    for (int index = 0; index < 8; index++)
      wait_seen(48 + index, 1, 1000);
    for (int index = 0; index < 7; index++)
      wait_seen(56 + index, reach + 1, 1000);

    // Fill timing at the ports
    // A lane that stalls at H1 drops its ready one cycle later, so two steps past the last second are checked.
    first_cycle = taken_cycle[0][fill_ticket[0][0]];
    for (int step = 0; step <= last_second + 2; step++)
      for (int lane = 0; lane < 2; lane++)
        if (taken_cycle[lane][fill_ticket[lane][step]] != first_cycle + step && !late_step) begin
          late_step = 1'b1;
          fail($sformatf("second picks in bank %0d: fill step %0d taken on lane %0d in cycle %0d, not %0d", bank,
                         step, lane, taken_cycle[lane][fill_ticket[lane][step]], first_cycle + step));
        end
  endtask

  // ONE SLOT OF EVERY GROUP AT ONCE
  // Every group completes the same slot index of one bank within a few cycles, so the advance unit holds most
  // groups pending while it releases the others. A release that also clears the done bit of a pending group leaves
  // that group's slot unreleased. Rank A of each group is sent ahead, and the closing ranks B come two a cycle.
  task automatic same_slot_every_group();
    bit [15:0] first[64];
    bit [4:0] slot;
    slot = 5'(random.word());
    sync_lane(1);
    for (int group = 0; group < 64; group++) begin
      model.plan_lane[group][group] = 0;
      model.plan_lane[group][(group + 32) % 64] = group % 2;
      first[group] = {11'(random.word()), slot};
      void'(push(0, open_packet(group, first[group], (64'd1 << group) | (64'd1 << ((group + 32) % 64)))));
    end
    sync_lane(0);
    for (int offset = 0; offset < 4; offset++) begin
      for (int group = 0; group < 64; group++)
        void'(push(0, data_packet(group, group, first[group] + 16'(offset))));
      wait_quiet();
      for (int group = 0; group < 64; group++)
        void'(push(group % 2, data_packet(group, (group + 32) % 64, first[group] + 16'(offset))));
      for (int group = 0; group < 64; group++)
        wait_seen(group, offset + 1, 2000);
    end
  endtask

  // LOCKSTEP TEST
  task automatic test_lockstep();
    real rate;
    bit [4:0] slot;
    cycle_limit = 30000;
    for (int group = 0; group < 64; group++)
      for (int rank = 0; rank < 64; rank++)
        model.plan_lane[group][rank] = rank / 32;
    // Starts agree modulo 32, so that one offset falls in one bank and bitmap macro for every group
    slot = 5'(random.word());
    for (int group = 0; group < 16; group++)
      void'(push(0, open_packet(group, {11'(random.word()), slot}, '1)));

    // Single-rank groups for the slots that complete behind a busy bank, starting in that bank
    for (int trial = 0; trial < 32; trial++) begin
      bit [1:0] bank;
      bank = 2'(slot + 5'(trial < 16 ? 12 : 13));
      void'(push(0, open_packet(16 + trial, {14'(random.word()), bank}, 64'd1 << trial)));
    end
    sync_lane(0);
    traffic.start_lockstep(16, 8, 1'b0);
    first_data_cycle = -1;
    data_transfers = 0;
    traffic.kind = window_traffic::LOCKSTEP;
    while (!(traffic.lockstep_done[0] && traffic.lockstep_done[1] && !lane_valid[0] && !lane_valid[1]))
      tick();
    rate = real'(data_transfers) / real'(last_data_cycle - first_data_cycle + 1);
    $display("lockstep: %0d headers in cycles %0d to %0d", data_transfers, first_data_cycle, last_data_cycle);
    $display("FIGURE lockstep_headers_per_cycle %0.3f", rate);

    // Same sequence across groups, which fills a bank's header buffer
    wait_quiet();
    first_data_cycle = -1;
    data_transfers = 0;
    traffic.start_lockstep(16, 4, 1'b1);
    while (!(traffic.lockstep_done[0] && traffic.lockstep_done[1] && !lane_valid[0] && !lane_valid[1]))
      tick();
    $display("lockstep across groups: %0d headers in cycles %0d to %0d", data_transfers, first_data_cycle,
             last_data_cycle);

    // A sequence stuck behind one bank's full buffer while the next three complete in the other banks
    wait_quiet();
    for (int trial = 0; trial < 32; trial++) begin
      int group;
      int first_rank;
      int second_rank;
      group = 16 + trial;
      first_rank = trial % 16;
      second_rank = 32 + (trial % 16 + 1) % 32;
      for (int lockstep = 0; lockstep < 16; lockstep++) begin
        void'(push(0, data_packet(lockstep, first_rank, model.highest[lockstep][first_rank] + 16'd1)));
        void'(push(1, data_packet(lockstep, second_rank, model.highest[lockstep][second_rank] + 16'd1)));
      end
      for (int offset = 0; offset < 4; offset++)
        void'(push(0, data_packet(group, trial, model.start[group] + 16'(offset))));
      wait_seen(group, 4);
    end

    // Second picks from every buffer position in every bank. A wrong pipe 0 behind macro 1 hits offset 28, and
    // every other wrong pipe of the two pairs moves the done bit.
    wait_quiet();
    for (int bank = 0; bank < 4; bank++) begin
      second_picks(bank, 3, 1, 28);
      second_picks(bank, 0, 2, 0);
    end
    wait_quiet();
    same_slot_every_group();
    finish_run();
  endtask

  // REPEAT AND RESEND TEST
  task automatic test_repeats();
    int group;
    bit [15:0] first;
    cycle_limit = 30000;
    group = 1;

    // Latency of an idle engine from the transfer to the record
    begin
      int ticket;
      ticket = push(0, read_packet(30));
      wait_quiet();
      $display("counter read answered %0d cycles after its transfer", last_record_cycle - taken_cycle[0][ticket]);
      if (last_record_cycle - taken_cycle[0][ticket] != 7)
        fail("an idle engine must answer a counter read 7 cycles after its transfer");
      model.plan_lane[31][0] = 0;
      open_window(0, 31, 16'h0200, 64'h1);
      wait_quiet();
      ticket = push(0, data_packet(31, 0, 16'h0200));
      wait_quiet();
      $display("slot released %0d cycles after the transfer of its last header", last_record_cycle - taken_cycle[0][ticket]);
      if (last_record_cycle - taken_cycle[0][ticket] != 22)
        fail("an idle engine must release a slot at its base 22 cycles after the transfer of its last header");
    end

    // Read, open and read back to back on an idle engine. The open writes once H2 to H4 have stayed empty for
    // DRAIN_WAIT cycles behind the first read, so the two responses leave 12 cycles apart.
    begin
      int records;
      int first_response;
      records = record_transfers;
      void'(push(0, read_packet(29)));
      void'(push(0, open_packet(29, 16'h0040, 64'h1)));
      void'(push(0, read_packet(29)));
      wait_records(records + 1);
      first_response = last_record_cycle;
      wait_records(records + 2);
      $display("responses around an open %0d cycles apart", last_record_cycle - first_response);
      if (last_record_cycle - first_response != 12)
        fail("a read, an open and a read on an idle engine must answer 12 cycles apart");
      wait_quiet();
    end

    // Steady clash on one pointer macro. The turn passes at every clash, so each lane takes a packet at least
    // every other cycle.
    begin
      int rank;
      int tickets[2][$];
      rank = random.below(24);
      model.plan_lane[28][rank] = 0;
      model.plan_lane[28][rank + 8] = 1;
      open_window(0, 28, 16'h0100, (64'd1 << rank) | (64'd1 << (rank + 8)));
      for (int offset = 0; offset < 24; offset++)
        for (int lane = 0; lane < 2; lane++)
          tickets[lane].push_back(push(lane, data_packet(28, rank + 8 * lane, 16'h0100 + 16'(offset))));
      wait_lanes();
      for (int lane = 0; lane < 2; lane++)
        for (int index = 1; index < 24; index++) begin
          int waited;
          waited = taken_cycle[lane][tickets[lane][index]] - taken_cycle[lane][tickets[lane][index - 1]];
          if (waited > 2)
            fail($sformatf("lane %0d waited %0d cycles for packet %0d of a steady clash", lane, waited, index));
        end
      wait_seen(28, 24);
    end

    // One rank, and ranks sharing its pointer row, at spacings of 1 to 4 cycles
    for (int spacing = 1; spacing <= 4; spacing++)
      for (int lane = 0; lane < 2; lane++) begin
        int rank;
        int partner;
        int neighbour;
        rank = random.below(64);
        partner = rank ^ 8;
        neighbour = rank ^ 16;
        model.plan_lane[group][rank] = lane;
        model.plan_lane[group][partner] = lane;
        model.plan_lane[group][neighbour] = lane;
        first = 16'(random.word());
        open_window(lane, group, first, (64'd1 << rank) | (64'd1 << partner) | (64'd1 << neighbour));
        void'(push(lane, data_packet(group, rank, first)));
        void'(push(lane, data_packet(group, rank, first + 1), spacing - 1));
        void'(push(lane, data_packet(group, rank, first + 2), spacing - 1));
        void'(push(lane, data_packet(group, rank, first + 2), spacing - 1));
        void'(push(lane, data_packet(group, rank, first + 1), spacing - 1));
        void'(push(lane, data_packet(group, rank, first + 4), spacing - 1));
        void'(push(lane, data_packet(group, rank, first + 3), spacing - 1));
        void'(push(lane, data_packet(group, rank, first + 4), spacing - 1));
        for (int offset = 0; offset < 5; offset++) begin
          void'(push(lane, data_packet(group, partner, first + 16'(offset)), spacing - 1));
          void'(push(lane, data_packet(group, neighbour, first + 16'(offset)), spacing - 1));
        end
        void'(push(lane, data_packet(group, partner, first + 4), spacing - 1));
        void'(push(lane, data_packet(group, neighbour, first + 6), spacing - 1));
        void'(push(lane, data_packet(group, neighbour, first + 5), spacing - 1));
        wait_seen(group, 5);
        group++;
      end

    // One bitmap row from both lanes and from one lane, 0 to 4 cycles apart
    for (int spacing = 0; spacing <= 4; spacing++) begin
      int rank_a;
      int rank_b;
      int rank_c;
      rank_a = 2 * random.below(32);
      rank_b = rank_a + 1;
      rank_c = (rank_a + 10) % 64;
      model.plan_lane[group][rank_a] = 0;
      model.plan_lane[group][rank_b] = 1;
      model.plan_lane[group][rank_c] = 0;
      first = 16'(random.word());
      open_window(0, group, first, (64'd1 << rank_a) | (64'd1 << rank_b) | (64'd1 << rank_c));
      for (int offset = 0; offset < 8; offset++) begin
        void'(push(0, data_packet(group, rank_a, first + 16'(offset)), offset == 0 || spacing == 0 ? 0 : spacing - 1));
        void'(push(0, data_packet(group, rank_c, first + 16'(offset)), spacing == 0 ? 0 : spacing - 1));
        void'(push(1, data_packet(group, rank_b, first + 16'(offset)), spacing));
      end
      wait_lanes();
      wait_seen(group, 8);
      group++;
    end

    // Lost header, with later sequences dropped until it is resent
    for (int lane = 0; lane < 2; lane++) begin
      int rank_a;
      int rank_b;
      rank_a = random.below(64);
      rank_b = (rank_a + 3) % 64;
      model.plan_lane[group][rank_a] = lane;
      model.plan_lane[group][rank_b] = lane;
      first = 16'(random.word());
      open_window(lane, group, first, (64'd1 << rank_a) | (64'd1 << rank_b));
      void'(push(lane, data_packet(group, rank_a, first)));
      void'(push(lane, data_packet(group, rank_a, first + 2)));
      void'(push(lane, data_packet(group, rank_a, first + 3)));
      for (int offset = 0; offset < 4; offset++)
        void'(push(lane, data_packet(group, rank_b, first + 16'(offset))));
      void'(push(lane, data_packet(group, rank_a, first + 1)));
      void'(push(lane, data_packet(group, rank_a, first + 2), 2));
      void'(push(lane, data_packet(group, rank_a, first + 3)));
      wait_seen(group, 4);
      group++;
    end

    // A rank moved to the other lane overtakes its predecessor, which is dropped and resent
    begin
      int rank_a;
      int rank_b;
      rank_a = random.below(32);
      rank_b = rank_a + 32;
      model.plan_lane[group][rank_a] = 0;
      model.plan_lane[group][rank_b] = 0;
      first = 16'(random.word());
      open_window(0, group, first, (64'd1 << rank_a) | (64'd1 << rank_b));
      void'(push(0, data_packet(group, rank_a, first)));
      sync_lane(0);
      model.set_plan(group, rank_a, 1);
      void'(push(1, data_packet(group, rank_a, first + 2)));
      sync_lane(1);
      model.set_plan(group, rank_a, 0);
      void'(push(0, data_packet(group, rank_a, first + 1)));
      void'(push(0, data_packet(group, rank_a, first + 2)));
      for (int offset = 0; offset < 3; offset++)
        void'(push(0, data_packet(group, rank_b, first + 16'(offset))));
      wait_seen(group, 3);
      group++;
    end
    finish_run();
  endtask

  // BANK FILLED TO ITS CREDITS
  // Both lanes send accepted headers of 48 groups, all for one bank and one bitmap macro and each for a word of its
  // own, so B0 pairs none of them and the bank issues one a cycle while the lanes bring two. Lane 0 takes pointer
  // macros 0 to 3 and lane 1 macros 4 to 7, so the only cause for H1 to hold is the bank's credits. A ready must
  // therefore fall during the burst, and not before BANK_DEPTH headers have been taken, since that many always find
  // a credit. A closing rank then completes every slot. With cut, rst_n asserts instead right after the ready falls,
  // while the bank's buffer is at its deepest, and the headers still queued are stale after the sweep. With
  // closing_first, the second rank of every word is sent ahead at a pace that fills nothing, so each header of the
  // burst completes its word with its own mask, and a mask bit that changes on the way through the buffer leaves
  // that slot unreleased.
  int fill_taken;

  task automatic fill_bank(int bank, int macro, bit cut = 1'b0, bit closing_first = 1'b0);
    int groups[48];
    int ranks[48];
    bit [15:0] firsts[48];
    int count;
    int transfers;
    int accepted;
    int expected;
    int dropped;
    int taken;
    int waited;
    count = 0;
    for (int group = 0; group < 63 && count < 48; group++)
      if (!(group inside {20, 21}))
        groups[count++] = group;

    // Opens
    sync_lane(1);
    for (int index = 0; index < 48; index++) begin
      int lane;
      lane = index % 2;
      ranks[index] = 4 * lane + (index / 2) % 4 + 8 * ((index / 8) % 4);
      model.plan_lane[groups[index]][ranks[index]] = lane;
      model.plan_lane[groups[index]][ranks[index] + 32] = lane;
      firsts[index] = {11'(random.word()), 1'(random.below(2)), 2'(macro), 2'(bank)};
      void'(push(0, open_packet(groups[index], firsts[index], (64'd1 << ranks[index]) | (64'd1 << (ranks[index] + 32)))));
    end
    sync_lane(0);
    if (closing_first)
      for (int index = 0; index < 48; index++)
        void'(push(index % 2, data_packet(groups[index], ranks[index] + 32, firsts[index]), 3));
    wait_quiet();
    tick(20);

    // Burst
    transfers = data_transfers;
    accepted = model.count_accepted;
    dropped = model.count_stale + model.count_oow;
    for (int index = 0; index < 48; index++)
      void'(push(index % 2, data_packet(groups[index], ranks[index], firsts[index])));
    taken = -1;
    waited = 0;
    while (taken < 0 && waited < 200) begin
      tick();
      waited++;
      if (!sample_ready[0] || !sample_ready[1])
        taken = data_transfers - transfers;
    end
    $display("bank %0d macro %0d: %0d headers taken before a ready fell", bank, macro, taken);
    if (taken < 0)
      fail($sformatf("no ready fell while both lanes filled bank %0d", bank));
    else if (taken < BANK_DEPTH)
      fail($sformatf("a ready fell after %0d headers for bank %0d, fewer than its %0d credits", taken, bank, BANK_DEPTH));
    fill_taken = taken;
    if (cut) begin
      pulse_rst(8, random.below(1000) * period_ns / 1000.0);
      wait_ready(1000);
      return;
    end
    wait_lanes();

    // Completion
    if (!closing_first)
      for (int index = 0; index < 48; index++)
        void'(push(index % 2, data_packet(groups[index], ranks[index] + 32, firsts[index])));
    for (int index = 0; index < 48; index++)
      wait_seen(groups[index], 1, 2000);
    expected = closing_first ? 48 : 96;
    if (model.count_accepted - accepted != expected || model.count_stale + model.count_oow != dropped)
      fail($sformatf("bank %0d fill: %0d of %0d headers accepted, %0d dropped", bank, model.count_accepted - accepted,
                     expected, model.count_stale + model.count_oow - dropped));
  endtask

  // DROP BURST TEST
  task automatic test_drops();
    int group;
    int other_group;
    bit [15:0] first;
    int bank;
    cycle_limit = 30000;
    group = 20;
    other_group = 21;
    for (int rank = 0; rank < 64; rank++) begin
      model.plan_lane[group][rank] = rank % 2;
      model.plan_lane[other_group][rank] = rank % 2;
    end
    first = 16'(random.word());
    open_window(0, group, first, 64'h3c);
    for (int offset = 0; offset < 4; offset++)
      for (int rank = 2; rank < 6; rank++)
        void'(push(rank % 2, data_packet(group, rank, first + 16'(offset))));
    wait_seen(group, 4);

    // Stale on lane 0 and out-of-window on lane 1, all to the bank of first + 1
    bank = (first + 1) % 4;
    for (int burst = 0; burst < 2; burst++) begin
      for (int index = 0; index < 48; index++) begin
        case (index % 3)
          0: void'(push(0, data_packet(group, 2, first + 1 - 16'(4 * (index % 8)))));
          1: void'(push(0, data_packet(group, 6, first + 1 + 16'(4 * index))));
          default: void'(push(0, data_packet(group, 4, first + 1 + 16'h8000 + 16'(4 * index))));
        endcase
        void'(push(1, data_packet(group, 3, first + 5 + 16'(4 * index))));
      end
      wait_lanes();
      sync_lane(0);
      sync_lane(1);
      void'(push(0, read_packet(group)));
      wait_quiet();
    end

    // The bank still takes headers, and opens still drain
    open_window(1, other_group, 16'(random.word()), 64'h3);
    for (int offset = 4; offset < 24; offset++)
      for (int rank = 2; rank < 6; rank++)
        void'(push(rank % 2, data_packet(group, rank, first + 16'(offset))));
    wait_seen(group, 24);
    for (int offset = 0; offset < 6; offset++)
      for (int rank = 0; rank < 2; rank++)
        void'(push(rank, data_packet(other_group, rank, model.start[other_group] + 16'(offset))));
    wait_seen(other_group, 6);
    sync_lane(0);
    first = 16'(random.word());
    open_window(1, group, first, 64'hc);
    for (int offset = 0; offset < 4; offset++)
      for (int rank = 2; rank < 4; rank++)
        void'(push(rank % 2, data_packet(group, rank, first + 16'(offset))));
    wait_seen(group, 4);

    // Both lanes drop into one bank at once
    bank = first % 4;
    for (int index = 0; index < 40; index++) begin
      void'(push(0, data_packet(group, 2, first - 16'(4 * index))));
      void'(push(1, data_packet(group, 3, first + 16'd8 + 16'(4 * index))));
    end
    wait_lanes();
    for (int offset = 4; offset < 8; offset++)
      for (int rank = 2; rank < 4; rank++)
        void'(push(rank % 2, data_packet(group, rank, first + 16'(offset))));
    wait_seen(group, 8);

    // Accepted headers up to the credits of one bank
    fill_bank(random.below(4), random.below(4));
    fill_bank(random.below(4), random.below(4));

    // Closing headers through the last buffer entry of every bank
    for (int bank = 0; bank < 4; bank++)
      fill_bank(bank, random.below(4), 1'b0, 1'b1);
    finish_run();
  endtask

  // OPEN TEST
  task automatic test_open();
    cycle_limit = 60000;
    traffic.random_plan();
    traffic.random_settings();
    traffic.active_high = 31;
    traffic.weight_stale = 4;
    traffic.weight_skip = 3;
    traffic.weight_read = 3;
    traffic.weight_foreign = 0;
    traffic.open_permille = 10;
    for (int group = 40; group < 48; group++)
      traffic.excluded[group] = 1'b1;
    cpl_mode = CPL_HIGH;
    traffic.kind = window_traffic::RANDOM;
    traffic.reset_phases();
    tick(1000);

    // Open right behind the header that completes a slot
    for (int trial = 0; trial < 8; trial++) begin
      int group;
      int lane;
      int rank_a;
      int rank_b;
      bit [15:0] first;
      bit [15:0] next;
      group = 40 + trial % 4;
      lane = trial % 2;
      rank_a = random.below(64);
      rank_b = (rank_a + 1 + random.below(63)) % 64;
      model.plan_lane[group][rank_a] = lane;
      model.plan_lane[group][rank_b] = lane;
      first = 16'(random.word());
      open_window(lane, group, first, (64'd1 << rank_a) | (64'd1 << rank_b));
      case (trial % 4)
        0: next = first + 3;
        1: next = first + 2;
        2: next = first;
        default: next = first + 2 + 16'd32;
      endcase
      for (int offset = 0; offset < 3; offset++) begin
        void'(push(lane, data_packet(group, rank_a, first + 16'(offset))));
        void'(push(lane, data_packet(group, rank_b, first + 16'(offset))));
      end
      void'(push(lane, open_packet(group, next, (64'd1 << rank_a) | (64'd1 << rank_b))));
      void'(push(lane, read_packet(group)));
      void'(push(lane, data_packet(group, rank_a, next)));
      void'(push(lane, data_packet(group, rank_a, next + 1)));
      wait_lanes();
      tick(200);
      void'(push(lane, data_packet(group, rank_b, next)));
      void'(push(lane, data_packet(group, rank_b, next + 1)));
      wait_seen(group, 2);
    end

    // Open while release records of the old window wait behind cpl_ready low, other traffic held back
    for (int lane = 0; lane < 2; lane++) begin
      int group;
      int rank_a;
      int rank_b;
      bit [15:0] first;
      int ticket;
      group = 44 + lane;
      rank_a = random.below(64);
      rank_b = (rank_a + 5) % 64;
      model.plan_lane[group][rank_a] = lane;
      model.plan_lane[group][rank_b] = lane;
      first = 16'(random.word());
      open_window(lane, group, first, (64'd1 << rank_a) | (64'd1 << rank_b));
      traffic.kind = window_traffic::NONE;
      wait_quiet();
      cpl_mode = CPL_LOW;
      for (int offset = 0; offset < 6; offset++) begin
        void'(push(lane, data_packet(group, rank_a, first + 16'(offset))));
        void'(push(lane, data_packet(group, rank_b, first + 16'(offset))));
      end
      ticket = push(lane, open_packet(group, first + 16'd2, 64'd1 << rank_a));
      void'(push(lane, read_packet(group)));
      void'(push(lane, data_packet(group, rank_a, first + 16'd2)));
      void'(push(lane, data_packet(group, rank_a, first + 16'd3)));
      wait_taken(lane, ticket);
      $display("open of group %0d taken at cycle %0d with %0d old records released", group, cycle,
               model.seen_offset[group]);
      tick(300);
      cpl_mode = CPL_RANDOM;
      cpl_percent = 60;
      wait_lanes();
      wait_seen(group, 2);
      cpl_mode = CPL_HIGH;
      traffic.kind = window_traffic::RANDOM;
      tick(500);
    end
    tick(2000);

    // Every group opened again right behind the header that completes its 24th slot, then every slot reused
    traffic.kind = window_traffic::NONE;
    wait_quiet();
    fill_every_window(1'b1);
    reuse_every_window(1'b0);
    finish_run();
  endtask

  // COUNTER READ TEST
  task automatic test_counters();
    cycle_limit = 30000;
    for (int group = 0; group < 64; group++)
      for (int rank = 0; rank < 64; rank++)
        model.plan_lane[group][rank] = group % 2;
    stimulus.junk_fields = 1'b1;
    for (int group = 0; group < 16; group++)
      void'(push(group % 2, open_packet(group, 16'(random.word()), random.ranks(random.range(1, 6)))));
    sync_lane(0);
    sync_lane(1);
    traffic.kind = window_traffic::COUNTERS;
    for (int stretch = 0; stretch < 6; stretch++) begin
      cpl_mode = CPL_LOW;
      tick(150 + random.below(150));
      cpl_mode = CPL_HIGH;
      tick(20 + random.below(60));
    end
    cpl_mode = CPL_RANDOM;
    cpl_percent = 50;
    tick(1500);
    cpl_percent = 15;
    tick(1500);

    // Counts of 2047, every bit up to bit 10, in one group and read on both lanes at the end of the run
    traffic.kind = window_traffic::NONE;
    cpl_mode = CPL_HIGH;
    wait_quiet();
    for (int rank = 0; rank < 64; rank++)
      model.plan_lane[62][rank] = rank == 0 ? 0 : 1;
    open_window(0, 62, 16'h1234, 64'h1);
    for (int index = 0; index < 2047; index++) begin
      void'(push(0, data_packet(62, 0, 16'h1235 + 16'(index % 30))));
      void'(push(1, data_packet(62, 1 + index % 63, 16'(index))));
    end
    finish_run();
  endtask

  // SEQUENCE EDGE TEST
  // Each group stays on one lane, so that its base cannot move unseen
  task automatic test_edges();
    bit [15:0] firsts[64];
    cycle_limit = 40000;

    // Every slot of every group twice over, with ranks equal to group and group + 32 on one lane. In the first lap
    // the second rank follows the first back to back, so that one advance loop counts several slots.
    for (int group = 0; group < 64; group++) begin
      model.plan_lane[group][group] = group % 2;
      model.plan_lane[group][(group + 32) % 64] = group % 2;
      firsts[group] = 16'(random.word());
      void'(push(0, open_packet(group, firsts[group], (64'd1 << group) | (64'd1 << ((group + 32) % 64)))));
    end
    sync_lane(0);
    for (int group = 0; group < 64; group++)
      for (int rank = group; rank < group + 64; rank += 32)
        for (int offset = 0; offset < 30; offset++)
          void'(push(group % 2, data_packet(group, rank % 64, firsts[group] + 16'(offset))));
    for (int group = 0; group < 64; group++)
      wait_seen(group, 30);

    // Second lap with the second rank paced at a header per group every 200 cycles, longer than the advance loop
    // takes to release with every group busy, so that a done bit that outlived its release frees a slot visibly early
    for (int group = 0; group < 64; group++)
      for (int offset = 30; offset < 62; offset++)
        void'(push(group % 2, data_packet(group, group, firsts[group] + 16'(offset))));
    for (int offset = 30; offset < 62; offset++)
      for (int group = 0; group < 64; group++)
        void'(push(group % 2, data_packet(group, (group + 32) % 64, firsts[group] + 16'(offset)), group < 2 ? 170 : 0));
    for (int group = 0; group < 64; group++)
      wait_seen(group, 62);
    for (int group = 0; group < 64; group++)
      for (int rank = group; rank < group + 64; rank += 32)
        for (int offset = 62; offset < 70; offset++)
          void'(push(group % 2, data_packet(group, rank % 64, firsts[group] + 16'(offset))));
    for (int group = 0; group < 64; group++)
      wait_seen(group, 70);

    // Round-robin order of the A0 pick. With cpl_ready low, groups 40 to 51 complete one at a time until the
    // release queue and the port are full, and the other 52 groups then complete while A0 can pick none. Once
    // cpl_ready is high again, A0 takes the pending groups upward from its last pick and wraps at 63, so every
    // release record is of the group after that of the record before.
    cpl_mode = CPL_LOW;
    release_log.delete();
    log_releases = 1'b1;
    for (int step = 0; step < 64; step++) begin
      int group;
      group = (40 + step) % 64;
      for (int rank = group; rank < group + 64; rank += 32)
        void'(push(group % 2, data_packet(group, rank % 64, firsts[group] + 16'd70)));
      if (step < 12) begin
        wait_lanes();
        tick(20);
      end
    end
    wait_lanes();
    tick(40);
    cpl_mode = CPL_HIGH;
    for (int group = 0; group < 64; group++)
      wait_seen(group, 71);
    log_releases = 1'b0;
    if (release_log.size() != 64)
      fail($sformatf("%0d release records in the round-robin step, expected 64", release_log.size()));
    for (int index = 1; index < release_log.size(); index++)
      if (release_log[index] != (release_log[index - 1] + 1) % 64)
        fail($sformatf("release of group %0d after group %0d breaks the round-robin order", release_log[index],
                       release_log[index - 1]));

    // One drop of each kind per group
    for (int group = 0; group < 64; group++) begin
      void'(push(group % 2, data_packet(group, group, firsts[group] + 16'd69)));
      void'(push(group % 2, data_packet(group, group, firsts[group] + 16'd72)));
    end
    wait_quiet();
    for (int lane = 0; lane < 2; lane++) begin
      int group;
      int rank_a;
      int rank_b;
      int outsider;
      bit [15:0] first;
      bit [15:0] high;
      group = 10 + lane;
      rank_a = 5 + lane;
      rank_b = 12 + lane;
      outsider = 7 + lane;
      model.plan_lane[group][rank_a] = lane;
      model.plan_lane[group][rank_b] = lane;
      model.plan_lane[group][outsider] = lane;
      first = lane == 0 ? 16'hfff0 : 16'hffe1;
      open_window(lane, group, first, (64'd1 << rank_a) | (64'd1 << rank_b));

      // Base - 1, base to base + 31, then base + 32 while rank_b holds the base
      void'(push(lane, data_packet(group, rank_a, first - 16'd1)));
      for (int offset = 0; offset < 32; offset++)
        void'(push(lane, data_packet(group, rank_a, first + 16'(offset))));
      void'(push(lane, data_packet(group, rank_a, first + 16'd32)));
      void'(push(lane, data_packet(group, rank_a, first + 16'd33)));
      void'(push(lane, data_packet(group, rank_b, first)));
      wait_seen(group, 1);

      // Base + 31 once the base has moved
      void'(push(lane, data_packet(group, rank_a, first + 16'd32)));
      for (int offset = 1; offset <= 32; offset++)
        void'(push(lane, data_packet(group, rank_b, first + 16'(offset))));
      wait_seen(group, 33);

      // Distance edges around the highest sequence
      high = first + 16'd32;
      void'(push(lane, data_packet(group, rank_a, high + 16'h8000)));
      void'(push(lane, data_packet(group, rank_a, high + 16'h7fff)));
      void'(push(lane, data_packet(group, rank_a, high)));
      void'(push(lane, data_packet(group, rank_a, high - 16'd1)));
      void'(push(lane, data_packet(group, rank_a, high + 16'd1)));
      void'(push(lane, data_packet(group, outsider, high + 16'd1)));
      void'(push(lane, data_packet(group, rank_b, high + 16'd1)));
      wait_seen(group, 34);
      void'(push(lane, read_packet(group)));
      wait_quiet();

      // Starts at 0 and at 0xffff
      open_window(lane, group, 16'h0000, 64'd1 << rank_a);
      void'(push(lane, data_packet(group, rank_a, 16'hffff)));
      void'(push(lane, data_packet(group, rank_a, 16'h0000)));
      void'(push(lane, data_packet(group, rank_a, 16'h0001)));
      wait_seen(group, 2);
      open_window(lane, group, 16'hffff, 64'd1 << rank_a);
      void'(push(lane, data_packet(group, rank_a, 16'hfffe)));
      void'(push(lane, data_packet(group, rank_a, 16'hffff)));
      void'(push(lane, data_packet(group, rank_a, 16'h0000)));
      void'(push(lane, data_packet(group, rank_a, 16'h0002)));
      void'(push(lane, read_packet(group)));
      wait_seen(group, 2);

      // Base + 32 across the wrap with the base held
      open_window(lane, group, 16'hffe8, (64'd1 << rank_a) | (64'd1 << rank_b));
      for (int offset = 0; offset < 33; offset++)
        void'(push(lane, data_packet(group, rank_a, 16'hffe8 + 16'(offset))));
      for (int offset = 0; offset < 32; offset++)
        void'(push(lane, data_packet(group, rank_b, 16'hffe8 + 16'(offset))));
      wait_seen(group, 32);
      void'(push(lane, data_packet(group, rank_a, 16'h0008)));
      void'(push(lane, data_packet(group, rank_b, 16'h0008)));
      wait_seen(group, 33);
    end
    finish_run();
  endtask

  // Header and read presented at an edge, with rst_n asserted at a phase before the next edge
  task automatic reset_phase(real phase_ns);
    int group;
    group = 5;
    void'(push(0, data_packet(group, 0, 16'h0)));
    void'(push(1, read_packet(group)));
    pulse_rst(8, phase_ns);
    wait_ready(1000);
    wait_quiet();
  endtask

  // RESET TEST
  task automatic test_resets();
    cycle_limit = 60000;
    traffic.random_plan();
    traffic.random_settings();
    traffic.active_high = 15;
    for (int rank = 0; rank < 64; rank++)
      model.plan_lane[5][rank] = rank % 2;
    // The reset sweep closes every group
    load_every_group();
    pulse_rst(8, 0.5 * period_ns);
    wait_ready(1000);
    probe_every_group();

    cpl_mode = CPL_RANDOM;
    cpl_percent = 80;
    traffic.kind = window_traffic::RANDOM;
    traffic.reset_phases();
    tap_background = 1'b1;
    fork
      tap_reader();
    join_none
    tick(800);

    // Each reset alone, then both together, from random points in the traffic
    for (int trial = 0; trial < 9; trial++) begin
      int kind;
      kind = trial % 3;
      tick(300 + random.below(600));
      $display("reset trial %0d (%s) at cycle %0d", trial, kind == 0 ? "rst_n" : kind == 1 ? "trst_n" : "both", cycle);
      case (kind)
        0: pulse_rst(8, random.below(1000) * period_ns / 1000.0);
        1: pulse_trst(2);
        default:
          fork
            pulse_rst(8, random.below(1000) * period_ns / 1000.0);
            begin
              #(random.below(20) * period_ns);
              pulse_trst(2);
            end
          join
      endcase
      wait_ready(1000);
      tick(400);
    end
    tap_background = 1'b0;
    traffic.kind = window_traffic::NONE;
    wait_quiet();
    if (tap_background_reads < 5)
      fail($sformatf("only %0d background IDCODE reads finished", tap_background_reads));

    // rst_n asserted at eight phases of a header transfer
    for (int step = 0; step < 8; step++) begin
      $display("rst_n at phase %0d/8 of a header transfer, cycle %0d", step, cycle);
      reset_phase((step + 0.5) * period_ns / 8.0);
    end

    // rst_n asserted at phases of a completion transfer held by cpl_ready, then with cpl_ready low throughout
    for (int step = 0; step < 6; step++) begin
      int group;
      group = 6;
      for (int rank = 0; rank < 64; rank++)
        model.plan_lane[group][rank] = 0;
      open_window(0, group, 16'h0100, 64'h1);
      cpl_mode = CPL_LOW;
      void'(push(0, data_packet(group, 0, 16'h0100)));
      void'(push(0, data_packet(group, 0, 16'h0101)));
      tick(60);
      if (!cpl_valid)
        $display("note: no record waiting at the completion port for phase %0d", step);
      if (step < 4) begin
        cpl_mode = CPL_HIGH;
        pulse_rst(8, (2 * step + 1) * period_ns / 8.0);
        wait_ready(1000);
      end
      else begin
        pulse_rst(8, 0.5 * period_ns);
        wait_ready(1000);
        cpl_mode = CPL_HIGH;
      end
      wait_quiet();
    end

    // rst_n while every bank holds done bits of both halves behind cpl_ready low, partial bitmaps and busy header
    // buffers. After 2,400 of the 3,584 data headers most groups have done bits on both sides of the half boundary.
    // The headers still queued are stale once the sweep has closed every group. Then every slot is reused.
    begin
      int transfers;
      transfers = data_transfers;
      fill_every_window(1'b0);
      cpl_mode = CPL_LOW;
      while (data_transfers - transfers < 2400)
        tick();
      $display("rst_n with done bits held, cycle %0d", cycle);
      pulse_rst(8, random.below(1000) * period_ns / 1000.0);
      cpl_mode = CPL_HIGH;
      wait_ready(1000);
      reuse_every_window(1'b1);
    end

    // rst_n while one bank's buffer is at its deepest. The same fill after the sweep must take exactly as many
    // headers before a ready falls as it did before the reset.
    begin
      int bank;
      int macro;
      int first_taken;
      bank = random.below(4);
      macro = random.below(4);
      fill_bank(bank, macro);
      first_taken = fill_taken;
      fill_bank(bank, macro, 1'b1);
      fill_bank(bank, macro);
      if (fill_taken != first_taken)
        fail($sformatf("bank %0d took %0d headers before a ready fell after rst_n, %0d before it", bank, fill_taken,
                       first_taken));
    end

    for (int rank = 0; rank < 64; rank++)
      model.plan_lane[6][rank] = random.below(2);
    traffic.kind = window_traffic::RANDOM;
    traffic.reset_phases();
    tick(1500);
    finish_run();
  endtask

  // FAULTS FOR THE FINAL READS OF MARCH C-
  // Engine 0 tests the pointer macros, 1 the mask copies and 2 to 5 the bitmap macros of banks 0 to 3. The fault
  // is on the engine's last row from after the last read of element 4, which ends at row 0, until the run is
  // over, so only the final up(r0) sees it. An engine that takes its result before that read has come back
  // reports no failure. Counted from the cycle the readies fall, a 128-row engine reads its last row in element 4
  // about 520 cycles later and in element 5 about 775 cycles later, a 64-row engine about 260 and 390 cycles later.
  task automatic final_read_fault(int engine);
    macro_fault_pkg::fault_instance = engine == 0 ? "u_pointer_store." : engine == 1 ? "u_mask_store." :
                                      $sformatf("u_bank%0d.", engine - 2);
    macro_fault_pkg::fault_row = engine == 1 ? 63 : 127;
    macro_fault_pkg::fault_bit = random.below(64);
    macro_fault_pkg::fault_value = 1'b1;
    tick(engine == 1 ? 330 : 650);
    macro_fault_pkg::fault_enable = 1'b1;
    tick(engine == 1 ? 100 : 200);
    macro_fault_pkg::fault_enable = 1'b0;
  endtask

  task automatic check_final_read(string where, bit [40:0] status, int engine);
    case (engine)
      0: check_status(where, status, 1, 0, 1, 0, 127, 26'hff);
      1: check_status(where, status, 1, 0, 1, MACRO_MASK0, 63, 26'd3 << MACRO_MASK0);
      default: check_status(where, status, 1, 0, 1, MACRO_BITMAP0 + 4 * (engine - 2), 127,
                            26'hf << (MACRO_BITMAP0 + 4 * (engine - 2)));
    endcase
  endtask

  // CROSSING RESET TEST
  task automatic test_crossings();
    bit [40:0] status;
    bit [40:0] previous;
    int duration;
    int start_cycle;
    cycle_limit = 80000;
    tck_half = 2.5;
    tap_reset_tms();

    // Reference run, which also gives the length of a run. Each finished run carries a fault that only the final
    // read of one engine sees.
    bist_write(1'b1);
    wait_accept_off(200);
    fork
      final_read_fault(0);
    join_none
    model.close_all();
    start_cycle = cycle;
    wait_ready(5000);
    duration = cycle - start_cycle;
    $display("BIST run with its sweep took %0d cycles", duration);
    bist_read(status);
    check_final_read("reference run", status, 0);
    bist_write(1'b0);
    tick(20);

    // rst_n in each clk cycle of the request crossing
    for (int offset = 0; offset < 12; offset++) begin
      bit pulse_done;
      pulse_done = 1'b0;
      fork
        begin
          @(tap_update_event);
          repeat (offset)
            @(posedge clk);
          #(0.4 * period_ns);
          rst_n = 1'b0;
          #(8 * period_ns);
          rst_n = 1'b1;
          pulse_done = 1'b1;
        end
      join_none
      bist_write(1'b1);
      while (!pulse_done)
        tick();
      wait_ready(5000);
      bist_read(status);
      check_status($sformatf("rst_n %0d cycles after the request update", offset), status, 1, 1, 0, 0, 0, '0);
      bist_write(1'b0);
      tick(20);
    end

    // trst_n around the request update
    // Before the update no run starts, and well after it a run starts and aborts. In between either is legal.
    bist_write(1'b1);
    wait_accept_off(200);
    fork
      final_read_fault(1);
    join_none
    model.close_all();
    wait_ready(5000);
    bist_write(1'b0);
    bist_read(previous);
    check_final_read("second reference run", previous, 1);
    for (int offset = -1; offset <= 3; offset++) begin
      bit fell;
      int waited;
      fork
        begin
          @(tap_exit_event);
          #((offset + 1) * 2.0 * tck_half + 0.5 * tck_half);
          trst_n = 1'b0;
          #(2 * 2.0 * tck_half);
          trst_n = 1'b1;
        end
      join_none
      bist_write(1'b1);
      tick(40);
      fell = 1'b0;
      waited = 0;
      while (waited < 300 && !fell) begin
        tick();
        waited++;
        fell = !sample_ready[0] && !sample_ready[1];
      end
      if (fell) begin
        model.close_all();
        wait_ready(5000);
      end
      tap_reset_tms();
      bist_read(status);
      if (offset < 0 && fell)
        fail("a BIST run started although trst_n cut the request before its update");
      if (offset >= 2 && !fell)
        fail($sformatf("no BIST run although the request stood %0d tck cycles before trst_n", offset));
      if (fell)
        check_status($sformatf("trst_n %0d tck cycles after the request update", offset), status, 1, 1, 0, 0, 0, '0);
      else
        check_status($sformatf("trst_n %0d tck cycles after the request update, no run", offset), status,
                     previous[0], previous[1], previous[2], previous[7:3], previous[14:8], previous[40:15]);
      previous = status;
      tick(20);
    end

    // trst_n in each tck cycle of the done crossing, after which the finished run stands
    for (int offset = 0; offset < 4; offset++) begin
      bist_write(1'b1);
      wait_accept_off(200);
      fork
        final_read_fault(2 + offset);
      join_none
      model.close_all();
      wait_ready(5000);
      repeat (offset)
        @(posedge tck);
      pulse_trst(2);
      tap_reset_tms();
      bist_read(status);
      check_final_read($sformatf("trst_n %0d tck cycles after done", offset), status, 2 + offset);
    end

    // rst_n around done with the request still high, reported aborted
    for (int offset = -2; offset <= 3; offset++) begin
      bist_write(1'b1);
      wait_accept_off(200);
      model.close_all();
      tick(duration + offset - 1);
      pulse_rst(8, 0.6 * period_ns);
      wait_ready(5000);
      bist_read(status);
      check_status($sformatf("rst_n %0d cycles from done", offset), status, 1, 1, 0, 0, 0, '0);
      readies_low_max = 0;
      tick(300);
      if (readies_low_max > 0)
        fail("a BIST run started again while the request stayed high after rst_n");
      bist_write(1'b0);
      tick(20);
    end

    // Traffic after the crossings
    tck_half = 10.0;
    traffic.random_plan();
    traffic.random_settings();
    traffic.kind = window_traffic::RANDOM;
    traffic.reset_phases();
    tick(1500);
    finish_run();
  endtask

  // TAP TEST
  task automatic test_tap();
    bit [63:0] captured;
    bit [63:0] pattern;
    bit [40:0] status;
    bit [127:0] result;
    bit [31:0] word;
    cycle_limit = 40000;
    traffic.random_plan();
    traffic.random_settings();
    traffic.active_high = 7;
    traffic.kind = window_traffic::RANDOM;
    traffic.reset_phases();

    // IDCODE from trst_n, then by TMS alone from the middle of a scan
    pulse_trst(2);
    tap_vector(3, 128'h3, '0, result);
    tap_disturbed = 1'b0;
    tap_dr(32, '0, captured);
    if (captured[31:0] != IDCODE)
      fail($sformatf("IDCODE after trst_n read %h", captured[31:0]));
    tap_ir(IR_BYPASS);
    tap_vector(4, 128'h1, 128'h8, result);
    tap_reset_tms();
    tap_dr(32, '0, captured);
    if (captured[31:0] != IDCODE)
      fail($sformatf("IDCODE after a TMS reset read %h", captured[31:0]));

    // IDCODE register shifts TDI through after its 32 bits
    pattern = random.word();
    tap_ir(IR_IDCODE);
    tap_dr(64, {32'h0, pattern[31:0]}, captured);
    if (captured != {pattern[31:0], IDCODE})
      fail($sformatf("IDCODE scan of 64 bits read %h", captured));

    // BYPASS delay for its code and for unused codes
    for (int index = 0; index < 5; index++) begin
      bit [3:0] code;
      code = index == 0 ? IR_BYPASS : index == 1 ? 4'h0 : index == 2 ? 4'h3 : index == 3 ? 4'h7 : 4'he;
      pattern = random.word();
      tap_ir(code);
      tap_dr(33, {31'b0, pattern[32:0]}, captured);
      if (captured[32:0] != {pattern[31:0], 1'b0})
        fail($sformatf("BYPASS with IR %h read %h for %h", code, captured[32:0], pattern[32:0]));
    end

    // IDCODE scan paused after ten shifts
    tap_ir(IR_IDCODE);
    tap_vector(41, (128'd1 << 0) | (128'd1 << 12) | (128'd1 << 15) | (128'd1 << 38) | (128'd1 << 39), '0, result);
    word = {result[38:17], result[12:3]};
    if (word != IDCODE)
      fail($sformatf("IDCODE scan with a pause read %h", word));

    // IR shifts its capture out ahead of the new code
    tap_vector(14, 128'h1803, {116'b0, IR_IDCODE, 4'hf, 4'h0}, result);
    if (result[11:4] != 8'hf5)
      fail($sformatf("IR scan of 8 bits read %h, expected f5", result[11:4]));
    tap_dr(32, '0, captured);
    if (captured[31:0] != IDCODE)
      fail($sformatf("IDCODE after an IR scan of 8 bits read %h", captured[31:0]));

    // In test_mode both reset pins drive their domains directly, so the TAP leaves Test-Logic-Reset at the first edge
    test_mode = 1'b1;
    pulse_trst(2);
    tap_vector(1, '0, '0, result);
    tap_disturbed = 1'b0;
    tap_dr(32, '0, captured);
    if (captured[31:0] != IDCODE)
      fail($sformatf("IDCODE after trst_n in test_mode read %h", captured[31:0]));
    pulse_rst(8, 0.3 * period_ns);
    wait_ready(1000);
    test_mode = 1'b0;
    tick(100);

    // BIST registers before any run
    tap_ir(IR_BIST_CTRL);
    tap_dr(1, '0, captured);
    if (captured[0] != 1'b0)
      fail("BIST_CTRL captured 1 before any request");
    bist_read(status);
    check_status("before any run", status, 0, 0, 0, 0, 0, '0);
    read_idcode("final read");
    finish_run();
  endtask

  // BIST run with a fault in one macro, or none. With later_row, the fault moves there switch_cycles after the
  // readies fall, once element 1 has read row and before element 2 reads later_row, so row stays the first
  // failing row although later_row fails more often.
  task automatic bist_fault_run(string where, string target, int macro, int row, bit [25:0] map, int later_row = -1,
                                int switch_cycles = 0, int traffic_cycles = 600);
    bit [40:0] status;
    macro_fault_pkg::fault_enable = target != "";
    macro_fault_pkg::fault_instance = target;
    macro_fault_pkg::fault_row = row;
    macro_fault_pkg::fault_bit = random.below(64);
    macro_fault_pkg::fault_value = later_row >= 0 ? 1'b1 : 1'(random.below(2));
    traffic.kind = window_traffic::NONE;
    wait_quiet();
    bist_write(1'b1);
    wait_accept_off(1000);
    if (later_row >= 0)
      fork
        begin
          tick(switch_cycles);
          macro_fault_pkg::fault_row = later_row;
        end
      join_none
    model.close_all();
    wait_ready(5000);
    macro_fault_pkg::fault_enable = 1'b0;
    bist_read(status);
    if (target == "")
      check_status(where, status, 1, 0, 0, 0, 0, '0);
    else
      check_status(where, status, 1, 0, 1, macro, row, map);
    bist_write(1'b0);
    traffic.kind = window_traffic::RANDOM;
    traffic.reset_phases();
    tick(traffic_cycles);
  endtask

  // BIST TEST
  task automatic test_bist();
    bit [40:0] status;
    bit [63:0] word;
    cycle_limit = 150000;
    traffic.random_plan();
    traffic.random_settings();
    traffic.active_high = 15;
    cpl_mode = CPL_RANDOM;
    cpl_percent = 85;
    traffic.kind = window_traffic::RANDOM;
    traffic.reset_phases();
    tap_reset_tms();
    tick(1500);

    // Clean run, whose sweep closes every group
    traffic.kind = window_traffic::NONE;
    wait_quiet();
    load_every_group();
    bist_write(1'b1);
    wait_accept_off(1000);
    model.close_all();
    wait_ready(5000);
    bist_read(status);
    check_status("clean run", status, 1, 0, 0, 0, 0, '0);
    bist_write(1'b0);
    probe_every_group();
    traffic.kind = window_traffic::RANDOM;
    traffic.reset_phases();

    // One failing row in a pointer, a mask and a bitmap macro, then another row later in the run
    bist_fault_run("pointer macro 5 row 77, then row 10", "u_pointer_store.u_regfile5.", 5, 77, 26'd1 << 5, 10, 300);
    bist_fault_run("mask macro 9 row 40, then row 2", "u_mask_store.u_regfile1.", MACRO_MASK1, 40,
                   26'd1 << MACRO_MASK1, 2, 150);
    bist_fault_run("bitmap macro 2 of bank 2 row 100, then row 20", "u_bank2.u_pipe2.", MACRO_BITMAP0 + 4 * 2 + 2, 100,
                   26'd1 << (MACRO_BITMAP0 + 4 * 2 + 2), 20, 300);

    // The same for the lowest and highest bitmap macro of a bank, each engine keeping a first row per macro. The
    // TAP runs at 5 ns here only to keep the run short.
    tck_half = 2.5;
    bist_fault_run("bitmap macro 0 of bank 1 row 90, then row 15", "u_bank1.u_pipe0.", MACRO_BITMAP0 + 4 * 1 + 0, 90,
                   26'd1 << (MACRO_BITMAP0 + 4 * 1 + 0), 15, 300, 100);
    bist_fault_run("bitmap macro 3 of bank 3 row 70, then row 40", "u_bank3.u_pipe3.", MACRO_BITMAP0 + 4 * 3 + 3, 70,
                   26'd1 << (MACRO_BITMAP0 + 4 * 3 + 3), 40, 300, 100);
    tck_half = 10.0;

    // First and last rows of every macro, the mask copies having 64 rows
    bist_fault_run("every macro row 0", "u_macro", 0, 0, '1);
    bist_fault_run("every macro row 63", "u_macro", 0, 63, '1);
    bist_fault_run("every 128-row macro row 127", "u_macro", 0, 127, ~((26'd1 << MACRO_MASK0) | (26'd1 << MACRO_MASK1)));

    // trst_n alone in mid-BIST aborts the run, and a header waits for the first cycle after
    traffic.kind = window_traffic::NONE;
    wait_quiet();
    bist_write(1'b1);
    wait_accept_off(1000);
    model.close_all();
    for (int rank = 0; rank < 64; rank++)
      model.plan_lane[3][rank] = 0;
    void'(push(0, open_packet(3, 16'h4000, 64'h1)));
    void'(push(0, data_packet(3, 0, 16'h4000)));
    void'(push(1, read_packet(4)));
    tick(300);
    pulse_trst(2);
    wait_ready(5000);
    tap_reset_tms();
    tap_dr(32, '0, word);
    if (word[31:0] != IDCODE)
      fail($sformatf("IDCODE after trst_n in mid-BIST read %h", word[31:0]));
    bist_read(status);
    check_status("trst_n in mid-BIST", status, 1, 1, 0, 0, 0, '0);
    wait_seen(3, 1);

    // rst_n alone in mid-BIST cancels the run, reported aborted while the request stays high
    traffic.kind = window_traffic::RANDOM;
    traffic.reset_phases();
    tick(500);
    traffic.kind = window_traffic::NONE;
    wait_quiet();
    bist_write(1'b1);
    wait_accept_off(1000);
    model.close_all();
    void'(push(0, read_packet(3)));
    void'(push(1, read_packet(4)));
    tick(300);
    pulse_rst(8, 0.37 * period_ns);
    wait_ready(5000);
    bist_read(status);
    check_status("rst_n in mid-BIST", status, 1, 1, 0, 0, 0, '0);
    traffic.kind = window_traffic::RANDOM;
    traffic.reset_phases();
    readies_low_max = 0;
    tick(1500);
    if (readies_low_max > 300)
      fail("readies low after rst_n in mid-BIST although the request was not seen low");
    bist_read(status);
    check_status("request still high", status, 1, 1, 0, 0, 0, '0);

    // A new run only once the request has been seen low
    bist_write(1'b0);
    tick(200);
    bist_fault_run("run after the request was seen low", "", 0, 0, '0);
    finish_run();
  endtask

  // WORKLOAD TEST
  task automatic test_workload();
    real rate;
    real start_ns;
    cycle_limit = 40000;
    traffic.random_plan();
    for (int group = 0; group < 64; group++) begin
      bit [63:0] ranks;
      ranks = random.ranks(random.range(8, 64));
      void'(push(0, open_packet(group, 16'(random.word()), ranks)));
      for (int rank = 0; rank < 64; rank++)
        if (ranks[rank]) begin
          traffic.candidate_group[model.plan_lane[group][rank]].push_back(group);
          traffic.candidate_rank[model.plan_lane[group][rank]].push_back(rank);
        end
    end
    sync_lane(0);
    cpl_mode = CPL_HIGH;
    traffic.kind = window_traffic::WORKLOAD;
    tick(1500);
    measure_cycles = 0;
    measure_headers = 0;
    start_ns = $realtime;
    measuring = 1'b1;
    tick(10000);
    measuring = 1'b0;
    rate = real'(measure_headers) / real'(measure_cycles);
    $display("workload: %0d headers in %0d cycles", measure_headers, measure_cycles);
    $display("FIGURE workload_start_ns %0.1f", start_ns);
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    $display("FIGURE headers_per_cycle %0.3f", rate);
    finish_run();
  endtask

  // RUN
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random = new(seed);
    stimulus = new(random);
    model = new();
    traffic = new(model, random, stimulus);
    cycle = 0;
    started = 1'b0;
    timeout_what = "";
    cycle_limit = 100000;
    traffic.kind = window_traffic::NONE;
    cpl_mode = CPL_HIGH;
    cpl_percent = 100;
    for (int lane = 0; lane < 2; lane++) begin
      lane_valid[lane] = 1'b0;
      lane_data[lane] = '0;
      lane_from_queue[lane] = 1'b0;
      sample_ready[lane] = 1'b0;
    end
    in_reset = 1'b0;
    rst_previous = 1'b0;
    since_release = 0;
    ready_after_reset = 1'b0;
    resets_seen = 0;
    cpl_hold = 1'b0;
    cpl_held_data = '0;
    last_record_cycle = 0;
    last_progress = 0;
    header_transfers = 0;
    data_transfers = 0;
    record_transfers = 0;
    x_checks = 1'b0;
    measuring = 1'b0;
    measure_cycles = 0;
    measure_headers = 0;
    first_data_cycle = -1;
    last_data_cycle = -1;
    readies_low = 0;
    readies_low_max = 0;
    log_releases = 1'b0;
    tap_state = TEST_LOGIC_RESET;
    tap_disturbed = 1'b0;
    trst_edges = 0;
    trst_low_edges = 0;
    request_value = 1'b0;
    tap_background = 1'b0;
    tap_background_reads = 0;
    macro_fault_pkg::fault_enable = 1'b0;

    // Both resets from time 0
    rst_n = 1'b0;
    trst_n = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    hdr0_valid = 1'b0;
    hdr0_data = '0;
    hdr1_valid = 1'b0;
    hdr1_data = '0;
    cpl_ready = 1'b1;
    $display("run %s seed %0d clk period %0.3f ns", test_name, seed, period_ns);
    #(2.5 * 2.0 * tck_half);
    trst_n = 1'b1;
    tick(10);
    #(0.3 * period_ns);
    rst_n = 1'b1;
    wait_ready(1000);
    x_checks = 1'b1;
    tap_reset_tms();

    if (!(test_name inside {"random", "lockstep", "repeats", "drops", "open", "counters", "edges", "resets", "crossings", "tap", "bist", "workload"})) begin
      $display("BENCH FAIL: unknown test %s", test_name);
      $finish(0);
    end
    started = 1'b1;
  end

  // Each test is a process of its own, which keeps every compiled routine small
  initial begin
    wait (started);
    if (test_name == "random")
      test_random();
  end

  initial begin
    wait (started);
    if (test_name == "lockstep")
      test_lockstep();
  end

  initial begin
    wait (started);
    if (test_name == "repeats")
      test_repeats();
  end

  initial begin
    wait (started);
    if (test_name == "drops")
      test_drops();
  end

  initial begin
    wait (started);
    if (test_name == "open")
      test_open();
  end

  initial begin
    wait (started);
    if (test_name == "counters")
      test_counters();
  end

  initial begin
    wait (started);
    if (test_name == "edges")
      test_edges();
  end

  initial begin
    wait (started);
    if (test_name == "resets")
      test_resets();
  end

  initial begin
    wait (started);
    if (test_name == "crossings")
      test_crossings();
  end

  initial begin
    wait (started);
    if (test_name == "tap")
      test_tap();
  end

  initial begin
    wait (started);
    if (test_name == "bist")
      test_bist();
  end

  initial begin
    wait (started);
    if (test_name == "workload")
      test_workload();
  end

endmodule
