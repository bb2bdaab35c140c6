// Four-state run of kaweah_rbn from an unknown start, for Icarus

`timescale 1ns / 1ps

module four_state_tb;

  localparam real PERIOD = 8.333;
  localparam int LANES = 4;
  localparam int START_CYCLES = 2;
  localparam int IDLE_CYCLES = 300;
  localparam int VIEW_WORDS = 4096;
  localparam int DRAIN_CYCLES = 4400;
  localparam int MAX_REPORTS = 10;

  // opcodes
  localparam logic [7:0] REG_WRITE = 8'h01;
  localparam logic [7:0] RING_A = 8'h02;
  localparam logic [7:0] RING_B = 8'h03;
  localparam logic [7:0] CLEAR = 8'h05;
  localparam logic [7:0] UNKNOWN = 8'h7e;

  logic                clk = 1'b0;
  logic                rst_n = 1'bx;
  logic                vf_valid = 1'bx;
  logic                vf_tag = 1'bx;
  logic [63:0]         vf_data = 'x;
  logic                scan_en = 1'b0;
  logic [7:0]          scan_in = 'x;
  wire                 bp_valid;
  wire                 bp_first;
  wire [16*LANES-1:0]  bp_sample;
  wire [5:0]           st_error;
  wire [8:0]           st_ring_count;
  wire [7:0]           scan_out;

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

  always #(PERIOD / 2) clk = ~clk;

  // Options
  int reset_cycles = 3;
  bit skip_reset = 1'b0;
  bit zero_idle = 1'b0;
  string label = "run";

  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("label=%s", label));
    skip_reset = $test$plusargs("skip_reset");
    zero_idle = $test$plusargs("zero_idle");
  end

  // Edge count and checks
  // Edges are counted from the first one that samples rst_n high. The internal
  // reset is last high at edge 1, so from edge 2 on every control output must
  // be known.
  int cycle = 0;
  int high_edge = -1;
  int checked_edges = 0;
  int unknown_edges = 0;
  int reports = 0;
  int valid_count = 0;
  int first_count = 0;
  int unknown_samples = 0;

  function automatic bit unknown(input logic [63:0] value);
    return ^value === 1'bx;
  endfunction

  task automatic report_unknown(input string name, input string value);
    if (reports < MAX_REPORTS) begin
      $display("four_state: %s: %s = %s at %0.3f ns, edge %0d after rst_n high",
               label, name, value, $realtime, cycle - high_edge);
    end
    reports++;
  endtask

  always @(posedge clk) begin
    bit bad;
    cycle++;
    if (high_edge < 0 && rst_n === 1'b1) begin
      high_edge = cycle;
    end
    if (high_edge >= 0 && cycle >= high_edge + 2) begin
      bad = 1'b0;
      checked_edges++;
      if (bp_valid !== 1'b0 && bp_valid !== 1'b1) begin
        report_unknown("bp_valid", $sformatf("%b", bp_valid));
        bad = 1'b1;
      end
      if (bp_first !== 1'b0 && bp_first !== 1'b1) begin
        report_unknown("bp_first", $sformatf("%b", bp_first));
        bad = 1'b1;
      end
      if (unknown({58'd0, st_error})) begin
        report_unknown("st_error", $sformatf("%b", st_error));
        bad = 1'b1;
      end
      if (unknown({55'd0, st_ring_count})) begin
        report_unknown("st_ring_count", $sformatf("%b", st_ring_count));
        bad = 1'b1;
      end
      if (scan_en === 1'b0 && unknown({56'd0, scan_out})) begin
        report_unknown("scan_out", $sformatf("%b", scan_out));
        bad = 1'b1;
      end
      if (bad) begin
        unknown_edges++;
      end
      if (bp_valid === 1'b1) begin
        valid_count++;
        if (unknown(bp_sample)) begin
          unknown_samples++;
        end
      end
      if (bp_first === 1'b1) begin
        first_count++;
      end
    end
  end

  // Stimulus
  task automatic idle_input();
    vf_valid = 1'b0;
    vf_tag = zero_idle ? 1'b0 : 1'bx;
    vf_data = zero_idle ? '0 : 'x;
  endtask

  task automatic send(input logic tag, input logic [63:0] data);
    @(negedge clk);
    vf_valid = 1'b1;
    vf_tag = tag;
    vf_data = data;
  endtask

  task automatic wait_idle(input int cycles);
    @(negedge clk);
    idle_input();
    repeat (cycles) @(negedge clk);
  endtask

  function automatic logic [63:0] reg_write(input logic [3:0] index, input logic [23:0] value);
    return {REG_WRITE, 4'd0, index, 24'd0, value};
  endfunction

  initial begin
    int seed;
    seed = 7;

    // Unknown start, then reset
    repeat (START_CYCLES) @(negedge clk);
    if (!skip_reset) begin
      rst_n = 1'b0;
      repeat (reset_cycles) @(negedge clk);
    end
    rst_n = 1'b1;

    // vf_valid stays unknown while the reset pipeline must ignore it.
    wait (high_edge >= 0 && cycle >= high_edge + 2);
    wait_idle(IDLE_CYCLES);

    // Per-scan registers, one ring entry, a bad packet and its clear
    send(1'b1, reg_write(4'd0, 24'h000800));
    send(1'b1, reg_write(4'd1, 24'h001000));
    send(1'b1, reg_write(4'd2, 24'h000000));
    send(1'b1, reg_write(4'd3, 24'h400000));
    send(1'b1, reg_write(4'd4, 24'h000100));
    send(1'b1, reg_write(4'd5, 24'h000000));
    send(1'b1, {RING_A, 8'd0, 24'h000400, 24'h100000});
    send(1'b1, {RING_B, 8'd0, 20'h04000, 12'd2048, 16'h0000});
    send(1'b1, {UNKNOWN, 56'd0});
    wait_idle(20);
    send(1'b1, {CLEAR, 50'd0, 6'b000001});
    wait_idle(20);

    // One view of data words, with a short gap
    for (int word = 0; word < VIEW_WORDS; word++) begin
      send(1'b0, {$random(seed), $random(seed)});
      if (word == 1000) begin
        wait_idle(5);
      end
    end
    wait_idle(DRAIN_CYCLES);

    $display("four_state: %s: reset %0d cycles, %0d edges checked, %0d with an unknown control output",
             label, skip_reset ? 0 : reset_cycles, checked_edges, unknown_edges);
    $display("four_state: %s: %0d output groups, %0d first flags, %0d groups with unknown samples",
             label, valid_count, first_count, unknown_samples);
    if (unknown_edges == 0 && checked_edges > 0) begin
      $display("FOUR-STATE PASS %s", label);
    end else begin
      $display("FOUR-STATE FAIL %s", label);
    end
    $finish;
  end

endmodule
