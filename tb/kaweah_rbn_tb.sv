// Self-checking top-level testbench of kaweah_rbn, driven by tests/cases

`timescale 1ns / 1ps

module kaweah_rbn_tb;

  // Declared for the top's default LANES; the checks read the lane count back
  // from the width of the bp_sample vector connected below.
  localparam int LANES = 4;

  localparam int VIEW_CYCLES = 4096;
  localparam int BLOCK_LINES = 2048;
  localparam int LATENCY_LIMIT = 19;
  localparam int LATENCY_SEARCH = 40;
  localparam int STATUS_SETTLE = 20;
  localparam int RESET_REACH = 3;
  localparam int TAIL_CYCLES = 40000;
  localparam int MAX_RECORDS = 16384;
  localparam int MAX_WORDS = 16 * 4096;
  localparam int MAX_LINES = 32 * BLOCK_LINES;
  localparam int MAX_VIEWS = 1024;
  localparam int ERROR_PRINTS = 30;

  // record kinds
  localparam logic [7:0] REC_END = 8'h00;
  localparam logic [7:0] REC_HEADER = 8'h01;
  localparam logic [7:0] REC_IDLE = 8'h02;
  localparam logic [7:0] REC_PACKET = 8'h03;
  localparam logic [7:0] REC_DATA = 8'h04;
  localparam logic [7:0] REC_RESET = 8'h05;
  localparam logic [7:0] REC_JUNK = 8'h06;
  localparam logic [7:0] REC_RANDOM = 8'h07;
  localparam logic [7:0] REC_CHECK = 8'h08;
  localparam logic [7:0] REC_LABEL = 8'h09;
  localparam logic [7:0] REC_FLAGS = 8'h0A;

  // st_error bits
  localparam int BAD_PACKET = 0;
  localparam int RING_BOUND = 2;
  localparam int RING_PAIR = 3;
  localparam int VIEW_SUPPRESSED = 4;
  localparam int PARTIAL_VIEW = 5;

  logic                 clk = 1'b0;
  logic                 rst_n = 1'b1;
  logic                 vf_valid = 1'b0;
  logic                 vf_tag = 1'b0;
  logic [63:0]          vf_data = '0;
  logic                 scan_en = 1'b0;
  logic [7:0]           scan_in = '0;
  wire                  bp_valid;
  wire                  bp_first;
  wire [16*LANES-1:0]   bp_sample;
  wire [5:0]            st_error;
  wire [8:0]            st_ring_count;
  wire [7:0]            scan_out;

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

  localparam int PORT_LANES = $bits(bp_sample) / 16;
  localparam int BEAT_CYCLES = PORT_LANES / 2;

  // clock
  real period_ns = 8.333;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  // case data
  logic [127:0] stim [MAX_RECORDS];
  logic [63:0]  words [MAX_WORDS];
  logic [63:0]  expected [MAX_LINES];

  string test_name;
  string label = "start";
  int    cycle = 0;
  int    watchdog_cycles = 0;
  int    errors = 0;
  int    latency = -1;
  int    latency_spec = -1;
  int    expected_views = 0;
  int    checked_views = 0;
  int    cut_views = 0;
  int    samples_checked = 0;
  bit    sustained = 1'b0;
  bit    checking = 1'b0;
  int    flush_cycle = -1;
  int    previous_first = -1;
  int    view_interval_min = 0;
  int    view_interval_max = 0;
  bit    finished = 1'b0;

  // views whose output is still to come
  int    view_last [MAX_VIEWS];
  int    view_block [MAX_VIEWS];
  int    view_serial [MAX_VIEWS];
  int    head = 0;
  int    tail = 0;
  int    quiet_serial = -1;
  int    quiet_last = 0;

  function automatic void error(input string text);
    errors++;
    if (errors <= ERROR_PRINTS) begin
      $display("ERROR cycle %0d [%s] %s", cycle, label, text);
    end else if (errors == ERROR_PRINTS + 1) begin
      $display("ERROR further errors are counted but not printed");
    end
  endfunction

  function automatic logic [63:0] random_word();
    return {$urandom, $urandom};
  endfunction

  // output checks, once per cycle
  function automatic void check_outputs();
    logic                  expect_valid;
    logic                  expect_first;
    logic [16*LANES-1:0]   expect_sample;
    bit                    lenient;
    int                    slot;
    int                    offset;
    int                    beat;
    int                    line;
    int                    lane_base;
    int                    sample;

    // A reset stops every view in flight at this cycle.
    if (cycle == flush_cycle) begin
      cut_views += tail - head;
      head = tail;
      checking = 1'b1;
    end
    if (!checking) begin
      return;
    end

    if ($isunknown({bp_valid, bp_first, bp_sample, st_error, st_ring_count, scan_out})) begin
      error("an output is unknown after reset");
    end
    if (st_ring_count > 9'd256) begin
      error($sformatf("st_ring_count %0d above 256", st_ring_count));
    end

    // retire views and find the first latency
    while (head != tail) begin
      slot = head % MAX_VIEWS;
      if (latency < 0) begin
        if (bp_valid === 1'b1 && bp_first === 1'b1 && cycle > view_last[slot]) begin
          latency = cycle - view_last[slot];
          if (latency > LATENCY_LIMIT) begin
            error($sformatf("latency %0d cycles, above %0d", latency, LATENCY_LIMIT));
          end
          if (latency != latency_spec) begin
            error($sformatf("latency %0d cycles, the specification's figure is %0d", latency, latency_spec));
          end
        end else if (cycle > view_last[slot] + LATENCY_SEARCH) begin
          error($sformatf("view %0d gave no output within %0d cycles of its last word", view_serial[slot], LATENCY_SEARCH));
          head++;
          continue;
        end
        break;
      end
      if (cycle >= view_last[slot] + latency + VIEW_CYCLES) begin
        checked_views++;
        head++;
        continue;
      end
      break;
    end

    // expected outputs in this cycle
    expect_valid = 1'b0;
    expect_first = 1'b0;
    expect_sample = '0;
    beat = -1;
    slot = head % MAX_VIEWS;
    if (head != tail && latency >= 0) begin
      offset = cycle - (view_last[slot] + latency);
      if (offset >= 0 && offset % BEAT_CYCLES == 0) begin
        beat = offset / BEAT_CYCLES;
        line = view_block[slot] * BLOCK_LINES + beat * PORT_LANES / 4;
        lane_base = (beat * PORT_LANES) % 4;
        expect_valid = 1'b1;
        expect_first = (beat == 0);
        expect_sample = expected[line][16*lane_base +: 16*LANES];
      end
    end

    // Outputs may still move in the two cycles before a reset reaches them.
    lenient = (flush_cycle >= 0) && (cycle >= flush_cycle - 2) && (cycle < flush_cycle);

    if (bp_valid !== expect_valid) begin
      if (lenient && bp_valid === 1'b0) begin
        // the view in flight stopped early
      end else if (bp_valid === 1'b1 && quiet_serial >= 0 && head == tail
                   && cycle <= quiet_last + LATENCY_LIMIT + VIEW_CYCLES) begin
        error($sformatf("bp_valid during suppressed view %0d", quiet_serial));
      end else if (bp_valid === 1'b1 && bp_first === 1'b1 && head != tail) begin
        error($sformatf("view %0d: bp_first at latency %0d, expected %0d", view_serial[slot],
                        cycle - view_last[slot], latency));
      end else if (bp_valid === 1'b1) begin
        error("bp_valid with no output due");
      end else begin
        error($sformatf("view %0d beat %0d: bp_valid low", view_serial[slot], beat));
      end
    end else if (expect_valid) begin
      if (bp_first !== expect_first) begin
        error($sformatf("view %0d beat %0d: bp_first %b", view_serial[slot], beat, bp_first));
      end
      for (int lane = 0; lane < PORT_LANES; lane++) begin
        sample = beat * PORT_LANES + lane;
        samples_checked++;
        if (bp_sample[16*lane +: 16] !== expect_sample[16*lane +: 16]) begin
          error($sformatf("view %0d plane %0d channel %0d (lane %0d): %h, expected %h",
                          view_serial[slot], sample / 256, sample % 256, lane,
                          bp_sample[16*lane +: 16], expect_sample[16*lane +: 16]));
        end
      end
    end
    if (bp_valid === 1'b0 && bp_first === 1'b1) begin
      error("bp_first without bp_valid");
    end

    // view spacing at the output
    if (bp_valid === 1'b1 && bp_first === 1'b1) begin
      if (previous_first >= 0) begin
        if (view_interval_max == 0 || cycle - previous_first < view_interval_min) begin
          view_interval_min = cycle - previous_first;
        end
        if (cycle - previous_first > view_interval_max) begin
          view_interval_max = cycle - previous_first;
        end
      end
      previous_first = cycle;
    end
  endfunction

  // one cycle: outputs are checked at the falling edge, then inputs change
  task automatic tick();
    @(negedge clk);
    cycle++;
    check_outputs();
    if (cycle > watchdog_cycles) begin
      error($sformatf("watchdog: the case did not end within %0d cycles", watchdog_cycles));
      finish_run();
    end
  endtask

  task automatic drive(input logic valid, input logic tag, input logic [63:0] data);
    tick();
    rst_n = 1'b1;
    vf_valid = valid;
    vf_tag = tag;
    vf_data = data;
    scan_in = 8'($urandom);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      drive(1'b0, 1'($urandom), random_word());
    end
  endtask

  task automatic packet(input logic [63:0] word);
    drive(1'b1, 1'b1, word);
  endtask

  function automatic void check_status(input logic [5:0] flags, input logic [8:0] count);
    if (st_error !== flags) begin
      error($sformatf("st_error %b, expected %b", st_error, flags));
    end
    if (st_ring_count !== count) begin
      error($sformatf("st_ring_count %0d, expected %0d", st_ring_count, count));
    end
  endfunction

  // CLEAR against a new cause of the same flag

  localparam int CAUSE_BAD = 0;
  localparam int CAUSE_PARTIAL = 1;
  localparam int CAUSE_PAIR = 2;
  localparam int CAUSE_SUPPRESSED = 3;
  localparam int CAUSE_BOUND = 4;

  function automatic int cause_flag(input int cause);
    case (cause)
      CAUSE_BAD: return BAD_PACKET;
      CAUSE_PARTIAL: return PARTIAL_VIEW;
      CAUSE_PAIR: return RING_PAIR;
      CAUSE_SUPPRESSED: return VIEW_SUPPRESSED;
      default: return RING_BOUND;
    endcase
  endfunction

  function automatic int cause_length(input int cause);
    case (cause)
      CAUSE_PARTIAL: return 4;
      CAUSE_SUPPRESSED: return VIEW_CYCLES;
      CAUSE_BOUND: return 2;
      default: return 1;
    endcase
  endfunction

  task automatic cause_item(input int cause, input int index);
    case (cause)
      CAUSE_BAD: packet(64'hFF00_0000_0000_0000);
      CAUSE_PARTIAL: begin
        if (index < 3) begin
          drive(1'b1, 1'b0, random_word());
        end else begin
          packet(64'h0400_0000_0000_0000);
        end
      end
      CAUSE_PAIR: packet(64'h0300_0000_0800_0000);
      CAUSE_SUPPRESSED: drive(1'b1, 1'b0, random_word());
      default: begin
        if (index == 0) begin
          packet(64'h0200_4000_0100_0000);
        end else begin
          packet(64'h0300_0000_0800_0000);
        end
      end
    endcase
  endtask

  // Drives the cause with a CLEAR of its flag `clear_at` cycles after the cause's
  // last word (before it when negative, none when 0); returns that word's cycle.
  task automatic cause_with_clear(input int cause, input int clear_at, output int cause_cycle);
    int length;
    logic [63:0] clear_word;
    length = cause_length(cause);
    clear_word = 64'h0500_0000_0000_0000 | (64'd1 << cause_flag(cause));
    if (clear_at < 0 && -clear_at > length) begin
      packet(clear_word);
      idle(-clear_at - length);
    end
    for (int index = 0; index < length; index++) begin
      if (clear_at < 0 && index == length + clear_at) begin
        packet(clear_word);
      end
      cause_item(cause, index);
    end
    cause_cycle = cycle;
    if (clear_at > 0) begin
      idle(clear_at - 1);
      packet(clear_word);
    end
  endtask

  task automatic clear_all();
    idle(STATUS_SETTLE + 1);
    packet(64'h0500_0000_0000_003F);
    idle(STATUS_SETTLE + 1);
  endtask

  task automatic flag_tail(input logic [8:0] count_start);
    int flag;
    int cause_cycle;
    int rise;
    int fall;
    int clear_cycle;
    int count;
    int causes [5] = '{CAUSE_BAD, CAUSE_PARTIAL, CAUSE_PAIR, CAUSE_SUPPRESSED, CAUSE_BOUND};

    count = int'(count_start);
    foreach (causes[index]) begin
      flag = cause_flag(causes[index]);
      label = $sformatf("set/clear %0d", flag);
      clear_all();

      // cycles from the cause to the flag, and from a CLEAR to its effect
      cause_with_clear(causes[index], 0, cause_cycle);
      rise = -1;
      for (int wait_cycles = 0; wait_cycles < LATENCY_SEARCH && rise < 0; wait_cycles++) begin
        idle(1);
        if (st_error[flag] === 1'b1) begin
          rise = cycle - cause_cycle;
        end
      end
      idle(STATUS_SETTLE + 1);
      packet(64'h0500_0000_0000_0000 | (64'd1 << flag));
      clear_cycle = cycle;
      fall = -1;
      for (int wait_cycles = 0; wait_cycles < LATENCY_SEARCH && fall < 0; wait_cycles++) begin
        idle(1);
        if (st_error[flag] === 1'b0) begin
          fall = cycle - clear_cycle;
        end
      end
      if (rise < 0 || rise > STATUS_SETTLE || fall < 0 || fall > STATUS_SETTLE) begin
        error($sformatf("flag %0d: set after %0d cycles, cleared after %0d", flag, rise, fall));
      end else if (rise == fall) begin
        $display("NOTE flag %0d: set and CLEAR both take %0d cycles, so they never meet", flag, rise);
        cause_with_clear(causes[index], 0, cause_cycle);
        idle(STATUS_SETTLE + 1);
        if (st_error[flag] !== 1'b1) begin
          error($sformatf("flag %0d not set", flag));
        end
      end else begin
        // The CLEAR lands in the cycle in which the new cause sets the flag.
        cause_with_clear(causes[index], rise - fall, cause_cycle);
        idle(STATUS_SETTLE + 1);
        if (st_error[flag] !== 1'b1) begin
          error($sformatf("flag %0d: a CLEAR %0d cycles after its cause won over the set", flag, rise - fall));
        end
      end

      case (causes[index])
        CAUSE_PAIR: count += 2;
        CAUSE_SUPPRESSED: count -= 2;
        CAUSE_BOUND: count += 2;
        default: ;
      endcase
    end
    idle(STATUS_SETTLE + 1);
    if (st_ring_count !== 9'(count)) begin
      error($sformatf("st_ring_count %0d after the flag tests, expected %0d", st_ring_count, count));
    end
  endtask

  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    if (head != tail) begin
      error($sformatf("%0d views still due at the end", tail - head));
    end
    if (checked_views + cut_views != expected_views) begin
      error($sformatf("%0d views checked and %0d cut by reset, %0d expected", checked_views, cut_views,
                      expected_views));
    end
    if (latency < 0) begin
      error("no view was output");
    end else begin
      $display("FIGURE latency_cycles %0d", latency);
    end
    if (sustained) begin
      if (view_interval_max != VIEW_CYCLES || view_interval_min != VIEW_CYCLES) begin
        error($sformatf("views %0d to %0d cycles apart at the output, input %0d", view_interval_min,
                        view_interval_max, VIEW_CYCLES));
      end
      $display("FIGURE view_cycles %0d", view_interval_max);
    end
    $display("%s: %0d views checked, %0d cut by reset, %0d samples compared, %0d cycles, %0d lanes",
             test_name, checked_views, cut_views, samples_checked, cycle, PORT_LANES);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  endtask

  // case player
  initial begin
    logic [127:0] record;
    logic [7:0]   kind;
    logic [23:0]  count;
    logic [31:0]  field;
    logic [63:0]  value;

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL no +test=NAME given");
      $finish;
    end
    stim[0] = '0;
    $readmemh({"tests/cases/", test_name, ".stim.hex"}, stim);
    $readmemh("tests/cases/words.hex", words);
    $readmemh({"tests/cases/", test_name, ".expect.hex"}, expected);
    if (stim[0][127:120] !== REC_HEADER) begin
      $display("BENCH FAIL no case file for test %s", test_name);
      $finish;
    end
    latency_spec = int'(stim[0][119:96]);
    sustained = stim[0][64];
    expected_views = int'(stim[0][95:72]);
    watchdog_cycles = int'(stim[0][31:0]) + TAIL_CYCLES;
    $display("%s: %0d cycles, %0d views to check, %0d lanes", test_name, stim[0][31:0], expected_views,
             PORT_LANES);

    for (int index = 1; index < MAX_RECORDS && !finished; index++) begin
      record = stim[index];
      kind = record[127:120];
      count = record[119:96];
      field = record[95:64];
      value = record[63:0];
      case (kind)
        REC_IDLE: idle(int'(count));
        REC_PACKET: packet(value);
        REC_DATA: begin
          for (int word = 0; word < int'(count); word++) begin
            drive(1'b1, 1'b0, words[int'(field) + word]);
          end
          if (value[0] && value[1]) begin
            view_last[tail % MAX_VIEWS] = cycle;
            view_block[tail % MAX_VIEWS] = int'(value[31:8]);
            view_serial[tail % MAX_VIEWS] = int'(value[63:32]);
            tail++;
          end else if (value[0]) begin
            quiet_serial = int'(value[63:32]);
            quiet_last = cycle;
          end
        end
        REC_RESET: begin
          for (int step = 0; step < int'(count); step++) begin
            tick();
            if (step == 0) begin
              flush_cycle = cycle + RESET_REACH;
            end
            rst_n = 1'b0;
            vf_valid = field[0];
            vf_tag = 1'b0;
            vf_data = random_word();
          end
        end
        REC_JUNK: begin
          repeat (int'(count)) begin
            drive(1'b1, field[0], field[0] ? value : random_word());
          end
        end
        REC_RANDOM: begin
          checking = 1'b0;
          cut_views += tail - head;
          head = tail;
          repeat (int'(count)) begin
            drive(1'($urandom), 1'($urandom), random_word());
          end
        end
        REC_CHECK: check_status(value[5:0], value[16:8]);
        REC_LABEL: label = $sformatf("%s", {field, value});
        REC_FLAGS: flag_tail(value[16:8]);
        REC_END: finish_run();
        default: begin
          error($sformatf("unknown record %0d kind %h", index, kind));
          finish_run();
        end
      endcase
    end
    finish_run();
  end

  // watchdog in simulated time, in case the clock stops
  initial begin
    wait (watchdog_cycles > 0);
    #((watchdog_cycles + 1000) * period_ns);
    $display("BENCH FAIL watchdog at %0d cycles", cycle);
    $finish;
  end

endmodule
