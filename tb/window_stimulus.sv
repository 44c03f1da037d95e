class window_stimulus;

  window_random random;
  bit junk_fields;                     // random bits in the fields a packet leaves unused

  bit [95:0] queue_data[2][$];
  int queue_gap[2][$];                 // idle cycles before the packet
  int pushed[2];

  function new(window_random source);
    random = source;
    junk_fields = 1'b0;
    pushed[0] = 0;
    pushed[1] = 0;
  endfunction

  // PACKETS
  function bit [95:0] junk();
    bit [127:0] wide;
    wide = {random.word(), random.word()};
    return wide[95:0];
  endfunction

  function bit [95:0] blank();
    return junk_fields ? junk() : '0;
  endfunction

  function bit [95:0] data(int group, int rank, bit [15:0] sequence_number);
    bit [95:0] packet;
    packet = blank();
    packet[window_pkg::KIND_HI:window_pkg::KIND_LO] = window_pkg::KIND_DATA;
    packet[window_pkg::GROUP_HI:window_pkg::GROUP_LO] = 6'(group);
    packet[window_pkg::RANK_HI:window_pkg::RANK_LO] = 6'(rank);
    packet[window_pkg::SEQ_HI:window_pkg::SEQ_LO] = sequence_number;
    return packet;
  endfunction

  function bit [95:0] open(int group, bit [15:0] first, bit [63:0] ranks);
    bit [95:0] packet;
    packet = blank();
    packet[window_pkg::KIND_HI:window_pkg::KIND_LO] = window_pkg::KIND_OPEN;
    packet[window_pkg::GROUP_HI:window_pkg::GROUP_LO] = 6'(group);
    packet[window_pkg::SEQ_HI:window_pkg::SEQ_LO] = first;
    packet[window_pkg::MASK_HI:window_pkg::MASK_LO] = ranks;
    return packet;
  endfunction

  function bit [95:0] read(int group);
    bit [95:0] packet;
    packet = blank();
    packet[window_pkg::KIND_HI:window_pkg::KIND_LO] = window_pkg::KIND_READ;
    packet[window_pkg::GROUP_HI:window_pkg::GROUP_LO] = 6'(group);
    return packet;
  endfunction

  function bit [95:0] reserved();
    bit [95:0] packet;
    packet = junk();
    packet[window_pkg::KIND_HI:window_pkg::KIND_LO] = window_pkg::KIND_RESERVED;
    return packet;
  endfunction

  // QUEUES
  function int push(int lane, bit [95:0] packet, int gap);
    queue_data[lane].push_back(packet);
    queue_gap[lane].push_back(gap);
    return pushed[lane]++;
  endfunction

  function int queued(int lane);
    return queue_data[lane].size();
  endfunction

  // Next queued packet once its idle cycles have passed
  function bit take(int lane, output bit [95:0] packet);
    if (queue_data[lane].size() == 0)
      return 1'b0;
    if (queue_gap[lane][0] > 0) begin
      queue_gap[lane][0]--;
      return 1'b0;
    end
    packet = queue_data[lane].pop_front();
    void'(queue_gap[lane].pop_front());
    return 1'b1;
  endfunction

endclass
