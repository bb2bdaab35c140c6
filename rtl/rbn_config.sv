// Packet decode, view word counter, per-scan registers and error flags.
//
// Data words are counted 0..4095 per view. The count gives each word its row and
// channel and raises take with the last word, which also flips the ping-pong pair.
// REG_WRITE packets load a written copy of the wedge registers, and the active copy
// takes it over when word 0 of a view is accepted. Flag events are registered once,
// so they line up with the ring's flags, which come one cycle after their packet.

module rbn_config (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // ingress
  input  logic        in_word,
  input  logic        in_packet,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] in_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // ring flags
  input  logic        flag_ring_full,
  input  logic        flag_ring_bound,
  input  logic        flag_ring_pair,
  input  logic        flag_view_suppressed,

  // active wedge registers
  output logic [23:0] chan_start,
  output logic [23:0] chan_step,
  output logic [23:0] chan_accel,
  output logic [23:0] view_start,
  output logic [23:0] view_step,
  output logic [23:0] view_accel,

  // tags of the word in in_data
  output logic        word_first,
  output logic [3:0]  word_row,
  output logic [7:0]  word_chan,
  output logic        word_last,
  output logic        word_pair,
  output logic        take,

  // ring packets
  output logic        ring_a_valid,
  output logic [23:0] ring_a_offset,
  output logic [23:0] ring_a_slope,
  output logic        ring_b_valid,
  output logic [15:0] ring_b_curve,
  output logic [11:0] ring_b_weight,
  output logic [19:0] ring_b_spacing,
  output logic        sync_valid,
  output logic [8:0]  sync_drop,

  output logic [5:0]  st_error
);

  localparam logic [7:0] OP_REG_WRITE = 8'h01;
  localparam logic [7:0] OP_RING_A    = 8'h02;
  localparam logic [7:0] OP_RING_B    = 8'h03;
  localparam logic [7:0] OP_SYNC      = 8'h04;
  localparam logic [7:0] OP_CLEAR     = 8'h05;

  logic [7:0]  opcode;
  logic [3:0]  index;
  logic        reg_write;
  logic        known_index;
  logic        clear_valid;
  logic        bad_packet;
  logic        partial;
  logic        load_active;
  logic [11:0] word_count;
  logic        pair;
  logic        bad_packet_event;
  logic        partial_event;
  logic [5:0]  clear_mask;
  logic [5:0]  error_set;
  logic        written_clk;
  logic        active_clk;
  logic [23:0] written_chan_start;
  logic [23:0] written_chan_step;
  logic [23:0] written_chan_accel;
  logic [23:0] written_view_start;
  logic [23:0] written_view_step;
  logic [23:0] written_view_accel;

  // packet decode
  assign opcode = in_data[63:56];
  assign index = in_data[51:48];
  assign known_index = (index < 4'd6);
  assign reg_write = in_packet & (opcode == OP_REG_WRITE) & known_index;
  assign ring_a_valid = in_packet & (opcode == OP_RING_A);
  assign ring_b_valid = in_packet & (opcode == OP_RING_B);
  assign sync_valid = in_packet & (opcode == OP_SYNC);
  assign clear_valid = in_packet & (opcode == OP_CLEAR);

  always_comb begin
    case (opcode)
      OP_REG_WRITE: bad_packet = in_packet & ~known_index;
      OP_RING_A:    bad_packet = 1'b0;
      OP_RING_B:    bad_packet = 1'b0;
      OP_SYNC:      bad_packet = 1'b0;
      OP_CLEAR:     bad_packet = 1'b0;
      default:      bad_packet = in_packet;
    endcase
  end

  assign ring_a_offset = in_data[23:0];
  assign ring_a_slope = in_data[47:24];
  assign ring_b_curve = in_data[15:0];
  assign ring_b_weight = in_data[27:16];
  assign ring_b_spacing = in_data[47:28];

  // A drop count above 256 is taken as 256.
  assign sync_drop = in_data[8] ? 9'd256 : {1'b0, in_data[7:0]};

  // word counter and pair
  assign word_row = word_count[11:8];
  assign word_chan = word_count[7:0];
  assign word_first = (word_count == 12'd0);
  assign word_last = (word_count == 12'd4095);
  assign word_pair = pair;
  assign take = in_word & word_last;
  assign partial = sync_valid & ~word_first;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_count <= 12'd0;
      pair <= 1'b0;
    end else begin
      if (sync_valid) begin
        word_count <= 12'd0;
      end else if (in_word) begin
        word_count <= word_count + 12'd1;
      end
      if (take) begin
        pair <= ~pair;
      end
    end
  end

  // written copy
  rbn_clock_gate u_written_gate (
    .clk         (clk),
    .enable      (reg_write | rst),
    .test_enable (scan_en),
    .gclk        (written_clk)
  );

  // Six named registers, not an array, so that synthesis keeps the RTL's
  // register names instead of inferring a memory.
  always_ff @(posedge written_clk) begin
    if (rst) begin
      written_chan_start <= 24'd0;
      written_chan_step <= 24'd0;
      written_chan_accel <= 24'd0;
      written_view_start <= 24'd0;
      written_view_step <= 24'd0;
      written_view_accel <= 24'd0;
    end else begin
      if (index == 4'd0) begin
        written_chan_start <= in_data[23:0];
      end
      if (index == 4'd1) begin
        written_chan_step <= in_data[23:0];
      end
      if (index == 4'd2) begin
        written_chan_accel <= in_data[23:0];
      end
      if (index == 4'd3) begin
        written_view_start <= in_data[23:0];
      end
      if (index == 4'd4) begin
        written_view_step <= in_data[23:0];
      end
      if (index == 4'd5) begin
        written_view_accel <= in_data[23:0];
      end
    end
  end

  // active copy, loaded by word 0
  assign load_active = in_word & word_first;

  rbn_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (load_active | rst),
    .test_enable (scan_en),
    .gclk        (active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (rst) begin
      chan_start <= 24'd0;
      chan_step <= 24'd0;
      chan_accel <= 24'd0;
      view_start <= 24'd0;
      view_step <= 24'd0;
      view_accel <= 24'd0;
    end else begin
      chan_start <= written_chan_start;
      chan_step <= written_chan_step;
      chan_accel <= written_chan_accel;
      view_start <= written_view_start;
      view_step <= written_view_step;
      view_accel <= written_view_accel;
    end
  end

  // error flags
  always_ff @(posedge clk) begin
    if (rst) begin
      bad_packet_event <= 1'b0;
      partial_event <= 1'b0;
      clear_mask <= 6'd0;
    end else begin
      bad_packet_event <= bad_packet;
      partial_event <= partial;
      clear_mask <= clear_valid ? in_data[5:0] : 6'd0;
    end
  end

  assign error_set = {partial_event, flag_view_suppressed, flag_ring_pair, flag_ring_bound, flag_ring_full, bad_packet_event};

  // A flag set in the cycle of its clear stays set.
  always_ff @(posedge clk) begin
    if (rst) begin
      st_error <= 6'd0;
    end else begin
      st_error <= (st_error & ~clear_mask) | error_set;
    end
  end

endmodule
