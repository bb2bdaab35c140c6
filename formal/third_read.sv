// Column A's scheduler against the survivor that drops channel 0 from the row-15 test
//
// The survivor's scheduler runs beside the real one from the same state and
// inputs. Where it reads in cycle B and the real one does not, the read must
// repeat the even macro's read of cycle A at the same address with no write
// between, and the capture register must already hold the macro's word, so the
// read reloads that register with the word it holds.

module third_read_proof
  import rbn_formal_rows::*;
(
  input  logic        rst_n,
  input  logic        vf_valid,
  input  logic        vf_tag,
  input  logic [63:0] vf_data,
  input  logic [7:0]  scan_in
);

  logic clk;
  logic ready;

  rbn_formal_env env (.*);

  logic        survivor_read_even;
  logic        survivor_read_odd;
  logic [8:0]  survivor_addr_even;
  logic [8:0]  survivor_addr_odd;
  logic        survivor_row_min_odd;
  logic [3:0]  survivor_row_up;
  logic [47:0] survivor_frac;

  rbn_read_sched_top_clamp survivor (
    .clk         (env.dut.u_read_sched_a.clk),
    .rst         (env.dut.u_read_sched_a.rst),
    .scan_en     (env.dut.u_read_sched_a.scan_en),
    .active_a    (env.dut.u_read_sched_a.active_a),
    .plane_first (env.dut.u_read_sched_a.plane_first),
    .group       (env.dut.u_read_sched_a.group),
    .plane_z     (env.dut.u_read_sched_a.plane_z),
    .plane_d     (env.dut.u_read_sched_a.plane_d),
    .plane_curve (env.dut.u_read_sched_a.plane_curve),
    .read_even   (survivor_read_even),
    .read_odd    (survivor_read_odd),
    .addr_even   (survivor_addr_even),
    .addr_odd    (survivor_addr_odd),
    .row_min_odd (survivor_row_min_odd),
    .row_up      (survivor_row_up),
    .frac        (survivor_frac)
  );

  // same start state
  logic first_step = 1'b1;

  always_ff @(posedge clk) begin
    first_step <= 1'b0;
  end

  always_comb begin
    if (first_step) begin
      for (int j = 0; j < 4; j++) begin
        assume (survivor.z[j] == env.dut.u_read_sched_a.z[j]);
        assume (survivor.d[j] == env.dut.u_read_sched_a.d[j]);
      end
      assume (survivor.step == env.dut.u_read_sched_a.step);
      assume (survivor.third_half == env.dut.u_read_sched_a.third_half);
      assume (survivor.read_third == env.dut.u_read_sched_a.read_third);
      assume (survivor.gclk == env.dut.u_read_sched_a.gclk);
      assume (survivor.u_gate.u_gate.enable_latched == env.dut.u_read_sched_a.u_gate.u_gate.enable_latched);
    end
  end

  // column A's macros: 0 even, 1 odd
  logic [1:0] read;
  logic [1:0] write;
  logic [8:0] even_address;

  assign read[0] = env.dut.u_view_buffer.u_sram_a_even.u_macro.A_MEN & env.dut.u_view_buffer.u_sram_a_even.u_macro.A_REN;
  assign read[1] = env.dut.u_view_buffer.u_sram_a_odd.u_macro.A_MEN & env.dut.u_view_buffer.u_sram_a_odd.u_macro.A_REN;
  assign write[0] = env.dut.u_view_buffer.u_sram_a_even.u_macro.A_MEN & env.dut.u_view_buffer.u_sram_a_even.u_macro.A_WEN;
  assign write[1] = env.dut.u_view_buffer.u_sram_a_odd.u_macro.A_MEN & env.dut.u_view_buffer.u_sram_a_odd.u_macro.A_WEN;
  assign even_address = env.dut.u_view_buffer.u_sram_a_even.u_macro.A_ADDR;

  logic       cycle_a;
  logic       cycle_a_before;
  logic       even_read_before;
  logic       even_write_before;
  logic [8:0] even_address_before;
  logic [5:0] group_before;
  logic       extra_read_before;
  logic       extra_read;

  assign cycle_a = env.dut.active_a[0];
  assign extra_read = survivor_read_even && !env.dut.read_even_a;

  always_ff @(posedge clk) begin
    cycle_a_before <= cycle_a & !env.dut.rst;
    even_read_before <= read[0];
    even_write_before <= write[0];
    even_address_before <= even_address;
    group_before <= env.dut.group;
    extra_read_before <= extra_read;
  end

  // The sequencer's outputs to the column schedulers are cut (active_a,
  // plane_first, group, plane_z, plane_d and plane_curve). Three rules of the
  // specification are assumed: each group has its cycles A and B with one
  // group number, the bounds keep the rows of a group within one row, and by
  // the ping-pong timing no macro of a pair is written while its view is read.
  logic [3:0][3:0] row;
  logic [3:0] row_min;
  logic [3:0] row_max;

  always_comb begin
    row_min = 4'd15;
    row_max = 4'd0;
    for (int j = 0; j < 4; j++) begin
      row[j] = row_of(env.dut.u_read_sched_a.z[j]);
      if (row[j] < row_min) begin
        row_min = row[j];
      end
      if (row[j] > row_max) begin
        row_max = row[j];
      end
    end
  end

  always_comb begin
    if (!clk) begin
      if (cycle_a_before) begin
        assume (!cycle_a);
        assume (env.dut.group == group_before);
        assume (row_max <= row_min + 4'd1);
      end
      if (cycle_a || cycle_a_before) begin
        assume (write == 2'b00);
      end
    end
  end

  // The recurrence state stays equal from the start, reset or not.
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      assert (survivor.z[j] == env.dut.u_read_sched_a.z[j]);
      assert (survivor.d[j] == env.dut.u_read_sched_a.d[j]);
    end
    assert (survivor.step == env.dut.u_read_sched_a.step);
    assert (survivor.third_half == env.dut.u_read_sched_a.third_half);
    assert (survivor.u_gate.u_gate.enable_latched == env.dut.u_read_sched_a.u_gate.u_gate.enable_latched);
  end

  always_comb begin
    if (ready && !clk) begin
      assert (survivor_read_odd == env.dut.read_odd_a);
      assert (survivor_addr_even == env.dut.addr_even_a);
      assert (survivor_addr_odd == env.dut.addr_odd_a);
      assert (survivor_row_min_odd == env.dut.row_min_odd_a);
      assert (survivor_row_up == env.dut.row_up_a);
      assert (survivor_frac == env.dut.frac_a);

      // the only other difference: an extra read that repeats cycle A's
      if (survivor_read_even != env.dut.read_even_a) begin
        assert (extra_read);
        assert (even_read_before && !even_write_before && !write[0]);
        assert (survivor_addr_even == even_address_before);
      end

      // after it, the capture register already holds the macro's word
      if (extra_read_before) begin
        assert (env.dut.u_view_buffer.g_capture[0].word == env.dut.u_view_buffer.macro_dout[0]);
      end
    end
  end

endmodule
