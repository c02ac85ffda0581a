// ----------------------------------------------------------------------------
// late_sampling.sv
// Settings and random choice of the late-sampling models
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

package late_sampling;

  // +late_window_ps=N, +late_seed=N, +late_trace
  realtime     window = read_window();
  int unsigned seed   = read_seed();
  bit          trace  = $test$plusargs("late_trace");

  function automatic realtime read_window();
    int picoseconds = 300;
    void'($value$plusargs("late_window_ps=%d", picoseconds));
    return picoseconds / 1000.0;
  endfunction

  function automatic int unsigned read_seed();
    int unsigned value = 1;
    void'($value$plusargs("late_seed=%d", value));
    return value;
  endfunction

  function automatic int unsigned name_hash(string name);
    int unsigned value = 32'h811C_9DC5;
    foreach (name[i]) value = (value ^ 32'(name[i])) * 32'h0100_0193;
    return value;
  endfunction

  // The choice hangs on the flop, the edge and the seed alone, so that a
  // run repeats whatever order the simulator's threads take.
  function automatic bit take_old(int unsigned identity, realtime now);
    longint unsigned mixed;
    mixed = {identity, 32'(longint'(now * 1000.0))} ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    mixed ^= mixed >> 33;
    mixed *= 64'hFF51_AFD7_ED55_8CCD;
    mixed ^= mixed >> 33;
    mixed *= 64'hC4CE_B9FE_1A85_EC53;
    mixed ^= mixed >> 33;
    return mixed[0];
  endfunction

endpackage

