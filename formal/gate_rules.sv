// Every clock gate opens exactly in the cycles that the specification's gate table gives

module gate_rules_proof (
  input  logic        rst_n,
  input  logic        vf_valid,
  input  logic        vf_tag,
  input  logic [63:0] vf_data,
  input  logic [7:0]  scan_in
);

  logic clk;
  logic ready;

  rbn_formal_env env (.*);

  // events at module boundaries and macro pins
  logic       rst;
  logic       in_word;
  logic       in_packet;
  logic [7:0] opcode;
  logic [3:0] index;
  logic       smp_valid;
  logic       group_valid;
  logic       issue;
  logic [1:0] active;
  logic       entry_valid;
  logic       plane_first;
  logic [3:0] buffer_read;
  logic       ring_read;

  assign rst = env.dut.rst;
  assign in_word = env.dut.in_word;
  assign in_packet = env.dut.in_packet;
  assign opcode = env.dut.in_data[63:56];
  assign index = env.dut.in_data[51:48];
  assign smp_valid = env.dut.smp_valid;
  assign group_valid = env.dut.group_valid;
  assign issue = env.dut.issue;
  assign active = env.dut.active_a;
  assign entry_valid = env.dut.entry_valid;
  assign plane_first = env.dut.plane_first;
  assign buffer_read[0] = env.dut.u_view_buffer.u_sram_a_even.u_macro.A_MEN & env.dut.u_view_buffer.u_sram_a_even.u_macro.A_REN;
  assign buffer_read[1] = env.dut.u_view_buffer.u_sram_a_odd.u_macro.A_MEN & env.dut.u_view_buffer.u_sram_a_odd.u_macro.A_REN;
  assign buffer_read[2] = env.dut.u_view_buffer.u_sram_b_even.u_macro.A_MEN & env.dut.u_view_buffer.u_sram_b_even.u_macro.A_REN;
  assign buffer_read[3] = env.dut.u_view_buffer.u_sram_b_odd.u_macro.A_MEN & env.dut.u_view_buffer.u_sram_b_odd.u_macro.A_REN;
  assign ring_read = env.dut.u_ring.u_sram_ring_a.u_macro.A_MEN & env.dut.u_ring.u_sram_ring_a.u_macro.A_REN;

  // Each history bit k holds the event of k cycles ago, cleared by any reset
  // since then, so bit k set means the event is k stages into its pipeline.
  logic [4:0] group_history;
  logic [3:0] word_history;
  logic [2:0] issue_history;
  logic       entry_history;
  logic [3:0] read_history;
  logic       ring_read_history;

  always_ff @(posedge clk) begin
    group_history <= {group_history[3:0], group_valid} & {5{!rst}};
    word_history <= {word_history[2:0], in_word} & {4{!rst}};
    issue_history <= {issue_history[1:0], issue} & {3{!rst}};
    entry_history <= entry_valid & !rst;
    read_history <= buffer_read & {4{!rst}};
    ring_read_history <= ring_read & !rst;
  end

  // the rules
  logic       rule_gather;
  logic [3:0] rule_capture;
  logic       rule_hold;
  logic       rule_lane;
  logic [1:0] rule_column;
  logic       rule_plane;
  logic       rule_written;
  logic       rule_active;
  logic       rule_data;
  logic       rule_weight;
  logic       rule_staged;
  logic       rule_pair;
  logic       rule_prefetch;

  assign rule_gather = rst | smp_valid;
  assign rule_capture = {4{rst}} | read_history;
  assign rule_hold = rst | issue_history[1];
  assign rule_lane = rst | group_valid | (|group_history[3:0]);
  assign rule_column = {2{rst}} | active;
  assign rule_plane = rst | entry_valid | entry_history | (issue & plane_first);
  assign rule_written = rst | (in_packet & (opcode == 8'h01) & (index < 4'd6));
  assign rule_active = rst | (in_word & env.dut.word_first);
  assign rule_data = rst | in_word | (|word_history[2:0]);
  assign rule_weight = rst | word_history[0];
  assign rule_staged = rst | (in_packet & (opcode == 8'h02));
  assign rule_pair = rst | (in_packet & (opcode == 8'h03));
  assign rule_prefetch = rst | ring_read_history;

  always_comb begin
    if (ready && !clk) begin
      assert (env.dut.u_view_buffer.u_gather_gate.u_gate.GATE == rule_gather);
      assert (env.dut.u_view_buffer.g_capture[0].u_capture_gate.u_gate.GATE == rule_capture[0]);
      assert (env.dut.u_view_buffer.g_capture[1].u_capture_gate.u_gate.GATE == rule_capture[1]);
      assert (env.dut.u_view_buffer.g_capture[2].u_capture_gate.u_gate.GATE == rule_capture[2]);
      assert (env.dut.u_view_buffer.g_capture[3].u_capture_gate.u_gate.GATE == rule_capture[3]);
      assert (env.dut.u_view_buffer.u_hold_gate.u_gate.GATE == rule_hold);
      assert (env.dut.g_lane[0].u_lane.u_gate.u_gate.GATE == rule_lane);
      assert (env.dut.g_lane[1].u_lane.u_gate.u_gate.GATE == rule_lane);
      assert (env.dut.g_lane[2].u_lane.u_gate.u_gate.GATE == rule_lane);
      assert (env.dut.g_lane[3].u_lane.u_gate.u_gate.GATE == rule_lane);
      assert (env.dut.u_read_sched_a.u_gate.u_gate.GATE == rule_column[0]);
      assert (env.dut.u_read_sched_b.u_gate.u_gate.GATE == rule_column[1]);
      assert (env.dut.u_plane_seq.u_gate.u_gate.GATE == rule_plane);
      assert (env.dut.u_config.u_written_gate.u_gate.GATE == rule_written);
      assert (env.dut.u_config.u_active_gate.u_gate.GATE == rule_active);
      assert (env.dut.u_wedge.u_data_gate.u_gate.GATE == rule_data);
      assert (env.dut.u_wedge.u_weight_gate.u_gate.GATE == rule_weight);
      assert (env.dut.u_ring.u_staged_gate.u_gate.GATE == rule_staged);
      assert (env.dut.u_ring.u_pair_gate.u_gate.GATE == rule_pair);
      assert (env.dut.u_ring.u_prefetch_gate.u_gate.GATE == rule_prefetch);
    end
  end

endmodule
