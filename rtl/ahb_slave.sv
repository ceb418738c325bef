// AHB-Lite slave and fab-side registers
module ahb_slave
  import refiner_pkg::*;
#(
  parameter int NUM_ENGINES = 3,
  parameter int ISSUE_BITS = count_bits(pair_cycles(NUM_ENGINES))
) (
  input  logic                          clock,
  input  logic                          reset,
  input  logic                          scan_enable,

  // AHB-Lite
  input  logic                          hsel,
  input  logic [11:0]                   haddr,
  input  logic [1:0]                    htrans,
  input  logic                          hwrite,
  input  logic [2:0]                    hsize,
  input  logic [31:0]                   hwdata,
  input  logic                          hready,
  output logic [31:0]                   hrdata,
  output logic                          hreadyout,
  output logic                          hresp,

  // core status, synchronized
  input  logic                          core_ready,
  input  logic                          core_running,
  input  logic                          core_idle,
  input  logic                          run_seen,
  input  logic                          acknowledge,

  // RUN and requests toward the core
  output logic                          run_request,
  output logic                          request,
  output logic                          request_commit,
  output logic                          request_readback,
  output logic [5:0]                    request_ring,
  output logic [7:0][31:0]              staging,

  // configuration registers
  output logic [3:0]                    shift1,
  output logic [3:0]                    shift2,
  output logic [7:0]                    threshold,
  output logic [10:0]                   slot_length,

  // held data from the core
  input  logic [NUM_ENGINES-1:0][255:0] weight_read_data,
  input  logic [4:0][15:0]              counter_snapshot,
  input  logic [ISSUE_BITS-1:0]         issue_snapshot
);

  // word addresses
  localparam logic [9:0] CONTROL = 10'h000;
  localparam logic [9:0] STATUS = 10'h001;
  localparam logic [9:0] SHIFTS = 10'h002;
  localparam logic [9:0] THRESHOLD = 10'h003;
  localparam logic [9:0] SLOT_LENGTH = 10'h004;
  localparam logic [9:0] WEIGHT_COMMIT = 10'h005;
  localparam logic [9:0] WEIGHT_READ = 10'h006;
  localparam logic [9:0] COUNTER_SNAPSHOT = 10'h007;
  localparam logic [9:0] EVENTS = 10'h008;
  localparam logic [9:0] ISSUE_CYCLES = 10'h00D;
  localparam logic [9:0] BUILD = 10'h00E;
  localparam logic [6:0] WEIGHT_DATA = 7'h08;

  localparam logic [10:0] LENGTH_MIN = 11'(slot_length_min(NUM_ENGINES));
  localparam logic [10:0] LENGTH_RESET = 11'(slot_length_reset(NUM_ENGINES));
  localparam logic [31:0] BUILD_VALUE = {5'd0, LENGTH_MIN, 13'd0, 3'(NUM_ENGINES)};

  // A commit raises its request three cycles after it takes the ring from hwdata, so that a fab
  // reset that strikes the master during the data phase abandons the commit before the core
  // can write a wrong ring. The reset synchronizer needs up to three edges to act.
  localparam logic [1:0] COMMIT_DELAY = 2'd3;

  typedef enum logic [2:0] {
    IDLE,
    PENDING,
    WAITING,
    ERROR_FIRST,
    ERROR_SECOND
  } slave_state_t;

  slave_state_t    state;
  slave_state_t    state_next;

  // address phase
  logic            accepting;
  logic            take;
  logic [2:0]      taken_in_reset;
  logic [9:0]      pending_index;
  logic            pending_write;
  logic            pending_word;

  // transfer under decision
  logic            data_phase;
  logic            decide;
  logic [9:0]      index;
  logic            write;
  logic            word;
  logic            is_control;
  logic            is_status;
  logic            is_shifts;
  logic            is_threshold;
  logic            is_slot_length;
  logic            is_commit;
  logic            is_weight_read;
  logic            is_snapshot;
  logic            is_counter;
  logic            is_issue_cycles;
  logic            is_build;
  logic            is_staging;
  logic            readable;
  logic            writable;
  logic            is_request;
  logic            access_error;
  logic            value_error;
  logic            needs_data;
  logic            needs_handshake;
  logic            guarded;
  logic            guard_open;
  logic            core_error;
  logic            outcome_error;
  logic            outcome_wait;
  logic            outcome_request;
  logic            outcome_complete;

  // stores, one cycle after the completing decision, with hwdata
  logic            store_valid;
  logic [9:0]      store_index;
  logic            store_control;
  logic            store_shifts;
  logic            store_threshold;
  logic            store_slot_length;
  logic [7:0]      store_staging;

  // register values after this edge
  logic            run;
  logic            run_next;
  logic [3:0]      shift1_next;
  logic [3:0]      shift2_next;
  logic [7:0]      threshold_next;
  logic [10:0]     slot_length_next;
  logic [7:0][31:0] staging_next;
  logic [31:0]     read_value;

  // RUN toward the core
  logic            start_write;
  logic            start_pending;
  logic            start_pending_next;
  logic [1:0]      start_wait;

  // status
  logic [1:0]      status_valid;
  logic            ready_seen;
  logic            running_seen;
  logic            idle_seen;
  logic            busy;
  logic [31:0]     status_value;

  // handshake
  logic [1:0]      request_delay;
  logic [1:0]      request_engine;
  logic            complete_request;
  logic            abort_request;
  logic            clear_pending;
  logic            clear_now;
  logic            capture_readback;
  logic            capture_snapshot;
  logic [255:0]    readback_word;
  logic [4:0][15:0] counters;
  logic [ISSUE_BITS-1:0] issue_count;

  // Take an address phase whenever the bus is ready, also while the reset synchronizer still
  // holds the slave in reset: a transfer in the first cycle after the pin rises then waits.
  assign accepting = (state == IDLE) || (state == ERROR_SECOND);
  assign take = accepting && hsel && hready && htrans[1];

  always_ff @(posedge clock) begin
    if (take) begin
      pending_index <= haddr[11:2];
      pending_write <= hwrite;
      pending_word <= (hsize == 3'd2) && (haddr[1:0] == 2'd0);
    end
  end

  // Decide a transfer in its address phase, or in its data phase when it waits
  assign data_phase = (state == PENDING);
  assign decide = !reset && (take || data_phase);
  assign index = data_phase ? pending_index : haddr[11:2];
  assign write = data_phase ? pending_write : hwrite;
  assign word = data_phase ? pending_word : (hsize == 3'd2) && (haddr[1:0] == 2'd0);

  // decode the register
  assign is_control = (index == CONTROL);
  assign is_status = (index == STATUS);
  assign is_shifts = (index == SHIFTS);
  assign is_threshold = (index == THRESHOLD);
  assign is_slot_length = (index == SLOT_LENGTH);
  assign is_commit = (index == WEIGHT_COMMIT);
  assign is_weight_read = (index == WEIGHT_READ);
  assign is_snapshot = (index == COUNTER_SNAPSHOT);
  assign is_counter = (index >= EVENTS) && (index < ISSUE_CYCLES);
  assign is_issue_cycles = (index == ISSUE_CYCLES);
  assign is_build = (index == BUILD);
  assign is_staging = (index[9:3] == WEIGHT_DATA);

  // check the access
  assign readable = is_control || is_status || is_shifts || is_threshold || is_slot_length
                 || is_counter || is_issue_cycles || is_build || is_staging;
  assign writable = is_control || is_shifts || is_threshold || is_slot_length || is_commit
                 || is_weight_read || is_snapshot || is_staging;
  assign is_request = write && (is_commit || is_weight_read || is_snapshot);
  assign access_error = !word || (write ? !writable : !readable);
  assign needs_data = write && (is_slot_length || is_request);
  assign value_error = write && ((is_slot_length && (hwdata[10:0] < LENGTH_MIN))
                              || (is_weight_read && (32'(hwdata[9:8]) >= NUM_ENGINES)));
  assign needs_handshake = is_staging || is_request;
  assign guarded = write && (is_shifts || is_threshold || is_slot_length || is_commit || is_weight_read);

  // The guard stays closed from a RUN = 1 write until the core is seen to have taken it, so
  // that the core never copies a register that is changing.
  assign guard_open = !run_next && !start_pending && ready_seen && idle_seen;
  assign core_error = (guarded && !guard_open) || (write && is_snapshot && !ready_seen);

  // choose the response
  always_comb begin
    outcome_error = 1'b0;
    outcome_wait = 1'b0;
    outcome_request = 1'b0;
    outcome_complete = 1'b0;
    if (access_error) begin
      outcome_error = 1'b1;
    end else if (needs_data && !data_phase) begin
      outcome_wait = 1'b1;
    end else if (value_error) begin
      outcome_error = 1'b1;
    end else if (core_error) begin
      outcome_error = 1'b1;
    end else if (needs_handshake && busy) begin
      outcome_wait = 1'b1;
    end else if (is_request) begin
      outcome_request = 1'b1;
    end else begin
      outcome_complete = 1'b1;
    end
  end

  // request outcome while waiting for the acknowledge
  assign complete_request = (state == WAITING) && request && acknowledge;
  assign abort_request = (state == WAITING) && !complete_request && !ready_seen;

  // next state
  always_comb begin
    state_next = state;
    case (state)
      IDLE, ERROR_SECOND: begin
        if (!take) begin
          state_next = IDLE;
        end else if (outcome_error) begin
          state_next = ERROR_FIRST;
        end else if (outcome_wait) begin
          state_next = PENDING;
        end else begin
          state_next = IDLE;
        end
      end
      PENDING: begin
        if (outcome_error) begin
          state_next = ERROR_FIRST;
        end else if (outcome_request) begin
          state_next = WAITING;
        end else if (outcome_complete) begin
          state_next = IDLE;
        end
      end
      WAITING: begin
        if (complete_request) begin
          state_next = IDLE;
        end else if (abort_request) begin
          state_next = ERROR_FIRST;
        end
      end
      ERROR_FIRST: begin
        state_next = ERROR_SECOND;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // Hold a transfer taken in reset until the slave leaves reset; abandon any other.
  // The transfer is remembered for three cycles, which covers the synchronizer's two-cycle tail with a cycle
  // to spare, so that deep in reset the history has emptied whatever the flops held at power-up.
  always_ff @(posedge clock) begin
    if (reset) begin
      taken_in_reset <= {taken_in_reset[1:0], take};
      if (take || (|taken_in_reset)) begin
        state <= PENDING;
        hreadyout <= 1'b0;
      end else begin
        state <= IDLE;
        hreadyout <= 1'b1;
      end
      hresp <= 1'b0;
    end else begin
      taken_in_reset <= 3'd0;
      state <= state_next;
      hreadyout <= (state_next == IDLE) || (state_next == ERROR_SECOND);
      hresp <= (state_next == ERROR_FIRST) || (state_next == ERROR_SECOND);
    end
  end

  // Note a completed write, stored at the end of its data phase
  always_ff @(posedge clock) begin
    if (reset) begin
      store_valid <= 1'b0;
    end else begin
      store_valid <= decide && outcome_complete && write;
    end
    store_index <= index;
  end

  assign store_control = store_valid && (store_index == CONTROL);
  assign store_shifts = store_valid && (store_index == SHIFTS);
  assign store_threshold = store_valid && (store_index == THRESHOLD);
  assign store_slot_length = store_valid && (store_index == SLOT_LENGTH);

  always_comb begin
    for (int word_index = 0; word_index < 8; word_index++) begin
      store_staging[word_index] = store_valid && (store_index == {WEIGHT_DATA, 3'(word_index)});
    end
  end

  // Form the register values after this edge, which a read in the same edge returns
  assign run_next = store_control ? hwdata[0] : run;
  assign shift1_next = store_shifts ? hwdata[3:0] : shift1;
  assign shift2_next = store_shifts ? hwdata[7:4] : shift2;
  assign threshold_next = store_threshold ? hwdata[7:0] : threshold;
  assign slot_length_next = store_slot_length ? hwdata[10:0] : slot_length;

  always_comb begin
    for (int word_index = 0; word_index < 8; word_index++) begin
      staging_next[word_index] = store_staging[word_index] ? hwdata : staging[word_index];
    end
  end

  // configuration registers
  always_ff @(posedge clock) begin
    if (reset) begin
      run <= 1'b0;
      shift1 <= 4'd0;
      shift2 <= 4'd0;
      threshold <= 8'd0;
      slot_length <= LENGTH_RESET;
    end else begin
      run <= run_next;
      shift1 <= shift1_next;
      shift2 <= shift2_next;
      threshold <= threshold_next;
      slot_length <= slot_length_next;
    end
  end

  // Hold RUN at 1 toward the core after a RUN = 1 write until the synchronized echo of the
  // core's RUN shows 1. The echo counts only from the fourth cycle, which it needs to come back.
  assign start_write = store_control && hwdata[0];
  assign start_pending_next = start_write || (start_pending && !((start_wait == 2'd0) && run_seen));

  always_ff @(posedge clock) begin
    if (reset) begin
      start_pending <= 1'b0;
      start_wait <= 2'd0;
      run_request <= 1'b0;
    end else begin
      start_pending <= start_pending_next;
      if (start_write) begin
        start_wait <= 2'd3;
      end else if (start_wait != 2'd0) begin
        start_wait <= start_wait - 2'd1;
      end
      run_request <= run_next || start_pending_next;
    end
  end

  // Show the core status as busy for two cycles after reset
  always_ff @(posedge clock) begin
    if (reset) begin
      status_valid <= 2'b00;
    end else begin
      status_valid <= {status_valid[0], 1'b1};
    end
  end

  assign ready_seen = core_ready && status_valid[1];
  assign running_seen = core_running && status_valid[1];
  assign idle_seen = core_idle && status_valid[1];
  assign busy = request || acknowledge || clear_pending;
  assign status_value = {28'd0, busy && status_valid[1], idle_seen, running_seen, ready_seen};

  // request toward the core
  always_ff @(posedge clock) begin
    if (reset) begin
      request <= 1'b0;
      request_delay <= 2'd0;
    end else if (decide && outcome_request) begin
      request <= !is_commit;
      request_delay <= is_commit ? COMMIT_DELAY : 2'd0;
    end else if (complete_request || abort_request) begin
      request <= 1'b0;
      request_delay <= 2'd0;
    end else if (request_delay != 2'd0) begin
      request <= (request_delay == 2'd1);
      request_delay <= request_delay - 2'd1;
    end
  end

  // Take the held operation with the request; the ring and engine stay for the core
  always_ff @(posedge clock) begin
    if (decide && outcome_request) begin
      request_commit <= is_commit;
      request_readback <= is_weight_read;
      if (is_commit || is_weight_read) begin
        request_ring <= hwdata[5:0];
      end
      if (is_weight_read) begin
        request_engine <= hwdata[9:8];
      end
    end
  end

  // Clear the staging word in the first cycle after reset, not in reset: a commit that the
  // reset cut short can reach the weight memories up to five core cycles after its request rose.
  assign clear_now = clear_pending && !reset;

  always_ff @(posedge clock) begin
    clear_pending <= reset;
  end

  // staging word
  assign capture_readback = complete_request && request_readback;

  always_comb begin
    readback_word = '0;
    for (int engine = 0; engine < NUM_ENGINES; engine++) begin
      if (request_engine == 2'(engine)) begin
        readback_word = weight_read_data[engine];
      end
    end
  end

  for (genvar word_index = 0; word_index < 8; word_index++) begin : g_staging
    logic        enable;
    logic [31:0] data;

    assign enable = (store_staging[word_index] && !reset) || capture_readback || clear_now;

    always_comb begin
      if (capture_readback) begin
        data = readback_word[32*word_index +: 32];
      end else if (clear_now) begin
        data = 32'd0;
      end else begin
        data = hwdata;
      end
    end

    gated_register #(
      .WIDTH (32)
    ) u_word (
      .clock       (clock),
      .scan_enable (scan_enable),
      .enable      (enable),
      .data        (data),
      .value       (staging[word_index])
    );
  end

  // counter registers
  assign capture_snapshot = complete_request && !request_commit && !request_readback;

  // Keep no copy of a counter that the core does not build
  localparam bit ENGINE_DROPS = engine_drops_possible(NUM_ENGINES);
  localparam int COPY_BITS = ISSUE_BITS + 16 * (ENGINE_DROPS ? 5 : 4);

  logic [COPY_BITS-1:0] copy_data;
  logic [COPY_BITS-1:0] copy_value;

  if (ENGINE_DROPS) begin : g_engine_drops
    assign copy_data = {issue_snapshot, counter_snapshot};
    assign {issue_count, counters} = copy_value;
  end else begin : g_no_engine_drops
    assign copy_data = {issue_snapshot, counter_snapshot[4], counter_snapshot[2:0]};
    assign {issue_count, counters[4], counters[2:0]} = copy_value;
    assign counters[3] = '0;
  end

  gated_register #(
    .WIDTH (COPY_BITS)
  ) u_counters (
    .clock       (clock),
    .scan_enable (scan_enable),
    .enable      (reset || capture_snapshot),
    .data        (reset ? '0 : copy_data),
    .value       (copy_value)
  );

  // read data
  always_comb begin
    read_value = 32'd0;
    if (is_control) begin
      read_value = {31'd0, run_next};
    end else if (is_status) begin
      read_value = status_value;
    end else if (is_shifts) begin
      read_value = {24'd0, shift2_next, shift1_next};
    end else if (is_threshold) begin
      read_value = {24'd0, threshold_next};
    end else if (is_slot_length) begin
      read_value = {21'd0, slot_length_next};
    end else if (is_counter) begin
      for (int counter = 0; counter < 5; counter++) begin
        if (index[2:0] == 3'(counter)) begin
          read_value = {16'd0, counters[counter]};
        end
      end
    end else if (is_issue_cycles) begin
      read_value = 32'(issue_count);
    end else if (is_build) begin
      read_value = BUILD_VALUE;
    end else if (is_staging) begin
      read_value = staging_next[index[2:0]];
    end
  end

  always_ff @(posedge clock) begin
    if (decide && outcome_complete && !write) begin
      hrdata <= read_value;
    end
  end

  // two-cycle ERROR response
  error_two_cycles : assert property (
    @(posedge clock) disable iff (reset !== 1'b0)
    (hresp && !hreadyout) |=> (hresp && hreadyout)
  );

  // no new request while the acknowledge of the last one is up
  request_after_acknowledge : assert property (
    @(posedge clock) disable iff (reset !== 1'b0)
    $rose(request) |-> !$past(acknowledge)
  );

  // staging word held while a request is outstanding
  staging_held : assert property (
    @(posedge clock) disable iff (reset !== 1'b0)
    (request && !complete_request) |=> $stable(staging)
  );

  // configuration held while RUN reaches the core
  configuration_held : assert property (
    @(posedge clock) disable iff (reset !== 1'b0)
    run_request |=> $stable({shift1, shift2, threshold, slot_length})
  );

  // RUN = 1 reaches the core until the echo is seen
  run_held : assert property (
    @(posedge clock) disable iff (reset !== 1'b0)
    start_pending |-> run_request
  );

endmodule
