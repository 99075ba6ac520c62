// ============================================================================
// resets_tb.sv
// Reset pulses on an aligned lane stream
// ============================================================================

`timescale 1ns/1fs

module resets_tb #(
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
  localparam int     WARN_BIT    = 12;

  // A reset pulse must be followed by a new common strobe word within two
  // strobe periods of its release, then by three more periods of clean
  // traffic. Words already in the output pipe may leave up to six core
  // edges after the pin falls.
  localparam real    SEARCH_WORDS = 2.0 * STROBE_GAP;
  localparam real    WATCH_WORDS  = 3.0 * STROBE_GAP;
  localparam int     PIPE_EDGES   = 6;
  localparam int     STALL_CYCLES = 4;

  localparam logic [11:0] REG_CTRL   = 12'h004;
  localparam logic [11:0] REG_IRQ    = 12'h018;
  localparam logic [11:0] REG_FLAGS  = 12'h01C;
  localparam logic [11:0] REG_STATUS = 12'h020;

  // ALIGN_ENABLE with SKEW_LIMIT 15, which never warns within the deskew range
  localparam logic [31:0] CTRL_VALUE = 32'h0000_0F01;
  localparam logic [31:0] IRQ_VALUE  = 32'h0000_0FFF;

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
  string       profile;
  real         data_from_ps;
  int          pulse_count;
  string       target_plan;
  string       width_plan;
  string       model_plan;
  string       first_pulse;
  string       fault;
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

  function automatic bit sent_has(input int lane, input longint index);
    return index >= 0 && index <= lane_index[lane] && sent_index[lane][index % HISTORY] == index;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  longint core_cycle;
  real    lane_period;
  real    lane_base;
  real    lane_delay [4];
  longint lane_index [4];
  real    lane_rise  [4];
  int     early_lane;
  int     late_lane;
  bit     lanes_on;

  // The delayed crossing nets take their values just ahead of each edge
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

  // Lane n presents word k at its rising edge lane_base + lane_delay[n] +
  // k * lane_period and keeps sending through its own resets
  genvar lane_number;
  generate
    for (lane_number = 0; lane_number < 4; lane_number = lane_number + 1) begin : lane_driver
      initial begin
        real    rise;
        longint index;
        lclk[lane_number] = 1'b0;
        lane_data[lane_number] = 96'd0;
        lane_strobe[lane_number] = 1'b0;
        lane_index[lane_number] = -1;
        lane_rise[lane_number] = -1.0;
        wait (lanes_on);
        index = 0;
        forever begin
          rise = lane_base + lane_delay[lane_number] + index * lane_period;
          wait_until(rise - 0.5 * lane_period);
          lclk[lane_number] = 1'b0;
          lane_data[lane_number] = lane_word(lane_number, index);
          lane_strobe[lane_number] = index % STROBE_GAP == 0;
          sent[lane_number][index % HISTORY] = lane_data[lane_number];
          sent_index[lane_number][index % HISTORY] = index;
          wait_until(rise);
          lclk[lane_number] = 1'b1;
          lane_index[lane_number] = index;
          lane_rise[lane_number] = rise;
          index = index + 1;
        end
      end
    end
  endgenerate

  // ==========================================================================
  // Crossing delays
  // ==========================================================================

  // The window profile draws each bit within the 200 ps window of its bus,
  // with one bit at each end. The late profile puts every Gray and entry bit
  // at the 650 ps bound.

  real gray_delay  [4][GRAY_BITS];
  real entry_delay [4][LINE_BITS];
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

    for (int n = 0; n < 4; n++) begin
      if (profile == "late") begin
        for (int b = 0; b < GRAY_BITS; b++)
          gray_delay[n][b] = 0.650;
        for (int b = 0; b < LINE_BITS; b++)
          entry_delay[n][b] = 0.650;
        continue;
      end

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
  // Reset pulses
  // ==========================================================================

  // Observers of a pulse, as reset_sync instances of sandbank_tr
  typedef enum int {
    WRITE_0, WRITE_1, WRITE_2, WRITE_3,
    LANE_CORE_0, LANE_CORE_1, LANE_CORE_2, LANE_CORE_3,
    LANE_APB_0, LANE_APB_1, LANE_APB_2, LANE_APB_3,
    CORE_CORE, CORE_APB
  } observer_t;

  function automatic string observer_name(input observer_t observer);
    case (observer)
      WRITE_0, WRITE_1, WRITE_2, WRITE_3:
        return $sformatf("lane_reset[%0d].u_write_sync", int'(observer) - int'(WRITE_0));
      LANE_CORE_0, LANE_CORE_1, LANE_CORE_2, LANE_CORE_3:
        return $sformatf("lane_reset[%0d].u_core_sync", int'(observer) - int'(LANE_CORE_0));
      LANE_APB_0, LANE_APB_1, LANE_APB_2, LANE_APB_3:
        return $sformatf("lane_reset[%0d].u_apb_sync", int'(observer) - int'(LANE_APB_0));
      CORE_CORE: return "u_core_reset_sync";
      default:   return "u_core_reset_apb_sync";
    endcase
  endfunction

  // Clock of the observer: 0 to 3 lanes, 4 core, 5 APB
  function automatic int observer_clock(input observer_t observer);
    if (observer <= WRITE_3)
      return int'(observer);
    if (observer == CORE_APB || (observer >= LANE_APB_0 && observer <= LANE_APB_3))
      return 5;
    return 4;
  endfunction

  task automatic wait_observer_edge(input observer_t observer);
    case (observer_clock(observer))
      0: @(posedge lclk[0]);
      1: @(posedge lclk[1]);
      2: @(posedge lclk[2]);
      3: @(posedge lclk[3]);
      4: @(posedge clk_core);
      default: @(posedge pclk);
    endcase
  endtask

  // Both flops of one synchronizer held at 0 (both), or its first stage alone
  task automatic hold_observer(input observer_t observer, input bit both);
    case (observer)
      WRITE_0: begin force dut.lane_reset[0].u_write_sync.meta = 1'b0;
                 if (both) force dut.lane_reset[0].u_write_sync.stable = 1'b0; end
      WRITE_1: begin force dut.lane_reset[1].u_write_sync.meta = 1'b0;
                 if (both) force dut.lane_reset[1].u_write_sync.stable = 1'b0; end
      WRITE_2: begin force dut.lane_reset[2].u_write_sync.meta = 1'b0;
                 if (both) force dut.lane_reset[2].u_write_sync.stable = 1'b0; end
      WRITE_3: begin force dut.lane_reset[3].u_write_sync.meta = 1'b0;
                 if (both) force dut.lane_reset[3].u_write_sync.stable = 1'b0; end
      LANE_CORE_0: begin force dut.lane_reset[0].u_core_sync.meta = 1'b0;
                     if (both) force dut.lane_reset[0].u_core_sync.stable = 1'b0; end
      LANE_CORE_1: begin force dut.lane_reset[1].u_core_sync.meta = 1'b0;
                     if (both) force dut.lane_reset[1].u_core_sync.stable = 1'b0; end
      LANE_CORE_2: begin force dut.lane_reset[2].u_core_sync.meta = 1'b0;
                     if (both) force dut.lane_reset[2].u_core_sync.stable = 1'b0; end
      LANE_CORE_3: begin force dut.lane_reset[3].u_core_sync.meta = 1'b0;
                     if (both) force dut.lane_reset[3].u_core_sync.stable = 1'b0; end
      LANE_APB_0: begin force dut.lane_reset[0].u_apb_sync.meta = 1'b0;
                    if (both) force dut.lane_reset[0].u_apb_sync.stable = 1'b0; end
      LANE_APB_1: begin force dut.lane_reset[1].u_apb_sync.meta = 1'b0;
                    if (both) force dut.lane_reset[1].u_apb_sync.stable = 1'b0; end
      LANE_APB_2: begin force dut.lane_reset[2].u_apb_sync.meta = 1'b0;
                    if (both) force dut.lane_reset[2].u_apb_sync.stable = 1'b0; end
      LANE_APB_3: begin force dut.lane_reset[3].u_apb_sync.meta = 1'b0;
                    if (both) force dut.lane_reset[3].u_apb_sync.stable = 1'b0; end
      CORE_CORE: begin force dut.u_core_reset_sync.meta = 1'b0;
                   if (both) force dut.u_core_reset_sync.stable = 1'b0; end
      CORE_APB: begin force dut.u_core_reset_apb_sync.meta = 1'b0;
                  if (both) force dut.u_core_reset_apb_sync.stable = 1'b0; end
    endcase
  endtask

  // The flops keep the held 0 until their next clock edge loads them
  task automatic let_go_observer(input observer_t observer);
    case (observer)
      WRITE_0: begin release dut.lane_reset[0].u_write_sync.meta; release dut.lane_reset[0].u_write_sync.stable; end
      WRITE_1: begin release dut.lane_reset[1].u_write_sync.meta; release dut.lane_reset[1].u_write_sync.stable; end
      WRITE_2: begin release dut.lane_reset[2].u_write_sync.meta; release dut.lane_reset[2].u_write_sync.stable; end
      WRITE_3: begin release dut.lane_reset[3].u_write_sync.meta; release dut.lane_reset[3].u_write_sync.stable; end
      LANE_CORE_0: begin release dut.lane_reset[0].u_core_sync.meta; release dut.lane_reset[0].u_core_sync.stable; end
      LANE_CORE_1: begin release dut.lane_reset[1].u_core_sync.meta; release dut.lane_reset[1].u_core_sync.stable; end
      LANE_CORE_2: begin release dut.lane_reset[2].u_core_sync.meta; release dut.lane_reset[2].u_core_sync.stable; end
      LANE_CORE_3: begin release dut.lane_reset[3].u_core_sync.meta; release dut.lane_reset[3].u_core_sync.stable; end
      LANE_APB_0: begin release dut.lane_reset[0].u_apb_sync.meta; release dut.lane_reset[0].u_apb_sync.stable; end
      LANE_APB_1: begin release dut.lane_reset[1].u_apb_sync.meta; release dut.lane_reset[1].u_apb_sync.stable; end
      LANE_APB_2: begin release dut.lane_reset[2].u_apb_sync.meta; release dut.lane_reset[2].u_apb_sync.stable; end
      LANE_APB_3: begin release dut.lane_reset[3].u_apb_sync.meta; release dut.lane_reset[3].u_apb_sync.stable; end
      CORE_CORE: begin release dut.u_core_reset_sync.meta; release dut.u_core_reset_sync.stable; end
      CORE_APB: begin release dut.u_core_reset_apb_sync.meta; release dut.u_core_reset_apb_sync.stable; end
    endcase
  endtask

  task automatic set_pin(input int target, input logic value);
    if (target == 4)
      rst_core_n = value;
    else
      rst_lane_n[target] = value;
  endtask

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  // The pulse under way. Its core edges count from the first edge after the
  // fall of the pin (or the start of the hold).
  int        pulse_number;
  int        pulse_target;
  string     pulse_model;
  observer_t pulse_observer;
  real       pulse_width;
  real       pulse_fall;
  real       pulse_release;
  longint    fall_cycle;
  longint    release_cycle;
  bit        pulse_started;
  bit        pulse_released;
  string     pulse_break;
  bit        core_in_reset;
  bit        strobe_timed;

  // Outcome of the pulse
  int     pulse_errors;
  int     output_errors;
  int     pulse_locks;
  real    relock_words;
  int     wrong_words;
  bit     ran_on;
  bit     hold_data_bad;
  bit     hold_strobe_bad;
  bit     valid_in_reset;
  int     prior_strobe;
  int     stalls;
  real    first_irq;
  logic [31:0] pulse_flags;

  // Stream state
  bit          checking;
  bit          locked;
  bit          running;
  bit          have_last;
  logic [383:0] last_data;
  logic        last_strobe;
  logic        valid_strobe;
  bit          hold_fault_done;
  longint      expect_index;
  longint      highest_index;
  longint      last_word_cycle;
  longint      words;
  int          total_errors;
  int          initial_locks;
  bit          recovering;
  bit          pulse_reported;
  int          recovery_errors;
  int          recoveries;

  task automatic fail(input string message);
    total_errors++;
    if (recovering) begin
      recovery_errors++;
      if (recovery_errors <= 6)
        $display("error: recovery after pulse %0d: %s [%0.3f ns, core cycle %0d]", pulse_number, message,
                 $realtime, core_cycle);
      return;
    end
    pulse_errors++;
    if (pulse_errors <= 6)
      $display("error: pulse %0d: %s [%0.3f ns, core cycle %0d]", pulse_number, message, $realtime, core_cycle);
  endtask

  // What a lane carries in place of the expected word
  function automatic string describe(input int lane, input longint index, input logic [95:0] seen,
                                     input logic [95:0] expected);
    int wrong;
    for (longint other = index - 3 * DEPTH; other <= index + 3 * DEPTH; other++)
      if (other != index && sent_has(lane, other) && sent[lane][other % HISTORY] == seen) begin
        if (other < index)
          return $sformatf("lane %0d carries word %0d in place of %0d (repeated)", lane, other, index);
        return $sformatf("lane %0d carries word %0d in place of %0d (words lost)", lane, other, index);
      end
    wrong = 0;
    for (int b = 0; b < 96; b++)
      if (seen[b] !== expected[b])
        wrong++;
    return $sformatf("lane %0d word %0d torn: %0d of 96 bits wrong", lane, index, wrong);
  endfunction

  function automatic bit is_word(input longint index);
    for (int n = 0; n < 4; n++)
      if (!sent_has(n, index) || out_data[96*n +: 96] !== sent[n][index % HISTORY])
        return 1'b0;
    return out_strobe === (index % STROBE_GAP == 0);
  endfunction

  // Common strobe word that every lane sent, or -1
  function automatic longint common_strobe();
    longint newest;
    if (out_strobe !== 1'b1)
      return -1;
    newest = lane_index[0];
    for (int n = 1; n < 4; n++)
      if (lane_index[n] < newest)
        newest = lane_index[n];
    for (longint index = newest - newest % STROBE_GAP; index >= 0 && index > newest - 4 * STROBE_GAP;
         index -= STROBE_GAP)
      if (is_word(index))
        return index;
    return -1;
  endfunction

  // Strobe word that at least one lane sent, for a torn first word, or -1
  function automatic longint partial_strobe();
    longint newest;
    if (out_strobe !== 1'b1)
      return -1;
    newest = lane_index[0];
    for (int n = 1; n < 4; n++)
      if (lane_index[n] > newest)
        newest = lane_index[n];
    for (longint index = newest - newest % STROBE_GAP; index >= 0 && index > newest - 4 * STROBE_GAP;
         index -= STROBE_GAP)
      for (int n = 0; n < 4; n++)
        if (sent_has(n, index) && out_data[96*n +: 96] === sent[n][index % HISTORY])
          return index;
    return -1;
  endfunction

  // A new lock is taken once after the initial release, and then at most
  // once for each pulse that a core domain may have taken
  task automatic new_lock(input longint start);
    if (recovering) begin
      if (initial_locks > 0)
        fail($sformatf("second alignment at word %0d", start));
      initial_locks++;
    end else if (pulse_number == 0) begin
      if (initial_locks > 0)
        fail($sformatf("second alignment at word %0d before any pulse", start));
      initial_locks++;
    end else begin
      if (!pulse_started)
        fail($sformatf("alignment at word %0d before the pulse", start));
      else if (pulse_break == "none")
        fail($sformatf("alignment at word %0d after a pulse that no core domain took", start));
      else if (pulse_locks > 0)
        fail($sformatf("alignment %0d at word %0d after the pulse, one expected", pulse_locks + 1, start));
      if (pulse_locks == 0 && pulse_released)
        relock_words = ($realtime - pulse_release) / lane_period;
      if (pulse_locks == 0)
        prior_strobe = have_last ? int'(valid_strobe) : -1;
      pulse_locks++;
    end
    if (start <= highest_index)
      fail($sformatf("alignment at word %0d repeats words up to %0d", start, highest_index));
    locked = 1'b1;
    expect_index = start;
  endtask

  task automatic take_word();
    longint start;
    logic [95:0] expected;
    words++;
    last_word_cycle = core_cycle;

    if (locked && is_word(expect_index + 1) && !(fault == "expect" && words == 600)) begin
      expect_index++;
      if (pulse_started && pulse_break == "must" && pulse_locks == 0
          && core_cycle - fall_cycle > PIPE_EDGES && !ran_on) begin
        ran_on = 1'b1;
        fail($sformatf("word %0d leaves %0d core edges after the pulse started, with no new alignment",
                       expect_index, core_cycle - fall_cycle));
      end
    end else begin
      start = common_strobe();
      if (start < 0)
        start = partial_strobe();
      if (start >= 0 && (!locked || start != expect_index + 1)) begin
        new_lock(start);
        if (!is_word(start)) begin
          wrong_words++;
          for (int n = 0; n < 4; n++)
            if (!sent_has(n, start) || out_data[96*n +: 96] !== sent[n][start % HISTORY])
              fail($sformatf("wrong first word: %s", describe(n, start, out_data[96*n +: 96],
                                                               sent_has(n, start) ? sent[n][start % HISTORY] : 96'd0)));
        end
      end else if (!locked) begin
        wrong_words++;
        fail($sformatf("word after a break is not a common strobe word (out_strobe %b)", out_strobe));
      end else begin
        wrong_words++;
        expect_index++;
        for (int n = 0; n < 4; n++) begin
          expected = sent_has(n, expect_index) ? sent[n][expect_index % HISTORY] : 96'd0;
          if (fault == "expect" && words == 600 && n == 2) begin
            $display("fault: bit 17 of lane 2 expected inverted in word %0d", expect_index);
            expected[17] = ~expected[17];
          end
          if (!sent_has(n, expect_index))
            fail($sformatf("word %0d leaves before lane %0d sent it", expect_index, n));
          else if (out_data[96*n +: 96] !== expected)
            fail($sformatf("wrong word: %s", describe(n, expect_index, out_data[96*n +: 96], expected)));
        end
        if (out_strobe !== (expect_index % STROBE_GAP == 0))
          fail($sformatf("out_strobe %b with word %0d", out_strobe, expect_index));
      end
    end
    if (expect_index > highest_index)
      highest_index = expect_index;
    have_last = 1'b1;
    last_data = out_data;
    last_strobe = out_strobe;
    valid_strobe = out_strobe;
  endtask

  task automatic check_cycle();
    longint since_fall;
    longint since_release;
    string  where;
    if (!checking)
      return;
    if ($isunknown(out_valid)) begin
      fail("out_valid unknown");
      return;
    end

    // A core reset holds out_valid low from its effect at the third edge,
    // plus the output register, until the synchronizer releases it
    if (pulse_started && core_in_reset) begin
      since_fall = core_cycle - fall_cycle;
      since_release = pulse_released ? core_cycle - release_cycle : 0;
      if (since_fall >= (fault == "inreset" ? 1 : 4) && since_release <= 2 && out_valid === 1'b1) begin
        if (!valid_in_reset) begin
          output_errors++;
          fail($sformatf("out_valid high at core edge %0d after the core reset fell", since_fall));
        end
        valid_in_reset = 1'b1;
      end
    end

    if (out_valid === 1'b1) begin
      take_word();
    end else if (have_last) begin
      where = "";
      if (pulse_started)
        where = " after the pulse";
      if (fault == "hold" && pulse_number == 0 && words >= 100 && !hold_fault_done) begin
        $display("fault: out_data bit 5 expected inverted in the bubble after word %0d", words);
        last_data[5] = ~last_data[5];
        hold_fault_done = 1'b1;
      end
      if (out_data !== last_data && !hold_data_bad) begin
        hold_data_bad = 1'b1;
        output_errors++;
        fail({"out_data changed while out_valid low", where});
      end
      if (out_strobe !== last_strobe && !hold_strobe_bad) begin
        hold_strobe_bad = 1'b1;
        output_errors++;
        fail({$sformatf("out_strobe changed from %b to %b while out_valid low", last_strobe, out_strobe), where});
      end
      last_data = out_data;
      last_strobe = out_strobe;
    end

    if (running && core_cycle - last_word_cycle > STALL_CYCLES) begin
      stalls++;
      if (stalls == 1)
        fail($sformatf("aligned stream stopped for %0d core cycles", core_cycle - last_word_cycle));
    end
  endtask

  always @(posedge apb_irq)
    if (checking && first_irq < 0.0)
      first_irq = $realtime;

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

  // FLAGS of the pulse, then cleared. SKEW_WARN may come at three words of
  // skew or more, where the limit of 4 of a core that has not yet loaded
  // its configuration can warn.
  task automatic read_flags();
    logic [31:0] status;
    repeat (6) @(posedge pclk);
    apb_read(REG_FLAGS, pulse_flags);
    apb_read(REG_STATUS, status);
    if ((pulse_flags & ~(32'd1 << WARN_BIT)) !== 32'd0 || (pulse_flags[WARN_BIT] !== 1'b0 && skew_words < 3.0))
      fail($sformatf("flags raised: FLAGS 0x%04h", pulse_flags[15:0]));
    if (status[1:0] !== 2'b11 || status[8] !== 1'b0 || status[15:12] !== 4'd0)
      fail($sformatf("STATUS 0x%04h, expected SNAPSHOT_VALID and ALIGNED with no reset shown", status[15:0]));
    if (pulse_flags !== 32'd0)
      apb_write(REG_FLAGS, 32'h0000_1FFF);
  endtask

  // ==========================================================================
  // Pulse plan
  // ==========================================================================

  int pulses_failed;

  task automatic choose_pulse(input int number, output int target, output string model,
                              output observer_t observer, output real width, output bit timed);
    int pick;
    case (target_plan)
      "lanes": target = rand_below(4);
      "core":  target = 4;
      "cycle": target = (number - 1) % 5;
      default: target = rand_below(3) == 0 ? 4 : rand_below(4);
    endcase

    // Widths from 0.05 to 1.2 ns, and a quarter from 1.5 to 44 ns on a log scale
    if (width_plan == "long" || (width_plan == "mixed" && rand_below(4) == 0))
      width = 1.5 * $exp(rand_real() * $ln(44.0 / 1.5));
    else
      width = 0.05 + 1.15 * rand_real();

    model = "pin";
    pick = rand_below(10);
    if (model_plan == "all" && pick >= 6)
      model = pick >= 8 ? "only" : "late";

    // The observers of a lane pin are its writer, core and APB
    // synchronizers; those of rst_core_n are the core's, the APB side's and
    // every lane writer's
    pick = rand_below(3);
    if (target < 4)
      observer = pick == 0 ? observer_t'(int'(WRITE_0) + target)
               : pick == 1 ? observer_t'(int'(LANE_CORE_0) + target)
               : observer_t'(int'(LANE_APB_0) + target);
    else
      observer = pick == 0 ? CORE_CORE : pick == 1 ? CORE_APB : observer_t'(int'(WRITE_0) + rand_below(4));

    // A third of the plain core pulses fall two words before a strobe word
    // leaves, a third of those for 130 ns
    timed = 1'b0;
    if (target == 4 && model == "pin" && rand_below(3) == 0) begin
      timed = 1'b1;
      if (rand_below(3) == 0)
        width = 130.0;
    end
  endtask

  // Whether the core must break the stream and align again: "must", "may"
  // for a lane writer alone, "none" for an APB observer alone
  function automatic string break_rule(input string model, input observer_t observer);
    if (model != "only")
      return "must";
    if (observer == CORE_CORE || (observer >= LANE_CORE_0 && observer <= LANE_CORE_3))
      return "must";
    if (observer <= WRITE_3)
      return "may";
    return "none";
  endfunction

  task automatic mark_release();
    pulse_release = $realtime;
    release_cycle = core_cycle;
    pulse_released = 1'b1;
  endtask

  task automatic run_pulse(input int number);
    int        target;
    string     model;
    observer_t observer;
    real       width;
    bit        timed;
    real       deadline;
    real       search_end;
    real       start;
    bit        directed;

    choose_pulse(number, target, model, observer, width, timed);
    directed = number <= 16 && first_pulse == "lane2_525";
    if (directed) begin
      target = 2;
      model = "pin";
      width = 0.5;
      timed = 1'b0;
    end

    // Start at a random phase to every clock and to the strobe
    if (directed) begin
      do
        @(posedge lclk[2]);
      while (lane_index[2] % 16 != number - 1);
      #(0.525);
    end else if (timed) begin
      search_end = $realtime + 2.0 * STROBE_GAP * lane_period;
      do begin
        @(posedge clk_core);
        #(0.35 * CORE_PERIOD);
      end while (!(locked && last_word_cycle == core_cycle && expect_index % STROBE_GAP == STROBE_GAP - 2)
                 && $realtime < search_end);
      timed = $realtime < search_end;
      #(0.6 * CORE_PERIOD * rand_real());
    end else begin
      #(STROBE_GAP * lane_period * rand_real());
    end

    pulse_number = number;
    pulse_reported = 1'b0;
    pulse_target = target;
    pulse_model = model;
    pulse_observer = observer;
    pulse_width = width;
    pulse_break = break_rule(model, observer);
    core_in_reset = target == 4 && (model != "only" || observer == CORE_CORE);
    strobe_timed = timed;
    pulse_started = 1'b0;
    pulse_released = 1'b0;
    pulse_errors = 0;
    output_errors = 0;
    pulse_locks = 0;
    relock_words = -1.0;
    wrong_words = 0;
    ran_on = 1'b0;
    hold_data_bad = 1'b0;
    hold_strobe_bad = 1'b0;
    valid_in_reset = 1'b0;
    prior_strobe = -1;
    stalls = 0;
    first_irq = -1.0;
    pulse_flags = 32'd0;

    running = 1'b0;
    start = $realtime;
    pulse_fall = start;
    fall_cycle = core_cycle;
    pulse_started = 1'b1;
    if (fault == "noreset" && number == 1) begin
      $display("fault: pulse 1 not applied to its pin");
      #(width);
      mark_release();
    end else if (model == "only") begin
      hold_observer(observer, 1'b1);
      #(width);
      let_go_observer(observer);
      mark_release();
    end else begin
      set_pin(target, 1'b0);
      #(width);
      set_pin(target, 1'b1);
      mark_release();

      // A synchronizer that releases one cycle late: its first stage stays
      // at 0 through the first edge after the pin rises
      if (model == "late") begin
        hold_observer(observer, 1'b0);
        wait_observer_edge(observer);
        #(0.001);
        let_go_observer(observer);
      end
    end

    // Search within two strobe periods of the release
    deadline = pulse_release + (fault == "deadline" ? 2.0 : SEARCH_WORDS) * lane_period;
    wait_until(deadline);
    if (pulse_break == "must" && pulse_locks == 0)
      fail($sformatf("no new alignment within %0.0f lane words of the release",
                     (deadline - pulse_release) / lane_period));
    else if (!locked || core_cycle - last_word_cycle > STALL_CYCLES)
      fail($sformatf("stream not running %0.0f lane words after the release",
                     (deadline - pulse_release) / lane_period));

    // Clean traffic, and some more after the flags are read
    running = locked && core_cycle - last_word_cycle <= STALL_CYCLES;
    wait_until(deadline + WATCH_WORDS * lane_period);
    read_flags();
    #(16.0 * lane_period);
  endtask

  // A failed pulse can leave a lane's reader and writer apart until that
  // lane is reset again. Every domain is therefore reset for 60 ns after it,
  // with nothing judged, so that the next pulse starts from an aligned
  // stream as the first one does.
  task automatic recover();
    real lock_limit;
    recovering = 1'b1;
    recovery_errors = 0;
    recoveries++;
    pulse_started = 1'b0;
    pulse_break = "none";
    core_in_reset = 1'b0;
    running = 1'b0;
    checking = 1'b0;
    rst_core_n = 1'b0;
    rst_lane_n = 4'b0000;
    #(60.0);
    rst_core_n = 1'b1;
    #(20.0);
    locked = 1'b0;
    have_last = 1'b0;
    initial_locks = 0;
    checking = 1'b1;
    for (int n = 0; n < 4; n++) begin
      #(rand_real() * 2.0);
      rst_lane_n[(early_lane + n) % 4] = 1'b1;
    end
    lock_limit = $realtime + 2000.0;
    while (!locked && $realtime < lock_limit)
      @(posedge clk_core);
    if (!locked) begin
      recovering = 1'b0;
      finish_run($sformatf("no alignment within 2000 ns of the recovery after pulse %0d", pulse_number));
    end
    running = 1'b1;
    wait_until($realtime + STROBE_GAP * lane_period);
    apb_write(REG_FLAGS, 32'h0000_1FFF);
    wait_until($realtime + STROBE_GAP * lane_period);
    if (recovery_errors > 0)
      $display("recovery: after pulse %0d, %0d errors", pulse_number, recovery_errors);
    recovering = 1'b0;
  endtask

  // One line for each pulse, pulse 0 being the first alignment
  task automatic report_pulse();
    string who;
    pulse_reported = 1'b1;
    if (pulse_errors > 0 && pulse_number > 0)
      pulses_failed++;
    who = pulse_number == 0 ? "none" : pulse_target == 4 ? "core" : $sformatf("lane%0d", pulse_target);
    $display("pulse: %0d target %s model %s observer %s width_ns %0.3f start_ns %0.3f timed %0d break %s core_reset %0d locks %0d relock_words %0.1f wrong %0d ran_on %0d stalls %0d flags 0x%04h irq_words %0.1f hold_data %0d hold_strobe %0d prior_strobe %0d valid_in_reset %0d stream_errors %0d output_errors %0d %s",
             pulse_number, who, pulse_model, pulse_model != "only" && pulse_model != "late" ? "-"
             : observer_name(pulse_observer), pulse_width, pulse_fall, strobe_timed, pulse_break, core_in_reset,
             pulse_locks, relock_words, wrong_words, ran_on, stalls, pulse_flags[15:0],
             first_irq < 0.0 ? -1.0 : (first_irq - pulse_release) / lane_period, hold_data_bad, hold_strobe_bad,
             prior_strobe, valid_in_reset, pulse_errors - output_errors, output_errors,
             pulse_errors == 0 ? "pass" : "fail");
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  task automatic finish_run(input string reason);
    if (reason != "")
      fail(reason);
    if (!pulse_reported)
      report_pulse();
    $display("result: depth %0d ppm %0.1f skew %0.2f phase_ps %0.1f profile %s data_ps %0.0f pulses %0d failed %0d recoveries %0d words %0d errors %0d %s",
             DEPTH, ppm, skew_words, phase_ps, profile, data_from_ps, pulse_number, pulses_failed, recoveries,
             words, total_errors, total_errors == 0 ? "PASS" : "FAIL");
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
    if (!$value$plusargs("profile=%s", profile))
      profile = "window";
    if (profile != "window" && profile != "late")
      $fatal(1, "unknown profile %s", profile);
    if (!$value$plusargs("data_ps=%f", data_from_ps))
      data_from_ps = 450.0;
    if (!$value$plusargs("pulses=%d", pulse_count))
      pulse_count = 20;
    if (!$value$plusargs("targets=%s", target_plan))
      target_plan = "all";
    if (!$value$plusargs("widths=%s", width_plan))
      width_plan = "mixed";
    if (!$value$plusargs("models=%s", model_plan))
      model_plan = "all";
    if (!$value$plusargs("first=%s", first_pulse))
      first_pulse = "random";
    if (!$value$plusargs("fault=%s", fault))
      fault = "none";
    if (target_plan != "all" && target_plan != "lanes" && target_plan != "core" && target_plan != "cycle")
      $fatal(1, "unknown target plan %s", target_plan);
    if (width_plan != "mixed" && width_plan != "short" && width_plan != "long")
      $fatal(1, "unknown width plan %s", width_plan);
    if (model_plan != "all" && model_plan != "pin")
      $fatal(1, "unknown model plan %s", model_plan);
    if (first_pulse != "random" && first_pulse != "lane2_525")
      $fatal(1, "unknown first pulse %s", first_pulse);
    if (fault != "none" && fault != "expect" && fault != "hold" && fault != "noreset" && fault != "deadline"
        && fault != "inreset" && fault != "beyond")
      $fatal(1, "unknown fault %s", fault);
    if (fault == "beyond")
      skew_words = DEPTH - 2;
    if (skew_words > DEPTH - 4 && fault != "beyond")
      $fatal(1, "skew %0.2f words beyond the deskew range of depth %0d", skew_words, DEPTH);

    // Watchdog, about four times the longest run with a recovery after every pulse
    fork
      begin
        #(5000.0 + 2000.0 * pulse_count);
        $display("error: watchdog at %0.0f ns", $realtime);
        $display("result: watchdog FAIL");
        $finish;
      end
    join_none

    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'hBF58_476D_1CE4_E5B9);
    word_key = mix32(seed ^ 32'h5EED_0A11);
    if (!$value$plusargs("phase_ps=%f", phase_ps))
      phase_ps = rand_real() * CORE_PERIOD * 1000.0;

    // Lane phases: the early lane at 0, the late lane at the skew, the
    // other two anywhere between
    lane_period = 1.0 / (1.0 + ppm * 1.0e-6);
    early_lane = rand_below(4);
    late_lane = (early_lane + 1 + rand_below(3)) % 4;
    for (int n = 0; n < 4; n++)
      lane_delay[n] = rand_real() * skew_words * lane_period;
    lane_delay[early_lane] = 0.0;
    lane_delay[late_lane] = skew_words * lane_period;
    lane_base = CORE_BASE + LANE_START * CORE_PERIOD + phase_ps * 1.0e-3;
    $display("run: depth %0d, seed %0d, %0.1f ppm, lane period %0.7f ns, core period %0.7f ns, lanes start %0.1f ps after a core edge",
             DEPTH, seed, ppm, lane_period, CORE_PERIOD, phase_ps);
    $display("lanes: delays %0.4f %0.4f %0.4f %0.4f words, early lane %0d, late lane %0d, profile %s, data from %0.0f ps",
             lane_delay[0] / lane_period, lane_delay[1] / lane_period, lane_delay[2] / lane_period,
             lane_delay[3] / lane_period, early_lane, late_lane, profile, data_from_ps);
    draw_delays();
    delays_ready = 1'b1;

    pulse_number = 0;
    pulse_reported = 1'b0;
    pulse_model = "-";
    pulse_width = 0.0;
    pulse_fall = 0.0;
    pulse_release = 0.0;
    strobe_timed = 1'b0;
    pulse_locks = 0;
    relock_words = -1.0;
    wrong_words = 0;
    ran_on = 1'b0;
    hold_data_bad = 1'b0;
    hold_strobe_bad = 1'b0;
    valid_in_reset = 1'b0;
    prior_strobe = -1;
    stalls = 0;
    pulse_flags = 32'd0;
    pulse_started = 1'b0;
    pulse_released = 1'b0;
    pulse_break = "none";
    core_in_reset = 1'b0;
    pulses_failed = 0;
    total_errors = 0;
    pulse_errors = 0;
    output_errors = 0;
    initial_locks = 0;
    recovering = 1'b0;
    recovery_errors = 0;
    recoveries = 0;
    hold_fault_done = 1'b0;
    words = 0;
    locked = 1'b0;
    running = 1'b0;
    have_last = 1'b0;
    highest_index = -1;
    expect_index = -1;
    last_word_cycle = 0;
    first_irq = -1.0;
    checking = 1'b0;

    // Power-up with every reset low, then alignment alone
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
    apb_write(REG_CTRL, CTRL_VALUE);
    apb_write(REG_IRQ, IRQ_VALUE);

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
      read_flags();
      finish_run("");
    end
    $display("aligned: word %0d at core cycle %0d", expect_index, core_cycle);
    running = 1'b1;
    wait_until($realtime + WATCH_WORDS * lane_period);
    read_flags();
    report_pulse();

    for (int number = 1; number <= pulse_count; number++) begin
      run_pulse(number);
      report_pulse();
      if (pulse_errors > 0 && number < pulse_count)
        recover();
    end
    finish_run("");
  end

endmodule
