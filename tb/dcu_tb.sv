`timescale 1ns/1ps

module dcu_tb;

  // SIZES AND CODES
  localparam int CHAIN_BITS = 731;
  localparam int TABLE_BEATS = 1024;
  localparam int CHANNELS = 25;
  localparam int BEAMS = 16;
  localparam int TAPS = 9;
  localparam int NEVER = 1 << 30;
  localparam int MAX_ERRORS = 40;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real RING_PHASE_NS = 3.37;   // keeps ring edges away from clk edges
  localparam real RING_DRIVE_NS = 2.0;
  localparam real WATCHDOG_NS = 60000.0;

  localparam int OVERRUN = 0;
  localparam int TABLE_LATE = 1;
  localparam int TABLE_ERROR = 2;
  localparam int SHORT_PERIOD = 3;
  localparam int OVERFLOW = 4;
  localparam int RING_BUSY = 5;
  localparam int ACTIVE_SET = 6;
  localparam int ACTIVE_VALID = 7;

  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;

  // DESIGN
  logic clk;
  logic rst_n;
  logic ring_clk;
  logic ring_rst_n;
  logic s_valid;
  logic [299:0] s_data;
  logic [23:0] s_position;
  logic s_start;
  logic t_valid;
  logic [127:0] t_data;
  logic t_last;
  wire t_ready;
  wire m_valid;
  wire [255:0] m_data;
  logic m_ready;
  logic ring_in;
  logic ring_shift;
  logic ring_update;
  logic ring_capture;
  wire ring_out;
  logic scan_en;
  logic [31:0] scan_in;
  wire [31:0] scan_out;

  dcu dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .s_valid      (s_valid),
    .s_data       (s_data),
    .s_position   (s_position),
    .s_start      (s_start),
    .t_valid      (t_valid),
    .t_data       (t_data),
    .t_last       (t_last),
    .t_ready      (t_ready),
    .m_valid      (m_valid),
    .m_data       (m_data),
    .m_ready      (m_ready),
    .ring_in      (ring_in),
    .ring_shift   (ring_shift),
    .ring_update  (ring_update),
    .ring_capture (ring_capture),
    .ring_out     (ring_out),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // CLOCKS
  real period_ns;
  real drive_ns;
  real first_rise_ns;
  int cycle = 0;
  int ring_cycle = 0;

  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    drive_ns = 0.2 * period_ns;
    first_rise_ns = 0.5 * period_ns;
    clk = 1'b0;
    forever begin
      #(0.5 * period_ns);
      clk = ~clk;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_PHASE_NS);
    forever begin
      ring_clk = 1'b1;
      #(0.5 * RING_PERIOD_NS);
      ring_clk = 1'b0;
      #(0.5 * RING_PERIOD_NS);
    end
  end

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  function automatic real edge_time(int edge_index);
    return first_rise_ns + (edge_index - 1) * period_ns;
  endfunction

  // VERDICT
  string test_name;
  int error_count = 0;
  string first_error;

  function automatic void finish_run();
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors, the first: %s", error_count, first_error);
    $finish;
  endfunction

  logic trace = 1'b0;

  function automatic void note(string message);
    if (trace) $display("TRACE %0.1f ns edge %0d: %s", $realtime, cycle, message);
  endfunction

  function automatic void fail(string message);
    error_count++;
    if (error_count == 1) first_error = message;
    if (error_count <= MAX_ERRORS) $display("ERROR at %0.1f ns: %s", $realtime, message);
    if (error_count == MAX_ERRORS) begin
      $display("too many errors, the run stops");
      finish_run();
    end
  endfunction

  initial begin
    #(WATCHDOG_NS);
    if (test_name == "table_realign") #(2 * WATCHDOG_NS);   // seven bring-ups with long fields
    fail("watchdog: the run did not finish in time");
    finish_run();
  end

  // RANDOM NUMBERS
  // A private generator keeps every run the same from any start state of the simulator.
  logic [63:0] random_state;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic logic [127:0] random_128();
    return {random_word(), random_word(), random_word(), random_word()};
  endfunction

  function automatic logic [299:0] random_samples();
    logic [299:0] samples;
    for (int channel = 0; channel < CHANNELS; channel++) samples[12*channel +: 12] = random_word()[11:0];
    return samples;
  endfunction

  // ARITHMETIC
  function automatic void cell_of(input logic [11:0] coordinate, output int grid_cell, output int fraction);
    logic [14:0] scaled;
    scaled = 15'(coordinate * 7);
    grid_cell = int'(scaled[14:12]);
    fraction = int'(scaled[11:6]);
  endfunction

  function automatic void check_width(longint value, int bits, string what);
    longint limit = longint'(1) << (bits - 1);
    if (value < -limit || value >= limit) fail($sformatf("bench: %s %0d does not fit %0d bits", what, value, bits));
  endfunction

  function automatic longint coefficient(logic [127:0] word, int tap);
    logic signed [11:0] field;
    field = word[12*tap +: 12];
    return longint'(field);
  endfunction

  function automatic longint interpolate_x(longint corner_0, longint corner_1, int fraction);
    longint value = 64 * corner_0 + fraction * (corner_1 - corner_0);
    check_width(value, 18, "x interpolation");
    return value;
  endfunction

  function automatic longint interpolate_y(longint row_0, longint row_1, int fraction);
    longint value = 64 * row_0 + fraction * (row_1 - row_0);
    check_width(value, 24, "y interpolation");
    return value;
  endfunction

  function automatic longint round_coefficient(longint interpolated);
    longint value = (interpolated + 512) >>> 10;
    check_width(value, 14, "coefficient");
    return value;
  endfunction

  function automatic longint product(longint weight, int pixel);
    longint value = weight * pixel;
    check_width(value, 30, "product");
    return value;
  endfunction

  function automatic int beam_result(longint sum);
    longint quotient = sum >>> 12;
    longint remainder = sum - (quotient <<< 12);
    check_width(sum, 34, "beam sum");
    if (remainder > 2048 || (remainder == 2048 && quotient[0])) quotient++;
    if (quotient < 0) return 0;
    if (quotient > 65535) return 65535;
    return int'(quotient);
  endfunction

  function automatic int grid_point(int beam, int grid_x, int grid_y);
    return 64 * beam + 8 * grid_y + grid_x;
  endfunction

  // CORE MODEL
  logic [127:0] table_memory [2][TABLE_BEATS];
  logic model_enable;
  logic model_mode16;
  logic [4:0] model_tap [BEAMS][TAPS];
  logic [4:0] model_flags;
  logic set_valid [2];
  int active_set;
  logic pending;
  int late_count;
  logic standing_discard;   // an errored table stands for the next field's
  logic table_begun;        // a table beat taken since the core reset
  int load_count;
  logic load_discard;
  logic running;
  logic period_open;
  int period_beats;
  int period_set;
  logic period_mode16;
  logic [23:0] period_position;
  int period_sum [CHANNELS];
  int period_pixel [CHANNELS];
  logic issued_before;
  int last_issue_edge;
  int swap_edge;
  int overrun_drops;
  int short_discards;
  real status_change_ns;
  real config_window_start;
  real config_window_end;
  real config_busy_until;

  typedef struct packed {
    int set;
    int close_edge;
    logic reads;
  } flight_t;
  flight_t flights[$];

  typedef struct packed {
    logic [255:0] data;
    int close_edge;
    int index;
  } expected_t;
  expected_t expected_queue[$];
  int period_close[$];
  int period_taken[$];

  // case files
  logic case_mode;
  int case_index;
  logic [31:0] case_count [4];
  logic [730:0] case_config [1];
  logic [327:0] case_beat [4096];
  logic [255:0] case_expected [1024];
  logic [127:0] case_table [4096];

  function automatic int tap_pixel(logic [4:0] select);
    if (select > 24) return 0;
    return period_pixel[select];
  endfunction

  function automatic logic [255:0] expected_beat(int set, logic [23:0] position);
    logic [255:0] beat;
    int cell_x, cell_y, fraction_x, fraction_y;
    logic [127:0] word_00, word_10, word_01, word_11;
    longint row_0, row_1, weight, sum;
    cell_of(position[11:0], cell_x, fraction_x);
    cell_of(position[23:12], cell_y, fraction_y);
    beat = '0;
    for (int beam = 0; beam < BEAMS; beam++) begin
      word_00 = table_memory[set][grid_point(beam, cell_x, cell_y)];
      word_10 = table_memory[set][grid_point(beam, cell_x + 1, cell_y)];
      word_01 = table_memory[set][grid_point(beam, cell_x, cell_y + 1)];
      word_11 = table_memory[set][grid_point(beam, cell_x + 1, cell_y + 1)];
      sum = 0;
      for (int tap = 0; tap < TAPS; tap++) begin
        row_0 = interpolate_x(coefficient(word_00, tap), coefficient(word_10, tap), fraction_x);
        row_1 = interpolate_x(coefficient(word_01, tap), coefficient(word_11, tap), fraction_x);
        weight = round_coefficient(interpolate_y(row_0, row_1, fraction_y));
        sum += product(weight, tap_pixel(model_tap[beam][tap]));
      end
      beat[16*beam +: 16] = 16'(beam_result(sum));
    end
    return beat;
  endfunction

  function automatic void set_flag(int flag);
    if (!model_flags[flag]) status_change_ns = $realtime;
    model_flags[flag] = 1'b1;
  endfunction

  function automatic void use_config(string what, real span_ns);
    if ($realtime >= config_window_start && $realtime <= config_window_end)
      fail($sformatf("bench: %s during a configuration update", what));
    if ($realtime + span_ns > config_busy_until) config_busy_until = $realtime + span_ns;
  endfunction

  function automatic void model_core_reset();
    set_valid[0] = 1'b0;
    set_valid[1] = 1'b0;
    active_set = 0;
    pending = 1'b0;
    late_count = 0;
    standing_discard = 1'b0;
    table_begun = 1'b0;
    load_count = 0;
    load_discard = 1'b0;
    model_flags = '0;
    model_enable = 1'b0;
    model_mode16 = 1'b0;
    for (int beam = 0; beam < BEAMS; beam++)
      for (int tap = 0; tap < TAPS; tap++) model_tap[beam][tap] = '0;
    running = 1'b0;
    period_open = 1'b0;
    issued_before = 1'b0;
    flights.delete();
    expected_queue.delete();
    status_change_ns = $realtime;
  endfunction

  function automatic void close_period(int edge_index);
    logic [255:0] beat;
    period_open = 1'b0;
    if (issued_before && edge_index - last_issue_edge < 16) begin
      set_flag(OVERRUN);
      overrun_drops++;
      flights.push_back('{period_set, edge_index, 1'b0});
      return;
    end
    use_config("a period issue", 20.0 * period_ns);
    for (int channel = 0; channel < CHANNELS; channel++)
      period_pixel[channel] = period_mode16 ? period_sum[channel] : 2 * period_sum[channel];
    beat = expected_beat(period_set, period_position);
    if (case_mode) begin
      if (case_index >= int'(case_count[2])) begin
        fail("a period beyond the last line of expected.hex");
      end else begin
        if (beat != case_expected[case_index])
          fail($sformatf("bench: the arithmetic differs from expected.hex at line %0d", case_index + 1));
        beat = case_expected[case_index];
      end
      case_index++;
    end
    expected_queue.push_back('{beat, edge_index, period_close.size()});
    period_close.push_back(edge_index);
    period_taken.push_back(-1);
    flights.push_back('{period_set, edge_index, 1'b1});
    issued_before = 1'b1;
    last_issue_edge = edge_index;
  endfunction

  function automatic void model_sample(int edge_index, logic start, logic [23:0] position, logic [299:0] samples);
    if (start) begin
      use_config("a field start", 0.0);
      if (period_open) begin
        set_flag(SHORT_PERIOD);
        short_discards++;
        flights.push_back('{period_set, edge_index, 1'b0});
        period_open = 1'b0;
      end
      note($sformatf("field start, pending %0d, late count %0d, standing discard %0d", pending, late_count, standing_discard));
      if (pending) begin
        active_set = 1 - active_set;
        set_valid[active_set] = 1'b1;
        pending = 1'b0;
        swap_edge = edge_index;
        status_change_ns = $realtime;
      end else begin
        set_flag(TABLE_LATE);
        if (table_begun && !standing_discard && late_count < 15) late_count++;
      end
      standing_discard = 1'b0;
      running = model_enable && set_valid[active_set];
    end

    if (!period_open) begin
      if (running) use_config("a period start", 0.0);
      if (running && model_enable && set_valid[active_set]) begin
        period_open = 1'b1;
        period_beats = 0;
        period_set = active_set;
        period_mode16 = model_mode16;
        period_position = position;
        for (int channel = 0; channel < CHANNELS; channel++) period_sum[channel] = 0;
      end else if (!model_enable) begin
        running = 1'b0;
      end
    end

    if (period_open) begin
      for (int channel = 0; channel < CHANNELS; channel++) period_sum[channel] += int'(samples[12*channel +: 12]);
      period_beats++;
      if (period_beats == (period_mode16 ? 16 : 8)) close_period(edge_index);
    end
  endfunction

  function automatic void table_error();
    set_flag(TABLE_ERROR);
    if (late_count > 0) late_count--;
    else standing_discard = 1'b1;
  endfunction

  function automatic void model_table(logic last, logic [127:0] word);
    table_begun = 1'b1;
    if (load_discard) begin
      if (last) load_discard = 1'b0;
      return;
    end
    table_memory[1 - active_set][load_count] = word;
    if (load_count == TABLE_BEATS - 1 || last) note($sformatf("table beat %0d, last %0d, late count %0d", load_count, last, late_count));
    if (load_count == TABLE_BEATS - 1) begin
      load_count = 0;
      if (!last) begin
        table_error();
        load_discard = 1'b1;
      end else if (late_count > 0) begin
        late_count--;
      end else begin
        pending = 1'b1;
      end
    end else if (last) begin
      table_error();
      load_count = 0;
    end else begin
      load_count++;
    end
  endfunction

  // OUTPUT MONITOR
  logic allow_drops;
  logic report_latency;
  int latency_max;
  int output_drops;
  int taken_edges[$];

  function automatic void record_beat(expected_t entry, int edge_index);
    int latency = edge_index - entry.close_edge;
    period_taken[entry.index] = edge_index;
    taken_edges.push_back(edge_index);
    if (report_latency && latency > latency_max) latency_max = latency;
  endfunction

  function automatic void take_beat(int edge_index, logic [255:0] beat);
    expected_t entry;
    int match;
    if (expected_queue.size() == 0) begin
      fail($sformatf("an output beat %h with no period outstanding", beat));
      return;
    end
    if (!allow_drops) begin
      entry = expected_queue.pop_front();
      if (beat != entry.data) begin
        for (int beam = 0; beam < BEAMS; beam++)
          if (beat[16*beam +: 16] != entry.data[16*beam +: 16]) begin
            fail($sformatf("output of period %0d (closed at edge %0d): beam %0d is %h, expected %h",
                           entry.index, entry.close_edge, beam, beat[16*beam +: 16], entry.data[16*beam +: 16]));
            break;
          end
      end
      record_beat(entry, edge_index);
      return;
    end
    match = -1;
    foreach (expected_queue[position])
      if (expected_queue[position].data == beat) begin
        match = position;
        break;
      end
    if (match < 0) begin
      fail($sformatf("an output beat that matches no outstanding period: %h", beat));
      void'(expected_queue.pop_front());
      return;
    end
    repeat (match) begin
      entry = expected_queue.pop_front();
      output_drops++;
      set_flag(OVERFLOW);
    end
    record_beat(expected_queue.pop_front(), edge_index);
  endfunction

  // PORT ENGINE
  typedef struct packed {
    int edge_index;
    logic start;
    logic [23:0] position;
    logic [299:0] samples;
  } timed_beat_t;
  timed_beat_t beat_queue[$];
  int last_queued_edge;

  typedef struct packed {
    logic last;
    logic [127:0] word;
  } table_beat_t;
  table_beat_t dma_queue[$];
  logic [127:0] sent_table [16][TABLE_BEATS];
  logic dma_on;
  logic hold_last_beat;   // t_last waits for the next field-start beat
  int table_end_starts;

  int ready_mode;
  int ready_percent;
  int stall_from;
  int stall_until;
  int output_limit;

  logic checks_on = 1'b0;
  int reset_fall_edge;
  int reset_rise_edge;
  logic driven_s_valid;
  timed_beat_t driven_beat;
  logic driven_t_valid;
  table_beat_t driven_table_beat;
  logic driven_m_ready;
  logic seen_t_ready;
  logic seen_m_valid;
  logic [255:0] seen_m_data;
  logic must_hold;
  logic [255:0] held_data;
  event phase_event;

  // A core reset blocks the ports from the third edge after rst_n falls to the fourth after it rises.
  function automatic logic core_blocked(int edge_index);
    return edge_index >= reset_fall_edge + 3 && edge_index <= reset_rise_edge + 4;
  endfunction

  function automatic logic core_resetting(int edge_index);
    return edge_index >= reset_fall_edge + 1 && edge_index <= reset_rise_edge + 5;
  endfunction

  function automatic int expected_t_ready(int edge_index);
    int verdict = 1;
    if (core_blocked(edge_index)) return 0;
    if (core_resetting(edge_index)) return 2;
    if (pending) return 0;
    if (edge_index <= swap_edge + 3) verdict = 2;   // the field-start beat passes the input register first
    foreach (flights[position])
      if (flights[position].set != active_set) begin
        if (flights[position].reads && edge_index <= flights[position].close_edge + 15) return 0;
        if (edge_index <= flights[position].close_edge + 18) verdict = 2;
      end
    return verdict;
  endfunction

  function automatic logic ready_for(int edge_index);
    if (edge_index >= stall_from && edge_index < stall_until) return 1'b0;
    case (ready_mode)
      READY_LOW: return 1'b0;
      READY_RANDOM: return random_below(100) < ready_percent;
      default: return 1'b1;
    endcase
  endfunction

  function automatic void process_edge(int edge_index);
    logic output_taken = seen_m_valid && driven_m_ready;
    logic table_taken = driven_t_valid && seen_t_ready;

    if (checks_on && core_blocked(edge_index) && (output_taken || table_taken))
      fail($sformatf("a handshake completed at edge %0d while the core was in reset", edge_index));

    if (checks_on && output_taken && !core_blocked(edge_index)) take_beat(edge_index, seen_m_data);
    if (trace && core_resetting(edge_index) && (output_taken || table_taken || seen_m_valid || seen_t_ready))
      note($sformatf("in reset window: m_valid %0d m_ready %0d t_valid %0d t_ready %0d", seen_m_valid, driven_m_ready, driven_t_valid, seen_t_ready));
    must_hold = checks_on && seen_m_valid && !driven_m_ready && !core_resetting(edge_index + 1);
    held_data = seen_m_data;

    if (checks_on && driven_s_valid && driven_beat.start && table_taken
        && (driven_table_beat.last || load_count == TABLE_BEATS - 1))
      table_end_starts++;

    if (checks_on && driven_s_valid) begin
      if (core_resetting(edge_index)) begin
        if (driven_beat.start) fail("bench: a field start was sent while the core resets");
      end else begin
        model_sample(edge_index, driven_beat.start, driven_beat.position, driven_beat.samples);
      end
    end

    if (table_taken) begin
      if (dma_queue.size() > 0) void'(dma_queue.pop_front());
      if (checks_on && (!core_resetting(edge_index) || edge_index == reset_rise_edge + 5))
        model_table(driven_table_beat.last, driven_table_beat.word);
    end

    if (edge_index == reset_fall_edge + 2) model_core_reset();
    if (!checks_on && edge_index == reset_rise_edge + 5) checks_on = 1'b1;

    while (flights.size() > 0 && flights[0].close_edge + 20 < edge_index) void'(flights.pop_front());
  endfunction

  function automatic void observe(int edge_index);
    int expected;
    if (t_ready != seen_t_ready) note($sformatf("t_ready goes to %0d", t_ready));
    seen_t_ready = t_ready;
    seen_m_valid = m_valid;
    seen_m_data = m_data;
    if (!checks_on) return;

    expected = expected_t_ready(edge_index + 1);
    if (expected != 2 && seen_t_ready != expected[0])
      fail($sformatf("t_ready is %0d after edge %0d, expected %0d", seen_t_ready, edge_index, expected));

    if (core_blocked(edge_index + 1) && seen_m_valid)
      fail($sformatf("m_valid is 1 after edge %0d while the core is in reset", edge_index));
    else if (seen_m_valid && expected_queue.size() == 0)
      fail($sformatf("m_valid is 1 after edge %0d with no period outstanding", edge_index));

    if (must_hold && (!seen_m_valid || seen_m_data != held_data))
      fail($sformatf("an output beat changed at edge %0d before it was taken", edge_index));

    if (!allow_drops && expected_queue.size() > 0 && edge_index > expected_queue[0].close_edge + output_limit) begin
      fail($sformatf("no output for period %0d, closed at edge %0d", expected_queue[0].index, expected_queue[0].close_edge));
      void'(expected_queue.pop_front());
    end
  endfunction

  function automatic void drive(int edge_index);
    while (beat_queue.size() > 0 && beat_queue[0].edge_index < edge_index) begin
      fail($sformatf("bench: a beat was queued for edge %0d, already past", beat_queue[0].edge_index));
      void'(beat_queue.pop_front());
    end
    driven_s_valid = beat_queue.size() > 0 && beat_queue[0].edge_index == edge_index;
    if (driven_s_valid) begin
      driven_beat = beat_queue.pop_front();
      s_data = driven_beat.samples;
      s_position = driven_beat.position;
    end
    s_valid = driven_s_valid;
    s_start = driven_s_valid && driven_beat.start;

    driven_t_valid = dma_on && dma_queue.size() > 0;
    if (driven_t_valid && hold_last_beat && dma_queue[0].last) begin
      driven_t_valid = driven_s_valid && driven_beat.start;
      if (driven_t_valid) hold_last_beat = 1'b0;
    end
    if (driven_t_valid) begin
      driven_table_beat = dma_queue[0];
      t_data = driven_table_beat.word;
    end
    t_valid = driven_t_valid;
    t_last = driven_t_valid && driven_table_beat.last;

    driven_m_ready = ready_for(edge_index);
    m_ready = driven_m_ready;
  endfunction

  task automatic engine();
    forever begin
      @(posedge clk);
      #(drive_ns);
      process_edge(cycle);
      observe(cycle);
      drive(cycle + 1);
      -> phase_event;
    end
  endtask

  // Outputs may only move at a rising clk edge, never between edges.
  function automatic void check_edge_time(string port);
    real offset = ($realtime - first_rise_ns) / period_ns;
    if (checks_on && (offset - $rtoi(offset + 0.5) > 0.001 || offset - $rtoi(offset + 0.5) < -0.001))
      fail($sformatf("%s changed between clk edges", port));
  endfunction

  function automatic void check_ring_edge_time();
    real offset = ($realtime - RING_PHASE_NS) / RING_PERIOD_NS;
    if (checks_on && (offset - $rtoi(offset + 0.5) > 0.001 || offset - $rtoi(offset + 0.5) < -0.001))
      fail("ring_out changed between ring_clk edges");
  endfunction

  always @(m_valid) check_edge_time("m_valid");
  always @(t_ready) check_edge_time("t_ready");
  always @(ring_out) check_ring_edge_time();

  // RING
  logic [730:0] chain;
  logic [730:0] chain_known;
  logic ring_busy_model;
  int request_edge;
  int ring_reset_fall;
  int ring_reset_rise;
  logic [7:0] captured_status;

  function automatic string status_name(int bit_index);
    case (bit_index)
      OVERRUN: return "overrun";
      TABLE_LATE: return "table_late";
      TABLE_ERROR: return "table_error";
      SHORT_PERIOD: return "short_period";
      OVERFLOW: return "overflow";
      RING_BUSY: return "ring_busy";
      ACTIVE_SET: return "active_set";
      default: return "active_valid";
    endcase
  endfunction

  function automatic void core_copy(real update_ns);
    logic [730:0] image = chain;
    logic changed;
    if (chain_known[730:8] != '1) fail("bench: an update with chain bits that the bench does not know");
    note($sformatf("ring update, enable %0d, mode16 %0d, status_clear %0d, core reset %0d", image[8], image[9], image[10], !rst_n));
    if (!rst_n) begin
      if (cycle < reset_fall_edge + 3) fail("bench: an update as the core enters reset");
      return;
    end
    if (cycle <= reset_rise_edge + 8) fail("bench: an update as the core leaves reset");
    changed = image[8] != model_enable || image[9] != model_mode16 || image[10];
    for (int beam = 0; beam < BEAMS; beam++)
      for (int tap = 0; tap < TAPS; tap++)
        if (image[11 + 5 * (9 * beam + tap) +: 5] != model_tap[beam][tap]) changed = 1'b1;
    if (!changed) return;
    if (config_busy_until >= update_ns) fail("bench: a configuration update while periods use the old one");
    model_enable = image[8];
    model_mode16 = image[9];
    for (int beam = 0; beam < BEAMS; beam++)
      for (int tap = 0; tap < TAPS; tap++) model_tap[beam][tap] = image[11 + 5 * (9 * beam + tap) +: 5];
    config_window_start = update_ns;
    config_window_end = update_ns + 3.0 * RING_PERIOD_NS + 1.0;
    if (image[10]) begin
      model_flags = '0;
      status_change_ns = config_window_end;
    end
  endfunction

  // A request is open at the two edges after the update and closed from the fourth on. The third edge
  // depends on how fast the acknowledge returns, so the bench sends no command there.
  function automatic void ring_effect(int ring_edge, logic shift, logic data, logic update, logic capture);
    logic request_open = ring_edge <= request_edge + 2;
    real edge_ns = $realtime - RING_DRIVE_NS;
    if ((shift || update || capture) && ring_edge == request_edge + 3)
      fail("bench: a ring command at the third ring edge after an update");
    if ((shift || update || capture) && ring_edge >= ring_reset_fall + 1 && ring_edge <= ring_reset_rise + 5)
      fail("bench: a ring command while the ring resets");
    if (capture) begin
      if (edge_ns - status_change_ns < 45.0) fail("bench: a capture too soon after a status change");
      captured_status = {set_valid[active_set], active_set[0], ring_busy_model, model_flags};
      chain_known[7:0] = '0;
      ring_busy_model = 1'b0;
    end
    if (update) begin
      if (request_open) begin
        ring_busy_model = 1'b1;
      end else begin
        request_edge = ring_edge;
        core_copy(edge_ns);
      end
    end
    if (shift) begin
      if (request_open || update || capture) begin
        ring_busy_model = 1'b1;
      end else begin
        chain = {data, chain[730:1]};
        chain_known = {1'b1, chain_known[730:1]};
      end
    end
  endfunction

  // Call at a ring phase, 2 ns after a rising ring_clk edge; returns at the next one.
  task automatic ring_step(logic shift, logic data, logic update, logic capture);
    ring_shift = shift;
    ring_in = data;
    ring_update = update;
    ring_capture = capture;
    @(posedge ring_clk);
    #(RING_DRIVE_NS);
    ring_shift = 1'b0;
    ring_update = 1'b0;
    ring_capture = 1'b0;
    ring_effect(ring_cycle, shift, data, update, capture);
    if (chain_known[0] && ring_out != chain[0])
      fail($sformatf("ring_out is %0d after ring edge %0d, the chain holds %0d", ring_out, ring_cycle, chain[0]));
  endtask

  task automatic ring_align();
    @(posedge ring_clk);
    #(RING_DRIVE_NS);
  endtask

  task automatic ring_idle(int count);
    repeat (count) ring_step(1'b0, 1'b0, 1'b0, 1'b0);
  endtask

  task automatic ring_write(logic [730:0] image);
    for (int position = 0; position < CHAIN_BITS; position++) ring_step(1'b1, image[position], 1'b0, 1'b0);
  endtask

  task automatic ring_shift_random(int count);
    repeat (count) ring_step(1'b1, random_word()[0], 1'b0, 1'b0);
  endtask

  // ring_shift stays low for four ring cycles after the update
  task automatic ring_update_command();
    ring_step(1'b0, 1'b0, 1'b1, 1'b0);
    ring_idle(4);
  endtask

  task automatic read_status(output logic [7:0] observed);
    logic [7:0] expected;
    ring_step(1'b0, 1'b0, 1'b0, 1'b1);
    expected = captured_status;
    for (int position = 0; position < 8; position++) begin
      observed[position] = ring_out;
      ring_step(1'b1, random_word()[0], 1'b0, 1'b0);
    end
    for (int position = 0; position < 8; position++)
      if (observed[position] != expected[position])
        fail($sformatf("status %s reads %0d, expected %0d", status_name(position), observed[position], expected[position]));
  endtask

  task automatic expect_status(logic [7:0] observed, int bit_index, logic value);
    if (observed[bit_index] != value)
      fail($sformatf("%s is %0d in %s, the run needs %0d", status_name(bit_index), observed[bit_index], test_name, value));
  endtask

  // RESETS
  task automatic core_reset_fall();
    @(phase_event);
    #(0.3 * period_ns);
    if ($realtime <= config_window_end) fail("bench: a core reset during a configuration update");
    rst_n = 1'b0;
    reset_fall_edge = cycle;
    reset_rise_edge = NEVER;
    note($sformatf("rst_n falls, next beat due at edge %0d", expected_queue.size() > 0 ? expected_queue[0].close_edge + 28 : 0));
  endtask

  task automatic core_reset_rise();
    @(phase_event);
    #(0.3 * period_ns);
    rst_n = 1'b1;
    reset_rise_edge = cycle;
    while (cycle < reset_rise_edge + 6) @(phase_event);
  endtask

  task automatic pulse_core_reset(int low_cycles);
    core_reset_fall();
    repeat (low_cycles - 1) @(phase_event);
    core_reset_rise();
  endtask

  // Call at a ring phase; returns at the ring phase of the fifth edge after the release.
  task automatic pulse_ring_reset(int low_cycles);
    #(0.5 * RING_PERIOD_NS - RING_DRIVE_NS);
    ring_rst_n = 1'b0;
    ring_reset_fall = ring_cycle;
    ring_reset_rise = NEVER;
    ring_busy_model = 1'b0;
    request_edge = -NEVER;
    repeat (low_cycles) @(posedge ring_clk);
    #(0.5 * RING_PERIOD_NS);
    ring_rst_n = 1'b1;
    ring_reset_rise = ring_cycle;
    while (ring_cycle < ring_reset_rise + 5) @(posedge ring_clk);
    #(RING_DRIVE_NS);
  endtask

  // STIMULUS
  int stream_base;
  int stream_beats;
  int previous_beat_edge;
  int older_beat_edge;
  int last_start_edge;
  logic stream_on;
  logic stream_random;
  int start_request;   // 1: next period starts a field, 2: a field start inside it

  function automatic void queue_beat(int edge_index, logic start, logic [23:0] position, logic [299:0] samples);
    if (edge_index <= last_queued_edge || edge_index <= cycle + 1) fail("bench: beats queued out of order");
    beat_queue.push_back('{edge_index, start, position, samples});
    last_queued_edge = edge_index;
    if (start) last_start_edge = edge_index;
    older_beat_edge = previous_beat_edge;
    previous_beat_edge = edge_index;
  endfunction

  function automatic void stream_begin();
    stream_base = cycle + 4;
    stream_beats = 0;
  endfunction

  // Beats at offsets 0, 1, 5, 6, ... are the legal maximum rate, two in every five cycles.
  function automatic int next_edge();
    int edge_index;
    if (stream_random) begin
      edge_index = previous_beat_edge + 1;
      if (older_beat_edge + 5 > edge_index) edge_index = older_beat_edge + 5;
      if (edge_index < cycle + 3) edge_index = cycle + 3;
      if (random_below(10) >= 6) edge_index += 1 + random_below(3);
      return edge_index;
    end
    if (beat_queue.size() == 0 && stream_base + 5 * (stream_beats / 2) + stream_beats % 2 < cycle + 3) stream_begin();
    edge_index = stream_base + 5 * (stream_beats / 2) + stream_beats % 2;
    stream_beats++;
    return edge_index;
  endfunction

  function automatic void queue_random_beats(int count, logic start_first);
    for (int beat = 0; beat < count; beat++)
      queue_beat(next_edge(), start_first && beat == 0, random_word()[23:0], random_samples());
  endfunction

  function automatic void queue_period();
    int beats = model_mode16 ? 16 : 8;
    if (start_request == 2) begin
      queue_random_beats(3, 1'b0);
      queue_random_beats(beats, 1'b1);
    end else begin
      queue_random_beats(beats, start_request == 1);
    end
    start_request = 0;
  endfunction

  task automatic streamer();
    forever begin
      @(phase_event);
      if (stream_on && beat_queue.size() <= 2) queue_period();
    end
  endtask

  task automatic stream_periods(int count, logic start_first);
    start_request = start_first ? 1 : 0;
    repeat (count) begin
      while (beat_queue.size() > 2) @(phase_event);
      queue_period();
    end
  endtask

  // returns once the model has taken the field start
  task automatic request_start(int kind);
    start_request = kind;
    while (start_request != 0) @(phase_event);
    while (cycle < last_start_edge) @(phase_event);
  endtask

  function automatic void push_table_beat(logic last, logic [127:0] word);
    dma_queue.push_back('{last, word});
  endfunction

  function automatic void push_random_table();
    for (int beat = 0; beat < TABLE_BEATS; beat++) push_table_beat(beat == TABLE_BEATS - 1, random_128());
  endfunction

  function automatic void resend_table(int number);
    for (int beat = 0; beat < TABLE_BEATS; beat++) push_table_beat(beat == TABLE_BEATS - 1, sent_table[number][beat]);
  endfunction

  // Same draws as push_random_table, kept by number for the field checks.
  function automatic void push_numbered_table(int number);
    for (int beat = 0; beat < TABLE_BEATS; beat++) sent_table[number][beat] = random_128();
    resend_table(number);
  endfunction

  function automatic void push_misplaced_table(int last_beat);
    for (int beat = 0; beat <= last_beat; beat++) push_table_beat(beat == last_beat, random_128());
  endfunction

  function automatic void push_unterminated_table(int extra);
    for (int beat = 0; beat < TABLE_BEATS + extra; beat++) push_table_beat(beat == TABLE_BEATS + extra - 1, random_128());
  endfunction

  function automatic logic [730:0] random_config();
    logic [730:0] image;
    for (int word = 0; word < 22; word++) image[32*word +: 32] = random_word();
    image[730:704] = random_word()[26:0];
    image[7:0] = '0;
    image[8] = 1'b1;
    image[9] = 1'b0;
    image[10] = 1'b0;
    return image;
  endfunction

  // WAITS
  task automatic wait_cycles(int count);
    repeat (count) @(phase_event);
  endtask

  task automatic wait_pending(string what);
    int limit = cycle + 4000;
    while (!pending && cycle < limit) @(phase_event);
    if (!pending) begin
      fail($sformatf("%s never became pending", what));
      finish_run();
    end
  endtask

  task automatic wait_drain();
    int limit = cycle + 4000;
    while ((beat_queue.size() > 0 || expected_queue.size() > 0 || cycle < last_queued_edge + 40) && cycle < limit) @(phase_event);
    if (beat_queue.size() > 0 || expected_queue.size() > 0) begin
      fail($sformatf("%0d output beats never came", expected_queue.size()));
      finish_run();
    end
  endtask

  task automatic stop_stream();
    stream_on = 1'b0;
    wait_drain();
  endtask

  // Wait until the next beat is a few cycles from the output, so that a stall or reset catches it.
  task automatic wait_before_output(int lead);
    int limit = cycle + 400;
    while ((expected_queue.size() == 0 || expected_queue[0].close_edge + 28 - lead != cycle) && cycle < limit) @(phase_event);
    if (cycle >= limit) fail("bench: no output beat to time the stall or reset against");
  endtask

  task automatic load_first_table_and_config(logic [730:0] image);
    fork
      begin
        ring_align();
        ring_write(image);
        ring_update_command();
      end
      begin
        push_numbered_table(1);
        dma_on = 1'b1;
      end
    join
    wait_pending("the first table");
  endtask

  // FIELDS
  int field_periods;
  int field_table;          // table number of the field in progress, 0 for none
  int field_first_period;
  logic field_cut;          // a reset cut the field in progress

  function automatic void check_field_periods(int number);
    int periods = period_close.size() - field_first_period;
    int needed = field_table > 0 ? field_periods : 0;
    if (number > 0 && !field_cut && periods != needed)
      fail($sformatf("field %0d issued %0d periods, the run needs %0d", number, periods, needed));
  endfunction

  function automatic void check_field_table(int number, int table_number);
    if (table_number == 0) begin
      if (set_valid[active_set]) fail($sformatf("field %0d runs a valid set, the run needs none", number));
      return;
    end
    if (!set_valid[active_set]) begin
      fail($sformatf("field %0d has no valid set, the run needs table %0d", number, table_number));
      return;
    end
    for (int beat = 0; beat < TABLE_BEATS; beat++)
      if (table_memory[active_set][beat] != sent_table[table_number][beat]) begin
        fail($sformatf("field %0d does not run table %0d", number, table_number));
        return;
      end
  endfunction

  // Queues the field's first period and returns once the model has taken its start.
  task automatic start_field(int number, int table_number);
    stream_periods(1, 1'b1);
    while (cycle < last_start_edge) @(phase_event);
    check_field_periods(number - 1);
    field_table = table_number;
    field_first_period = period_close.size();
    field_cut = 1'b0;
    check_field_table(number, table_number);
  endtask

  task automatic end_fields(int last_field);
    wait_drain();
    check_field_periods(last_field);
  endtask

  // CASE FILES
  task automatic load_case(string name);
    string folder = {"tests/cases/", name, "/"};
    $readmemh({folder, "counts.hex"}, case_count);
    $readmemh({folder, "config.hex"}, case_config);
    if (case_count[0] > 4096 || case_count[1] > 4 || case_count[2] > 1024 || case_count[0] == 0) begin
      fail($sformatf("case %s: counts.hex holds sizes the bench cannot take", name));
      finish_run();
    end
    if (case_config[0][9] != case_count[3][0]) fail($sformatf("case %s: mode16 differs between config.hex and counts.hex", name));
    for (int index = 0; index < int'(case_count[1]); index++)
      $readmemh($sformatf("%stable_%0d.hex", folder, index), case_table, TABLE_BEATS * index, TABLE_BEATS * index + TABLE_BEATS - 1);
    $readmemh({folder, "beats.hex"}, case_beat, 0, case_count[0] - 1);
    $readmemh({folder, "expected.hex"}, case_expected, 0, case_count[2] - 1);
  endtask

  task automatic run_case(string name);
    load_case(name);
    fork
      begin
        ring_align();
        ring_write(case_config[0]);
        ring_update_command();
      end
      begin
        for (int beat = 0; beat < TABLE_BEATS * int'(case_count[1]); beat++)
          push_table_beat(beat % TABLE_BEATS == TABLE_BEATS - 1, case_table[beat]);
        dma_on = 1'b1;
      end
    join
    wait_pending("table_0");
    case_mode = 1'b1;
    case_index = 0;
    stream_begin();
    for (int beat = 0; beat < int'(case_count[0]); beat++) begin
      while (beat_queue.size() > 8) @(phase_event);
      queue_beat(next_edge(), case_beat[beat][324], case_beat[beat][323:300], case_beat[beat][299:0]);
    end
    wait_drain();
    if (case_index != int'(case_count[2]))
      fail($sformatf("case %s: %0d periods issued, expected.hex holds %0d", name, case_index, case_count[2]));
    case_mode = 1'b0;
  endtask

  task automatic print_power_window(int first_beat);
    int count = taken_edges.size();
    if (count < first_beat + 2) begin
      fail("too few output beats for the power window");
      return;
    end
    $display("FIGURE power_from_ns %0d", $rtoi(edge_time(taken_edges[first_beat])));
    $display("FIGURE power_to_ns %0d", $rtoi(edge_time(taken_edges[count - 1])));
  endtask

  task automatic print_latency();
    $display("FIGURE latency_cycles %0d", latency_max);
  endtask

  // RUNS
  logic [7:0] status;

  // Design review R1 and R3: periods close exactly 20 cycles apart while the last beams of the one
  // before are still in the lanes, every beat against expected.hex, latency with m_ready held at 1.
  task automatic run_workload();
    int count;
    report_latency = 1'b1;
    run_case("workload");
    read_status(status);
    count = taken_edges.size();
    $display("FIGURE pixel_cycles %0.3f", real'(taken_edges[count - 1] - taken_edges[2]) / (count - 3));
    print_latency();
    print_power_window(2);
  endtask

  // Design review R3 and R4: half load at 16x, latency with m_ready held at 1.
  task automatic run_halfload();
    report_latency = 1'b1;
    run_case("halfload");
    read_status(status);
    print_latency();
    print_power_window(2);
  endtask

  // Idle activity for the idle power limit: table loaded, slice enabled, stream stopped.
  task automatic run_idle();
    real from_ns;
    load_first_table_and_config(random_config());
    stream_begin();
    stream_periods(10, 1'b1);
    wait_drain();
    from_ns = $realtime;
    wait_cycles($rtoi(2200.0 / period_ns));
    $display("FIGURE power_from_ns %0d", $rtoi(from_ns));
    $display("FIGURE power_to_ns %0d", $rtoi($realtime));
    read_status(status);
    for (int flag = OVERRUN; flag <= RING_BUSY; flag++) expect_status(status, flag, 1'b0);
  endtask

  // Design review S2: a swap while the old field is in flight, one late table, and a table that
  // ends at the edge of a field start.
  task automatic run_table_swap();
    logic [730:0] image = random_config();
    image[16] = 1'b1;   // enable after one status read
    image[17] = 1'b0;
    image[18] = 1'b1;   // status_clear after one status read
    image[32] = 1'b1;   // enable and status_clear after three status reads
    image[33] = 1'b0;
    image[34] = 1'b1;
    report_latency = 1'b1;
    load_first_table_and_config(image);
    push_random_table();
    push_random_table();
    stream_begin();
    stream_on = 1'b1;
    request_start(1);
    wait_cycles(200);

    // table 1 is still loading when field 1 starts
    request_start(1);
    wait_cycles(100);
    stop_stream();
    read_status(status);
    expect_status(status, TABLE_LATE, 1'b1);
    ring_update_command();
    wait_cycles(60);
    stream_on = 1'b1;
    wait_pending("table 2");

    // field 2 starts right behind the last period of field 1
    push_random_table();
    request_start(1);
    wait_cycles(300);
    stop_stream();
    read_status(status);
    expect_status(status, TABLE_LATE, 1'b0);

    // table 4 loads during field 3 and its last beat waits for the field 4 start
    wait_pending("table 3");
    hold_last_beat = 1'b1;
    push_random_table();
    stream_on = 1'b1;
    request_start(1);
    while (dma_queue.size() > 1) @(phase_event);

    // That start finds no pending set, so field 4 keeps table 3 and table 4 is discarded.
    request_start(1);
    if (table_end_starts != 1) fail("bench: table 4 did not end at the edge of the field 4 start");
    repeat (4) begin
      if (!seen_t_ready) fail($sformatf("t_ready is 0 after edge %0d, a table ending at a field start is discarded", cycle));
      @(phase_event);
    end
    push_random_table();
    wait_cycles(100);
    stop_stream();
    read_status(status);
    expect_status(status, TABLE_LATE, 1'b1);
    ring_update_command();

    // table 5 is used for field 5
    wait_pending("table 5");
    stream_on = 1'b1;
    request_start(1);
    wait_cycles(200);
    stop_stream();
    read_status(status);
    expect_status(status, TABLE_LATE, 1'b0);
    expect_status(status, ACTIVE_SET, 1'b0);
    print_latency();
  endtask

  // Design review R3: back-pressure checks order, whole-period drops and overflow, not latency.
  task automatic run_backpressure();
    int stall_start;
    int stall_end;
    int held;
    logic dropped_any;
    load_first_table_and_config(random_config());
    output_limit = 200;
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    stream_begin();
    stream_on = 1'b1;
    request_start(1);
    wait_cycles(260);

    // one period of stall loses nothing
    ready_mode = READY_HIGH;
    wait_before_output(4);
    stall_from = cycle + 2;
    stall_until = cycle + 22;
    wait_cycles(120);
    read_status(status);
    expect_status(status, OVERFLOW, 1'b0);

    // a long stall drops later periods whole
    wait_before_output(4);
    allow_drops = 1'b1;
    held = expected_queue[0].index;
    stall_start = cycle + 2;
    stall_end = cycle + 122;
    stall_from = stall_start;
    stall_until = stall_end;
    wait_cycles(300);
    stop_stream();
    read_status(status);
    expect_status(status, OVERFLOW, 1'b1);

    if (period_taken[held] < 0 || period_taken[held + 1] < 0) fail("a beat buffered before the long stall was lost");
    dropped_any = 1'b0;
    for (int index = held + 2; index < period_close.size(); index++) begin
      if (period_taken[index] < 0) dropped_any = 1'b1;
      if (period_close[index] >= stall_end && period_taken[index] < 0)
        fail($sformatf("period %0d, closed after the stall, was dropped", index));
      if (period_close[index] >= period_close[held + 1] + 36 && period_close[index] + 21 < stall_end && period_taken[index] >= 0)
        fail($sformatf("period %0d came out although the buffers were full through its arrival", index));
    end
    if (!dropped_any) fail("the long stall dropped no period");
    for (int index = 0; index < held; index++)
      if (period_taken[index] < 0) fail($sformatf("period %0d was dropped before the long stall", index));
  endtask

  // Design review R2, R8, S1 and S3: core reset in mid-traffic, then with every input idle.
  task automatic run_core_reset();
    logic [730:0] image = random_config();
    image[16] = 1'b1;
    image[17] = 1'b0;
    image[18] = 1'b0;
    image[24] = 1'b1;
    image[25] = 1'b0;
    image[26] = 1'b0;
    load_first_table_and_config(image);
    push_random_table();
    stream_begin();
    stream_on = 1'b1;
    request_start(1);
    wait_cycles(120);
    request_start(2);
    wait_cycles(60);
    read_status(status);
    expect_status(status, SHORT_PERIOD, 1'b1);
    expect_status(status, TABLE_LATE, 1'b1);

    // reset with t_valid and m_ready high, just before a beat leaves
    if (dma_queue.size() < 200) fail("bench: the table load ended before the reset");
    wait_before_output(6);
    core_reset_fall();
    while (cycle < reset_fall_edge + 3) @(phase_event);
    dma_queue.delete();
    push_random_table();
    wait_cycles(3);
    core_reset_rise();
    if (period_close.size() > 0 && period_taken[period_close.size() - 1] < 0 && expected_queue.size() != 0)
      fail("bench: the expected beats were not cleared by the reset");

    // tables invalid and the slice disabled after the reset
    wait_cycles(100);
    request_start(1);
    push_random_table();   // that start was late, so the table loading now is discarded
    wait_pending("the table loaded after the reset");
    request_start(1);
    wait_cycles(80);
    read_status(status);
    for (int flag = OVERRUN; flag <= RING_BUSY; flag++) expect_status(status, flag, flag == TABLE_LATE);
    expect_status(status, ACTIVE_VALID, 1'b1);
    ring_update_command();
    wait_cycles(40);
    request_start(1);
    wait_cycles(150);

    // reset with every input idle and a beat waiting at the output
    stream_on = 1'b0;
    while (beat_queue.size() > 0 || expected_queue.size() != 1) @(phase_event);
    wait_before_output(4);
    dma_on = 1'b0;
    ready_mode = READY_LOW;
    s_data = '0;
    s_position = '0;
    t_data = '0;
    wait_cycles(20);
    if (!seen_m_valid) fail("bench: no beat waiting at the output before the idle reset");
    pulse_core_reset(4);
    wait_cycles(10);
    ready_mode = READY_HIGH;
    dma_on = 1'b1;
    ring_align();
    ring_update_command();
    wait_cycles(40);
    stream_on = 1'b1;
    request_start(1);
    wait_cycles(80);
    push_random_table();
    wait_pending("the table loaded after the idle reset");
    request_start(1);
    wait_cycles(150);
    stop_stream();
    read_status(status);
    expect_status(status, TABLE_LATE, 1'b1);
    expect_status(status, SHORT_PERIOD, 1'b0);
    expect_status(status, ACTIVE_VALID, 1'b1);
  endtask

  // Ring reset alone, during an open request and during a shift, in mid-traffic.
  task automatic run_ring_reset();
    logic [730:0] image = random_config();
    image[11] = 1'b1;   // enable after three shifts
    image[12] = 1'b0;
    image[13] = 1'b0;
    report_latency = 1'b1;
    load_first_table_and_config(image);
    push_random_table();
    stream_begin();
    stream_on = 1'b1;
    request_start(1);
    wait_cycles(160);

    // reset with a request open and a refused shift behind it
    ring_align();
    ring_step(1'b0, 1'b0, 1'b1, 1'b0);
    ring_step(1'b1, 1'b1, 1'b0, 1'b0);
    fork
      pulse_ring_reset(5);
      begin
        #(0.5 * RING_PERIOD_NS);
        stream_on = 1'b0;
      end
    join

    // shift and update in the first cycles after the release
    ring_shift_random(3);
    ring_update_command();
    wait_drain();
    wait_pending("table 1");
    stream_on = 1'b1;
    request_start(1);
    wait_cycles(100);

    // reset between two shifts, then shift on with the chain data kept
    ring_align();
    ring_shift_random(3);
    pulse_ring_reset(4);
    ring_shift_random(3);
    wait_cycles(200);
    stop_stream();
    read_status(status);
    for (int flag = OVERRUN; flag <= RING_BUSY; flag++) expect_status(status, flag, 1'b0);
    print_latency();
  endtask

  // Design review R7: shifts after an update, ring_busy, capture, status_clear, an update in core reset.
  task automatic run_ring();
    logic [730:0] image = random_config();
    image[0] = 1'b0;
    image[1] = 1'b1;
    image[2] = 1'b0;
    image[11] = 1'b0;
    image[17] = 1'b1;   // second update: enable and status_clear
    image[18] = 1'b0;
    image[19] = 1'b1;
    image[25] = 1'b1;   // update in core reset: enable, which must not arrive
    image[26] = 1'b1;
    image[27] = 1'b0;
    image[28] = 1'b0;
    report_latency = 1'b1;
    fork
      begin
        ring_align();
        ring_write(image);
      end
      begin
        push_random_table();
        dma_on = 1'b1;
      end
    join

    // shift exactly four ring cycles after the update
    ring_step(1'b0, 1'b0, 1'b1, 1'b0);
    ring_idle(3);
    ring_step(1'b1, random_word()[0], 1'b0, 1'b0);
    if (ring_out != 1'b1) fail("the shift four ring cycles after the update was not taken");
    ring_idle(2);
    wait_pending("the first table");
    stream_begin();
    stream_on = 1'b1;
    request_start(1);
    wait_cycles(120);
    request_start(2);
    wait_cycles(60);
    stop_stream();

    // a shift two ring cycles after the update is refused
    ring_align();
    ring_step(1'b0, 1'b0, 1'b1, 1'b0);
    ring_idle(1);
    ring_step(1'b1, random_word()[0], 1'b0, 1'b0);
    if (ring_out != 1'b1) fail("the shift two ring cycles after the update was taken");
    ring_idle(6);
    read_status(status);
    expect_status(status, TABLE_LATE, 1'b1);
    expect_status(status, SHORT_PERIOD, 1'b1);
    expect_status(status, RING_BUSY, 1'b1);

    // status_clear
    ring_update_command();
    ring_idle(4);
    read_status(status);
    for (int flag = OVERRUN; flag <= RING_BUSY; flag++) expect_status(status, flag, 1'b0);
    stream_on = 1'b1;
    request_start(1);
    wait_cycles(120);
    stop_stream();

    // update while the core is in reset
    dma_on = 1'b0;
    ready_mode = READY_LOW;
    core_reset_fall();
    wait_cycles(5);
    ring_align();
    ring_step(1'b0, 1'b0, 1'b1, 1'b0);
    ring_idle(3);
    ring_step(1'b1, random_word()[0], 1'b0, 1'b0);
    if (!chain_known[0] || ring_out != chain[0]) fail("the shift after an update in core reset was not taken");
    ring_idle(3);
    core_reset_rise();
    ready_mode = READY_HIGH;
    push_random_table();
    dma_on = 1'b1;
    wait_pending("the table loaded after the reset");
    stream_on = 1'b1;
    request_start(1);
    wait_cycles(100);
    stop_stream();
    ring_align();
    ring_update_command();
    wait_cycles(20);
    stream_on = 1'b1;
    request_start(1);
    wait_cycles(120);
    stop_stream();
    read_status(status);
    expect_status(status, RING_BUSY, 1'b0);

    // ring_shift at the edge of ring_update, after a core reset
    pulse_core_reset(5);
    wait_cycles(10);
    ring_update_with_shift();
  endtask

  // Design review S2 and S3: table errors, a field start inside a period, a disabled slice at a field start.
  task automatic run_table_errors();
    logic [730:0] image = random_config();
    report_latency = 1'b1;

    // while the ring is written the slice is still disabled from the reset
    fork
      begin
        ring_align();
        ring_write(image);
      end
      begin
        push_misplaced_table(500);
        push_random_table();
        dma_on = 1'b1;
        wait_pending("the table behind a misplaced t_last");
        stream_begin();
        stream_periods(1, 1'b1);
        while (pending || cycle < last_queued_edge + 2) @(phase_event);
        push_unterminated_table(7);
        push_random_table();
      end
    join
    wait_pending("the table behind a missing t_last");
    ring_update_command();
    wait_cycles(20);

    // nothing comes out before the next field start
    stream_begin();
    stream_periods(2, 1'b0);
    wait_cycles(40);
    stream_on = 1'b1;
    request_start(1);
    push_misplaced_table(300);
    push_random_table();
    wait_pending("the table loaded in the scan");
    request_start(2);
    wait_cycles(200);
    stop_stream();
    read_status(status);
    expect_status(status, TABLE_ERROR, 1'b1);
    expect_status(status, SHORT_PERIOD, 1'b1);
    expect_status(status, TABLE_LATE, 1'b0);
    if (short_discards != 1) fail($sformatf("bench: %0d periods were cut short, the run needs one", short_discards));
    print_latency();
  endtask

  // Design review R1: above the legal rate the later period is dropped whole and the earlier one is exact.
  task automatic run_overrate();
    int last;
    report_latency = 1'b1;
    load_first_table_and_config(random_config());
    stream_begin();
    stream_periods(5, 1'b1);

    // closes 8, 16 and 24 cycles after the last legal period
    last = last_queued_edge;
    for (int beat = 1; beat <= 24; beat++) queue_beat(last + beat, 1'b0, random_word()[23:0], random_samples());
    stream_base = last + 29;
    stream_beats = 0;
    stream_periods(4, 1'b0);
    wait_drain();
    if (overrun_drops != 2) fail($sformatf("bench: %0d periods were over the rate, the run needs two", overrun_drops));
    read_status(status);
    expect_status(status, OVERRUN, 1'b1);
    print_latency();
  endtask

  // Interactions: random legal traffic, random m_ready, new tap selects and tables over three fields.
  task automatic run_random();
    int shifts;
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    output_limit = 200;
    stream_random = 1'b1;
    load_case("random");
    fork
      begin
        ring_align();
        ring_write(case_config[0]);
        ring_update_command();
      end
      begin
        for (int beat = 0; beat < TABLE_BEATS; beat++) push_table_beat(beat == TABLE_BEATS - 1, case_table[beat]);
        push_random_table();
        dma_on = 1'b1;
      end
    join
    wait_pending("table_0");
    case_mode = 1'b1;
    case_index = 0;
    for (int beat = 0; beat < int'(case_count[0]); beat++) begin
      while (beat_queue.size() > 8) @(phase_event);
      queue_beat(next_edge(), case_beat[beat][324], case_beat[beat][323:300], case_beat[beat][299:0]);
    end
    wait_drain();
    if (case_index != int'(case_count[2])) fail($sformatf("case random: %0d periods issued, expected.hex holds %0d", case_index, case_count[2]));
    case_mode = 1'b0;

    // two more fields with shifted tap selects and bench tables
    for (int field = 1; field <= 2; field++) begin
      shifts = 1;
      while (shifts < 40 && !(chain[shifts + 8] && !chain[shifts + 10])) shifts++;
      ring_align();
      ring_shift_random(shifts);
      ring_update_command();
      wait_pending("a bench table");
      if (field == 1) push_random_table();
      stream_on = 1'b1;
      request_start(1);
      if (field == 1) wait_pending("the second bench table");
      else wait_cycles(400);
      stop_stream();
    end
    read_status(status);
  endtask

  // Design review S2: a table discarded for an error while no table is owed stands for the next
  // field, so only that field runs the previous table.
  task automatic error_late_fields(logic unterminated);
    load_first_table_and_config(random_config());
    field_periods = 60;
    stream_begin();
    for (int field = 1; field <= 8; field++) begin
      start_field(field, field == 3 ? 2 : field);
      if (field == 2 && unterminated) push_unterminated_table(1);
      else if (field == 2) push_misplaced_table(600);
      else if (field < 8) push_numbered_table(field + 1);
      if (field == 2 || field == 3) begin
        fork
          stream_periods(field_periods - 1, 1'b0);
          begin
            wait_cycles(300);
            read_status(status);
            expect_status(status, TABLE_ERROR, field == 3);
            expect_status(status, TABLE_LATE, field == 3);
            if (field == 3 && late_count != 0) fail($sformatf("bench: late count %0d in field 3", late_count));
          end
        join
      end else begin
        stream_periods(field_periods - 1, 1'b0);
      end
    end
    end_fields(8);
    read_status(status);
    for (int flag = OVERRUN; flag <= RING_BUSY; flag++) expect_status(status, flag, flag == TABLE_LATE || flag == TABLE_ERROR);
    expect_status(status, ACTIVE_VALID, 1'b1);
  endtask

  task automatic expect_late_without_set();
    read_status(status);
    expect_status(status, TABLE_LATE, 1'b1);
    expect_status(status, ACTIVE_VALID, 1'b0);
  endtask

  task automatic expect_late_with_set();
    read_status(status);
    for (int flag = OVERRUN; flag <= RING_BUSY; flag++) expect_status(status, flag, flag == TABLE_LATE);
    expect_status(status, ACTIVE_VALID, 1'b1);
  endtask

  // rst_n low for five cycles in mid-field, with the DMA's queue lost to the reset
  task automatic cut_field_by_reset();
    field_cut = 1'b1;
    core_reset_fall();
    while (cycle < reset_fall_edge + 3) @(phase_event);
    dma_queue.delete();
    wait_cycles(1);
    core_reset_rise();
  endtask

  // After a core reset the DMA starts over with the table for the next field, and every field
  // that starts before it is complete runs no table.
  task automatic realign_fields(int periods, int first_running, int last_field);
    int field_cycles = 20 * periods;
    load_first_table_and_config(random_config());
    field_periods = periods;
    stream_begin();
    for (int field = 1; field <= last_field; field++) begin
      start_field(field, field < 4 || field >= first_running ? field : 0);
      if (field < last_field) push_numbered_table(field + 1);
      if (field == 3) begin
        fork
          stream_periods(periods - 1, 1'b0);
          begin
            // rst_n low for five cycles, 500 cycles before field 4, and table 4 again after it
            while (cycle < last_start_edge + field_cycles - 501) @(phase_event);
            cut_field_by_reset();
            resend_table(4);
            ring_align();
            ring_update_command();
          end
        join
      end else if (field == 4) begin
        fork
          stream_periods(periods - 1, 1'b0);
          begin
            wait_cycles(field_cycles / 2);
            expect_late_without_set();
          end
        join
      end else begin
        stream_periods(periods - 1, 1'b0);
      end
    end
    end_fields(last_field);
    expect_late_with_set();
  endtask

  // After a core reset the DMA starts over 200 cycles into the first field that starts once the
  // configuration is back, with the table for the next field. Field starts before its first beat
  // owe no table. With fields of 1,200 cycles that table completes late and its field runs none.
  logic configuration_restored;

  task automatic restart_fields(int periods, logic reshift, int last_field);
    int field_cycles = 20 * periods;
    int restart_field = 0;
    logic [730:0] image = random_config();
    configuration_restored = 1'b0;
    load_first_table_and_config(image);
    field_periods = periods;
    stream_begin();
    for (int field = 1; field <= last_field; field++) begin
      int table_number = field;
      if (field >= 4 && (restart_field == 0 || field == restart_field)) table_number = 0;
      if (restart_field > 0 && field == restart_field + 1 && field_cycles < 1300) table_number = 0;
      start_field(field, table_number);
      if (field >= 4 && restart_field == 0 && configuration_restored) restart_field = field;
      if (field < 3 || (restart_field > 0 && field > restart_field && field < last_field))
        push_numbered_table(field + 1);
      else if (field == 3)
        push_numbered_table(4);

      if (field == 3) begin
        fork
          stream_periods(periods - 1, 1'b0);
          begin
            // rst_n low for five cycles, 500 cycles before field 4, table 4 pending in long fields
            while (cycle < last_start_edge + field_cycles - 501) @(phase_event);
            if (field_cycles > 1300 && !pending) fail("bench: table 4 is not pending before the reset");
            cut_field_by_reset();
            if (reshift) begin
              fork
                begin
                  wait_cycles(50);
                  ring_align();
                  read_status(status);
                  ring_write(image);
                  ring_update_command();
                  configuration_restored = 1'b1;
                end
              join_none
            end else begin
              ring_align();
              ring_update_command();
              configuration_restored = 1'b1;
            end
          end
        join
      end else begin
        fork
          stream_periods(periods - 1, 1'b0);
          if (field == restart_field) begin
            wait_cycles(200);
            push_numbered_table(field + 1);
          end
          if (field == 4 && !reshift) begin
            wait_cycles(field_cycles / 2);
            expect_late_without_set();
          end
        join
      end
    end
    if (restart_field == 0) fail("bench: the configuration was not restored before the last field");
    end_fields(last_field);
    expect_late_with_set();
  endtask

  task automatic run_table_realign();
    error_late_fields(1'b0);

    // again after a core reset, with t_last one beat late
    pulse_core_reset(5);
    wait_cycles(10);
    error_late_fields(1'b1);

    // core reset late in field 3
    pulse_core_reset(5);
    wait_cycles(10);
    realign_fields(120, 5, 9);

    // shorter fields: tables 4 to 7 each finish after their field has started
    pulse_core_reset(5);
    wait_cycles(10);
    realign_fields(60, 8, 10);

    // core reset late in field 3, the DMA starting over in field 4 with fields of 2,400 and
    // 1,200 cycles, then once the configuration is shifted in again after a status read
    for (int restart_case = 0; restart_case < 3; restart_case++) begin
      pulse_core_reset(5);
      wait_cycles(10);
      restart_fields(restart_case == 0 ? 120 : 60, restart_case == 2, restart_case == 0 ? 7 : restart_case == 1 ? 8 : 13);
    end
  endtask

  // Design review R7: ring_shift at the edge of ring_update, with no request open, is refused and
  // the update takes the chain as it was.
  task automatic ring_update_with_shift();
    logic [730:0] image = random_config();
    logic [730:0] observed;
    image[0] = 1'b1;    // ring_out shows a shift
    image[1] = 1'b0;
    image[9] = 1'b0;    // a copy one bit on would be disabled and in 16x
    image[10] = 1'b1;
    for (int select = 0; select < BEAMS * TAPS; select++)
      image[11 + 5 * select +: 5] = 5'(4 * random_below(6) + 1 + random_below(2));   // bits 1 and 0 differ
    fork
      begin
        ring_align();
        ring_write(image);
        ring_step(1'b1, ~image[730], 1'b1, 1'b0);
        ring_idle(4);
      end
      begin
        push_random_table();
        dma_on = 1'b1;
      end
    join
    if (ring_out != image[0]) fail("the shift at the edge of the update was taken");
    wait_pending("the first table");
    stream_begin();
    stream_periods(20, 1'b1);
    wait_drain();

    // shift the chain out and the image back in behind it
    for (int position = 0; position < CHAIN_BITS; position++) begin
      observed[position] = ring_out;
      ring_step(1'b1, image[position], 1'b0, 1'b0);
    end
    for (int position = 0; position < CHAIN_BITS; position++)
      if (observed[position] != image[position]) begin
        fail($sformatf("chain bit %0d reads %0d after the update, the image holds %0d", position, observed[position], image[position]));
        break;
      end
    read_status(status);
    expect_status(status, RING_BUSY, 1'b1);
    for (int flag = OVERRUN; flag <= OVERFLOW; flag++) expect_status(status, flag, 1'b0);
  endtask

  // MAIN
  int seed;

  initial begin
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    s_valid = 1'b0;
    s_data = '0;
    s_position = '0;
    s_start = 1'b0;
    t_valid = 1'b0;
    t_data = '0;
    t_last = 1'b0;
    m_ready = 1'b0;
    ring_in = 1'b0;
    ring_shift = 1'b0;
    ring_update = 1'b0;
    ring_capture = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    first_error = "";
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    random_state = 64'h9e37_79b9_7f4a_7c15;
    if ($value$plusargs("seed=%d", seed)) random_state = {32'h2545_f491, seed};
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    trace = $test$plusargs("trace");

    checks_on = 1'b0;
    reset_fall_edge = -NEVER;
    reset_rise_edge = -NEVER;
    driven_s_valid = 1'b0;
    driven_beat = '0;
    driven_t_valid = 1'b0;
    driven_table_beat = '0;
    field_periods = 0;
    field_table = 0;
    field_first_period = 0;
    field_cut = 1'b0;
    driven_m_ready = 1'b0;
    seen_t_ready = 1'b0;
    seen_m_valid = 1'b0;
    seen_m_data = '0;
    must_hold = 1'b0;
    held_data = '0;
    dma_on = 1'b0;
    hold_last_beat = 1'b0;
    table_end_starts = 0;
    ready_mode = READY_LOW;
    ready_percent = 100;
    stall_from = 0;
    stall_until = 0;
    output_limit = 100;
    allow_drops = 1'b0;
    report_latency = 1'b0;
    latency_max = 0;
    output_drops = 0;
    overrun_drops = 0;
    short_discards = 0;
    case_mode = 1'b0;
    case_index = 0;
    config_window_start = -1.0;
    config_window_end = -1.0;
    config_busy_until = -1.0;
    last_issue_edge = 0;
    swap_edge = -NEVER;
    period_beats = 0;
    period_set = 0;
    period_mode16 = 1'b0;
    period_position = '0;
    chain = '0;
    chain_known = '0;
    ring_busy_model = 1'b0;
    request_edge = -NEVER;
    ring_reset_fall = -NEVER;
    ring_reset_rise = -NEVER;
    captured_status = '0;
    stream_base = 0;
    stream_beats = 0;
    previous_beat_edge = 0;
    older_beat_edge = 0;
    last_queued_edge = 0;
    last_start_edge = 0;
    stream_on = 1'b0;
    stream_random = 1'b0;
    start_request = 0;
    model_core_reset();
    fork
      engine();
      streamer();
    join_none

    // both resets with every input idle
    #(1.3 * period_ns);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    reset_fall_edge = cycle;
    reset_rise_edge = NEVER;
    ring_reset_fall = ring_cycle;
    ring_reset_rise = NEVER;
    repeat (5) @(posedge ring_clk);
    #(0.5 * RING_PERIOD_NS);
    ring_rst_n = 1'b1;
    ring_reset_rise = ring_cycle;
    core_reset_rise();
    while (ring_cycle < ring_reset_rise + 6) @(phase_event);
    ready_mode = READY_HIGH;
    wait_cycles(4);

    case (test_name)
      "workload": run_workload();
      "halfload": run_halfload();
      "idle": run_idle();
      "table_swap": run_table_swap();
      "backpressure": run_backpressure();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "ring": run_ring();
      "table_errors": run_table_errors();
      "overrate": run_overrate();
      "random": run_random();
      "table_realign": run_table_realign();
      default: fail($sformatf("no run named %s", test_name));
    endcase
    if (beat_queue.size() > 0 || expected_queue.size() > 0) fail("the run ended with traffic outstanding");
    $display("%s: %0d output beats, %0d dropped at the output, %0d over the rate, ended at %0.1f ns",
             test_name, taken_edges.size(), output_drops, overrun_drops, $realtime);
    finish_run();
  end

endmodule
