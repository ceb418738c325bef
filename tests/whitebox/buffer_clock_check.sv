// Output buffer clock check

// Every register of an output buffer word sits behind the word's clock gate, and the flattened
// mutant netlist keeps only the gate cell's instance name. The check is therefore bound into the
// kit's gate cell, where it finds the buffer words by name and holds each rise of the gated clock
// to a rising edge of core_clk.
module buffer_clock_check (
  input logic core_clock,
  input logic gated_clock
);

  string path;
  int    word = -1;

  // Find the word index in the instance path
  function automatic int buffer_word(string text);
    string key;
    int    value;
    key = "u_builder.g_buffer[";
    for (int k = 0; k + key.len() < text.len(); k++) begin
      if (text.substr(k, k + key.len() - 1) == key) begin
        value = 0;
        for (int m = k + key.len(); m < text.len() && text.getc(m) inside {["0":"9"]}; m++) begin
          value = 10 * value + (text.getc(m) - "0");
        end
        return value;
      end
    end
    return -1;
  endfunction

  initial begin
    path = $sformatf("%m");
    word = buffer_word(path);
    if (word >= 0) begin
      whitebox_counts::buffer_gates++;
    end
  end

  // Check that the word is written on a rising edge of core_clk
  always @(posedge gated_clock) begin
    if (word >= 0) begin
      if (core_clock !== 1'b1) begin
        $error("output buffer word %0d is written with core_clk at %b, not on its rising edge (%s at %0.3f ns)",
               word, core_clock, path, $realtime);
      end
      whitebox_counts::buffer_writes++;
    end
  end

endmodule

bind ICGx1_ASAP7_75t_R buffer_clock_check u_buffer_clock_check (
  .core_clock  (cluster_refiner.core_clk),
  .gated_clock (GCLK)
);
