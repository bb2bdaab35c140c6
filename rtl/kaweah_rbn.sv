// Kaweah-RBN tilted-plane rebinner, one 256-channel quarter of the detector

module kaweah_rbn #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 vf_valid,
  input  logic                 vf_tag,
  input  logic [63:0]          vf_data,

  output logic                 bp_valid,
  output logic                 bp_first,
  output logic [16*LANES-1:0]  bp_sample,

  output logic [5:0]           st_error,
  output logic [8:0]           st_ring_count,

  input  logic                 scan_en,
  input  logic [7:0]           scan_in,
  output logic [7:0]           scan_out
);

  logic        rst;
  logic        in_word;
  logic        in_packet;
  logic [63:0] in_data;

  logic [23:0] chan_start;
  logic [23:0] chan_step;
  logic [23:0] chan_accel;
  logic [23:0] view_start;
  logic [23:0] view_step;
  logic [23:0] view_accel;
  logic        word_first;
  logic [3:0]  word_row;
  logic [7:0]  word_chan;
  logic        word_last;
  logic        word_pair;
  logic        take;
  logic        ring_a_valid;
  logic [23:0] ring_a_offset;
  logic [23:0] ring_a_slope;
  logic        ring_b_valid;
  logic [15:0] ring_b_curve;
  logic [11:0] ring_b_weight;
  logic [19:0] ring_b_spacing;
  logic        sync_valid;
  logic [8:0]  sync_drop;
  logic        flag_ring_full;
  logic        flag_ring_bound;
  logic        flag_ring_pair;
  logic        flag_view_suppressed;

  logic        smp_valid;
  logic [15:0] smp_data;
  logic [3:0]  smp_row;
  logic [7:0]  smp_chan;
  logic        smp_pair;
  logic        smp_last;

  logic        entry_valid;
  logic        entry_none;
  logic [23:0] entry_offset;
  logic [23:0] entry_slope;
  logic [15:0] entry_curve;
  logic [11:0] entry_weight;
  logic [19:0] entry_spacing;

  logic        view_done;
  logic        view_pair;
  logic [1:0]  active_a;
  logic        plane_first;
  logic [5:0]  group;
  logic        issue;
  logic        issue_first;
  logic        issue_column;
  logic [95:0] plane_z;
  logic [95:0] plane_d;
  logic [15:0] plane_curve;
  logic [11:0] weight;

  logic        read_even_a;
  logic        read_odd_a;
  logic [8:0]  addr_even_a;
  logic [8:0]  addr_odd_a;
  logic        row_min_odd_a;
  logic [3:0]  row_up_a;
  logic [47:0] frac_a;
  logic        read_even_b;
  logic        read_odd_b;
  logic [8:0]  addr_even_b;
  logic [8:0]  addr_odd_b;
  logic        row_min_odd_b;
  logic [3:0]  row_up_b;
  logic [47:0] frac_b;

  logic        group_valid;
  logic        group_first;
  logic [63:0] row_low;
  logic [63:0] row_mid;
  logic [63:0] row_top;
  logic [3:0]  group_up;
  logic [47:0] group_frac;

  logic [LANES-1:0]    lane_valid;
  logic [LANES-1:0]    lane_first;
  logic [16*LANES-1:0] lane_sample;

  // The scan chains are stitched in the layout.
  assign scan_out = 8'd0;

  rbn_ingress u_ingress (
    .clk       (clk),
    .rst_n     (rst_n),
    .vf_valid  (vf_valid),
    .vf_tag    (vf_tag),
    .vf_data   (vf_data),
    .rst       (rst),
    .in_word   (in_word),
    .in_packet (in_packet),
    .in_data   (in_data)
  );

  rbn_config u_config (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .in_word              (in_word),
    .in_packet            (in_packet),
    .in_data              (in_data),
    .flag_ring_full       (flag_ring_full),
    .flag_ring_bound      (flag_ring_bound),
    .flag_ring_pair       (flag_ring_pair),
    .flag_view_suppressed (flag_view_suppressed),
    .chan_start           (chan_start),
    .chan_step            (chan_step),
    .chan_accel           (chan_accel),
    .view_start           (view_start),
    .view_step            (view_step),
    .view_accel           (view_accel),
    .word_first           (word_first),
    .word_row             (word_row),
    .word_chan            (word_chan),
    .word_last            (word_last),
    .word_pair            (word_pair),
    .take                 (take),
    .ring_a_valid         (ring_a_valid),
    .ring_a_offset        (ring_a_offset),
    .ring_a_slope         (ring_a_slope),
    .ring_b_valid         (ring_b_valid),
    .ring_b_curve         (ring_b_curve),
    .ring_b_weight        (ring_b_weight),
    .ring_b_spacing       (ring_b_spacing),
    .sync_valid           (sync_valid),
    .sync_drop            (sync_drop),
    .st_error             (st_error)
  );

  rbn_wedge u_wedge (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .in_word    (in_word),
    .in_data    (in_data),
    .word_row   (word_row),
    .word_chan  (word_chan),
    .word_pair  (word_pair),
    .word_last  (word_last),
    .chan_start (chan_start),
    .chan_step  (chan_step),
    .chan_accel (chan_accel),
    .view_start (view_start),
    .view_step  (view_step),
    .view_accel (view_accel),
    .smp_valid  (smp_valid),
    .smp_data   (smp_data),
    .smp_row    (smp_row),
    .smp_chan   (smp_chan),
    .smp_pair   (smp_pair),
    .smp_last   (smp_last)
  );

  rbn_ring u_ring (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .ring_a_valid         (ring_a_valid),
    .ring_a_offset        (ring_a_offset),
    .ring_a_slope         (ring_a_slope),
    .ring_b_valid         (ring_b_valid),
    .ring_b_curve         (ring_b_curve),
    .ring_b_weight        (ring_b_weight),
    .ring_b_spacing       (ring_b_spacing),
    .sync_valid           (sync_valid),
    .sync_drop            (sync_drop),
    .take                 (take),
    .entry_valid          (entry_valid),
    .entry_none           (entry_none),
    .entry_offset         (entry_offset),
    .entry_slope          (entry_slope),
    .entry_curve          (entry_curve),
    .entry_weight         (entry_weight),
    .entry_spacing        (entry_spacing),
    .flag_ring_full       (flag_ring_full),
    .flag_ring_bound      (flag_ring_bound),
    .flag_ring_pair       (flag_ring_pair),
    .flag_view_suppressed (flag_view_suppressed),
    .st_ring_count        (st_ring_count)
  );

  rbn_view_buffer u_view_buffer (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .smp_valid     (smp_valid),
    .smp_data      (smp_data),
    .smp_row       (smp_row),
    .smp_chan      (smp_chan),
    .smp_pair      (smp_pair),
    .smp_last      (smp_last),
    .view_done     (view_done),
    .view_pair     (view_pair),
    .read_even_a   (read_even_a),
    .read_odd_a    (read_odd_a),
    .addr_even_a   (addr_even_a),
    .addr_odd_a    (addr_odd_a),
    .read_even_b   (read_even_b),
    .read_odd_b    (read_odd_b),
    .addr_even_b   (addr_even_b),
    .addr_odd_b    (addr_odd_b),
    .issue         (issue),
    .issue_first   (issue_first),
    .issue_column  (issue_column),
    .row_min_odd_a (row_min_odd_a),
    .row_up_a      (row_up_a),
    .frac_a        (frac_a),
    .row_min_odd_b (row_min_odd_b),
    .row_up_b      (row_up_b),
    .frac_b        (frac_b),
    .group_valid   (group_valid),
    .group_first   (group_first),
    .row_low       (row_low),
    .row_mid       (row_mid),
    .row_top       (row_top),
    .group_up      (group_up),
    .group_frac    (group_frac)
  );

  rbn_plane_seq u_plane_seq (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .entry_valid   (entry_valid),
    .entry_none    (entry_none),
    .entry_offset  (entry_offset),
    .entry_slope   (entry_slope),
    .entry_curve   (entry_curve),
    .entry_weight  (entry_weight),
    .entry_spacing (entry_spacing),
    .view_done     (view_done),
    .view_pair     (view_pair),
    .active_a      (active_a),
    .plane_first   (plane_first),
    .group         (group),
    .issue         (issue),
    .issue_first   (issue_first),
    .issue_column  (issue_column),
    .plane_z       (plane_z),
    .plane_d       (plane_d),
    .plane_curve   (plane_curve),
    .weight        (weight)
  );

  rbn_read_sched u_read_sched_a (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .active_a     (active_a[0]),
    .plane_first  (plane_first),
    .group        (group),
    .plane_z      (plane_z),
    .plane_d      (plane_d),
    .plane_curve  (plane_curve),
    .read_even    (read_even_a),
    .read_odd     (read_odd_a),
    .addr_even    (addr_even_a),
    .addr_odd     (addr_odd_a),
    .row_min_odd  (row_min_odd_a),
    .row_up       (row_up_a),
    .frac         (frac_a)
  );

  rbn_read_sched u_read_sched_b (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .active_a     (active_a[1]),
    .plane_first  (plane_first),
    .group        (group),
    .plane_z      (plane_z),
    .plane_d      (plane_d),
    .plane_curve  (plane_curve),
    .read_even    (read_even_b),
    .read_odd     (read_odd_b),
    .addr_even    (addr_even_b),
    .addr_odd     (addr_odd_b),
    .row_min_odd  (row_min_odd_b),
    .row_up       (row_up_b),
    .frac         (frac_b)
  );

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    rbn_lane #(
      .LANES (LANES),
      .INDEX (i)
    ) u_lane (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .group_valid  (group_valid),
      .group_first  (group_first),
      .row_low      (row_low),
      .row_mid      (row_mid),
      .row_top      (row_top),
      .group_up     (group_up),
      .group_frac   (group_frac),
      .weight       (weight),
      .sample_valid (lane_valid[i]),
      .sample_first (lane_first[i]),
      .sample       (lane_sample[16*i +: 16])
    );
  end

  rbn_egress #(
    .LANES (LANES)
  ) u_egress (
    .clk         (clk),
    .rst         (rst),
    .lane_valid  (lane_valid[0]),
    .lane_first  (lane_first[0]),
    .lane_sample (lane_sample),
    .bp_valid    (bp_valid),
    .bp_first    (bp_first),
    .bp_sample   (bp_sample)
  );

endmodule
