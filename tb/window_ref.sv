class window_ref;

  typedef struct {
    int lane;
    int index;
    int group;
    int epoch;
    int same_oow;
    int same_stale;
    int other_from;
  } read_t;

  // OUTCOMES
  localparam int ACCEPTED = 0;
  localparam int STALE = 1;
  localparam int OUT_OF_WINDOW = 2;
  localparam int OTHER = 3;

  int errors;
  int cycle;

  // WINDOW STATE
  bit [63:0] mask[64];
  bit [15:0] start[64];
  int epoch[64];
  bit [15:0] highest[64][64];
  int high_offset[64][64];             // highest as an offset from the start, -1 at the open
  int base_offset[64];                 // complete slots in order since the open
  int seen_offset[64];                 // release records received since the open
  bit [63:0] arrivals[64][32];         // slot offset mod 32, base_offset up to base_offset + 31
  int lane_oow[64][2];
  int lane_stale[64][2];

  // LANE ORDER
  int plan_lane[64][64];
  int last_packet[64][2];
  int open_lane[64];
  int open_index[64];
  int lane_count[2];
  int watermark[2];                    // packets below this index are known to have taken effect
  read_t reads[2][$];

  // DROPS, kept with their epoch for responses that straddle an open
  int drop_index[64][2][$];
  int drop_epoch[64][2][$];
  bit drop_oow[64][2][$];

  // RELEASE ACCOUNTING
  bit [15:0] epoch_start[$];
  int epoch_final[$];                  // -1 while the epoch is the group's current one
  int epoch_received[$];
  int pending[64][$];                  // epochs that may still release, oldest first

  // STATISTICS
  int count_accepted;
  int count_stale;
  int count_oow;
  int count_open;
  int count_read;
  int count_reserved;
  int count_release;
  int count_response;

  function new();
    errors = 0;
    cycle = 0;
    count_accepted = 0;
    count_stale = 0;
    count_oow = 0;
    count_open = 0;
    count_read = 0;
    count_reserved = 0;
    count_release = 0;
    count_response = 0;
    for (int lane = 0; lane < 2; lane++) begin
      lane_count[lane] = 0;
      watermark[lane] = 0;
    end
    for (int group = 0; group < 64; group++) begin
      epoch[group] = -1;
      for (int rank = 0; rank < 64; rank++)
        plan_lane[group][rank] = rank % 2;
    end
    reset();
  endfunction

  // REPORTING
  function void fail(string text);
    errors++;
    $display("BENCH FAIL: cycle %0d: %s", cycle, text);
  endfunction

  // A broken stimulus rule means the bench built traffic whose outcome depends on timing.
  function void rule(string text);
    fail({"stimulus rule broken: ", text});
  endfunction

  // WINDOWS
  function void start_window(int group, bit [15:0] first, bit [63:0] ranks);
    if (epoch[group] >= 0)
      epoch_final[epoch[group]] = base_offset[group];
    epoch[group] = epoch_start.size();
    epoch_start.push_back(first);
    epoch_final.push_back(-1);
    epoch_received.push_back(0);
    pending[group].push_back(epoch[group]);

    mask[group] = ranks;
    start[group] = first;
    for (int rank = 0; rank < 64; rank++) begin
      highest[group][rank] = first - 16'd1;
      high_offset[group][rank] = -1;
    end
    base_offset[group] = 0;
    seen_offset[group] = 0;
    for (int slot = 0; slot < 32; slot++)
      arrivals[group][slot] = '0;
    for (int lane = 0; lane < 2; lane++) begin
      lane_oow[group][lane] = 0;
      lane_stale[group][lane] = 0;
    end
    if (reads[0].size() == 0 && reads[1].size() == 0)
      for (int lane = 0; lane < 2; lane++) begin
        drop_index[group][lane].delete();
        drop_epoch[group][lane].delete();
        drop_oow[group][lane].delete();
      end
  endfunction

  // Reset of the clk domain: records and responses in flight may be lost.
  function void reset();
    for (int lane = 0; lane < 2; lane++) begin
      reads[lane].delete();
      watermark[lane] = lane_count[lane];
    end
    for (int group = 0; group < 64; group++) begin
      pending[group].delete();
      epoch[group] = -1;
      start_window(group, 16'd0, '0);
      last_packet[group][0] = -1;
      last_packet[group][1] = -1;
      open_lane[group] = -1;
      open_index[group] = -1;
    end
  endfunction

  // Entry into BIST drains every accepted packet and record, then closes every group.
  function void close_all();
    for (int lane = 0; lane < 2; lane++)
      watermark[lane] = lane_count[lane];
    for (int group = 0; group < 64; group++) begin
      start_window(group, 16'd0, '0);
      open_lane[group] = -1;
    end
  endfunction

  // Moving a rank to the other lane is safe only once its old lane has fully taken effect.
  function void set_plan(int group, int rank, int lane);
    int old;
    old = plan_lane[group][rank];
    if (old != lane && watermark[old] != lane_count[old])
      rule($sformatf("rank %0d of group %0d moved to lane %0d before lane %0d was known to have taken effect",
                     rank, group, lane, old));
    plan_lane[group][rank] = lane;
  endfunction

  function bit known_done(int group, int lane);
    return last_packet[group][lane] < watermark[lane];
  endfunction

  function bit open_pending(int group, int lane);
    return open_lane[group] >= 0 && open_lane[group] != lane && open_index[group] >= watermark[open_lane[group]];
  endfunction

  function bit read_outstanding(int group, int lane);
    foreach (reads[lane][i])
      if (reads[lane][i].group == group)
        return 1'b1;
    return 1'b0;
  endfunction

  // Next sequence of a rank may be sent if it lies within the last base seen plus 31
  function bit can_send(int group, int rank);
    return high_offset[group][rank] + 1 <= seen_offset[group] + 31;
  endfunction

  function bit [15:0] base_seen(int group);
    return start[group] + 16'(seen_offset[group]);
  endfunction

  // PACKETS
  function int packet(int lane, bit [95:0] data);
    int index;
    int group;
    int outcome;
    index = lane_count[lane];
    lane_count[lane]++;
    group = int'(data[window_pkg::GROUP_HI:window_pkg::GROUP_LO]);
    outcome = OTHER;
    case (data[window_pkg::KIND_HI:window_pkg::KIND_LO])
      window_pkg::KIND_DATA:
        outcome = data_header(lane, index, group, int'(data[window_pkg::RANK_HI:window_pkg::RANK_LO]),
                              data[window_pkg::SEQ_HI:window_pkg::SEQ_LO]);
      window_pkg::KIND_OPEN:
        open_group(lane, index, group, data[window_pkg::SEQ_HI:window_pkg::SEQ_LO],
                   data[window_pkg::MASK_HI:window_pkg::MASK_LO]);
      window_pkg::KIND_READ:
        read_counters(lane, index, group);
      default:
        count_reserved++;
    endcase
    if (data[window_pkg::KIND_HI:window_pkg::KIND_LO] != window_pkg::KIND_RESERVED)
      last_packet[group][lane] = index;
    return outcome;
  endfunction

  function void group_rule(int group, int lane);
    if (open_pending(group, lane))
      rule($sformatf("group %0d used on lane %0d before its open on lane %0d was known to have taken effect",
                     group, lane, open_lane[group]));
  endfunction

  // Lowest offset that the base cannot pass before a header of this lane is checked
  function int base_limit(int group, int lane);
    bit [63:0] needed;
    needed = '0;
    for (int rank = 0; rank < 64; rank++)
      if (plan_lane[group][rank] == lane)
        needed[rank] = 1'b1;
    needed &= mask[group];
    if (needed == 0)
      return 32'h7fff_ffff;
    for (int offset = base_offset[group]; offset < base_offset[group] + 32; offset++)
      if ((arrivals[group][offset % 32] & needed) != needed)
        return offset;
    return base_offset[group] + 32;
  endfunction

  function void drop(int lane, int index, int group, bit oow);
    drop_index[group][lane].push_back(index);
    drop_epoch[group][lane].push_back(epoch[group]);
    drop_oow[group][lane].push_back(oow);
    if (oow) begin
      lane_oow[group][lane]++;
      count_oow++;
    end
    else begin
      lane_stale[group][lane]++;
      count_stale++;
    end
  endfunction

  function int data_header(int lane, int index, int group, int rank, bit [15:0] sequence_number);
    bit [15:0] distance;
    int offset;
    if (plan_lane[group][rank] != lane)
      rule($sformatf("rank %0d of group %0d sent on lane %0d, planned on lane %0d",
                     rank, group, lane, plan_lane[group][rank]));
    group_rule(group, lane);

    // Stale
    if (!mask[group][rank]) begin
      drop(lane, index, group, 1'b0);
      return STALE;
    end
    distance = sequence_number - highest[group][rank];
    if (distance == 0 || distance[15]) begin
      drop(lane, index, group, 1'b0);
      return STALE;
    end

    // Skipped sequence
    if (distance >= 2) begin
      drop(lane, index, group, 1'b1);
      return OUT_OF_WINDOW;
    end

    // Window, against a base that only the records seen so far bound from below
    offset = high_offset[group][rank] + 1;
    if (offset > seen_offset[group] + 31) begin
      if (offset >= base_limit(group, lane) + 32) begin
        drop(lane, index, group, 1'b1);
        return OUT_OF_WINDOW;
      end
      rule($sformatf("group %0d rank %0d sequence %h may be in or out of the window (base seen %h)",
                     group, rank, sequence_number, base_seen(group)));
      drop(lane, index, group, 1'b1);
      return OUT_OF_WINDOW;
    end
    if (offset < base_offset[group] || offset >= base_offset[group] + 32)
      fail($sformatf("model: group %0d offset %0d outside the window at %0d", group, offset, base_offset[group]));

    // Accepted
    highest[group][rank] = sequence_number;
    high_offset[group][rank] = offset;
    arrivals[group][offset % 32][rank] = 1'b1;
    while ((arrivals[group][base_offset[group] % 32] & mask[group]) == mask[group]) begin
      arrivals[group][base_offset[group] % 32] = '0;
      base_offset[group]++;
    end
    count_accepted++;
    return ACCEPTED;
  endfunction

  function void open_group(int lane, int index, int group, bit [15:0] first, bit [63:0] ranks);
    group_rule(group, lane);
    if (!known_done(group, 1 - lane))
      rule($sformatf("open of group %0d on lane %0d while its packets on lane %0d may still be waiting",
                     group, lane, 1 - lane));
    start_window(group, first, ranks);
    open_lane[group] = lane;
    open_index[group] = index;
    count_open++;
  endfunction

  function void read_counters(int lane, int index, int group);
    read_t read;
    group_rule(group, lane);
    if (read_outstanding(group, 1 - lane))
      rule($sformatf("counter read of group %0d on both lanes at once", group));
    read.lane = lane;
    read.index = index;
    read.group = group;
    read.epoch = epoch[group];
    read.same_oow = lane_oow[group][lane];
    read.same_stale = lane_stale[group][lane];
    read.other_from = watermark[1 - lane];
    reads[lane].push_back(read);
    count_read++;
  endfunction

  // COMPLETION RECORDS
  function void record(bit [95:0] data);
    int group;
    group = int'(data[window_pkg::GROUP_HI:window_pkg::GROUP_LO]);
    case (data[window_pkg::KIND_HI:window_pkg::KIND_LO])
      window_pkg::RECORD_RELEASE: begin
        if ((data & ~{2'b11, 6'h3f, 8'h00, 16'hffff, 64'h0}) != 0)
          fail($sformatf("release record %h has bits set outside its fields", data));
        release_record(group, data[window_pkg::SEQ_HI:window_pkg::SEQ_LO]);
      end
      window_pkg::RECORD_COUNTERS: begin
        if ((data & ~{2'b11, 6'h3f, 56'h0, 32'hffff_ffff}) != 0)
          fail($sformatf("counter response %h has bits set outside its fields", data));
        response(group, int'(data[window_pkg::OOW_HI:window_pkg::OOW_LO]),
                 int'(data[window_pkg::STALE_HI:window_pkg::STALE_LO]));
      end
      default:
        fail($sformatf("completion record %h of unknown kind", data));
    endcase
  endfunction

  function int epoch_limit(int group, int id);
    return epoch_final[id] < 0 ? base_offset[group] : epoch_final[id];
  endfunction

  function void release_record(int group, bit [15:0] sequence_number);
    int id;
    bit [15:0] expected;
    while (pending[group].size() > 1 && epoch_received[pending[group][0]] == epoch_final[pending[group][0]])
      void'(pending[group].pop_front());
    id = pending[group][0];
    expected = epoch_start[id] + 16'(epoch_received[id]);
    if (epoch_received[id] >= epoch_limit(group, id)) begin
      fail($sformatf("release of group %0d sequence %h was not earned (window from %h, %0d slots complete)",
                     group, sequence_number, epoch_start[id], epoch_limit(group, id)));
      return;
    end
    if (sequence_number != expected) begin
      fail($sformatf("release of group %0d sequence %h out of order, expected %h", group, sequence_number, expected));
      return;
    end
    epoch_received[id]++;
    if (id == epoch[group])
      seen_offset[group] = epoch_received[id];
    count_release++;
  endfunction

  function int saturate(int value);
    return value > 65535 ? 65535 : value;
  endfunction

  function void response(int group, int oow, int stale);
    int lane;
    int other;
    read_t read;
    int other_oow;
    int other_stale;
    int low_oow;
    int low_stale;
    bit match;
    lane = -1;
    if (reads[0].size() > 0 && reads[0][0].group == group)
      lane = 0;
    if (reads[1].size() > 0 && reads[1][0].group == group) begin
      if (lane == 0)
        rule($sformatf("counter reads of group %0d at the head of both lanes", group));
      lane = 1;
    end
    if (lane < 0) begin
      fail($sformatf("counter response of group %0d matches no read at the head of either lane (heads %0d, %0d)", group,
                     reads[0].size() > 0 ? reads[0][0].group : -1, reads[1].size() > 0 ? reads[1][0].group : -1));
      return;
    end
    read = reads[lane].pop_front();
    count_response++;

    // Older windows release before the response of a read behind their open
    foreach (pending[group][i])
      if (pending[group][i] < read.epoch && epoch_received[pending[group][i]] < epoch_final[pending[group][i]])
        fail($sformatf("counter response of group %0d overtook %0d release records of its previous window",
                       group, epoch_final[pending[group][i]] - epoch_received[pending[group][i]]));

    // Other lane takes effect up to some packet between the bounds
    other = 1 - lane;
    other_oow = 0;
    other_stale = 0;
    match = 0;
    foreach (drop_index[group][other][i])
      if (drop_epoch[group][other][i] == read.epoch && drop_index[group][other][i] < read.other_from) begin
        if (drop_oow[group][other][i])
          other_oow++;
        else
          other_stale++;
      end
    low_oow = other_oow;
    low_stale = other_stale;
    if (saturate(read.same_oow + other_oow) == oow && saturate(read.same_stale + other_stale) == stale)
      match = 1;
    foreach (drop_index[group][other][i])
      if (drop_epoch[group][other][i] == read.epoch && drop_index[group][other][i] >= read.other_from
          && drop_index[group][other][i] < lane_count[other]) begin
        if (drop_oow[group][other][i])
          other_oow++;
        else
          other_stale++;
        if (saturate(read.same_oow + other_oow) == oow && saturate(read.same_stale + other_stale) == stale)
          match = 1;
      end
    if (!match)
      fail($sformatf("counter response of group %0d (lane %0d) oow %0d stale %0d, expected oow %0d..%0d stale %0d..%0d",
                     group, lane, oow, stale, read.same_oow + low_oow, read.same_oow + other_oow,
                     read.same_stale + low_stale, read.same_stale + other_stale));
    if (read.index + 1 > watermark[lane])
      watermark[lane] = read.index + 1;
  endfunction

  // END OF RUN
  function int missing_records();
    int missing;
    missing = 0;
    for (int group = 0; group < 64; group++)
      foreach (pending[group][i])
        missing += epoch_limit(group, pending[group][i]) - epoch_received[pending[group][i]];
    return missing;
  endfunction

  function int pending_work();
    return missing_records() + reads[0].size() + reads[1].size();
  endfunction

  function void finish_check();
    int shown;
    shown = 0;
    for (int group = 0; group < 64; group++)
      foreach (pending[group][i]) begin
        int id;
        id = pending[group][i];
        if (epoch_received[id] < epoch_limit(group, id) && shown < 8) begin
          fail($sformatf("group %0d: %0d release records missing from sequence %h", group,
                         epoch_limit(group, id) - epoch_received[id], epoch_start[id] + 16'(epoch_received[id])));
          shown++;
        end
      end
    for (int lane = 0; lane < 2; lane++)
      if (reads[lane].size() > 0)
        fail($sformatf("%0d counter reads of lane %0d got no response, first of group %0d",
                       reads[lane].size(), lane, reads[lane][0].group));
  endfunction

  function void report();
    $display("model: accepted %0d stale %0d out-of-window %0d opens %0d reads %0d reserved %0d releases %0d responses %0d",
             count_accepted, count_stale, count_oow, count_open, count_read, count_reserved, count_release,
             count_response);
  endfunction

endclass
