// Guarded register write test
`timescale 1ns / 1ps

module guard_tb;

  localparam real FAB_PERIOD = 2.857;
  localparam int  RESET_FAB_CYCLES = 10;
  localparam int  STATUS_POLLS = 200;
  localparam int  WAIT_STATE_LIMIT = 64;
  localparam real WATCHDOG_NS = 20000.0;

  // Give the core time to take a RUN pulse and go idle before trusting STATUS
  localparam int  SETTLE_FAB_CYCLES = 40;
  localparam int  SETTLE_CORE_CYCLES = 64;
  localparam int  RESET_CORE_CYCLES = 8;

  // Back-to-back STATUS reads after a fab reset, and the points where fab_rst_n falls
  localparam int  STATUS_BURST = 32;
  localparam int  FALL_POINTS = 4;

  // Register map
  localparam logic [11:0] CONTROL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] SHIFTS = 12'h008;
  localparam logic [11:0] THRESHOLD = 12'h00C;

  // STATUS bits
  localparam logic [31:0] STATUS_READY = 32'h1;
  localparam logic [31:0] STATUS_RUNNING = 32'h2;
  localparam logic [31:0] STATUS_IDLE = 32'h4;

  // Transfer types
  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;

  real period_ns = 0.709;

  logic        core_clk = 1'b0;
  logic        fab_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        fab_rst_n = 1'b0;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = TRANS_IDLE;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        cluster_first;
  logic        cluster_valid;
  logic [31:0] cluster_data;
  logic [15:0] scan_out;

  cluster_refiner dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .node_sof      (1'b0),
    .node_valid    (1'b0),
    .node_data     (28'd0),
    .cluster_first (cluster_first),
    .cluster_valid (cluster_valid),
    .cluster_data  (cluster_data),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hreadyout),
    .hrdata        (hrdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // Core clock at the period given on the command line
  initial begin : core_clock
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  // Start the fabric clock at an odd offset to the core clock
  initial begin : fab_clock
    #(0.4173);
    forever begin
      #(FAB_PERIOD / 2.0);
      fab_clk = ~fab_clk;
    end
  end

  // Hold the design's assertions off until both reset synchronizers hold reset, because a random start
  // value can show reset released at time zero
  initial begin : assertions_after_reset
    $assertoff;
    repeat (3) @(posedge fab_clk);
    repeat (3) @(posedge core_clk);
    $asserton;
  end

  initial begin : watchdog
    #(WATCHDOG_NS);
    $display("BENCH FAIL watchdog after %0.1f ns", WATCHDOG_NS);
    $fatal(1, "guard_tb: watchdog");
  end

  int errors = 0;

  function automatic void report(string message);
    errors++;
    $display("guard_tb: error at %0.3f ns: %s", $realtime, message);
  endfunction

  // Check that no output slot starts, since no node_sof is ever sent
  always @(negedge core_clk) begin
    if (core_rst_n === 1'b1 && (cluster_valid !== 1'b0 || cluster_first !== 1'b0)) begin
      report($sformatf("cluster_valid %b, cluster_first %b with no event sent", cluster_valid, cluster_first));
    end
  end

  function automatic string register_name(logic [11:0] address);
    case (address)
      CONTROL: return "CONTROL";
      STATUS: return "STATUS";
      SHIFTS: return "SHIFTS";
      THRESHOLD: return "THRESHOLD";
      default: return $sformatf("0x%03h", address);
    endcase
  endfunction

  // One AHB-Lite transfer and its outcome
  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
    bit          error;
    int          waits;
  } transfer_t;

  function automatic transfer_t write_transfer(logic [11:0] address, logic [31:0] data);
    transfer_t transfer;
    transfer = '{write: 1'b1, address: address, data: data, error: 1'b0, waits: 0};
    return transfer;
  endfunction

  function automatic transfer_t read_transfer(logic [11:0] address);
    transfer_t transfer;
    transfer = '{write: 1'b0, address: address, data: '0, error: 1'b0, waits: 0};
    return transfer;
  endfunction

  // Run transfers back to back, each address phase in the data phase of the one before
  task automatic run_transfers(ref transfer_t transfers[$]);
    int address_index;
    int data_index;
    bit error_started;
    bit ready;
    bit response;
    address_index = 0;
    data_index = -1;
    error_started = 1'b0;
    @(posedge fab_clk);
    forever begin

      // Drive the address phase and the write data
      #(FAB_PERIOD * 0.25);
      if (address_index < transfers.size()) begin
        hsel = 1'b1;
        haddr = transfers[address_index].address;
        htrans = TRANS_NONSEQ;
        hwrite = transfers[address_index].write;
        hsize = 3'd2;
      end else begin
        hsel = 1'b0;
        htrans = TRANS_IDLE;
        hwrite = 1'b0;
      end
      if (data_index >= 0 && transfers[data_index].write) begin
        hwdata = transfers[data_index].data;
      end

      // Sample the response that the next edge takes
      #(FAB_PERIOD * 0.5);
      ready = hreadyout;
      response = hresp;
      if ($isunknown({hreadyout, hresp})) begin
        report($sformatf("hreadyout %b, hresp %b", hreadyout, hresp));
      end
      if (data_index < 0) begin
        if (!ready || response) begin
          report($sformatf("hreadyout %b, hresp %b with no data phase", ready, response));
        end
      end else if (!ready) begin
        transfers[data_index].waits++;
        if (response && error_started) begin
          report($sformatf("ERROR response to %0s longer than two cycles", register_name(transfers[data_index].address)));
        end else if (!response && error_started) begin
          report($sformatf("ERROR response to %0s withdrawn after its first cycle",
                           register_name(transfers[data_index].address)));
        end
        error_started = response;
        if (transfers[data_index].waits > WAIT_STATE_LIMIT) begin
          report($sformatf("%0s held for %0d wait states", register_name(transfers[data_index].address),
                           transfers[data_index].waits));
          ready = 1'b1;
        end
      end else begin
        if (response && !error_started) begin
          report($sformatf("ERROR response to %0s in one cycle", register_name(transfers[data_index].address)));
        end
        if (!response && error_started) begin
          report($sformatf("ERROR response to %0s ended with OKAY", register_name(transfers[data_index].address)));
        end
        transfers[data_index].error = response || error_started;
        if (!transfers[data_index].write) begin
          transfers[data_index].data = hrdata;
        end
        error_started = 1'b0;
      end

      // Move the pipeline on when the slave is ready
      if (ready) begin
        data_index = (address_index < transfers.size()) ? address_index : -1;
        if (address_index < transfers.size()) begin
          address_index++;
        end
      end
      @(posedge fab_clk);
      if (data_index < 0 && address_index >= transfers.size()) begin
        break;
      end
    end
    #(FAB_PERIOD * 0.25);
    hsel = 1'b0;
    htrans = TRANS_IDLE;
    hwrite = 1'b0;
  endtask

  // Check the response of one transfer and print it
  function automatic void expect_response(transfer_t transfer, bit expect_error, string what);
    string kind;
    kind = transfer.write ? $sformatf("write %0s = 0x%08h", register_name(transfer.address), transfer.data)
                          : $sformatf("read %0s = 0x%08h", register_name(transfer.address), transfer.data);
    $display("guard_tb: %0s: %0s, %0s after %0d wait states", what, kind, transfer.error ? "ERROR" : "OKAY",
             transfer.waits);
    if (transfer.error != expect_error) begin
      report($sformatf("%0s: %0s got %0s, expected %0s", what, kind, transfer.error ? "ERROR" : "OKAY",
                       expect_error ? "ERROR" : "OKAY"));
    end
  endfunction

  task automatic write_register(logic [11:0] address, logic [31:0] data, bit expect_error, string what);
    transfer_t transfers[$];
    transfers.push_back(write_transfer(address, data));
    run_transfers(transfers);
    expect_response(transfers[0], expect_error, what);
  endtask

  task automatic check_register(logic [11:0] address, logic [31:0] expected, string what);
    transfer_t transfers[$];
    transfers.push_back(read_transfer(address));
    run_transfers(transfers);
    expect_response(transfers[0], 1'b0, what);
    if (transfers[0].data !== expected) begin
      report($sformatf("%0s: %0s reads 0x%08h, expected 0x%08h", what, register_name(address), transfers[0].data,
                       expected));
    end
  endtask

  // Poll STATUS until it shows READY 1, RUNNING 0 and IDLE 1
  task automatic wait_ready_idle(string what);
    transfer_t transfers[$];
    logic [31:0] mask;
    logic [31:0] value;
    mask = STATUS_READY | STATUS_RUNNING | STATUS_IDLE;
    value = STATUS_READY | STATUS_IDLE;
    for (int poll = 1; poll <= STATUS_POLLS; poll++) begin
      transfers.delete();
      transfers.push_back(read_transfer(STATUS));
      run_transfers(transfers);
      if (transfers[0].error) begin
        report($sformatf("%0s: STATUS read got ERROR", what));
      end
      if ((transfers[0].data & mask) === value) begin
        $display("guard_tb: %0s: STATUS 0x%08h after %0d reads", what, transfers[0].data, poll);
        return;
      end
    end
    report($sformatf("%0s: STATUS stays 0x%08h", what, transfers[0].data));
  endtask

  // Let the core settle after a RUN pulse, then wait for the guard to open
  task automatic wait_guard_open(string what);
    repeat (SETTLE_FAB_CYCLES) @(posedge fab_clk);
    repeat (SETTLE_CORE_CYCLES) @(posedge core_clk);
    check_register(CONTROL, 32'h0, what);
    wait_ready_idle(what);
  endtask

  // Write a guarded register with the guard open and read it back
  task automatic write_open(logic [11:0] address, logic [31:0] data, string what);
    write_register(address, data, 1'b0, what);
    check_register(address, data, what);
  endtask

  // RUN = 1 and RUN = 0, then a guarded write and a read of the same register, all back to back
  task automatic run_pulse_then_write(logic [11:0] address, logic [31:0] data, logic [31:0] held, string what);
    transfer_t transfers[$];
    transfers.push_back(write_transfer(CONTROL, 32'h1));
    transfers.push_back(write_transfer(CONTROL, 32'h0));
    transfers.push_back(write_transfer(address, data));
    transfers.push_back(read_transfer(address));
    run_transfers(transfers);
    expect_response(transfers[0], 1'b0, what);
    expect_response(transfers[1], 1'b0, what);
    expect_response(transfers[2], 1'b1, what);
    expect_response(transfers[3], 1'b0, what);
    if (transfers[3].data !== held) begin
      report($sformatf("%0s: %0s reads 0x%08h after the refused write, expected 0x%08h", what,
                       register_name(address), transfers[3].data, held));
    end
    check_register(address, held, what);
  endtask

  // RUN = 1, then guarded writes at once
  task automatic run_then_writes(logic [31:0] threshold, logic [31:0] shifts, logic [31:0] held_threshold,
                                 logic [31:0] held_shifts, string what);
    transfer_t transfers[$];
    transfers.push_back(write_transfer(CONTROL, 32'h1));
    transfers.push_back(write_transfer(THRESHOLD, threshold));
    transfers.push_back(write_transfer(SHIFTS, shifts));
    transfers.push_back(read_transfer(THRESHOLD));
    transfers.push_back(read_transfer(SHIFTS));
    run_transfers(transfers);
    expect_response(transfers[0], 1'b0, what);
    expect_response(transfers[1], 1'b1, what);
    expect_response(transfers[2], 1'b1, what);
    expect_response(transfers[3], 1'b0, what);
    expect_response(transfers[4], 1'b0, what);
    if (transfers[3].data !== held_threshold) begin
      report($sformatf("%0s: THRESHOLD reads 0x%08h after the refused write, expected 0x%08h", what,
                       transfers[3].data, held_threshold));
    end
    if (transfers[4].data !== held_shifts) begin
      report($sformatf("%0s: SHIFTS reads 0x%08h after the refused write, expected 0x%08h", what,
                       transfers[4].data, held_shifts));
    end
  endtask

  function automatic string fall_name(int fall_cycles);
    case (fall_cycles)
      0: return "before the address phase of RUN = 1";
      1: return "in the address phase of RUN = 1";
      2: return "in the data phase of RUN = 1";
      default: return "half a cycle after RUN = 1 completes";
    endcase
  endfunction

  // RUN = 1 with fab_rst_n falling near it, then the state that the fab reset leaves
  task automatic run_then_fab_reset(int fall_cycles, logic [31:0] written, string what);
    transfer_t start[$];
    transfer_t after[$];
    logic [31:0] mask;
    logic [31:0] value;
    int first_idle;
    int index;
    string history;
    start.push_back(write_transfer(CONTROL, 32'h1));

    // Drop the pin half a cycle after the edge that is fall_cycles after the one before the address phase.
    // Falling before the address phase, the reset reaches the slave two edges later, on the edge that
    // ends the data phase of the write, so the write is taken but RUN never reaches the core.
    @(posedge fab_clk);
    fork
      run_transfers(start);
      begin
        #(FAB_PERIOD * (fall_cycles + 0.5));
        fab_rst_n = 1'b0;
        $display("guard_tb: %0s: fab_rst_n low at %0.3f ns", what, $realtime);
      end
    join

    // Hold the fab reset alone, then release it
    repeat (RESET_FAB_CYCLES) @(posedge fab_clk);
    #(FAB_PERIOD * 0.25);
    fab_rst_n = 1'b1;
    $display("guard_tb: %0s: fab_rst_n high at %0.3f ns, core_rst_n %b", what, $realtime, core_rst_n);

    // Read STATUS from the first cycle after the reset, then the registers, then a guarded write
    for (int read = 0; read < STATUS_BURST; read++) begin
      after.push_back(read_transfer(STATUS));
    end
    after.push_back(read_transfer(CONTROL));
    after.push_back(read_transfer(THRESHOLD));
    after.push_back(read_transfer(SHIFTS));
    after.push_back(write_transfer(THRESHOLD, written));
    after.push_back(read_transfer(THRESHOLD));
    run_transfers(after);

    // Find the first STATUS read with the core ready and idle
    mask = STATUS_READY | STATUS_RUNNING | STATUS_IDLE;
    value = STATUS_READY | STATUS_IDLE;
    first_idle = -1;
    history = "";
    for (int read = 0; read < STATUS_BURST; read++) begin
      if (after[read].error) begin
        report($sformatf("%0s: STATUS read %0d got ERROR", what, read));
      end
      history = {history, $sformatf(" %0h", after[read].data)};
      if (first_idle < 0 && (after[read].data & mask) === value) begin
        first_idle = read;
      end
    end
    $display("guard_tb: %0s: STATUS after the reset:%0s", what, history);

    // Check that the core stays idle, since no RUN = 1 follows the reset
    if (first_idle < 0) begin
      report($sformatf("%0s: STATUS shows no READY 1, RUNNING 0, IDLE 1 in %0d reads after the fab reset", what,
                       STATUS_BURST));
    end else begin
      for (int read = first_idle + 1; read < STATUS_BURST; read++) begin
        if ((after[read].data & mask) !== value) begin
          report($sformatf("%0s: STATUS read %0d shows 0x%08h after read %0d showed the core ready and idle", what,
                           read, after[read].data, first_idle));
        end
      end
    end

    // Check the reset values, and the guard open
    index = STATUS_BURST;
    expect_response(after[index], 1'b0, what);
    if (after[index].data !== 32'h0) begin
      report($sformatf("%0s: CONTROL reads 0x%08h after the fab reset, expected 0", what, after[index].data));
    end
    expect_response(after[index + 1], 1'b0, what);
    if (after[index + 1].data !== 32'h0) begin
      report($sformatf("%0s: THRESHOLD reads 0x%08h after the fab reset, expected 0", what, after[index + 1].data));
    end
    expect_response(after[index + 2], 1'b0, what);
    if (after[index + 2].data !== 32'h0) begin
      report($sformatf("%0s: SHIFTS reads 0x%08h after the fab reset, expected 0", what, after[index + 2].data));
    end
    expect_response(after[index + 3], 1'b0, what);
    expect_response(after[index + 4], 1'b0, what);
    if (after[index + 4].data !== written) begin
      report($sformatf("%0s: THRESHOLD reads 0x%08h after the guarded write, expected 0x%08h", what,
                       after[index + 4].data, written));
    end
    check_register(CONTROL, 32'h0, what);
  endtask

  initial begin
    logic [31:0] threshold;
    logic [31:0] shifts;
    logic [31:0] next_threshold;

    $display("guard_tb: core_clk %0.3f ns, fab_clk %0.3f ns, both resets low for %0d fab_clk and %0d core_clk cycles",
             period_ns, FAB_PERIOD, RESET_FAB_CYCLES, RESET_CORE_CYCLES);

    // Release both resets and wait for the core
    repeat (RESET_FAB_CYCLES) @(posedge fab_clk);
    repeat (RESET_CORE_CYCLES) @(posedge core_clk);
    #(FAB_PERIOD * 0.25);
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    $display("guard_tb: resets released at %0.3f ns", $realtime);
    wait_ready_idle("bring-up");
    check_register(CONTROL, 32'h0, "bring-up");
    check_register(THRESHOLD, 32'h0, "bring-up");
    check_register(SHIFTS, 32'h0, "bring-up");

    // Set known values with the guard open
    $display("guard_tb: case 1, guarded writes with the guard open");
    threshold = 32'h0000_005A;
    shifts = 32'h0000_0021;
    write_open(THRESHOLD, threshold, "guard open");
    write_open(SHIFTS, shifts, "guard open");

    // Refuse THRESHOLD after a RUN pulse, at a few phases of the two clocks
    for (int round = 0; round < 4; round++) begin
      string what;
      what = $sformatf("RUN pulse, THRESHOLD, round %0d", round);
      $display("guard_tb: case 2, %0s", what);
      repeat (round) @(posedge core_clk);
      next_threshold = 32'h0000_00A5 ^ round;
      run_pulse_then_write(THRESHOLD, next_threshold, threshold, what);

      // Repeat the write once the guard has opened
      wait_guard_open(what);
      write_open(THRESHOLD, next_threshold, $sformatf("%0s, repeated", what));
      threshold = next_threshold;
    end

    // Refuse SHIFTS after a RUN pulse
    $display("guard_tb: case 3, RUN pulse, SHIFTS");
    run_pulse_then_write(SHIFTS, 32'h0000_0043, shifts, "RUN pulse, SHIFTS");
    wait_guard_open("RUN pulse, SHIFTS");
    write_open(SHIFTS, 32'h0000_0043, "RUN pulse, SHIFTS, repeated");
    shifts = 32'h0000_0043;

    // Refuse guarded writes directly after RUN = 1
    $display("guard_tb: case 4, RUN = 1 followed at once by guarded writes");
    run_then_writes(32'h0000_0081, 32'h0000_0065, threshold, shifts, "RUN = 1, THRESHOLD and SHIFTS");
    check_register(CONTROL, 32'h1, "RUN = 1, THRESHOLD and SHIFTS");
    write_register(THRESHOLD, 32'h0000_0081, 1'b1, "RUN = 1 held");
    check_register(THRESHOLD, threshold, "RUN = 1 held");

    // Stop the core and repeat the writes
    write_register(CONTROL, 32'h0, 1'b0, "stop");
    wait_guard_open("stop");
    write_open(THRESHOLD, 32'h0000_0081, "stopped, repeated");
    write_open(SHIFTS, 32'h0000_0065, "stopped, repeated");

    // Reset the fab domain alone near a RUN = 1 write, from before its address phase to after it
    for (int fall = 0; fall < FALL_POINTS; fall++) begin
      string what;
      what = $sformatf("fab reset %0s", fall_name(fall));
      $display("guard_tb: case 5, %0s", what);
      run_then_fab_reset(fall, 32'h0000_0030 + fall, what);
    end

    if (errors != 0) begin
      $display("BENCH FAIL %0d checks failed", errors);
      $fatal(1, "guard_tb: %0d checks failed", errors);
    end
    $display("guard_tb: every guarded write was refused until the core had seen RUN = 1 and gone idle");
    $display("guard_tb: every fab reset near RUN = 1 left RUN 0, the core idle and the guard open");
    $display("BENCH PASS");
    $finish;
  end

endmodule
