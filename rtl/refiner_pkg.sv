// Cluster refiner constants
package refiner_pkg;

  // event sizes
  localparam int MAX_NODES = 48;
  localparam int NODE_BITS = 28;
  localparam int FULL_PAIRS = MAX_NODES * (MAX_NODES - 1) / 2;
  localparam int MERGE_LIMIT = 384;
  localparam int ENGINE_EDGE_LIMIT = 512;

  // pipeline offsets in core cycles
  localparam int INPUT_REGISTERS = 2;
  localparam int LOAD_DELAY = 4;
  localparam int ENGINE_LATENCY = 6;
  localparam int MERGE_LATENCY = 4;
  localparam int OUTPUT_LEAD = 3;

  // node word fields
  localparam int ET_LSB = 0;
  localparam int ETA_LSB = 10;
  localparam int PHI_LSB = 16;
  localparam int SHAPE_LSB = 22;
  localparam int TIME_LSB = 25;

  function automatic int pair_cycles(int engines);
    return (FULL_PAIRS + engines - 1) / engines;
  endfunction

  // Bits that hold every value from 0 to the given maximum
  function automatic int count_bits(int maximum);
    return $clog2(maximum + 1);
  endfunction

  // An engine can be given more pairs of an event than its edge memory holds
  function automatic bit engine_drops_possible(int engines);
    return pair_cycles(engines) > ENGINE_EDGE_LIMIT;
  endfunction

  // Most edges that one engine can store in an event
  function automatic int engine_edges_max(int engines);
    return (pair_cycles(engines) < ENGINE_EDGE_LIMIT) ? pair_cycles(engines) : ENGINE_EDGE_LIMIT;
  endfunction

  // Most edges that the engines together can store in an event
  function automatic int event_edges_max(int engines);
    return (FULL_PAIRS < engines * engine_edges_max(engines)) ? FULL_PAIRS : engines * engine_edges_max(engines);
  endfunction

  function automatic int slot_length_reset(int engines);
    return (engines == 2) ? 1269 : 846;
  endfunction

  // Twice the longest of the issue and merge schedules, so that the short slot of an odd length holds it.
  function automatic int slot_length_min(int engines);
    int issue_cycles;
    int merge_cycles;
    issue_cycles = LOAD_DELAY + pair_cycles(engines) + ENGINE_LATENCY + 1;
    merge_cycles = MERGE_LATENCY + MERGE_LIMIT + 1;
    return 2 * ((issue_cycles > merge_cycles) ? issue_cycles : merge_cycles);
  endfunction

endpackage
