// ============================================================================
// stops_tb.sv
// Lane clock stopped outside a lane reset
// ============================================================================

`timescale 1ns/1fs

module stops_tb #(
  parameter int DEPTH = 8
);

  localparam int     GRAY_BITS   = $clog2(2 * DEPTH);
  localparam int     ENTRY_BITS  = 99;
  localparam int     LINE_BITS   = DEPTH * ENTRY_BITS;
  localparam int     HISTORY     = 65536;
  localparam real    CORE_PERIOD = 1.0 / 1.0625;
  localparam real    PCLK_PERIOD = 10.0;
  localparam real    BUS_SKEW    = 0.200;
  localparam real    SAMPLE_LEAD = 0.0005;
  localparam real    CORE_BASE   = 0.25;
  localparam longint LANE_START  = 400;
  localparam int     STROBE_GAP  = 64;

  localparam logic [11:0] REG_CTRL   = 12'h004;
  localparam logic [11:0] REG_FLAGS  = 12'h01C;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic [3:0]   lclk;
  logic [3:0]   rst_lane_n;
  logic [95:0]  lane_data [4];
  logic [3:0]   lane_strobe;
  logic         clk_core;
  logic         rst_core_n;
  wire  [383:0] out_data;
  wire          out_valid;
  wire          out_strobe;
  wire  [11:0]  pll_phase;
  logic         pclk;
  logic         rst_apb_n;
  logic [11:0]  apb_paddr;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [31:0]  apb_pwdata;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire          apb_irq;
  wire  [19:0]  scan_out;

  sandbank_tr #(.ELASTIC_DEPTH(DEPTH)) dut (
    .lclk0        (lclk[0]),
    .rst_lane0_n  (rst_lane_n[0]),
    .lane0_data   (lane_data[0]),
    .lane0_strobe (lane_strobe[0]),
    .lclk1        (lclk[1]),
    .rst_lane1_n  (rst_lane_n[1]),
    .lane1_data   (lane_data[1]),
    .lane1_strobe (lane_strobe[1]),
    .lclk2        (lclk[2]),
    .rst_lane2_n  (rst_lane_n[2]),
    .lane2_data   (lane_data[2]),
    .lane2_strobe (lane_strobe[2]),
    .lclk3        (lclk[3]),
    .rst_lane3_n  (rst_lane_n[3]),
    .lane3_data   (lane_data[3]),
    .lane3_strobe (lane_strobe[3]),
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .out_data     (out_data),
    .out_valid    (out_valid),
    .out_strobe   (out_strobe),
    .sym_soft     (128'd0),
    .sym_dec      (32'd0),
    .sym_valid    (1'b0),
    .pll_phase    (pll_phase),
    .pclk         (pclk),
    .rst_apb_n    (rst_apb_n),
    .apb_paddr    (apb_paddr),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .apb_irq      (apb_irq),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (20'd0),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Run settings
  // ==========================================================================

  int          seed;
  real         ppm;
  real         skew_words;
  real         phase_ps;
  real         data_from_ps;
  int          stop_words;
  int          stop_lane;
  string       stop_role;
  string       source_mode;
  string       fault;
  int          after_periods;
  int          at_words;
  logic [31:0] ctrl_value;
  longint unsigned rng_state;

  function automatic logic [31:0] rand32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state[31:0] ^ rng_state[63:32];
  endfunction

  function automatic real rand_real();
    return rand32() / 4294967296.0;
  endfunction

  function automatic int rand_below(input int count);
    return int'(rand32() % count);
  endfunction

  task automatic wait_until(input real when);
    if (when > $realtime)
      #(when - $realtime);
  endtask

  int errors;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10)
      $display("error: %s [%0.3f ns, core cycle %0d]", message, $realtime, core_cycle);
  endtask

  // ==========================================================================
  // Lane words
  // ==========================================================================

  function automatic logic [31:0] mix32(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB_352D;
    x = x ^ (x >> 15);
    x = x * 32'h846C_A68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  logic [31:0] word_key;

  function automatic logic [95:0] lane_word(input int lane, input longint index);
    logic [95:0] word;
    for (int part = 0; part < 3; part++)
      word[32*part +: 32] = mix32(word_key ^ mix32({index[23:0], 4'(lane), 4'(part)}));
    return word;
  endfunction

  logic [95:0] sent       [4][HISTORY];
  longint      sent_index [4][HISTORY];
  longint      index_of   [longint];

  function automatic longint word_key_of(input int lane, input logic [95:0] word);
    return {4'(lane), word[59:0]};
  endfunction

  // Index of the word a lane presented with these bits, or -1
  function automatic longint find_index(input int lane, input logic [95:0] word);
    longint key;
    longint index;
    key = word_key_of(lane, word);
    if (!index_of.exists(key))
      return -1;
    index = index_of[key];
    if (sent_index[lane][index % HISTORY] != index || sent[lane][index % HISTORY] !== word)
      return -1;
    return index;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  longint core_cycle;
  real    lane_period;
  real    lane_base;
  real    lane_delay [4];
  longint lane_index [4];
  int     early_lane;
  int     late_lane;
  bit     lanes_on;
  bit     stop_set;
  longint stop_index;

  initial begin : core_clock
    real rise;
    clk_core = 1'b0;
    core_cycle = 0;
    forever begin
      rise = CORE_BASE + (core_cycle + 1) * CORE_PERIOD;
      wait_until(rise - SAMPLE_LEAD);
      dut.lane_path[0].u_read.sample(rise);
      dut.lane_path[1].u_read.sample(rise);
      dut.lane_path[2].u_read.sample(rise);
      dut.lane_path[3].u_read.sample(rise);
      wait_until(rise);
      clk_core = 1'b1;
      core_cycle = core_cycle + 1;
      wait_until(rise + 0.3 * CORE_PERIOD);
      check_cycle();
      wait_until(rise + 0.5 * CORE_PERIOD);
      clk_core = 1'b0;
    end
  end

  initial begin : apb_clock
    longint count;
    pclk = 1'b0;
    count = 0;
    forever begin
      count = count + 1;
      wait_until(0.5 + count * PCLK_PERIOD);
      pclk = 1'b1;
      wait_until(0.5 + (count + 0.5) * PCLK_PERIOD);
      pclk = 1'b0;
    end
  end

  // Rising edge that presents word index of a lane. With the source held
  // the stopped lane's words from stop_index on come stop_words cycles
  // late. With a running source the words of the stop are never presented
  // and the later ones keep their times.
  function automatic real rise_time(input int lane, input longint index);
    longint slot;
    slot = index;
    if (stop_set && lane == stop_lane && source_mode == "held" && index >= stop_index)
      slot = index + stop_words;
    return lane_base + lane_delay[lane] + slot * lane_period;
  endfunction

  function automatic bit first_after_stop(input int lane, input longint index);
    if (!stop_set || lane != stop_lane)
      return 1'b0;
    return source_mode == "held" ? index == stop_index : index == stop_index + stop_words;
  endfunction

  // A clock stopped low falls on time and holds the word it then presents
  function automatic real fall_time(input int lane, input longint index);
    if (first_after_stop(lane, index))
      return lane_base + lane_delay[lane] + (stop_index - 0.5) * lane_period;
    return rise_time(lane, index) - 0.5 * lane_period;
  endfunction

  genvar lane_number;
  generate
    for (lane_number = 0; lane_number < 4; lane_number = lane_number + 1) begin : lane_driver
      initial begin
        longint index;
        lclk[lane_number] = 1'b0;
        lane_data[lane_number] = 96'd0;
        lane_strobe[lane_number] = 1'b0;
        lane_index[lane_number] = -1;
        wait (lanes_on);
        index = 0;
        forever begin
          if (stop_set && lane_number == stop_lane && source_mode == "running" && index == stop_index)
            index = stop_index + stop_words;
          wait_until(fall_time(lane_number, index));
          lclk[lane_number] = 1'b0;
          lane_data[lane_number] = lane_word(lane_number, index);
          lane_strobe[lane_number] = index % STROBE_GAP == 0;
          sent[lane_number][index % HISTORY] = lane_data[lane_number];
          sent_index[lane_number][index % HISTORY] = index;
          index_of[word_key_of(lane_number, lane_data[lane_number])] = index;
          wait_until(rise_time(lane_number, index));
          lclk[lane_number] = 1'b1;
          lane_index[lane_number] = index;
          index = index + 1;
        end
      end
    end
  endgenerate

  // ==========================================================================
  // Crossing delays
  // ==========================================================================

  // Window profile of the lane runs: each bus draws its bits in a 200 ps
  // window with one bit at each end, Gray and lap tags from 450 ps.

  real gray_delay      [4][GRAY_BITS];
  real entry_delay     [4][LINE_BITS];
  real entry_delay_min [4];
  real gray_delay_max;
  bit  delays_ready;

  function automatic real window_delay(input real from_ps);
    real value;
    value = from_ps * 1.0e-3 + BUS_SKEW * rand_real();
    return value < 0.001 ? 0.001 : value;
  endfunction

  function automatic real window_edge(input real from_ps, input bit upper);
    real value;
    value = from_ps * 1.0e-3 + (upper ? BUS_SKEW : 0.0);
    return value < 0.001 ? 0.001 : value;
  endfunction

  task automatic draw_delays();
    int data_bits [$];
    int lap_bits [$];
    int first;
    int second;
    for (int entry = 0; entry < DEPTH; entry++) begin
      for (int b = 0; b < 97; b++)
        data_bits.push_back(entry * ENTRY_BITS + b);
      lap_bits.push_back(entry * ENTRY_BITS + 97);
      lap_bits.push_back(entry * ENTRY_BITS + 98);
    end

    gray_delay_max = 0.0;
    for (int n = 0; n < 4; n++) begin
      for (int b = 0; b < GRAY_BITS; b++)
        gray_delay[n][b] = window_delay(450.0);
      first = rand_below(GRAY_BITS);
      second = (first + 1 + rand_below(GRAY_BITS - 1)) % GRAY_BITS;
      gray_delay[n][first] = 0.450;
      gray_delay[n][second] = 0.650;

      foreach (data_bits[i])
        entry_delay[n][data_bits[i]] = window_delay(data_from_ps);
      first = rand_below(data_bits.size());
      second = (first + 1 + rand_below(data_bits.size() - 1)) % data_bits.size();
      entry_delay[n][data_bits[first]] = window_edge(data_from_ps, 1'b0);
      entry_delay[n][data_bits[second]] = window_edge(data_from_ps, 1'b1);

      foreach (lap_bits[i])
        entry_delay[n][lap_bits[i]] = window_delay(450.0);
      first = rand_below(lap_bits.size());
      second = (first + 1 + rand_below(lap_bits.size() - 1)) % lap_bits.size();
      entry_delay[n][lap_bits[first]] = 0.450;
      entry_delay[n][lap_bits[second]] = 0.650;

      entry_delay_min[n] = 1.0e9;
      for (int b = 0; b < LINE_BITS; b++)
        if (entry_delay[n][b] < entry_delay_min[n])
          entry_delay_min[n] = entry_delay[n][b];
      for (int b = 0; b < GRAY_BITS; b++)
        if (gray_delay[n][b] > gray_delay_max)
          gray_delay_max = gray_delay[n][b];
    end
  endtask

  generate
    for (lane_number = 0; lane_number < 4; lane_number = lane_number + 1) begin : delay_load
      initial begin
        wait (delays_ready);
        for (int b = 0; b < GRAY_BITS; b++)
          dut.lane_path[lane_number].u_read.gray_delay[b] = gray_delay[lane_number][b];
        for (int b = 0; b < LINE_BITS; b++)
          dut.lane_path[lane_number].u_read.entry_delay[b] = entry_delay[lane_number][b];
        dut.lane_path[lane_number].u_read.delays_loaded = 1'b1;
      end
    end
  endgenerate

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  // Phases: 0 before the stop, 1 while the clock is stopped, 2 after
  int     phase;
  real    stop_time;
  real    restart_time;
  bit     checking;
  bit     locked;
  longint expect_index;
  longint words [3];
  longint bad_words [3];
  longint bad_before_break;
  longint torn_before_break;
  int     skips;
  longint bad_after_relock;
  int     torn_lead;
  bit     lead_open;
  longint last_word_cycle;
  bit     running_at_end;
  string  first_bad;

  // Events and alignments seen at the aligner
  int     event_count [3][4];
  int     events_after_relock;
  int     resyncs;
  int     shown_events;
  bit     aligned_last;
  int     align_rises [3];
  int     align_falls [3];
  real    break_time;
  real    relock_time;
  bit     realign_pending;

  // Read latency after the restart, or after the new alignment when the
  // stream broke
  localparam real READ_BOUND = 0.650 + 3.0 * CORE_PERIOD;

  bit     latency_on;
  int     measured_words;
  int     late_words;
  int     late_last;
  real    latency_worst;
  real    first_latency;

  // The read comes at the core edge before out_valid shows the word, and
  // the latest lane writes it one lane cycle after presenting it
  task automatic measure(input longint found [4]);
    real read_edge;
    real latest;
    real written;
    real latency;
    read_edge = CORE_BASE + (core_cycle - 1) * CORE_PERIOD;
    latest = -1.0e9;
    for (int n = 0; n < 4; n++) begin
      written = rise_time(n, found[n] + 1);
      if (written > latest)
        latest = written;
    end
    latency = read_edge - latest;
    measured_words++;
    if (measured_words == 1)
      first_latency = latency;
    if (latency > latency_worst)
      latency_worst = latency;
    if (latency > READ_BOUND + 1.0e-6) begin
      late_words++;
      late_last = measured_words;
    end
  endtask

  function automatic string lane_list(input longint found [4]);
    return $sformatf("%0d %0d %0d %0d", found[0], found[1], found[2], found[3]);
  endfunction

  task automatic count_bad(input string what, input bit torn);
    bad_words[phase]++;
    if (phase == 2 && break_time < 0.0)
      bad_before_break++;
    if (phase == 2 && break_time < 0.0 && torn)
      torn_before_break++;
    if (phase == 2 && relock_time >= 0.0 && lead_open)
      torn_lead++;
    else if (phase == 2 && relock_time >= 0.0)
      bad_after_relock++;
    if (first_bad == "")
      first_bad = $sformatf("phase %0d core cycle %0d: %s", phase, core_cycle, what);
    if (bad_words[0] + bad_words[1] + bad_words[2] <= 5)
      $display("bad: phase %0d %s [%0.3f ns, core cycle %0d]", phase, what, $realtime, core_cycle);
  endtask

  task automatic take_word();
    longint found [4];
    bit     same;
    bit     whole;
    longint index;
    logic [95:0] seen;
    words[phase]++;
    last_word_cycle = core_cycle;
    whole = 1'b1;
    for (int n = 0; n < 4; n++) begin
      seen = out_data[96*n +: 96];
      if (fault == "expect" && phase == 2 && words[2] == 200 && n == 2) begin
        seen[17] = ~seen[17];
        $display("fault: bit 17 of lane 2 inverted in output word 200 after the restart");
      end
      found[n] = find_index(n, seen);
      if (found[n] < 0)
        whole = 1'b0;
    end
    same = whole && found[0] == found[1] && found[0] == found[2] && found[0] == found[3];
    index = found[0];

    // The new alignment starts at the first strobe word after the aligner
    // aligns again, whatever words it carries
    if (phase == 2 && realign_pending && out_strobe === 1'b1) begin
      realign_pending = 1'b0;
      relock_time = $realtime;
      expect_index = -2;
      for (int n = 3; n >= 0; n--)
        if (found[n] >= 0)
          expect_index = found[n] - 1;
      lead_open = 1'b1;
      latency_on = 1'b1;
      measured_words = 0;
      late_words = 0;
      late_last = 0;
      latency_worst = 0.0;
      $display("realigned: word %s [%0.3f ns, %0.1f lane words after the restart]", lane_list(found), $realtime,
               ($realtime - restart_time) / lane_period);
    end
    if (phase == 2 && break_time < 0.0)
      latency_on = 1'b1;
    if (latency_on && whole)
      measure(found);

    if (!same || out_strobe !== (index % STROBE_GAP == 0)) begin
      count_bad($sformatf("lane words %s, out_strobe %b", lane_list(found), out_strobe), !whole);
      if (locked)
        expect_index++;
      return;
    end
    lead_open = 1'b0;
    if (locked && index == expect_index + 1) begin
      expect_index = index;
      return;
    end

    // A new start must be a common strobe word, except where the stream
    // leaves out the words of a stop before any flag
    if (phase == 2 && relock_time < 0.0 && locked)
      skips++;
    else if (index % STROBE_GAP != 0)
      count_bad($sformatf("start at word %0d after word %0d", index, expect_index), 1'b0);
    else if (phase == 0)
      $display("start: word %0d [%0.3f ns, core cycle %0d]", index, $realtime, core_cycle);
    locked = 1'b1;
    expect_index = index;
  endtask

  task automatic check_cycle();
    logic [9:0] events;
    if (!checking)
      return;
    if (stop_set && phase == 0 && $realtime >= stop_time)
      phase = 1;
    if (stop_set && phase == 1 && $realtime >= restart_time)
      phase = 2;

    events = {dut.event_skew_error, dut.event_misalign, dut.event_underflow, dut.event_overflow};
    if ($isunknown(events) || $isunknown(out_valid) || $isunknown(dut.aligned))
      fail("unknown event, aligned or out_valid");
    event_count[phase][0] += $countones(events[3:0]);
    event_count[phase][1] += $countones(events[7:4]);
    event_count[phase][2] += int'(events[8]);
    event_count[phase][3] += int'(events[9]);
    if (events != 10'd0 && phase > 0) begin
      if (phase == 2 && relock_time >= 0.0)
        events_after_relock++;
      shown_events++;
      if (shown_events <= 12)
        $display("event: phase %0d overflow %b underflow %b misalign %b skew_error %b [%0.3f ns, %0.1f lane words after the restart]",
                 phase, events[3:0], events[7:4], events[8], events[9], $realtime,
                 ($realtime - restart_time) / lane_period);
    end

    // Read sides that resynchronize after the restart, before the new
    // alignment
    if (phase == 2 && relock_time < 0.0)
      resyncs += int'(dut.lane_path[0].u_read.u_rtl.resync === 1'b1)
                 + int'(dut.lane_path[1].u_read.u_rtl.resync === 1'b1)
                 + int'(dut.lane_path[2].u_read.u_rtl.resync === 1'b1)
                 + int'(dut.lane_path[3].u_read.u_rtl.resync === 1'b1);

    if (dut.aligned === 1'b1 && !aligned_last) begin
      align_rises[phase]++;
      if (phase > 0 && break_time >= 0.0 && relock_time < 0.0)
        realign_pending = 1'b1;
      if (phase > 0 && align_rises[1] + align_rises[2] <= 3)
        $display("aligned: phase %0d [%0.3f ns, %0.1f lane words after the restart]", phase, $realtime,
                 ($realtime - restart_time) / lane_period);
    end
    if (dut.aligned !== 1'b1 && aligned_last) begin
      align_falls[phase]++;
      if (phase > 0 && break_time < 0.0) begin
        break_time = $realtime;
        $display("break: phase %0d [%0.3f ns, %0.1f lane words after the restart]", phase, $realtime,
                 ($realtime - restart_time) / lane_period);
      end
    end
    aligned_last = dut.aligned === 1'b1;

    if (out_valid === 1'b1)
      take_word();
  endtask

  // ==========================================================================
  // APB
  // ==========================================================================

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata);
    @(posedge pclk);
    #(2.0);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(posedge pclk);
    #(2.0);
    apb_penable = 1'b1;
    #(6.0);
    if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0)
      fail($sformatf("APB access to 0x%03h: pready %b, pslverr %b", address, apb_pready, apb_pslverr));
    rdata = apb_prdata;
    @(posedge pclk);
    #(2.0);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    apb_transfer(1'b1, address, data, ignored);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    apb_transfer(1'b0, address, 32'd0, data);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  logic [31:0] flags_before;
  logic [31:0] flags_after;

  function automatic real skew_after_stop();
    real low;
    real high;
    real delay;
    for (int n = 0; n < 4; n++) begin
      delay = lane_delay[n] + (n == stop_lane && source_mode == "held" ? stop_words * lane_period : 0.0);
      if (n == 0 || delay < low)
        low = delay;
      if (n == 0 || delay > high)
        high = delay;
    end
    return (high - low) / lane_period;
  endfunction

  // The outcome of a stop as the Sandbank-TR Specification, section 3.1,
  // gives it. With the source running the stream must break within a
  // strobe period and align again, or pass a stop of a multiple of 4D with
  // no flag. After the new alignment words may leave late only after a stop
  // of 2D - 5 to 4D + 4 cycles, modulo 4D, and torn only at its start from
  // three words of skew.
  task automatic judge();
    int  residue;
    bit  window;
    bit  broke;
    real limit;
    residue = stop_words % (4 * DEPTH);
    window = residue >= 2 * DEPTH - 5 || (stop_words >= 4 * DEPTH && residue <= 4);
    broke = align_falls[1] + align_falls[2] > 0;
    if (fault == "bound")
      window = 1'b0;
    limit = READ_BOUND + (window ? 3.0 * CORE_PERIOD : 0.0);
    if (event_count[1][0] + event_count[1][1] + event_count[1][2] + event_count[1][3] > 0)
      fail("flag while the lane clock was stopped");
    if (source_mode == "running") begin
      if (!running_at_end)
        fail("aligned stream not running at the end of the run");
      if (event_count[1][3] + event_count[2][3] > 0)
        fail("SKEW_ERROR after a stop with the source running");
      if (!broke) begin
        if (residue != 0 || fault == "noflag")
          fail($sformatf("no flag after a stop of %0d lane cycles", stop_words));
        if (bad_before_break > 3)
          fail($sformatf("%0d wrong words after a stop with no flag", bad_before_break));
        if (late_last > 1)
          fail($sformatf("word %0d after the restart read %0.1f ps after its latest write", late_last,
                         latency_worst * 1.0e3));
        return;
      end
      if (relock_time < 0.0) begin
        fail("no new alignment after the flag");
        return;
      end
      if (relock_time - break_time > 2.0 * STROBE_GAP * lane_period)
        fail($sformatf("new alignment %0.1f lane words after the flag", (relock_time - break_time) / lane_period));
      if (bad_before_break > STROBE_GAP - 1)
        fail($sformatf("%0d wrong words before the flag", bad_before_break));
      if (torn_lead > 2 || (torn_lead > 0 && (skew_words < 3.0 || fault == "torn")))
        fail($sformatf("%0d torn words at the start of the new alignment at %0.2f words of skew", torn_lead,
                       skew_words));
      if (bad_after_relock > 0)
        fail($sformatf("%0d wrong words after the new alignment", bad_after_relock));
      if (events_after_relock > 0)
        fail($sformatf("%0d flags after the new alignment", events_after_relock));
      if (latency_worst > limit + 1.0e-6)
        fail($sformatf("a word read %0.1f ps after its latest write, over %0.1f ps", latency_worst * 1.0e3,
                       limit * 1.0e3));
      if (late_words > 48)
        fail($sformatf("%0d words over the read bound after the new alignment", late_words));
      return;
    end

    // Held source: within the deskew range nothing breaks, and from D - 2
    // words a flag ends alignment within a strobe period and every later
    // search fails
    if (skew_after_stop() <= DEPTH - 4 + 1.0e-6) begin
      if (!running_at_end)
        fail("aligned stream not running at the end of the run");
      if (broke || event_count[1][0] + event_count[1][1] + event_count[1][2] + event_count[2][0]
                   + event_count[2][1] + event_count[2][2] > 0)
        fail($sformatf("flag at %0.2f words of skew after the stop", skew_after_stop()));
      if (bad_words[1] + bad_words[2] > 0)
        fail($sformatf("%0d wrong words at %0.2f words of skew after the stop", bad_words[1] + bad_words[2],
                       skew_after_stop()));
      if (latency_worst > READ_BOUND + 1.0e-6)
        fail($sformatf("a word read %0.1f ps after its latest write", latency_worst * 1.0e3));
    end else if (skew_after_stop() >= DEPTH - 2 - 1.0e-6) begin
      if (!broke)
        fail($sformatf("no flag at %0.2f words of skew after the stop", skew_after_stop()));
      if (bad_before_break > STROBE_GAP - 1)
        fail($sformatf("%0d wrong words before the flag", bad_before_break));
      if (event_count[2][3] == 0)
        fail("no SKEW_ERROR beyond the deskew range");
      if (relock_time >= 0.0)
        fail("new alignment beyond the deskew range");
    end
  endtask

  task automatic finish_run();
    real relock_words;
    real break_words;
    judge();
    relock_words = relock_time < 0.0 ? -1.0 : (relock_time - restart_time) / lane_period;
    break_words = break_time < 0.0 ? -1.0 : (break_time - restart_time) / lane_period;
    if (first_bad != "")
      $display("first bad: %s", first_bad);
    $display("result: depth %0d ppm %0.1f skew %0.2f role %s lane %0d source %s stop %0d at %0d skew_after %0.2f phase_ps %0.1f flags 0x%04h ovf %0d unf %0d mis %0d skerr %0d breaks %0d break_words %0.1f relock_words %0.1f skips %0d resyncs %0d wrong_before %0d torn_before %0d torn_lead %0d wrong_after %0d events_after %0d latency_ps %0.1f first_ps %0.1f late_words %0d late_last %0d running %0d errors %0d %s",
             DEPTH, ppm, skew_words, stop_role, stop_lane, source_mode, stop_words, at_words,
             skew_after_stop(), phase_ps, flags_after[15:0],
             event_count[1][0] + event_count[2][0], event_count[1][1] + event_count[2][1],
             event_count[1][2] + event_count[2][2], event_count[1][3] + event_count[2][3],
             align_falls[1] + align_falls[2], break_words, relock_words, skips, resyncs, bad_before_break, torn_before_break, torn_lead,
             bad_after_relock, events_after_relock, latency_worst * 1.0e3,
             first_latency * 1.0e3, late_words, late_last, running_at_end, errors, errors == 0 ? "PASS" : "FAIL");
    $finish;
  endtask

  initial begin : main
    real lock_limit;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("ppm=%f", ppm))
      ppm = 0.0;
    if (!$value$plusargs("skew=%f", skew_words))
      skew_words = 0.0;
    if (!$value$plusargs("data_ps=%f", data_from_ps))
      data_from_ps = 450.0;
    if (!$value$plusargs("stop=%d", stop_words))
      stop_words = 16;
    if (!$value$plusargs("role=%s", stop_role))
      stop_role = "late";
    if (!$value$plusargs("source=%s", source_mode))
      source_mode = "held";
    if (!$value$plusargs("fault=%s", fault))
      fault = "none";
    if (fault != "none" && fault != "expect" && fault != "bound" && fault != "torn" && fault != "noflag")
      $fatal(1, "unknown fault %s", fault);
    if (!$value$plusargs("after=%d", after_periods))
      after_periods = 8;
    if (!$value$plusargs("ctrl=%h", ctrl_value))
      ctrl_value = 32'h0000_0401;
    if (!$value$plusargs("at=%d", at_words))
      at_words = -1;
    if (stop_role != "late" && stop_role != "early" && stop_role != "middle")
      $fatal(1, "unknown role %s", stop_role);
    if (source_mode != "held" && source_mode != "running")
      $fatal(1, "unknown source %s", source_mode);
    if (stop_words < 1)
      $fatal(1, "stop of %0d words", stop_words);

    fork
      begin
        #(20000.0 + (stop_words + after_periods * STROBE_GAP) * 4.0);
        $display("error: watchdog at %0.0f ns", $realtime);
        $display("result: watchdog FAIL");
        $finish;
      end
    join_none

    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'hBF58_476D_1CE4_E5B9);
    word_key = mix32(seed ^ 32'h0C10_C570);
    if (!$value$plusargs("phase_ps=%f", phase_ps))
      phase_ps = rand_real() * CORE_PERIOD * 1000.0;

    // Lane 2 stops. It is the late lane, the early lane or a lane between.
    stop_lane = 2;
    lane_period = 1.0 / (1.0 + ppm * 1.0e-6);
    if (stop_role == "late") begin
      late_lane = 2;
      early_lane = (2 + 1 + rand_below(3)) % 4;
    end else if (stop_role == "early") begin
      early_lane = 2;
      late_lane = (2 + 1 + rand_below(3)) % 4;
    end else begin
      early_lane = (2 + 1 + rand_below(3)) % 4;
      do late_lane = rand_below(4); while (late_lane == 2 || late_lane == early_lane);
    end
    for (int n = 0; n < 4; n++)
      lane_delay[n] = rand_real() * skew_words * lane_period;
    if (stop_role == "middle")
      lane_delay[2] = 0.5 * skew_words * lane_period;
    lane_delay[early_lane] = 0.0;
    lane_delay[late_lane] = skew_words * lane_period;
    lane_base = CORE_BASE + LANE_START * CORE_PERIOD + phase_ps * 1.0e-3;
    $display("run: depth %0d, seed %0d, %0.1f ppm, lanes start %0.1f ps after a core edge", DEPTH, seed, ppm,
             phase_ps);
    $display("lanes: delays %0.4f %0.4f %0.4f %0.4f words, early lane %0d, late lane %0d, lane %0d stops for %0d cycles (%s source)",
             lane_delay[0] / lane_period, lane_delay[1] / lane_period, lane_delay[2] / lane_period,
             lane_delay[3] / lane_period, early_lane, late_lane, stop_lane, stop_words, source_mode);
    draw_delays();
    delays_ready = 1'b1;

    errors = 0;
    phase = 0;
    stop_set = 1'b0;
    stop_time = 1.0e18;
    restart_time = 1.0e18;
    first_bad = "";
    locked = 1'b0;
    expect_index = -1;
    bad_before_break = 0;
    torn_before_break = 0;
    skips = 0;
    bad_after_relock = 0;
    torn_lead = 0;
    lead_open = 1'b0;
    events_after_relock = 0;
    resyncs = 0;
    shown_events = 0;
    aligned_last = 1'b0;
    break_time = -1.0;
    relock_time = -1.0;
    realign_pending = 1'b0;
    latency_on = 1'b0;
    measured_words = 0;
    late_words = 0;
    late_last = 0;
    latency_worst = 0.0;
    first_latency = -1.0e-3;
    last_word_cycle = 0;
    running_at_end = 1'b0;
    for (int p = 0; p < 3; p++) begin
      words[p] = 0;
      bad_words[p] = 0;
      align_rises[p] = 0;
      align_falls[p] = 0;
      for (int k = 0; k < 4; k++)
        event_count[p][k] = 0;
    end
    flags_before = 32'd0;
    flags_after = 32'd0;
    checking = 1'b0;

    // Power-up, then alignment alone
    rst_core_n = 1'b0;
    rst_apb_n = 1'b0;
    rst_lane_n = 4'b0000;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'd0;
    apb_pwdata = 32'd0;
    #(60.0);
    rst_apb_n = 1'b1;
    #(3.0);
    rst_core_n = 1'b1;
    #(40.0);
    apb_write(REG_CTRL, ctrl_value);

    lanes_on = 1'b1;
    wait_until(lane_base + 20.0);
    checking = 1'b1;
    for (int n = 0; n < 4; n++) begin
      #(rand_real() * 2.0);
      rst_lane_n[(early_lane + n) % 4] = 1'b1;
    end

    lock_limit = $realtime + 2000.0;
    while (!locked && $realtime < lock_limit)
      @(posedge clk_core);
    if (!locked) begin
      fail("no alignment within 2000 ns of the lane release");
      finish_run();
    end

    // The stop starts a given number of words after the first alignment,
    // or after three clean strobe periods at a random word of the period
    if (at_words < 0) begin
      wait_until($realtime + 3.0 * STROBE_GAP * lane_period);
      apb_read(REG_FLAGS, flags_before);
      apb_write(REG_FLAGS, 32'h0000_1FFF);
      if ((flags_before & 32'h0000_0FFF) != 32'd0)
        fail($sformatf("FLAGS 0x%04h before the stop", flags_before[15:0]));
      wait_until($realtime + 4.0 * PCLK_PERIOD);
    end
    if (bad_words[0] != 0 || align_rises[0] != 1 || align_falls[0] != 0)
      fail($sformatf("before the stop: %0d bad words, %0d alignments, %0d breaks", bad_words[0], align_rises[0],
                     align_falls[0]));
    @(posedge lclk[stop_lane]);
    #(0.001);
    stop_index = lane_index[stop_lane] + 1 + (at_words < 0 ? 1 + rand_below(STROBE_GAP) : at_words);
    stop_time = lane_base + lane_delay[stop_lane] + (stop_index - 1) * lane_period;
    stop_set = 1'b1;
    restart_time = source_mode == "held" ? rise_time(stop_lane, stop_index)
                                           : rise_time(stop_lane, stop_index + stop_words);
    $display("stop: lane %0d after word %0d at %0.3f ns, restart at %0.3f ns with word %0d", stop_lane,
             stop_index - 1, stop_time, restart_time,
             source_mode == "held" ? stop_index : stop_index + stop_words);

    wait_until(restart_time + after_periods * STROBE_GAP * lane_period);
    #(0.4 * CORE_PERIOD);
    checking = 1'b0;
    running_at_end = core_cycle - last_word_cycle <= 4;
    repeat (10) @(posedge pclk);
    apb_read(REG_FLAGS, flags_after);
    finish_run();
  end

endmodule
