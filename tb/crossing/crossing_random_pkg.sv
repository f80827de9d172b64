// Random numbers of the crossing testbench

package crossing_random_pkg;

  // Seed a generator from +seed and the name of its user
  function automatic int unsigned seed_for(string name);
    int unsigned seed;
    int unsigned hash;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    hash = 32'h811C9DC5;
    for (int i = 0; i < name.len(); i++) begin
      hash = (hash ^ name[i]) * 32'h01000193;
    end
    hash ^= seed * 32'h9E3779B9;
    return hash == 0 ? 32'h1 : hash;
  endfunction

  // Step a xorshift generator
  function automatic int unsigned next_random(int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // Value of an adapt register after a core reset
  function automatic logic [31:0] adapt_reset_value(logic [11:2] address);
    return {4'hA, 2'b00, address, 6'h15, address};
  endfunction

endpackage
