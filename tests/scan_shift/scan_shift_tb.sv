// Scan shift through the eight chains of the layout netlist

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam real PERIOD = 40.0;
  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 16384;
  localparam int MAX_REPORTS = 8;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               vf_valid = 1'b0;
  logic               vf_tag = 1'b0;
  logic [63:0]        vf_data = '0;
  logic               scan_en = 1'b1;
  logic [CHAINS-1:0]  scan_in = '0;
  wire                bp_valid;
  wire                bp_first;
  wire [63:0]         bp_sample;
  wire [5:0]          st_error;
  wire [8:0]          st_ring_count;
  wire [CHAINS-1:0]   scan_out;

  kaweah_rbn dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .vf_valid      (vf_valid),
    .vf_tag        (vf_tag),
    .vf_data       (vf_data),
    .bp_valid      (bp_valid),
    .bp_first      (bp_first),
    .bp_sample     (bp_sample),
    .st_error      (st_error),
    .st_ring_count (st_ring_count),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Chain lengths from the chain list
  int length [CHAINS];
  int longest = 0;
  int run_length;
  int cycles;
  bit pattern [CHAINS][MAX_CYCLES];

  // Pattern per chain
  // A single one, at a different place in each chain, walks through first and
  // is followed by random bits, so a chain that is one flop short or long, or
  // that reaches another chain's output, shows a mismatch.
  initial begin
    int unsigned state;
    int value;
    for (int chain = 0; chain < CHAINS; chain++) begin
      value = 0;
      void'($value$plusargs($sformatf("length%0d=%%d", chain), value));
      length[chain] = value;
      if (value < 1) begin
        $display("scan_shift: no length for chain %0d", chain);
        $display("SCAN-SHIFT FAIL");
        $finish;
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    run_length = longest + 8;
    cycles = 3 * run_length;
    if (cycles > MAX_CYCLES) begin
      $display("scan_shift: chains of %0d flops are longer than the bench allows", longest);
      $display("SCAN-SHIFT FAIL");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h1234_5678 + 32'h9e37_79b9 * chain;
      for (int cycle = 0; cycle < cycles; cycle++) begin
        state = state * 1664525 + 1013904223;
        if (cycle < run_length) begin
          pattern[chain][cycle] = (cycle == 3 + 5 * chain);
        end else begin
          pattern[chain][cycle] = state[31];
        end
      end
    end
  end

  always #(PERIOD / 2) clk = ~clk;

  // Shift and compare
  // Inputs change at the falling edge, and scan_out is read just before each
  // rising edge. Bit t enters at rising edge t and must be on scan_out after
  // edge t + length - 1, that is, before edge t + length.
  int mismatches [CHAINS];
  int reports = 0;

  initial begin
    int failed;
    #1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      #(PERIOD / 2 - 1);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] && scan_out[chain] !== pattern[chain][cycle - length[chain]]) begin
          mismatches[chain]++;
          if (reports < MAX_REPORTS) begin
            $display("scan_shift: chain %0d, cycle %0d: scan_out %b, expected %b (bit %0d)", chain, cycle,
                     scan_out[chain], pattern[chain][cycle - length[chain]], cycle - length[chain]);
          end
          reports++;
        end
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %0d: %0d flops, %0d bits compared, %0d mismatches", chain, length[chain],
               cycles - length[chain], mismatches[chain]);
      if (mismatches[chain] > 0) begin
        failed++;
      end
    end
    if (failed == 0) begin
      $display("SCAN-SHIFT PASS");
    end else begin
      $display("SCAN-SHIFT FAIL");
    end
    $finish;
  end

endmodule
