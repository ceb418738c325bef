// Unknown-value test of the control outputs around reset
`timescale 1ns / 1ps

module xprop_tb;

  localparam real CORE_HALF_PERIOD = 0.3545;
  localparam real FAB_HALF_PERIOD = 1.4285;
  localparam int  RESET_FAB_CYCLES = 10;
  localparam int  RUN_CORE_CYCLES = 600;
  localparam int  READ_WAIT_LIMIT = 32;

  // Give the two synchronizer flops and the output register their edges before judging
  localparam int  SETTLE_EDGES = 3;
  // The slave remembers a transfer taken in the reset's tail for three cycles, so its outputs settle
  // three edges after its synchronized reset, from the sixth fab_clk edge of a power-up reset.
  localparam int  FAB_SETTLE_EDGES = 6;

  localparam logic [11:0] CONTROL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [31:0] STATUS_READY_IDLE = 32'h5;

  logic        core_clk = 1'b0;
  logic        fab_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        fab_rst_n = 1'b0;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        cluster_first;
  logic        cluster_valid;
  logic [31:0] cluster_data;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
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
    .hwrite        (1'b0),
    .hsize         (3'd2),
    .hwdata        (32'd0),
    .hready        (hreadyout),
    .hrdata        (hrdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  always #(CORE_HALF_PERIOD) core_clk = ~core_clk;
  always #(FAB_HALF_PERIOD) fab_clk = ~fab_clk;

  int  errors = 0;
  int  core_edges = 0;
  int  fab_edges = 0;
  int  core_release_edge = -1;
  int  fab_release_edge = -1;
  bit  finished = 1'b0;

  int  samples [string];
  int  unknowns [string];
  real first_unknown [string];
  int  wrong_in_reset [string];

  function automatic void report(string message);
    errors++;
    if (errors <= 40) begin
      $display("xprop_tb: error at %0.3f ns: %s", $realtime, message);
    end
  endfunction

  // Note one sample of an output, and its value while the pins hold reset
  function automatic void sample(string name, logic [31:0] value, bit in_reset, logic [31:0] reset_value);
    if (!samples.exists(name)) begin
      samples[name] = 0;
      unknowns[name] = 0;
      wrong_in_reset[name] = 0;
    end
    samples[name]++;
    if ($isunknown(value)) begin
      if (unknowns[name] == 0) begin
        first_unknown[name] = $realtime;
        report($sformatf("%0s is unknown", name));
      end
      unknowns[name]++;
    end else if (in_reset && value !== reset_value) begin
      if (wrong_in_reset[name] == 0) begin
        report($sformatf("%0s is %h in reset, expected %h", name, value, reset_value));
      end
      wrong_in_reset[name]++;
    end
  endfunction

  // Check the core_clk outputs between edges from the third edge of reset
  // scan_out is left out: with scan_en 0 it shows the last flop of a chain, often a datapath register with no reset.
  always @(negedge core_clk) begin
    if (core_edges >= SETTLE_EDGES && !finished) begin
      bit in_reset;
      in_reset = core_release_edge < 0;
      sample("cluster_valid", cluster_valid, in_reset, 1'b0);
      sample("cluster_first", cluster_first, in_reset, 1'b0);
    end

    // The output word has no reset of its own and is cleared two edges after the read state
    if (core_edges >= SETTLE_EDGES + 2 && !finished) begin
      sample("cluster_data", cluster_data, core_release_edge < 0, 32'd0);
    end
  end

  // Check the fab_clk outputs in the same way
  always @(negedge fab_clk) begin
    if (fab_edges >= FAB_SETTLE_EDGES && !finished) begin
      bit in_reset;
      in_reset = fab_release_edge < 0;
      sample("hreadyout", hreadyout, in_reset, 1'b1);
      sample("hresp", hresp, in_reset, 1'b0);
    end
  end

  always @(posedge core_clk) begin
    core_edges++;
  end

  always @(posedge fab_clk) begin
    fab_edges++;
  end

  // Read a register with one AHB-Lite transfer and check the data
  task automatic read_register(input logic [11:0] address, input string name, input logic [31:0] expected);
    int waits = 0;
    @(negedge fab_clk);
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    @(negedge fab_clk);
    hsel = 1'b0;
    htrans = 2'b00;
    while (hreadyout !== 1'b1 && waits < READ_WAIT_LIMIT) begin
      waits++;
      @(negedge fab_clk);
    end
    if (hreadyout !== 1'b1) begin
      report($sformatf("%0s read: hreadyout %b after %0d wait states", name, hreadyout, waits));
    end else if (hresp !== 1'b0) begin
      report($sformatf("%0s read: response %b, expected OKAY", name, hresp));
    end else if (hrdata !== expected) begin
      report($sformatf("%0s read: 0x%08h, expected 0x%08h", name, hrdata, expected));
    end
    $display("xprop_tb: read %0s = 0x%08h after %0d wait states", name, hrdata, waits);
  endtask

  initial begin
    string names [$];

    $display("xprop_tb: all state unknown at start, scan_en 0, both resets low for %0d fab_clk cycles",
             RESET_FAB_CYCLES);
`ifdef CLUSTER_REFINER_ENGINES
    $display("xprop_tb: RTL of %0d engines", `CLUSTER_REFINER_ENGINES);
`endif

    // Hold both resets, then release them together
    repeat (RESET_FAB_CYCLES) @(negedge fab_clk);
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    core_release_edge = core_edges;
    fab_release_edge = fab_edges;
    $display("xprop_tb: resets released at %0.3f ns after %0d core_clk and %0d fab_clk edges", $realtime,
             core_edges, fab_edges);

    // Run with quiet inputs, reading STATUS and CONTROL on the way
    repeat (RUN_CORE_CYCLES / 3) @(negedge core_clk);
    read_register(STATUS, "STATUS", STATUS_READY_IDLE);
    read_register(CONTROL, "CONTROL", 32'h0);
    repeat (RUN_CORE_CYCLES / 3) @(negedge core_clk);
    read_register(STATUS, "STATUS", STATUS_READY_IDLE);
    while (core_edges < core_release_edge + RUN_CORE_CYCLES) begin
      @(negedge core_clk);
    end
    finished = 1'b1;

    // List every output that was checked
    $display("xprop_tb: outputs checked between the edges of their clock up to %0d core_clk cycles after reset",
             RUN_CORE_CYCLES);
    $display("xprop_tb: cluster_valid and cluster_first from the third core_clk edge in reset, cluster_data from the fifth");
    $display("xprop_tb: hreadyout and hresp from the sixth fab_clk edge in reset");
    $display("xprop_tb: scan_out not checked, since in functional mode it shows unreset datapath flops");
    $display("xprop_tb: in reset cluster_valid, cluster_first and cluster_data must be 0, hreadyout 1 and hresp 0");
    names = '{"cluster_valid", "cluster_first", "cluster_data", "hreadyout", "hresp"};
    foreach (names[index]) begin
      string name;
      name = names[index];
      if (!samples.exists(name) || samples[name] < RUN_CORE_CYCLES / 5) begin
        report($sformatf("%0s was not sampled enough", name));
        continue;
      end
      $display("xprop_tb: %-14s %4d samples, %4d unknown%0s, %0d wrong in reset", name, samples[name], unknowns[name],
               unknowns[name] ? $sformatf(" (first at %0.3f ns)", first_unknown[name]) : "", wrong_in_reset[name]);
    end

    if (errors) begin
      $error("xprop_tb: FAIL: %0d errors", errors);
    end else begin
      $display("xprop_tb: PASS: no control output and no cluster word unknown from reset on");
    end
    $finish;
  end

endmodule
