module window_bank_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import window_pkg::*;

  // RUN SETTINGS
  string test_name;
  real period_ns;
  int cycle;
  int errors;

  // PORTS
  logic clk;
  logic rst_n;
  logic lane0_valid;
  logic lane1_valid;
  logic [GROUP_BITS-1:0] lane0_group;
  logic [GROUP_BITS-1:0] lane1_group;
  logic [2:0] lane0_slot;
  logic [2:0] lane1_slot;
  logic [RANK_BITS-1:0] lane0_rank;
  logic [RANK_BITS-1:0] lane1_rank;
  logic [RANKS-1:0] lane0_mask;
  logic [RANKS-1:0] lane1_mask;
  wire [1:0] credit_return;
  wire [1:0] event_valid;
  wire [GROUP_BITS-1:0] event0_group;
  wire [GROUP_BITS-1:0] event1_group;
  logic adv_valid;
  logic [GROUP_BITS-1:0] adv_group;
  wire done_valid;
  wire [BANK_SLOTS-1:0] done_vector;
  logic release_valid;
  logic [GROUP_BITS-1:0] release_group;
  logic [BANK_SLOTS-1:0] release_slots;
  logic clear_valid;
  logic [GROUP_BITS-1:0] clear_group;
  logic clear_half;
  logic bist_start;
  logic bist_abort;
  wire bist_done;
  wire bist_fail;
  wire [1:0] bist_fail_macro;
  wire [6:0] bist_fail_row;
  wire [3:0] bist_fail_map;
  logic scan_en;
  logic [3:0] scan_in;
  wire [3:0] scan_out;

  window_bank dut (
    .clk(clk),
    .rst_n(rst_n),
    .lane0_valid(lane0_valid),
    .lane1_valid(lane1_valid),
    .lane0_group(lane0_group),
    .lane1_group(lane1_group),
    .lane0_slot(lane0_slot),
    .lane1_slot(lane1_slot),
    .lane0_rank(lane0_rank),
    .lane1_rank(lane1_rank),
    .lane0_mask(lane0_mask),
    .lane1_mask(lane1_mask),
    .credit_return(credit_return),
    .event_valid(event_valid),
    .event0_group(event0_group),
    .event1_group(event1_group),
    .adv_valid(adv_valid),
    .adv_group(adv_group),
    .done_valid(done_valid),
    .done_vector(done_vector),
    .release_valid(release_valid),
    .release_group(release_group),
    .release_slots(release_slots),
    .clear_valid(clear_valid),
    .clear_group(clear_group),
    .clear_half(clear_half),
    .bist_start(bist_start),
    .bist_abort(bist_abort),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .bist_fail_macro(bist_fail_macro),
    .bist_fail_row(bist_fail_row),
    .bist_fail_map(bist_fail_map),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // REFERENCE
  bit [RANKS-1:0] bitmap[GROUPS][BANK_SLOTS];
  bit [RANKS-1:0] group_mask[GROUPS];
  bit [BANK_SLOTS-1:0] done[GROUPS];
  int events_expected[GROUPS];
  int events_seen[GROUPS];

  // HEADER QUEUE AND CREDITS
  typedef struct {
    int group;
    int slot;
    int rank;
  } header_t;

  header_t queue[$];
  int sent;
  int returned;
  int in_use_max;
  int full_cycles;
  bit next_lane;

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL: cycle %0d: %s", cycle, text);
  endfunction

  // CLOCK
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    forever
      #(period_ns / 2.0) clk = ~clk;
  end

  // A header accepted by the top sets its rank's bit, and a word that meets its mask completes and is cleared
  function automatic void apply(header_t header);
    bitmap[header.group][header.slot][header.rank] = 1'b1;
    if ((bitmap[header.group][header.slot] & group_mask[header.group]) == group_mask[header.group]) begin
      bitmap[header.group][header.slot] = '0;
      if (done[header.group][header.slot])
        fail($sformatf("slot %0d of group %0d completes again before its release", header.slot, header.group));
      done[header.group][header.slot] = 1'b1;
      events_expected[header.group]++;
    end
  endfunction

  // PIN MONITOR
  always @(posedge clk) begin
    cycle++;
    if (rst_n) begin
      for (int e = 0; e < 2; e++)
        if (event_valid[e]) begin
          int group;
          group = int'(e == 0 ? event0_group : event1_group);
          events_seen[group]++;
          if (events_seen[group] > events_expected[group])
            fail($sformatf("done event %0d of group %0d, only %0d slots completed", events_seen[group], group,
                           events_expected[group]));
        end
      returned += $countones(credit_return);
      if (returned > sent)
        fail($sformatf("%0d credits returned for %0d headers", returned, sent));
    end
    if (cycle > 20000) begin
      fail("watchdog: run longer than 20000 cycles");
      $display("BENCH FAIL: run %s stopped", test_name);
      $finish(0);
    end
  end

  // HEADER DRIVER
  // Headers are driven at the falling edge, so a credit that returns in a cycle is spent in that same cycle. The
  // driver keeps the rule at the bank pins of the Interface document: at most BANK_DEPTH + 2 headers outstanding,
  // counted from the cycle in which a header is at the pins until credit_return shows its issue. A fill then brings
  // the buffer to all BANK_DEPTH entries, with one header in the input registers and one issued by B0.
  localparam int OUTSTANDING = BANK_DEPTH + 2;

  function automatic void drive(int lane, header_t header);
    if (lane == 0) begin
      lane0_valid = 1'b1;
      lane0_group = GROUP_BITS'(header.group);
      lane0_slot = 3'(header.slot);
      lane0_rank = RANK_BITS'(header.rank);
      lane0_mask = group_mask[header.group];
    end
    else begin
      lane1_valid = 1'b1;
      lane1_group = GROUP_BITS'(header.group);
      lane1_slot = 3'(header.slot);
      lane1_rank = RANK_BITS'(header.rank);
      lane1_mask = group_mask[header.group];
    end
    apply(header);
  endfunction

  always @(negedge clk) begin
    int free;
    int count;
    int in_use;
    lane0_valid = 1'b0;
    lane1_valid = 1'b0;
    if (rst_n) begin
      free = OUTSTANDING - (sent - returned - $countones(credit_return));
      count = queue.size() < free ? queue.size() : free;
      if (count > 2)
        count = 2;
      if (count == 2) begin
        drive(0, queue.pop_front());
        drive(1, queue.pop_front());
      end
      else if (count == 1) begin
        drive(int'(next_lane), queue.pop_front());
        next_lane = !next_lane;
      end
      sent += count;
      in_use = sent - returned - $countones(credit_return);
      if (in_use > in_use_max)
        in_use_max = in_use;
      if (in_use == OUTSTANDING)
        full_cycles++;
    end
  end

  // STEPS
  task automatic tick(int count = 1);
    repeat (count)
      @(posedge clk);
    #(period_ns / 4.0);
  endtask

  task automatic wait_idle();
    int waited;
    waited = 0;
    while (queue.size() > 0 || sent != returned) begin
      tick();
      waited++;
      if (waited > 2000) begin
        fail($sformatf("%0d headers queued and %0d credits not returned", queue.size(), sent - returned));
        return;
      end
    end
    tick(12);
  endtask

  // Each group's done vector must hold exactly its completed slots. The read is released at once, so the next
  // read of the group finds those bits cleared.
  task automatic read_done(int group);
    @(negedge clk);
    adv_valid = 1'b1;
    adv_group = GROUP_BITS'(group);
    @(negedge clk);
    adv_valid = 1'b0;
    if (done_valid)
      fail("done_valid one cycle after the read");
    @(negedge clk);
    if (!done_valid)
      fail($sformatf("no done_valid two cycles after the read of group %0d", group));
    else if (done_vector != done[group])
      fail($sformatf("done vector of group %0d is %b, expected %b", group, done_vector, done[group]));
    release_valid = 1'b1;
    release_group = GROUP_BITS'(group);
    release_slots = done[group];
    done[group] = '0;
    @(negedge clk);
    release_valid = 1'b0;
    if (done_valid)
      fail("done_valid held for more than one cycle");
  endtask

  task automatic check_events();
    for (int group = 0; group < GROUPS; group++)
      if (events_seen[group] != events_expected[group])
        fail($sformatf("group %0d: %0d done events, %0d slots completed", group, events_seen[group],
                       events_expected[group]));
  endtask

  // FILL TEST
  // Every header of a fill is for one bitmap macro and a word of its own, so B0 never pairs two and issues exactly
  // one per cycle, while the driver brings two whenever credits allow. The buffer therefore fills to its depth.
  // Fillers set one rank of every word, and closers then complete each word in another order.
  task automatic fill(int macro, int first_group, int step);
    int filled;
    int order[$];
    for (int index = 0; index < 64; index++) begin
      header_t header;
      header.group = first_group + index / 2;
      header.slot = 4 * (index % 2) + macro;
      header.rank = (header.group * step) % RANKS;
      queue.push_back(header);
    end
    in_use_max = 0;
    full_cycles = 0;
    wait_idle();
    $display("fill of macro %0d: %0d credits in use at most, all in use for %0d cycles", macro, in_use_max,
             full_cycles);
    if (full_cycles == 0)
      fail($sformatf("the fill of macro %0d never had all %0d credits in use", macro, OUTSTANDING));
    for (int index = 0; index < 64; index++)
      order.push_back(63 - index);
    foreach (order[i]) begin
      header_t header;
      header.group = first_group + order[i] / 2;
      header.slot = 4 * (order[i] % 2) + macro;
      header.rank = (header.group * step + 33) % RANKS;
      queue.push_back(header);
    end
    wait_idle();
    check_events();
    for (int group = first_group; group < first_group + 32; group++)
      read_done(group);
    filled = 0;
    for (int group = 0; group < GROUPS; group++)
      for (int slot = 0; slot < BANK_SLOTS; slot++)
        if (bitmap[group][slot] != 0)
          filled++;
    if (filled != 0)
      fail($sformatf("%0d words left incomplete after the closers", filled));
  endtask

  // DONE BITS ACROSS CLEARS AND RESET
  // With one expected rank per group every header completes its word, so every done bit of every group is set and
  // stays set until a clear, a release or rst_n.
  task automatic set_every_done();
    for (int group = 0; group < GROUPS; group++) begin
      group_mask[group] = RANKS'(1) << group;
      for (int slot = 0; slot < BANK_SLOTS; slot++) begin
        header_t header;
        header.group = group;
        header.slot = slot;
        header.rank = group;
        queue.push_back(header);
      end
    end
    wait_idle();
    check_events();
  endtask

  // Even groups lose one half and odd groups the other, so a clear that reaches another group, or misses a bit of
  // its own, leaves a done vector that differs from the expected half
  task automatic clear_halves(int flip);
    for (int group = 0; group < GROUPS; group++) begin
      int half;
      half = (group + flip) % 2;
      @(negedge clk);
      clear_valid = 1'b1;
      clear_group = GROUP_BITS'(group);
      clear_half = 1'(half);
      for (int slot = 0; slot < BANK_SLOTS; slot++)
        if (slot / 4 == half)
          done[group][slot] = 1'b0;
    end
    @(negedge clk);
    clear_valid = 1'b0;
    tick(4);
  endtask

  // RUN
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "fill";
    cycle = 0;
    errors = 0;
    sent = 0;
    returned = 0;
    next_lane = 1'b0;
    rst_n = 1'b0;
    lane0_valid = 1'b0;
    lane1_valid = 1'b0;
    lane0_group = '0;
    lane1_group = '0;
    lane0_slot = '0;
    lane1_slot = '0;
    lane0_rank = '0;
    lane1_rank = '0;
    lane0_mask = '0;
    lane1_mask = '0;
    adv_valid = 1'b0;
    adv_group = '0;
    release_valid = 1'b0;
    release_group = '0;
    release_slots = '0;
    clear_valid = 1'b0;
    clear_group = '0;
    clear_half = 1'b0;
    bist_start = 1'b0;
    bist_abort = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    for (int group = 0; group < GROUPS; group++) begin
      done[group] = '0;
      events_expected[group] = 0;
      events_seen[group] = 0;
      for (int slot = 0; slot < BANK_SLOTS; slot++)
        bitmap[group][slot] = '0;
    end
    $display("run %s clk period %0.3f ns", test_name, period_ns);
    if (test_name != "fill") begin
      $display("BENCH FAIL: unknown test %s", test_name);
      $finish(0);
    end
    tick(4);
    rst_n = 1'b1;
    tick(2);

    // Clear of every bitmap row and done bit, as the top's sweep does after reset
    for (int group = 0; group < GROUPS; group++)
      for (int half = 0; half < 2; half++) begin
        @(negedge clk);
        clear_valid = 1'b1;
        clear_group = GROUP_BITS'(group);
        clear_half = 1'(half);
      end
    @(negedge clk);
    clear_valid = 1'b0;
    tick(4);

    // Fills of every macro, each over 32 groups with two expected ranks
    for (int macro = 0; macro < 4; macro++) begin
      int first_group;
      int step;
      first_group = 32 * (macro % 2);
      step = 2 * macro + 5;
      for (int group = first_group; group < first_group + 32; group++)
        group_mask[group] = (RANKS'(1) << ((group * step) % RANKS)) | (RANKS'(1) << ((group * step + 33) % RANKS));
      fill(macro, first_group, step);
    end
    for (int group = 0; group < GROUPS; group++)
      read_done(group);
    check_events();

    // Group clears of one half with done bits in both halves of every group
    for (int flip = 0; flip < 2; flip++) begin
      set_every_done();
      clear_halves(flip);
      for (int group = 0; group < GROUPS; group++)
        read_done(group);
    end

    // rst_n alone clears every done bit, with no group clear behind it
    set_every_done();
    @(negedge clk);
    rst_n = 1'b0;
    tick(8);
    rst_n = 1'b1;
    for (int group = 0; group < GROUPS; group++)
      done[group] = '0;
    tick(4);
    for (int group = 0; group < GROUPS; group++)
      read_done(group);

    $display("headers %0d, credits returned %0d", sent, returned);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d mismatches in run %s", errors, test_name);
    $finish(0);
  end

endmodule
