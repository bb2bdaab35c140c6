// View-angle ring: per-view plane entries from RING_A/RING_B packet pairs.
//
// RING_A waits in a staging register. The cycle after RING_B (or after a broken
// pair) one entry or placeholder is committed to both macros at once, after a
// single bound and full check. The oldest entry is prefetched into a register,
// which a view's take empties. A deficit count, raised by SYNC drops and by takes
// that find no entry, discards the entries at the head: the prefetched one, or
// those still in the macros, which the read pointer skips in one step.

module rbn_ring (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // packets and view events
  input  logic        ring_a_valid,
  input  logic [23:0] ring_a_offset,
  input  logic [23:0] ring_a_slope,
  input  logic        ring_b_valid,
  input  logic [15:0] ring_b_curve,
  input  logic [11:0] ring_b_weight,
  input  logic [19:0] ring_b_spacing,
  input  logic        sync_valid,
  input  logic [8:0]  sync_drop,
  input  logic        take,

  // entry of the view just taken
  output logic        entry_valid,
  output logic        entry_none,
  output logic [23:0] entry_offset,
  output logic [23:0] entry_slope,
  output logic [15:0] entry_curve,
  output logic [11:0] entry_weight,
  output logic [19:0] entry_spacing,

  // flags
  output logic        flag_ring_full,
  output logic        flag_ring_bound,
  output logic        flag_ring_pair,
  output logic        flag_view_suppressed,
  output logic [8:0]  st_ring_count
);

  localparam logic [8:0] DEFICIT_MAX = 9'd511;

  logic        staged;
  logic [23:0] staged_offset;
  logic [23:0] staged_slope;
  logic [15:0] pair_curve;
  logic [11:0] pair_weight;
  logic [19:0] pair_spacing;
  logic        staged_clk;
  logic        pair_clk;

  logic signed [25:0] slope_end;
  logic signed [25:0] offset_end;
  logic               slope_ok;
  logic               offset_ok;

  logic        commit;
  logic        commit_placeholder;
  logic        commit_flat;
  logic        take_pending;
  logic        sync_pending;
  logic [8:0]  sync_count;

  logic [7:0]  write_pointer;
  logic [7:0]  read_pointer;
  logic [8:0]  count;
  logic [8:0]  deficit;
  logic        read_busy;
  logic        prefetch_full;
  logic        prefetch_valid;
  logic        prefetch_clk;

  logic        full;
  logic        write;
  logic        read;
  logic        keep_fields;
  logic        deficit_nonzero;
  logic        take_entry;
  logic        take_empty;
  logic        discard_held;
  logic        discard_arriving;
  logic        keep_arriving;
  logic        remove;
  logic        skip_allowed;
  logic [8:0]  skip_count;
  logic [9:0]  deficit_sum;

  logic [63:0] write_a;
  logic [63:0] write_b;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] read_a;
  logic [63:0] read_b;
  /* verilator lint_on UNUSEDSIGNAL */

  // bound check against the staged half
  // The plane-31 ends are registered with the second half, and the compare
  // acts in the commit cycle, when the staged half has not changed.
  assign slope_ok = ($signed(staged_slope) >= -24'sd16384) && ($signed(staged_slope) <= 24'sd16384) && (slope_end >= -26'sd16384) && (slope_end <= 26'sd16384);
  assign offset_ok = ($signed(staged_offset) >= -24'sd4194304) && ($signed(staged_offset) <= 24'sd4194304) && (offset_end >= -26'sd4194304) && (offset_end <= 26'sd4194304);

  // pairing
  always_ff @(posedge clk) begin
    if (rst) begin
      staged <= 1'b0;
      commit <= 1'b0;
      commit_placeholder <= 1'b0;
      take_pending <= 1'b0;
      sync_pending <= 1'b0;
      sync_count <= 9'd0;
    end else begin
      commit <= ring_b_valid | (ring_a_valid & staged);
      commit_placeholder <= ring_a_valid | ~staged;
      if (ring_a_valid) begin
        staged <= 1'b1;
      end else if (ring_b_valid) begin
        staged <= 1'b0;
      end
      take_pending <= take;
      sync_pending <= sync_valid;
      sync_count <= sync_drop;
    end
  end

  rbn_clock_gate u_staged_gate (
    .clk         (clk),
    .enable      (ring_a_valid | rst),
    .test_enable (scan_en),
    .gclk        (staged_clk)
  );

  always_ff @(posedge staged_clk) begin
    if (rst) begin
      staged_offset <= 24'd0;
      staged_slope <= 24'd0;
    end else begin
      staged_offset <= ring_a_offset;
      staged_slope <= ring_a_slope;
    end
  end

  rbn_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (ring_b_valid | rst),
    .test_enable (scan_en),
    .gclk        (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    if (rst) begin
      pair_curve <= 16'd0;
      pair_weight <= 12'd0;
      pair_spacing <= 20'd0;
      slope_end <= 26'sd0;
      offset_end <= 26'sd0;
    end else begin
      pair_curve <= ring_b_curve;
      pair_weight <= ring_b_weight;
      pair_spacing <= ring_b_spacing;
      slope_end <= 26'(signed'(staged_slope)) + 26'(signed'(ring_b_curve)) * 26'sd255;
      offset_end <= 26'(signed'(staged_offset)) + 26'(signed'(ring_b_spacing)) * 26'sd31;
    end
  end

  assign commit_flat = ~(slope_ok & offset_ok);

  // commit and prefetch access
  assign full = count[8];
  assign write = commit & ~full;
  assign read = ~write & ~prefetch_full & ~read_busy & (count != 9'd0) & (deficit == 9'd0);

  // A flat entry keeps only its weight, a placeholder keeps nothing.
  assign keep_fields = ~commit_placeholder & ~commit_flat;
  assign write_a = {15'd0, ~commit_placeholder, keep_fields ? staged_slope : 24'd0, keep_fields ? staged_offset : 24'd0};
  assign write_b = {16'd0, keep_fields ? pair_spacing : 20'd0, commit_placeholder ? 12'd0 : pair_weight, keep_fields ? pair_curve : 16'd0};

  rbn_sram_256x64 u_sram_ring_a (
    .clk     (clk),
    .scan_en (scan_en),
    .men     (write | read),
    .wen     (write),
    .ren     (read),
    .addr    (write ? write_pointer : read_pointer),
    .din     (write_a),
    .dout    (read_a)
  );

  rbn_sram_256x64 u_sram_ring_b (
    .clk     (clk),
    .scan_en (scan_en),
    .men     (write | read),
    .wen     (write),
    .ren     (read),
    .addr    (write ? write_pointer : read_pointer),
    .din     (write_b),
    .dout    (read_b)
  );

  // head of the ring
  assign deficit_nonzero = (deficit != 9'd0);
  assign take_entry = take_pending & prefetch_full;
  assign take_empty = take_pending & ~prefetch_full;
  assign discard_held = prefetch_full & deficit_nonzero & ~take_pending;
  assign discard_arriving = read_busy & (deficit_nonzero | take_empty);
  assign keep_arriving = read_busy & ~deficit_nonzero & ~take_empty;
  assign remove = take_entry | discard_held | discard_arriving;

  // Entries still in the macros are dropped without a read, so the count settles
  // within a few cycles of a SYNC even on a full ring.
  assign skip_allowed = deficit_nonzero & ~prefetch_full & ~read_busy;
  assign skip_count = skip_allowed ? ((deficit < count) ? deficit : count) : 9'd0;
  assign deficit_sum = {1'b0, deficit} + (sync_pending ? {1'b0, sync_count} : 10'd0) + {9'd0, take_empty} - {9'd0, discard_held | discard_arriving} - {1'b0, skip_count};

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 8'd0;
      read_pointer <= 8'd0;
      count <= 9'd0;
      deficit <= 9'd0;
      read_busy <= 1'b0;
      prefetch_full <= 1'b0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 8'd1;
      end
      if (read) begin
        read_pointer <= read_pointer + 8'd1;
      end else begin
        read_pointer <= read_pointer + skip_count[7:0];
      end
      count <= count + {8'd0, write} - {8'd0, remove} - skip_count;
      deficit <= deficit_sum[9] ? DEFICIT_MAX : deficit_sum[8:0];
      read_busy <= read;
      if (keep_arriving) begin
        prefetch_full <= 1'b1;
      end else if (take_pending || discard_held) begin
        prefetch_full <= 1'b0;
      end
    end
  end

  // prefetch register
  rbn_clock_gate u_prefetch_gate (
    .clk         (clk),
    .enable      (read_busy | rst),
    .test_enable (scan_en),
    .gclk        (prefetch_clk)
  );

  always_ff @(posedge prefetch_clk) begin
    if (rst) begin
      prefetch_valid <= 1'b0;
      entry_slope <= 24'd0;
      entry_offset <= 24'd0;
      entry_spacing <= 20'd0;
      entry_weight <= 12'd0;
      entry_curve <= 16'd0;
    end else begin
      prefetch_valid <= read_a[48];
      entry_slope <= read_a[47:24];
      entry_offset <= read_a[23:0];
      entry_spacing <= read_b[47:28];
      entry_weight <= read_b[27:16];
      entry_curve <= read_b[15:0];
    end
  end

  // view take
  assign entry_valid = take_entry & prefetch_valid;
  assign entry_none = take_pending & ~(prefetch_full & prefetch_valid);

  // flags
  assign flag_ring_full = commit & full;
  assign flag_ring_bound = write & commit_flat & ~commit_placeholder;
  assign flag_ring_pair = commit & commit_placeholder;
  assign flag_view_suppressed = entry_none;
  assign st_ring_count = count;

endmodule
