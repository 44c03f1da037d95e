class window_traffic;

  // KINDS
  localparam int NONE = 0;
  localparam int RANDOM = 1;
  localparam int WORKLOAD = 2;
  localparam int LOCKSTEP = 3;
  localparam int COUNTERS = 4;
  localparam int SYNC_GROUP = 63;      // left to the bench for learning that a lane has taken effect

  window_ref model;
  window_random random;
  window_stimulus stimulus;
  int kind;

  // Packets presented on the lanes and not yet taken
  bit lane_valid[2];
  bit [95:0] lane_data[2];

  // RANDOM SETTINGS
  int active_low;
  int active_high;
  int mask_min;
  int mask_max;
  int weight_data;
  int weight_stale;
  int weight_skip;
  int weight_read;
  int weight_reserved;
  int weight_foreign;
  int open_permille;
  int opens_in_flight_max;
  bit excluded[64];
  int phase[64];                       // open steps: 1 read on the other lane, 2 open, 3 read behind it
  int phase_lane[64];

  // LOCKSTEP AND WORKLOAD
  int lockstep_groups;
  int lockstep_sequences;
  int lockstep_offset[2];
  int lockstep_group[2];
  int lockstep_rank[2];
  bit lockstep_done[2];
  bit lockstep_across;                 // groups innermost
  int candidate_group[2][$];
  int candidate_rank[2][$];

  function new(window_ref reference, window_random source, window_stimulus packets);
    model = reference;
    random = source;
    stimulus = packets;
    kind = NONE;
    for (int lane = 0; lane < 2; lane++) begin
      lane_valid[lane] = 1'b0;
      lane_data[lane] = '0;
    end
    for (int group = 0; group < 64; group++) begin
      excluded[group] = 1'b0;
      phase[group] = 0;
      phase_lane[group] = 0;
    end
    random_settings();
  endfunction

  function void random_settings();
    active_low = 0;
    active_high = 23;
    mask_min = 1;
    mask_max = 8;
    weight_data = 70;
    weight_stale = 8;
    weight_skip = 6;
    weight_read = 6;
    weight_reserved = 2;
    weight_foreign = 3;
    open_permille = 4;
    opens_in_flight_max = 4;
  endfunction

  function void random_plan();
    for (int group = 0; group < 64; group++)
      for (int rank = 0; rank < 64; rank++)
        model.plan_lane[group][rank] = random.below(2);
  endfunction

  function void start_lockstep(int groups, int sequences, bit across);
    lockstep_groups = groups;
    lockstep_sequences = sequences;
    lockstep_across = across;
    for (int lane = 0; lane < 2; lane++) begin
      lockstep_offset[lane] = 0;
      lockstep_group[lane] = 0;
      lockstep_rank[lane] = 0;
      lockstep_done[lane] = 1'b0;
    end
  endfunction

  function bit next(int lane, output bit [95:0] packet);
    case (kind)
      RANDOM: return random_packet(lane, packet);
      WORKLOAD: return workload_packet(lane, packet);
      LOCKSTEP: return lockstep_packet(lane, packet);
      COUNTERS: return counters_packet(lane, packet);
      default: return 1'b0;
    endcase
  endfunction

  // Called once a cycle
  function void tick();
    if (kind == RANDOM && random.below(1000) < open_permille)
      start_open();
  endfunction

  // Packet of this group presented on the lane but not yet taken
  function bit presented(int group, int lane);
    return lane_valid[lane] && lane_data[lane][window_pkg::KIND_HI:window_pkg::KIND_LO] != window_pkg::KIND_RESERVED && int'(lane_data[lane][window_pkg::GROUP_HI:window_pkg::GROUP_LO]) == group;
  endfunction

  function bit presented_read(int group, int lane);
    return presented(group, lane) && lane_data[lane][window_pkg::KIND_HI:window_pkg::KIND_LO] == window_pkg::KIND_READ;
  endfunction

  // RANDOM TRAFFIC
  function void reset_phases();
    for (int group = 0; group < 64; group++) begin
      phase[group] = 0;
      if (kind == RANDOM && group >= active_low && group <= active_high && !excluded[group]) begin
        phase[group] = 1;
        phase_lane[group] = random.below(2);
      end
    end
  endfunction

  function bit blocked(int group, int lane);
    if (excluded[group] || group == SYNC_GROUP)
      return 1'b1;
    if (phase[group] != 0 && lane != phase_lane[group])
      return 1'b1;
    return model.open_pending(group, lane);
  endfunction

  function bit [63:0] random_mask();
    return random.ranks(random.range(mask_min, mask_max));
  endfunction

  function bit [15:0] random_start(int group);
    case (random.below(4))
      0: return model.base_seen(group) + 16'(random.below(40));
      1: return 16'hffe0 + 16'(random.below(40));
      default: return 16'(random.word());
    endcase
  endfunction

  // An open is fenced by a read on the other lane, sent once that lane has taken effect, and followed by a read
  function bit open_step(int lane, output bit [95:0] packet);
    int first;
    first = random.below(64);
    for (int step = 0; step < 64; step++) begin
      int group;
      group = (first + step) % 64;
      case (phase[group])
        1:
          if (lane != phase_lane[group]) begin
            if (model.known_done(group, lane))
              phase[group] = 2;
            else if (!model.read_outstanding(group, 1 - lane) && !presented_read(group, 1 - lane)) begin
              packet = stimulus.read(group);
              phase[group] = 2;
              return 1'b1;
            end
          end
        2:
          if (lane == phase_lane[group] && model.known_done(group, 1 - lane) && !presented(group, 1 - lane)) begin
            packet = stimulus.open(group, random_start(group), random_mask());
            phase[group] = 3;
            return 1'b1;
          end
        3:
          if (lane == phase_lane[group] && !model.read_outstanding(group, 1 - lane)) begin
            packet = stimulus.read(group);
            phase[group] = 0;
            return 1'b1;
          end
        default: ;
      endcase
    end
    return 1'b0;
  endfunction

  function int lane_rank(int group, int lane, bit in_mask);
    int first;
    first = random.below(64);
    for (int step = 0; step < 64; step++) begin
      int rank;
      rank = (first + step) % 64;
      if (model.plan_lane[group][rank] == lane && model.mask[group][rank] == in_mask)
        return rank;
    end
    return -1;
  endfunction

  function bit random_packet(int lane, output bit [95:0] packet);
    int total;
    int pick;
    if (open_step(lane, packet))
      return 1'b1;
    total = weight_data + weight_stale + weight_skip + weight_read + weight_reserved + weight_foreign;
    for (int attempt = 0; attempt < 6; attempt++) begin
      int group;
      int rank;
      group = random.range(active_low, active_high);
      if (blocked(group, lane))
        continue;
      pick = random.below(total);

      // Next sequence of a rank
      if (pick < weight_data) begin
        int first;
        first = random.below(64);
        for (int step = 0; step < 64; step++) begin
          rank = (first + step) % 64;
          if (model.plan_lane[group][rank] == lane && model.mask[group][rank] && model.can_send(group, rank)) begin
            packet = stimulus.data(group, rank, model.highest[group][rank] + 16'd1);
            return 1'b1;
          end
        end
        continue;
      end
      pick -= weight_data;

      // Repeat, older or far sequence, or a rank outside the mask
      if (pick < weight_stale) begin
        bit [15:0] older;
        rank = lane_rank(group, lane, random.chance(75));
        if (rank < 0)
          continue;
        case (random.below(3))
          0: older = model.highest[group][rank];
          1: older = model.highest[group][rank] - 16'(random.range(1, 40));
          default: older = model.highest[group][rank] + 16'h8000 + 16'(random.below(200));
        endcase
        packet = stimulus.data(group, rank, older);
        return 1'b1;
      end
      pick -= weight_stale;

      // Lost header, so that the next one arrives first
      if (pick < weight_skip) begin
        rank = lane_rank(group, lane, 1'b1);
        if (rank < 0)
          continue;
        packet = stimulus.data(group, rank, model.highest[group][rank] + 16'(random.range(2, 6)));
        return 1'b1;
      end
      pick -= weight_skip;

      if (pick < weight_read) begin
        if (model.read_outstanding(group, 1 - lane) || presented_read(group, 1 - lane))
          continue;
        packet = stimulus.read(group);
        return 1'b1;
      end
      pick -= weight_read;

      if (pick < weight_reserved) begin
        packet = stimulus.reserved();
        return 1'b1;
      end

      // Header for a group that is never opened
      group = random.range(active_high + 1, SYNC_GROUP - 1);
      if (group <= active_high || excluded[group])
        continue;
      rank = random.below(64);
      if (model.plan_lane[group][rank] != lane)
        continue;
      packet = stimulus.data(group, rank, 16'(random.word()));
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function void start_open();
    int group;
    int busy;
    busy = 0;
    for (int index = 0; index < 64; index++)
      if (phase[index] != 0)
        busy++;
    if (busy >= opens_in_flight_max)
      return;
    group = random.range(active_low, active_high);
    if (excluded[group] || group == SYNC_GROUP || phase[group] != 0)
      return;
    phase[group] = 1;
    phase_lane[group] = random.below(2);
  endfunction

  // SUSTAINED WORKLOAD
  function bit workload_packet(int lane, output bit [95:0] packet);
    int count;
    count = candidate_group[lane].size();
    if (count == 0)
      return 1'b0;
    for (int attempt = 0; attempt < 8; attempt++) begin
      int pick;
      pick = random.below(count);
      if (model.can_send(candidate_group[lane][pick], candidate_rank[lane][pick])) begin
        packet = stimulus.data(candidate_group[lane][pick], candidate_rank[lane][pick],
                             model.highest[candidate_group[lane][pick]][candidate_rank[lane][pick]] + 16'd1);
        return 1'b1;
      end
    end
    begin
      int first;
      first = random.below(count);
      for (int step = 0; step < count; step++) begin
        int pick;
        pick = (first + step) % count;
        if (model.can_send(candidate_group[lane][pick], candidate_rank[lane][pick])) begin
          packet = stimulus.data(candidate_group[lane][pick], candidate_rank[lane][pick],
                               model.highest[candidate_group[lane][pick]][candidate_rank[lane][pick]] + 16'd1);
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // LOCKSTEP
  // Lane 0 carries ranks 0 to 31 and lane 1 ranks 32 to 63, both ascending.
  // Across groups, lane 1 runs half the groups and one rank behind, so that the lanes share neither a bitmap word
  // nor a pointer macro. One bank then takes two headers a cycle that it can issue only one at a time.
  function bit lockstep_packet(int lane, output bit [95:0] packet);
    int group;
    int rank;
    if (lockstep_done[lane])
      return 1'b0;
    group = lockstep_group[lane];
    if (lockstep_across)
      group = (group + lane * lockstep_groups / 2) % lockstep_groups;
    rank = lockstep_rank[lane] + 32 * lane;
    if (lockstep_across && lane == 1)
      rank = 32 + (lockstep_rank[lane] + 1) % 32;
    if (!model.can_send(group, rank))
      return 1'b0;
    packet = stimulus.data(group, rank, model.highest[group][rank] + 16'd1);
    if (lockstep_across) begin
      lockstep_group[lane]++;
      if (lockstep_group[lane] == lockstep_groups) begin
        lockstep_group[lane] = 0;
        lockstep_rank[lane]++;
      end
      if (lockstep_rank[lane] == 32) begin
        lockstep_rank[lane] = 0;
        lockstep_offset[lane]++;
      end
    end
    else begin
      lockstep_rank[lane]++;
      if (lockstep_rank[lane] == 32) begin
        lockstep_rank[lane] = 0;
        lockstep_group[lane]++;
      end
      if (lockstep_group[lane] == lockstep_groups) begin
        lockstep_group[lane] = 0;
        lockstep_offset[lane]++;
      end
    end
    if (lockstep_offset[lane] == lockstep_sequences)
      lockstep_done[lane] = 1'b1;
    return 1'b1;
  endfunction

  // COUNTER READS
  // Lane 0 serves even groups and lane 1 odd groups, so every response is exact.
  function bit counters_packet(int lane, output bit [95:0] packet);
    int group;
    int rank;
    group = 2 * random.below(31) + lane;
    if (random.chance(70)) begin
      packet = stimulus.read(group);
      return 1'b1;
    end
    rank = lane_rank(group, lane, random.chance(70));
    if (rank < 0) begin
      packet = stimulus.read(group);
      return 1'b1;
    end
    if (model.mask[group][rank] && random.chance(50))
      packet = stimulus.data(group, rank, model.highest[group][rank] + 16'(random.range(2, 9)));
    else
      packet = stimulus.data(group, rank, model.highest[group][rank] - 16'(random.below(5)));
    return 1'b1;
  endfunction

endclass
