module header_buffer_credit
  import window_pkg::*;
#(
  parameter int EXTRA_CREDITS = 0,
  parameter bit FREE_PINS = 1'b0,
  parameter bit PIN_RULE = 1'b0
) (
  input  logic                       clk,

  // H1 REQUESTS FOR BANK 0
  input  logic [1:0]                 request,
  input  logic [1:0][2:0]            macro,
  input  logic                       hold,
  input  logic                       spare,

  // H3 OUTCOMES
  input  logic [1:0]                 accept,
  input  logic [1:0][GROUP_BITS-1:0] group,
  input  logic [1:0][2:0]            slot,
  input  logic [1:0][RANK_BITS-1:0]  rank,
  input  logic [1:0][RANKS-1:0]      mask,

  // BANK PINS WITHOUT THE TOP
  input  logic [1:0]                 pin_valid
);

  // RESET
  // Two cycles, so the bank's own reset register, which has no reset, is low for one edge.
  logic [1:0] reset_shift = '0;
  logic       rst_n;

  always_ff @(posedge clk) begin
    reset_shift <= {reset_shift[0], 1'b1};
  end

  assign rst_n = reset_shift[1];

  // H1 ISSUE
  logic [3:0] credit_one;
  logic [3:0] credit_two;
  logic [1:0] issue;

  issue_arbiter u_arbiter (
    .clk          (clk),
    .rst_n        (rst_n),
    .h1_valid     (request),
    .h1_kind      ({KIND_DATA, KIND_DATA}),
    .h1_macro     (macro),
    .h1_bank      ('0),
    .open_block   (hold),
    .config_write (1'b0),
    .credit_one   (credit_one),
    .credit_two   (credit_two),
    .resp_one     (1'b0),
    .resp_two     (1'b0),
    .issue        (issue)
  );

  // SPARE CREDITS
  // A spare header enters H2 without a take, so the loop holds EXTRA_CREDITS credits more than
  // bank_link counts.
  logic [2:0] spares;
  logic       spare_send;

  assign spare_send = spare && !issue[0] && 32'(spares) < EXTRA_CREDITS;

  always_ff @(posedge clk) begin
    if (!rst_n) spares <= '0;
    else if (spare_send) spares <= spares + 3'd1;
  end

  // H2 TO H4
  // The check's outcome is left free. A dropped header returns its credit at H4.
  logic [1:0] h2_valid;
  logic [1:0] h3_valid;
  logic [1:0] h4_accept;
  logic [1:0] h4_drop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      h2_valid <= '0;
      h3_valid <= '0;
      h4_accept <= '0;
      h4_drop <= '0;
    end else begin
      h2_valid <= issue | {1'b0, spare_send};
      h3_valid <= h2_valid;
      h4_accept <= h3_valid & accept;
      h4_drop <= h3_valid & ~accept;
    end
  end

  // CREDITS AND BROADCAST
  logic [1:0][3:0]  bank_lane_valid;
  logic [1:0][5:0]  bank_lane_group;
  logic [1:0][2:0]  bank_lane_slot;
  logic [1:0][5:0]  bank_lane_rank;
  logic [1:0][63:0] bank_lane_mask;
  logic [1:0]       credit_return;

  bank_link u_link (
    .clk                (clk),
    .rst_n              (rst_n),
    .take_valid         (issue),
    .take_bank          ('0),
    .drop_valid         (h4_drop),
    .drop_bank          ('0),
    .credit_one         (credit_one),
    .credit_two         (credit_two),
    .credits_home       (),
    .acc_valid          (h4_accept),
    .acc_bank           ('0),
    .acc_group          (group),
    .acc_slot           (slot),
    .acc_rank           (rank),
    .acc_mask           (mask),
    .adv_valid          (1'b0),
    .adv_group          ('0),
    .release_valid      ('0),
    .release_group      ('0),
    .release_slots      ('0),
    .clear_valid        (1'b0),
    .clear_group        ('0),
    .clear_half         (1'b0),
    .event_valid        (),
    .event_group        (),
    .done_vector        (),
    .bank_lane_valid    (bank_lane_valid),
    .bank_lane_group    (bank_lane_group),
    .bank_lane_slot     (bank_lane_slot),
    .bank_lane_rank     (bank_lane_rank),
    .bank_lane_mask     (bank_lane_mask),
    .bank_adv_valid     (),
    .bank_adv_group     (),
    .bank_release_valid (),
    .bank_release_group (),
    .bank_release_slots (),
    .bank_clear_valid   (),
    .bank_clear_group   (),
    .bank_clear_half    (),
    .bank_credit_return ({6'b0, credit_return}),
    .bank_event_valid   ('0),
    .bank_event_group   ('0),
    .bank_done_valid    ('0),
    .bank_done_vector   ('0)
  );

  // BANK INGRESS
  logic [1:0]                 pins;
  logic                       bank_rst_n;
  logic [1:0]                 lane_valid;
  logic [1:0][GROUP_BITS-1:0] lane_group;
  logic [1:0][2:0]            lane_slot;
  logic [1:0][RANK_BITS-1:0]  lane_rank;
  logic [1:0][RANKS-1:0]      lane_mask;

  assign pins = FREE_PINS ? pin_valid : {bank_lane_valid[1][0], bank_lane_valid[0][0]};

  bank_ingress u_ingress (
    .clk             (clk),
    .rst_n           (rst_n),
    .lane0_valid     (pins[0]),
    .lane0_group     (bank_lane_group[0]),
    .lane0_slot      (bank_lane_slot[0]),
    .lane0_rank      (bank_lane_rank[0]),
    .lane0_mask      (bank_lane_mask[0]),
    .lane1_valid     (pins[1]),
    .lane1_group     (bank_lane_group[1]),
    .lane1_slot      (bank_lane_slot[1]),
    .lane1_rank      (bank_lane_rank[1]),
    .lane1_mask      (bank_lane_mask[1]),
    .adv_valid       (1'b0),
    .adv_group       ('0),
    .release_valid   (1'b0),
    .release_group   ('0),
    .release_slots   ('0),
    .clear_valid     (1'b0),
    .clear_group     ('0),
    .clear_half      (1'b0),
    .bist_start      (1'b0),
    .bist_abort      (1'b0),
    .rst_n_q         (bank_rst_n),
    .lane_valid_q    (lane_valid),
    .lane_group_q    (lane_group),
    .lane_slot_q     (lane_slot),
    .lane_rank_q     (lane_rank),
    .lane_mask_q     (lane_mask),
    .adv_valid_q     (),
    .adv_group_q     (),
    .release_valid_q (),
    .release_group_q (),
    .release_slots_q (),
    .clear_valid_q   (),
    .clear_group_q   (),
    .clear_half_q    (),
    .bist_start_q    (),
    .bist_abort_q    ()
  );

  // BUFFER
  header_buffer u_buffer (
    .clk             (clk),
    .rst_n           (bank_rst_n),
    .scan_en         (1'b0),
    .lane_valid      (lane_valid),
    .lane_group      (lane_group),
    .lane_slot       (lane_slot),
    .lane_rank       (lane_rank),
    .lane_mask       (lane_mask),
    .issue_valid     (),
    .issue_second    (),
    .issue_group     (),
    .issue_half      (),
    .issue_rank      (),
    .issue_pair      (),
    .issue_pair_rank (),
    .issue_mask      (),
    .credit_return   (credit_return)
  );

  // CREDIT ACCOUNTING
  // Every credit is in the counter or held by exactly one header between H2 and the top's return register.
  // The facts in this section are proved beside the bound because they make it inductive.
  logic checked;
  int   entries;
  int   held;
  int   out;

  assign checked = rst_n;
  assign entries = $countones(u_buffer.valid);
  assign held = $countones(lane_valid) + entries;
  assign out = $countones(h2_valid) + $countones(h3_valid) + $countones(h4_accept) + $countones(h4_drop)
             + $countones(pins) + held + $countones(credit_return) + $countones(u_link.credit_return[0]);

  // The bank leaves reset one cycle after the top, and no header is out in that cycle.
  always_comb begin
    reset_order: assert (!reset_shift[1] || reset_shift[0]);
    bank_reset_after: assert (reset_shift != 2'b01 || !bank_rst_n);
    if (checked && !FREE_PINS) begin
      bank_reset_clean: assert (bank_rst_n || out == 0);
    end
  end

  always_comb begin
    if (checked && !FREE_PINS) begin
      entries_packed: assert ((u_buffer.valid & ~{u_buffer.valid[BANK_DEPTH-2:0], 1'b1}) == '0);
      one_outcome: assert ((h4_accept & h4_drop) == '0);
      spares_given: assert (32'(spares) <= EXTRA_CREDITS);
      credits_held: assert (32'(u_link.credits[0]) + out == u_link.CREDITS + 32'(spares));
      flag_one: assert (u_link.credit_one[0] == (u_link.credits[0] >= 1));
      flag_two: assert (u_link.credit_two[0] == (u_link.credits[0] >= 2));
    end
  end

  // RETURNED CREDITS
  // returned[k] holds the top's credit_return register of k cycles ago. A returned credit takes at
  // least five cycles to pass the counter, H2, H3, H4 and the bank pins.
  logic [5:1][1:0] returned;
  int              waiting [5:1];
  int              counted [5:1];

  always_ff @(posedge clk) begin
    if (!rst_n) returned <= '0;
    else returned <= {returned[4:1], 2'($countones(u_link.credit_return[0]))};
  end

  assign waiting[1] = 32'(u_link.credits[0]);
  assign waiting[2] = waiting[1] + $countones(h2_valid);
  assign waiting[3] = waiting[2] + $countones(h3_valid);
  assign waiting[4] = waiting[3] + $countones(h4_accept) + $countones(h4_drop);
  assign waiting[5] = waiting[4] + $countones(pins);

  assign counted[1] = 32'(returned[1]);
  for (genvar k = 2; k <= 5; k++) begin : g_counted
    assign counted[k] = counted[k-1] + 32'(returned[k]);
  end

  // B0 issues one header a cycle or more while the buffer holds one, and the buffer grows by one
  // entry a cycle at most, so 4 + k valid entries mean that B0 issued in each of the last k + 2
  // cycles.
  always_comb begin
    if (checked && !FREE_PINS) begin
      busy_bank: assert (!u_buffer.valid[2] || credit_return != '0);
      busy_link: assert (!u_buffer.valid[3] || u_link.credit_return[0] != '0);
    end
  end

  for (genvar k = 1; k <= 5; k++) begin : g_returned
    always_comb begin
      if (checked && !FREE_PINS) begin
        returns_waiting: assert (waiting[k] >= counted[k]);
      end
    end

    if (3 + k < BANK_DEPTH) begin : g_busy
      always_comb begin
        if (checked && !FREE_PINS) begin
          busy_counted: assert (!u_buffer.valid[3+k] || returned[k] != '0);
        end
      end
    end
  end

  // OCCUPANCY BOUND
  // held counts the entries and the headers appended in this cycle. B0 removes the head, and the second
  // header when it finds one, at the edge that stores the rest, so a bound of BANK_DEPTH on what remains
  // means that no header is lost beyond entry 15.
  int issued;

  assign issued = int'(u_buffer.valid[0]) + int'(u_buffer.found);

  always_comb begin
    if (checked && (!FREE_PINS || PIN_RULE)) begin
      fill_bound: assert (held - issued <= BANK_DEPTH);
    end
  end

  // RULE AT THE BANK PINS
  // A header counts from the cycle it is at the pins until credit_return shows its issue. The top
  // must keep this rule, and with free pins it is assumed.
  always_comb begin
    if (checked && !FREE_PINS && EXTRA_CREDITS == 0) begin
      pin_rule: assert ($countones(pins) + held <= BANK_DEPTH + 2);
    end
    if (checked && FREE_PINS && PIN_RULE) begin
      assume ($countones(pins) + held <= BANK_DEPTH + 2);
    end
  end

  // DEEPEST FILL
  // Every entry takes a header: entry 15 becomes valid through the top's credit loop.
  always_comb begin
    if (checked && !FREE_PINS) begin
      append_16: cover (u_buffer.appended_valid[BANK_DEPTH]);
      entry_15_valid: cover (u_buffer.valid[BANK_DEPTH-1]);
      pins_full: cover ($countones(pins) + held == BANK_DEPTH + 2);
    end
  end

endmodule
