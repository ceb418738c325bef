// White-box check counts
package whitebox_counts;

  // output buffer clocks
  int buffer_gates = 0;
  longint buffer_writes = 0;

  // slot boundaries, set at the slot end and read at the slot start a cycle later
  bit late_rephase = 0;
  bit early_rephase = 0;

  // slots of the running core
  int slot_length_min = 0;
  int slots_at_length[int];
  int shortest_at_length[int];
  int late_rephases = 0;
  int early_rephases = 0;
  int shortest_rephase_slot = 0;

  // merge schedule
  int slot_starts = 0;
  int merge_slots = 0;
  int shortest_merge_slot = 0;
  int latest_edge = -1;
  int least_margin = 0;
  int limit_slots = 0;
  int shortest_limit_slot = 0;
  int least_limit_margin = 0;
  int rephase_merge_slots = 0;
  int shortest_rephase_merge_slot = 0;
  int least_rephase_margin = 0;

  // Keep the smaller of a running minimum and a new value, 0 meaning none yet
  function automatic int smaller(int minimum, int value);
    return (minimum == 0 || value < minimum) ? value : minimum;
  endfunction

endpackage
