class window_random;

  bit [63:0] state;

  function new(int unsigned seed);
    state = {32'h9e37_79b9, seed} ^ 64'h7f4a_7c15_0000_0000;
    if (state == 0)
      state = 64'd1;
    repeat (4)
      void'(next());
  endfunction

  // Own xorshift rather than $urandom, so that a run repeats however the simulator is seeded
  function bit [63:0] next();
    state = state ^ (state >> 12);
    state = state ^ (state << 25);
    state = state ^ (state >> 27);
    return state * 64'h2545_f491_4f6c_dd1d;
  endfunction

  // Uniform in 0 .. limit-1
  function int below(int limit);
    bit [63:0] value;
    if (limit <= 1)
      return 0;
    value = next();
    return int'(value[62:31] % 32'(limit));
  endfunction

  function int range(int low, int high);
    return low + below(high - low + 1);
  endfunction

  function bit chance(int percent);
    return below(100) < percent;
  endfunction

  function bit [63:0] word();
    return next();
  endfunction

  // Mask with exactly count ranks set
  function bit [63:0] ranks(int count);
    bit [63:0] mask;
    int left;
    mask = '0;
    left = count;
    while (left > 0) begin
      int rank;
      rank = below(64);
      if (!mask[rank]) begin
        mask[rank] = 1'b1;
        left--;
      end
    end
    return mask;
  endfunction

endclass
