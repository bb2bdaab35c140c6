// View buffer: four 512x64 macros, ping-pong by view (pair) and banked by row parity.
//
// The write side gathers four rebinned samples into one word and writes it one
// cycle after the fourth sample. The read side takes each column's bank
// addresses and captures every macro's output in a register at its pins. A
// group's lowest row is copied into a hold register when the group's third row
// arrives, so all three rows stand in registers in the same cycle for the lanes.

module rbn_view_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // rebinned samples
  input  logic         smp_valid,
  input  logic [15:0]  smp_data,
  input  logic [3:0]   smp_row,
  input  logic [7:0]   smp_chan,
  input  logic         smp_pair,
  input  logic         smp_last,

  // last word of a view written
  output logic         view_done,
  output logic         view_pair,

  // column reads
  input  logic         read_even_a,
  input  logic         read_odd_a,
  input  logic [8:0]   addr_even_a,
  input  logic [8:0]   addr_odd_a,
  input  logic         read_even_b,
  input  logic         read_odd_b,
  input  logic [8:0]   addr_even_b,
  input  logic [8:0]   addr_odd_b,

  // group geometry from the columns
  input  logic         issue,
  input  logic         issue_first,
  input  logic         issue_column,
  input  logic         row_min_odd_a,
  input  logic [3:0]   row_up_a,
  input  logic [47:0]  frac_a,
  input  logic         row_min_odd_b,
  input  logic [3:0]   row_up_b,
  input  logic [47:0]  frac_b,

  // rows of one group for the lanes
  output logic         group_valid,
  output logic         group_first,
  output logic [63:0]  row_low,
  output logic [63:0]  row_mid,
  output logic [63:0]  row_top,
  output logic [3:0]   group_up,
  output logic [47:0]  group_frac
);

  // macro index: 0 a_even, 1 a_odd, 2 b_even, 3 b_odd
  logic        gather_clk;
  logic        hold_clk;
  logic [3:0]  capture_clk;
  logic [63:0] gather;
  logic [8:0]  write_addr;
  logic [3:0]  write_en;
  logic        word_full;
  logic [3:0]  read_en;
  logic [8:0]  read_addr [4];
  logic [3:0]  read_done;
  logic [8:0]  macro_addr [4];
  logic [63:0] macro_dout [4];
  logic [63:0] capture [4];

  logic        valid_1;
  logic        first_1;
  logic        column_1;
  logic        valid_2;
  logic        first_2;
  logic        column_2;
  logic        column_3;
  logic        low_odd_3;
  logic        low_odd_2;
  logic [63:0] capture_even_2;
  logic [63:0] capture_odd_2;
  logic [63:0] capture_even_3;
  logic [63:0] capture_odd_3;

  // write gather
  assign word_full = smp_valid && (smp_chan[1:0] == 2'd3);

  rbn_clock_gate u_gather_gate (
    .clk         (clk),
    .enable      (smp_valid | rst),
    .test_enable (scan_en),
    .gclk        (gather_clk)
  );

  always_ff @(posedge gather_clk) begin
    if (smp_valid) begin
      for (int k = 0; k < 4; k++) begin
        if (smp_chan[1:0] == k[1:0]) begin
          gather[16*k +: 16] <= smp_data;
        end
      end
      write_addr <= {smp_row[3:1], smp_chan[7:2]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_en <= 4'b0000;
      view_done <= 1'b0;
      view_pair <= 1'b0;
    end else begin
      write_en[0] <= word_full & ~smp_pair & ~smp_row[0];
      write_en[1] <= word_full & ~smp_pair & smp_row[0];
      write_en[2] <= word_full & smp_pair & ~smp_row[0];
      write_en[3] <= word_full & smp_pair & smp_row[0];
      view_done <= word_full & smp_last;
      if (word_full & smp_last) begin
        view_pair <= smp_pair;
      end
    end
  end

  // macros
  assign read_en = {read_odd_b, read_even_b, read_odd_a, read_even_a};
  assign read_addr[0] = addr_even_a;
  assign read_addr[1] = addr_odd_a;
  assign read_addr[2] = addr_even_b;
  assign read_addr[3] = addr_odd_b;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      macro_addr[m] = write_en[m] ? write_addr : read_addr[m];
    end
  end

  rbn_sram_512x64 u_sram_a_even (
    .clk     (clk),
    .scan_en (scan_en),
    .men     (write_en[0] | read_en[0]),
    .wen     (write_en[0]),
    .ren     (read_en[0]),
    .addr    (macro_addr[0]),
    .din     (gather),
    .dout    (macro_dout[0])
  );

  rbn_sram_512x64 u_sram_a_odd (
    .clk     (clk),
    .scan_en (scan_en),
    .men     (write_en[1] | read_en[1]),
    .wen     (write_en[1]),
    .ren     (read_en[1]),
    .addr    (macro_addr[1]),
    .din     (gather),
    .dout    (macro_dout[1])
  );

  rbn_sram_512x64 u_sram_b_even (
    .clk     (clk),
    .scan_en (scan_en),
    .men     (write_en[2] | read_en[2]),
    .wen     (write_en[2]),
    .ren     (read_en[2]),
    .addr    (macro_addr[2]),
    .din     (gather),
    .dout    (macro_dout[2])
  );

  rbn_sram_512x64 u_sram_b_odd (
    .clk     (clk),
    .scan_en (scan_en),
    .men     (write_en[3] | read_en[3]),
    .wen     (write_en[3]),
    .ren     (read_en[3]),
    .addr    (macro_addr[3]),
    .din     (gather),
    .dout    (macro_dout[3])
  );

  // A write and a read never share a macro: reads of a view end before the
  // next view into the same pair begins writing.
  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int m = 0; m < 4; m++) begin
        assert (!(write_en[m] && read_en[m]));
      end
    end
  end

  // read capture at the macro pins
  always_ff @(posedge clk) begin
    if (rst) begin
      read_done <= 4'b0000;
    end else begin
      read_done <= read_en;
    end
  end

  for (genvar m = 0; m < 4; m++) begin : g_capture
    rbn_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (read_done[m] | rst),
      .test_enable (scan_en),
      .gclk        (capture_clk[m])
    );

    logic [63:0] word;

    always_ff @(posedge capture_clk[m]) begin
      word <= macro_dout[m];
    end

    assign capture[m] = word;
  end

  // group tags
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_1 <= 1'b0;
      first_1 <= 1'b0;
      column_1 <= 1'b0;
      valid_2 <= 1'b0;
      first_2 <= 1'b0;
      column_2 <= 1'b0;
      group_valid <= 1'b0;
      group_first <= 1'b0;
      column_3 <= 1'b0;
    end else begin
      valid_1 <= issue;
      first_1 <= issue & issue_first;
      column_1 <= issue_column;
      valid_2 <= valid_1;
      first_2 <= first_1;
      column_2 <= column_1;
      group_valid <= valid_2;
      group_first <= first_2;
      column_3 <= column_2;
    end
  end

  // lowest row hold
  assign low_odd_2 = column_2 ? row_min_odd_b : row_min_odd_a;
  assign capture_even_2 = column_2 ? capture[2] : capture[0];
  assign capture_odd_2 = column_2 ? capture[3] : capture[1];

  rbn_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (valid_2 | rst),
    .test_enable (scan_en),
    .gclk        (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    row_low <= low_odd_2 ? capture_odd_2 : capture_even_2;
    low_odd_3 <= low_odd_2;
    group_up <= column_2 ? row_up_b : row_up_a;
    group_frac <= column_2 ? frac_b : frac_a;
  end

  // The row above the lowest is still in the other bank's capture register,
  // and the third row has just arrived in the lowest row's bank.
  assign capture_even_3 = column_3 ? capture[2] : capture[0];
  assign capture_odd_3 = column_3 ? capture[3] : capture[1];
  assign row_mid = low_odd_3 ? capture_even_3 : capture_odd_3;
  assign row_top = low_odd_3 ? capture_odd_3 : capture_even_3;

endmodule
