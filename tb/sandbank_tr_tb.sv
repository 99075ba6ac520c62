// ============================================================================
// sandbank_tr_tb.sv
// Self-checking top-level testbench of sandbank_tr
// ============================================================================

`timescale 1ns/1fs

module sandbank_tr_tb;

  import sandbank_tr_tb_pkg::*;

  localparam int     LANE_IDLE   = 0;
  localparam int     LANE_RANDOM = 1;
  localparam int     LANE_SMALL  = 2;
  localparam int     LANE_TONE   = 3;
  localparam int     LANE_LOOP   = 4;

  localparam int     TONE_CASES  = 8;
  localparam int     TONE_PLAIN  = 0;
  localparam int     TONE_REL0   = 1;
  localparam int     TONE_REL90  = 2;
  localparam int     TONE_RELM90 = 3;
  localparam int     TONE_REL45  = 4;
  localparam int     TONE_NOTONE = 5;
  localparam int     TONE_NEAR   = 6;
  localparam int     TONE_SINGLE = 7;

  localparam int     LOOP_LINES  = 16384;
  localparam longint RAMP_CYCLES = 2400;
  localparam longint LIMIT       = 12632;
  localparam int     STEP_CODES  = 4;
  localparam int     SPAN_SHORT  = 64;
  localparam int     SPAN_LONG   = 1024;
  localparam real    PCLK_PERIOD = 10.0;

  localparam int     CAPTURE_STEPS = 64;
  localparam int     WORD_RATE     = 94118;
  localparam int     RATE_SCALE    = 100000;
  localparam real    LOCK_BOUND    = 1.0 / 16.0;
  localparam longint LOCK_HOLD     = 2000;
  localparam longint DRAIN_CYCLES  = 1329;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic [3:0]   lclk;
  logic [3:0]   rst_lane_n;
  logic [95:0]  lane_data [0:3];
  logic [3:0]   lane_strobe;
  logic         clk_core;
  logic         rst_core_n;
  wire  [383:0] out_data;
  wire          out_valid;
  wire          out_strobe;
  logic [127:0] sym_soft;
  logic [31:0]  sym_dec;
  logic         sym_valid;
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
  logic         scan_en;
  logic         scan_mode;
  logic [19:0]  scan_in;
  wire  [19:0]  scan_out;

  sandbank_tr dut (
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
    .sym_soft     (sym_soft),
    .sym_dec      (sym_dec),
    .sym_valid    (sym_valid),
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
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  bit      clocks_on = 1'b0;
  real     core_period;
  real     core_base;
  real     pclk_base;
  longint  core_cycle;
  longint  pclk_cycle;
  real     core_rise;
  real     pclk_rise;

  real     lane_ppm;
  real     lane_period;
  real     lane_base;
  real     lane_delay [0:3];
  bit      lane_regrid [0:3];
  real     lane_hold_until [0:3];
  int      forced_late_lane;
  longint  lane_index [0:3];
  int      lane_mode;
  int      tone_now;
  int      tone_next;
  longint  tone_switch_index;

  logic [99:0]  tone_words  [0:TONE_CASES*256-1];
  logic [35:0]  tone_expect [0:255];
  bit           tone_loaded [0:TONE_CASES-1];
  logic [31:0]  tone_mag    [0:TONE_CASES-1];
  logic [11:0]  tone_phase  [0:TONE_CASES-1];
  int           tone_frames [0:TONE_CASES-1];

  logic [179:0] loop_lines  [0:LOOP_LINES-1];
  logic [35:0]  loop_config [0:3];

  logic [99:0]  capture_words  [0:CAPTURE_STEPS*256-1];
  logic [47:0]  capture_expect [0:CAPTURE_STEPS-1];
  bit           captures_loaded;
  int           capture_select [0:3];
  longint       capture_period;

  // Closed loop: sampling phase, symbol words, lock and slips
  bit           cl_on;
  real          cl_symbol_phase;
  real          cl_drift;
  longint       cl_unwrapped;
  logic [11:0]  cl_last;
  int           cl_rate;
  int           cl_level [0:7];
  real          cl_recent [0:63];
  bit           cl_waiting;
  longint       cl_ramp_acc;
  longint       cl_ramp_frequency;
  longint       cl_ramp_low;
  longint       cl_ramp_high;
  bit           cl_seeded;
  longint       cl_seed_cycle;
  real          cl_seed_error;
  bit           cl_locked;
  longint       cl_stretch;
  longint       cl_lock_cycle;
  longint       cl_whole;
  int           cl_slips;
  int           cl_excursions;
  real          cl_worst;
  longint       cl_tail_from;
  real          cl_tail_worst;
  longint       cl_words;
  bit           closed_request;
  real          closed_ppm;
  int           closed_start;
  longint       closed_hold;
  int           closed_frames;
  bit           closed_required;
  longint       cl_lock_budget;

  longint       pll_unwrapped;
  longint       pll_samples;
  longint       pll_history [0:SPAN_LONG-1];
  int           pll_worst_step;
  longint       pll_worst_short;
  longint       pll_worst_long;

  // ==========================================================================
  // Run control and reporting
  // ==========================================================================

  string  test_name;
  int     seed;
  int     errors;
  real    watchdog_ns = 1.0e6;
  longint unsigned rng_state;
  logic [31:0] lane_key;

  task automatic finish_run();
    if (pll_samples > 0 || pll_worst_step > 0)
      note($sformatf("largest pll_phase travel: %0d codes in a cycle, %0d in %0d cycles, %0d in %0d cycles",
                     pll_worst_step, pll_worst_short, SPAN_SHORT, pll_worst_long, SPAN_LONG));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d error(s) in test %s", errors, test_name);
    $finish;

    // The simulator ends at the close of this time step; the caller stops here
    #(1.0);
  endtask

  task automatic fail(input string message);
    errors = errors + 1;
    $display("BENCH FAIL %s [%0.3f ns, core cycle %0d]", message, $realtime, core_cycle);
    if (errors >= 10)
      finish_run();
  endtask

  function automatic string verdict(input bit good);
    if (good)
      return "ok";
    return "failed";
  endfunction

  task automatic note(input string message);
    $display("note: %s [%0.3f ns, core cycle %0d]", message, $realtime, core_cycle);
  endtask

  function automatic logic [31:0] rand32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state[31:0] ^ rng_state[63:32];
  endfunction

  function automatic int rand_range(input int low, input int high);
    logic [31:0] span;
    span = high - low + 1;
    return low + int'(rand32() % span);
  endfunction

  function automatic real rand_real();
    return rand32() / 4294967296.0;
  endfunction

  task automatic wait_until(input real when);
    if (when > $realtime)
      #(when - $realtime);
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_pclk(input int cycles);
    repeat (cycles) @(posedge pclk);
  endtask

  // Runs that stop early are caught here
  initial begin : watchdog
    forever begin
      #(1000.0);
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
        finish_run();
      end
    end
  end

  task automatic set_watchdog(input real span_ns);
    watchdog_ns = $realtime + span_ns;
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin : core_clock
    longint edge_number;
    real    rise;
    clk_core = 1'b0;
    core_cycle = 0;
    wait (clocks_on);
    edge_number = 1;
    forever begin
      rise = core_base + edge_number * core_period;
      wait_until(rise);
      clk_core = 1'b1;
      core_cycle = core_cycle + 1;
      core_rise = rise;
      wait_until(rise + 0.3 * core_period);
      core_step();
      wait_until(rise + 0.5 * core_period);
      clk_core = 1'b0;
      edge_number = edge_number + 1;
    end
  end

  initial begin : apb_clock
    longint edge_number;
    real    rise;
    pclk = 1'b0;
    pclk_cycle = 0;
    wait (clocks_on);
    edge_number = 1;
    forever begin
      rise = pclk_base + edge_number * PCLK_PERIOD;
      wait_until(rise);
      pclk = 1'b1;
      pclk_cycle = pclk_cycle + 1;
      pclk_rise = rise;
      wait_until(rise + 0.5 * PCLK_PERIOD);
      pclk = 1'b0;
      wait_until(rise + 0.8 * PCLK_PERIOD);
      pclk_step();
      edge_number = edge_number + 1;
    end
  end

  // Lane n presents word k at its rising edge lane_base + lane_delay[n] +
  // k * lane_period, so lane_delay is the lane's skew at the pins with the
  // sub-word phase included. The word changes at the falling edge before.
  function automatic longint lane_first_index(input int lane);
    real position;
    position = ($realtime + 0.2 - lane_base - lane_delay[lane]) / lane_period;
    return longint'($rtoi($ceil(position)));
  endfunction

  function automatic logic [95:0] lane_word(input longint index, input int lane);
    int table_index;
    case (lane_mode)
      LANE_RANDOM: return random_lane_word(index[15:0], lane, lane_key, 1'b0);
      LANE_SMALL:  return random_lane_word(index[15:0], lane, lane_key, 1'b1);
      LANE_TONE: begin
        table_index = (index >= tone_switch_index) ? tone_next : tone_now;
        return tone_words[table_index * 256 + int'(index[5:0]) * 4 + lane][95:0];
      end
      LANE_LOOP:   return capture_words[capture_for(index >>> 6) * 256 + int'(index[5:0]) * 4 + lane][95:0];
      default:     return 96'd0;
    endcase
  endfunction

  genvar lane_number;
  generate
    for (lane_number = 0; lane_number < 4; lane_number = lane_number + 1) begin : g_lane
      initial begin : lane_clock
        longint index;
        real    rise;
        lclk[lane_number] = 1'b0;
        lane_data[lane_number] = 96'd0;
        lane_strobe[lane_number] = 1'b0;
        wait (clocks_on);
        lane_regrid[lane_number] = 1'b0;
        index = lane_first_index(lane_number);
        lane_data[lane_number] = lane_word(index, lane_number);
        lane_strobe[lane_number] = lane_mode != LANE_IDLE && index[5:0] == 6'd0;
        forever begin
          rise = lane_base + lane_delay[lane_number] + index * lane_period;
          wait_until(rise);
          lclk[lane_number] = 1'b1;
          lane_index[lane_number] = index;
          wait_until(rise + 0.5 * lane_period);
          lclk[lane_number] = 1'b0;

          // A held lane clock stops, then resumes on its own grid
          if (lane_hold_until[lane_number] > $realtime) begin
            wait_until(lane_hold_until[lane_number]);
            lane_regrid[lane_number] = 1'b1;
          end
          if (lane_regrid[lane_number]) begin
            lane_regrid[lane_number] = 1'b0;
            index = lane_first_index(lane_number);
          end else begin
            index = index + 1;
          end
          lane_data[lane_number] = lane_word(index, lane_number);
          lane_strobe[lane_number] = lane_mode != LANE_IDLE && index[5:0] == 6'd0;
        end
      end
    end
  endgenerate

  // Lane n's strobe word reaches the pins lane_delay[n] after lane_base
  task automatic setup_lanes(input int mode, input real ppm, input real spread_words);
    int early;
    int late;
    lane_mode = mode;
    lane_ppm = ppm;
    lane_period = 1.0 / (1.0 + ppm * 1.0e-6);
    lane_base = $realtime + rand_real() * 8.0;
    early = rand_range(0, 3);
    late = (early + rand_range(1, 3)) % 4;
    if (forced_late_lane >= 0 && late != forced_late_lane) begin
      if (early == forced_late_lane)
        early = late;
      late = forced_late_lane;
    end
    for (int n = 0; n < 4; n++)
      lane_delay[n] = rand_real() * spread_words * lane_period;
    lane_delay[early] = 0.0;
    lane_delay[late] = spread_words * lane_period;
    for (int n = 0; n < 4; n++)
      lane_regrid[n] = 1'b1;
    note($sformatf("lanes: mode %0d, %0.1f ppm, period %0.7f ns, delays %0.4f %0.4f %0.4f %0.4f words",
                   mode, ppm, lane_period, lane_delay[0] / lane_period, lane_delay[1] / lane_period,
                   lane_delay[2] / lane_period, lane_delay[3] / lane_period));
  endtask

  function automatic real random_ppm();
    return -200.0 + 400.0 * rand_real();
  endfunction

  function automatic longint lane_index_max();
    longint highest;
    highest = lane_index[0];
    for (int n = 1; n < 4; n++)
      if (lane_index[n] > highest)
        highest = lane_index[n];
    return highest;
  endfunction

  // ==========================================================================
  // Test vectors
  // ==========================================================================

  function automatic string tone_name(input int index);
    case (index)
      TONE_PLAIN:  return "plain";
      TONE_REL0:   return "dgd45_rel0";
      TONE_REL90:  return "dgd45_rel90";
      TONE_RELM90: return "dgd45_relm90";
      TONE_REL45:  return "dgd45_rel45";
      TONE_NOTONE: return "notone";
      TONE_SINGLE: return "plain_f1";
      default:     return "near";
    endcase
  endfunction

  // A missing vector file ends the run as a failure
  task automatic require_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("missing test vector file %s", path));
      finish_run();
    end
    $fclose(handle);
  endtask

  task automatic load_tone(input int index);
    string lanes_path;
    string expect_path;
    int    base;
    if (tone_loaded[index])
      return;
    lanes_path = {"tests/cases/tone_", tone_name(index), "_lanes.hex"};
    expect_path = {"tests/cases/tone_", tone_name(index), "_expect.hex"};
    require_file(lanes_path);
    require_file(expect_path);

    // Bit 99 and bit 35 mark lines that the file did not fill
    base = index * 256;
    for (int i = 0; i < 256; i++)
      tone_words[base + i] = {1'b1, 99'd0};
    $readmemh(lanes_path, tone_words, base, base + 255);
    for (int i = 0; i < 256; i++)
      if (tone_words[base + i][99:96] !== 4'd0) begin
        fail($sformatf("%s: line %0d missing or wider than 96 bits", lanes_path, i));
        finish_run();
      end

    for (int i = 0; i < 256; i++)
      tone_expect[i] = {1'b1, 35'd0};
    $readmemh(expect_path, tone_expect);
    for (int i = 0; i < 4; i++)
      if (tone_expect[i][35:32] !== 4'd0) begin
        fail($sformatf("%s: line %0d missing or wider than 32 bits", expect_path, i));
        finish_run();
      end
    tone_mag[index] = tone_expect[0][31:0];
    tone_phase[index] = tone_expect[1][11:0];
    tone_frames[index] = int'(tone_expect[3][31:0]);
    if (tone_expect[1][31:12] != 0 || tone_expect[2][31:0] > 5 ||
        tone_frames[index] < 1 || tone_frames[index] > 7) begin
      fail($sformatf("%s: phase, basis or frames out of range", expect_path));
      finish_run();
    end
    tone_loaded[index] = 1'b1;
    note($sformatf("tone case %s: magnitude 0x%08h, phase 0x%03h, basis %0d, %0d frame(s)",
                   tone_name(index), tone_mag[index], tone_phase[index],
                   tone_expect[2][31:0], tone_frames[index]));
  endtask

  function automatic logic [383:0] tone_aligned(input int index, input int position);
    logic [383:0] word;
    for (int n = 0; n < 4; n++)
      word[96*n +: 96] = tone_words[index * 256 + position * 4 + n][95:0];
    return word;
  endfunction

  // Loads loop case `name` and returns its line count
  task automatic load_loop(input string name, output int kp, output int ki, output int lines);
    string path;
    string config_path;
    path = {"tests/cases/", name, ".hex"};
    config_path = {"tests/cases/", name, "_config.hex"};
    require_file(path);
    require_file(config_path);
    for (int i = 0; i < 4; i++)
      loop_config[i] = {1'b1, 35'd0};
    $readmemh(config_path, loop_config, 0, 2);
    for (int i = 0; i < 3; i++)
      if (loop_config[i][35:32] !== 4'd0) begin
        fail($sformatf("%s: line %0d missing", config_path, i));
        finish_run();
      end
    kp = int'(loop_config[0][31:0]);
    ki = int'(loop_config[1][31:0]);
    lines = int'(loop_config[2][31:0]);
    if (kp > 15 || ki > 15 || lines < 1 || lines > LOOP_LINES) begin
      fail($sformatf("%s: shifts %0d %0d or %0d cycles out of range", config_path, kp, ki, lines));
      finish_run();
    end
    for (int i = 0; i < lines; i++)
      loop_lines[i] = {1'b1, 179'd0};
    $readmemh(path, loop_lines, 0, lines - 1);
    for (int i = 0; i < lines; i++)
      if (loop_lines[i][179:173] !== 7'd0) begin
        fail($sformatf("%s: line %0d missing or malformed", path, i));
        finish_run();
      end
    note($sformatf("loop case %s: KP_SHIFT %0d, KI_SHIFT %0d, %0d cycles", name, kp, ki, lines));
  endtask

  // ==========================================================================
  // Symbol stimulus
  // ==========================================================================

  localparam int SYM_NONE    = 0;
  localparam int SYM_RANDOM  = 1;
  localparam int SYM_EVERY17 = 2;
  localparam int SYM_ALL     = 3;

  int           sym_valid_mode;
  int           sym_density;
  bit           sym_near_decisions;
  int           sym_force_valid;
  int           sym_bias;
  bit           exact_request;
  int           exact_value;
  int           seed_cases;
  bit           impulse_request;
  longint       impulse_cycle;
  longint       impulse_edge;
  int           impulse_error;
  bit           playback_request;
  bit           playback_on;
  longint       playback_start;
  int           playback_lines;
  int           playback_errors;
  logic [127:0] last_valid_soft;
  logic [31:0]  last_valid_dec;
  bit           any_valid_word;

  function automatic logic [127:0] random_soft();
    return {rand32(), rand32(), rand32(), rand32()};
  endfunction

  // Soft values near the decided levels, as from an equalizer in lock
  task automatic near_symbols(output logic [127:0] soft_values, output logic [31:0] decision);
    logic [1:0] code_i;
    logic [1:0] code_q;
    int         value_i;
    int         value_q;
    for (int s = 0; s < 8; s++) begin
      code_i = 2'(rand32());
      code_q = 2'(rand32());
      value_i = (2 * int'(code_i) - 3) * 32 + rand_range(-8, 7);
      value_q = (2 * int'(code_q) - 3) * 32 + rand_range(-8, 7);
      soft_values[16*s +: 8] = value_i[7:0];
      soft_values[16*s+8 +: 8] = value_q[7:0];
      decision[4*s +: 2] = code_i;
      decision[4*s+2 +: 2] = code_q;
    end
  endtask

  // An impulse word with a large error whose first symbols carry zero soft
  // values, so that its error does not depend on the stored predecessors.
  task automatic impulse_word(output logic [127:0] soft_values, output logic [31:0] decision);
    int error;
    do begin
      soft_values = random_soft();
      decision = rand32();
      soft_values[15:0] = 16'd0;
      soft_values[79:64] = 16'd0;
      error = mm_error(soft_values, decision, 0, 0, 0, 0, 0, 0, 0, 0);
    end while (error < 2000 && error > -2000);
  endtask

  // Error of a word against the predecessors of the last valid word
  function automatic int stored_error(input logic [127:0] soft_values, input logic [31:0] decision);
    if (!any_valid_word)
      return mm_error(soft_values, decision, 0, 0, 0, 0, 0, 0, 0, 0);
    return mm_error(soft_values, decision,
                    soft_i(last_valid_soft, 3), soft_q(last_valid_soft, 3),
                    level_i(last_valid_dec, 3), level_q(last_valid_dec, 3),
                    soft_i(last_valid_soft, 7), soft_q(last_valid_soft, 7),
                    level_i(last_valid_dec, 7), level_q(last_valid_dec, 7));
  endfunction

  // A word whose error against the stored predecessors has the sign of
  // direction and a magnitude of 200 to 1,500
  task automatic biased_word(input int direction, output logic [127:0] soft_values,
                             output logic [31:0] decision);
    int error;
    do begin
      soft_values = random_soft();
      decision = rand32();
      error = direction * stored_error(soft_values, decision);
    end while (error < 200 || error > 1500);
  endtask

  // Exact integrator steps. With zero stored predecessors, a word whose only
  // nonzero soft value is yI of X1 = v, with X0 at level +1 and X2 at -1,
  // has the error 2v, so KI_SHIFT 9 adds exactly v to INTEG.
  task automatic exact_word(input int value, output logic [127:0] soft_values, output logic [31:0] decision);
    soft_values = 128'd0;
    decision = rand32();
    soft_values[23:16] = value[7:0];
    decision[1:0] = 2'd2;
    decision[9:8] = 2'd1;
  endtask

  // ==========================================================================
  // Closed loop
  // ==========================================================================

  // The timing error of a symbol word is the sampling phase set by
  // pll_phase, in UI, less the phase of the symbols, which moves by
  // 4 x ppm x 1e-6 UI a word. Words come at 0.94118 a core cycle.

  task automatic load_captures();
    string lanes_path;
    string expect_path;
    if (captures_loaded)
      return;
    lanes_path = "tests/cases/closed_loop_lanes.hex";
    expect_path = "tests/cases/closed_loop_expect.hex";
    require_file(lanes_path);
    require_file(expect_path);
    for (int i = 0; i < CAPTURE_STEPS * 256; i++)
      capture_words[i] = {1'b1, 99'd0};
    $readmemh(lanes_path, capture_words);
    for (int i = 0; i < CAPTURE_STEPS * 256; i++)
      if (capture_words[i][99:96] !== 4'd0) begin
        fail($sformatf("%s: line %0d missing or wider than 96 bits", lanes_path, i));
        finish_run();
      end
    for (int i = 0; i < CAPTURE_STEPS; i++)
      capture_expect[i] = {1'b1, 47'd0};
    $readmemh(expect_path, capture_expect);
    for (int i = 0; i < CAPTURE_STEPS; i++)
      if (capture_expect[i][47:44] !== 4'd0) begin
        fail($sformatf("%s: line %0d missing or wider than 44 bits", expect_path, i));
        finish_run();
      end
    captures_loaded = 1'b1;
  endtask

  function automatic real wrap_ui(input real value);
    return value - $floor(value + 0.5);
  endfunction

  function automatic real cl_error();
    return real'(cl_unwrapped) / 4096.0 - cl_symbol_phase;
  endfunction

  // The capture of the period from word 64 x period is chosen when the
  // first lane reaches it, from the timing error at its centre, 34 cycles
  // on, extrapolated from the last 64 cycles. A late sample sees the stream
  // early, so the capture delay is -e.
  function automatic int capture_for(input longint period);
    real error;
    int  step;
    if (period > capture_period) begin
      capture_period = period;
      error = cl_error();
      error = error + (error - cl_recent[int'((core_cycle + 1) % 64)]) * 34.0 / 63.0;
      step = $rtoi($floor(-error * CAPTURE_STEPS + 0.5));
      capture_select[int'(period & 3)] = ((step % CAPTURE_STEPS) + CAPTURE_STEPS) % CAPTURE_STEPS;
    end
    return capture_select[int'(period & 3)];
  endfunction

  function automatic real gaussian();
    real first;
    real second;
    first = (real'(rand32()) + 0.5) / 4294967296.0;
    second = rand_real();
    return $sqrt(-2.0 * $ln(first)) * $cos(6.283185307179586 * second);
  endfunction

  function automatic logic [1:0] slice(input int value);
    if (value < -64)
      return 2'd0;
    if (value < 0)
      return 2'd1;
    if (value < 64)
      return 2'd2;
    return 2'd3;
  endfunction

  // Level x 32, the first-order ISI of the timing error and noise of 6 LSB.
  // Each rail (XI, XQ, YI, YQ) keeps its last two levels, and a word sends
  // the older one and the first three new ones.
  task automatic cl_word(input real error, output logic [127:0] soft_values, output logic [31:0] decision);
    real    slope;
    real    value;
    int     window [0:5];
    int     part;
    int     symbol;
    slope = 32.0 * $sin(6.283185307179586 * wrap_ui(error)) / 6.283185307179586;
    for (int rail = 0; rail < 4; rail++) begin
      window[0] = cl_level[2*rail];
      window[1] = cl_level[2*rail + 1];
      for (int n = 2; n < 6; n++)
        window[n] = 2 * int'(rand32() % 4) - 3;
      for (int n = 0; n < 4; n++) begin
        symbol = 4 * (rail / 2) + n;
        value = 32.0 * window[n + 1] + slope * (window[n + 2] - window[n]) + 6.0 * gaussian();
        part = int'(clamp(longint'($rtoi($floor(value + 0.5))), -128, 127));
        soft_values[16*symbol + 8*(rail % 2) +: 8] = part[7:0];
        decision[4*symbol + 2*(rail % 2) +: 2] = slice(part);
      end
      cl_level[2*rail] = window[4];
      cl_level[2*rail + 1] = window[5];
    end
  endtask

  // Lock is the first word of the earliest LOCK_HOLD cycles with |e| within
  // LOCK_BOUND. From lock on, a change of the nearest whole UI of e is a slip.
  task automatic cl_observe(input real error);
    real    offset;
    longint nearest;
    if (!cl_seeded)
      return;
    cl_words = cl_words + 1;
    offset = wrap_ui(error);
    if (cl_words == 1)
      cl_seed_error = offset;
    offset = (offset < 0.0) ? -offset : offset;
    if (core_cycle >= cl_tail_from && offset > cl_tail_worst)
      cl_tail_worst = offset;
    nearest = longint'($rtoi($floor(error + 0.5)));
    if (!cl_locked) begin
      if (offset > LOCK_BOUND) begin
        cl_stretch = -1;
      end else if (cl_stretch < 0) begin
        cl_stretch = core_cycle;
        cl_worst = offset;
      end else begin
        if (offset > cl_worst)
          cl_worst = offset;
        if (core_cycle - cl_stretch >= LOCK_HOLD) begin
          cl_locked = 1'b1;
          cl_lock_cycle = cl_stretch;
          cl_whole = nearest;
          cl_worst = offset;
        end
      end
      return;
    end
    if (offset > cl_worst)
      cl_worst = offset;
    if (offset > LOCK_BOUND) begin
      cl_excursions = cl_excursions + 1;
      if (cl_excursions == 1)
        fail($sformatf("timing error %0.4f UI %0d cycles after lock, beyond the lock bound of 1/16 UI",
                       error - real'(cl_whole), core_cycle - cl_lock_cycle));
    end
    if (nearest != cl_whole) begin
      cl_slips = cl_slips + 1;
      if (cl_slips <= 3)
        fail($sformatf("cycle slip %0d cycles after lock: timing error %0.4f UI, whole UI %0d to %0d",
                       core_cycle - cl_lock_cycle, error, cl_whole, nearest));
      cl_whole = nearest;
    end
  endtask

  // Until the seed the phase word ramps at the held INTEG, so ACC is
  // cl_ramp_acc + x with x in [cl_ramp_low, cl_ramp_high]. The first phase
  // word off that ramp marks the seed.
  task automatic cl_arm(input longint frequency);
    cl_waiting = 1'b1;
    cl_ramp_frequency = frequency;
    cl_ramp_acc = cl_unwrapped * 4096 + frequency;
    cl_ramp_low = 0;
    cl_ramp_high = 4095;
    cl_seeded = 1'b0;
    cl_seed_cycle = -1;
    cl_seed_error = 0.0;
    cl_locked = 1'b0;
    cl_stretch = -1;
    cl_lock_cycle = -1;
    cl_slips = 0;
    cl_excursions = 0;
    cl_worst = 0.0;
    cl_tail_from = 64'h7FFF_FFFF_FFFF_FFFF;
    cl_tail_worst = 0.0;
    cl_words = 0;
  endtask

  task automatic cl_start(input real ppm);
    cl_symbol_phase = rand_real();
    cl_drift = 4.0 * ppm * 1.0e-6;
    cl_unwrapped = longint'(pll_phase);
    cl_last = pll_phase;
    cl_rate = 0;
    for (int i = 0; i < 8; i++)
      cl_level[i] = 2 * int'(rand32() % 4) - 3;
    capture_period = -1;
    for (int i = 0; i < 64; i++)
      cl_recent[i] = cl_error();
    cl_arm(0);
    cl_on = 1'b1;
  endtask

  // ==========================================================================
  // Timing loop model
  // ==========================================================================

  // Copy 0 follows the symbols as driven. Copy 1 sees the impulse word as a
  // bubble and gives the phase word the loop would have had without it.
  // The accumulator is known up to its fraction: ACC = model_acc + x with x
  // in [model_low, model_high], narrowed by every observed phase word.

  bit           model_on;
  int           model_request;
  longint       model_resync_integ;
  int           model_kp;
  int           model_ki;
  bit           model_active;
  longint       model_acc     [0:1];
  longint       model_integ   [0:1];
  longint       model_pending [0:1];
  int           model_prev    [0:15];
  bit           model_queue_valid [0:15];
  int           model_queue_error [0:15];
  longint       model_low;
  longint       model_high;
  longint       model_unwrapped;
  logic [11:0]  model_last;
  longint       model_checked;
  bit           latency_on;
  bit           latency_request;
  bit           latency_found;
  longint       latency_cycle;

  localparam int MODEL_EXACT  = 1;
  localparam int MODEL_RESYNC = 2;

  task automatic model_start(input int kind);
    if (kind == MODEL_EXACT) begin
      for (int i = 0; i < 16; i++)
        model_prev[i] = 0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        model_prev[4*s + 0] = soft_i(last_valid_soft, 4*s + 3);
        model_prev[4*s + 1] = soft_q(last_valid_soft, 4*s + 3);
        model_prev[4*s + 2] = level_i(last_valid_dec, 4*s + 3);
        model_prev[4*s + 3] = level_q(last_valid_dec, 4*s + 3);
      end
      if (!any_valid_word)
        for (int i = 0; i < 8; i++)
          model_prev[i] = 0;
      for (int i = 0; i < 8; i++)
        model_prev[8 + i] = model_prev[i];
    end
    for (int c = 0; c < 2; c++) begin
      model_acc[c] = (kind == MODEL_EXACT) ? 0 : longint'(pll_phase) * 4096;
      model_integ[c] = (kind == MODEL_EXACT) ? 0 : model_resync_integ;
      model_pending[c] = 0;
    end
    for (int i = 0; i < 16; i++) begin
      model_queue_valid[i] = 1'b0;
      model_queue_error[i] = 0;
    end
    model_unwrapped = (kind == MODEL_EXACT) ? 0 : longint'(pll_phase);
    model_last = pll_phase;
    model_low = 0;
    model_high = (kind == MODEL_EXACT) ? 0 : 4095;
    if (kind == MODEL_EXACT && pll_phase !== 12'd0)
      fail($sformatf("loop model start: pll_phase is 0x%03h, expected 0 after power-up", pll_phase));
    model_checked = 0;
    model_on = 1'b1;
  endtask

  task automatic model_edge(input int copy, input int slot);
    longint error;
    longint proportional;
    longint integral;
    longint frequency;
    longint slew;
    bit     valid;
    bit     active;
    valid = model_queue_valid[8*copy + slot];
    error = longint'(model_queue_error[8*copy + slot]);
    proportional = (error * 256) >>> model_kp;
    integral = (error * 256) >>> model_ki;
    active = model_active && model_pending[copy] == 0;
    if (valid && active)
      model_integ[copy] = clamp(model_integ[copy] + integral, -LIMIT, LIMIT);
    frequency = clamp(model_integ[copy] + ((valid && active) ? proportional : 0), -LIMIT, LIMIT);
    slew = clamp(model_pending[copy], -LIMIT - frequency, LIMIT - frequency);
    model_acc[copy] = model_acc[copy] + frequency + slew;
    model_pending[copy] = model_pending[copy] - slew;
  endtask

  // Phase word of this cycle against the model, then the edge that ends it
  task automatic model_check();
    longint low;
    longint high;
    longint predicted;
    longint predicted_clean;
    int     slot;
    if (!model_on)
      return;
    model_unwrapped = model_unwrapped + longint'(phase_step(pll_phase, model_last));
    model_last = pll_phase;
    predicted = ((model_acc[0] + model_low) >>> 12) & 4095;
    low = model_unwrapped * 4096 - model_acc[0];
    high = low + 4095;
    if (low > model_low)
      model_low = low;
    if (high < model_high)
      model_high = high;
    if (model_low > model_high) begin
      fail($sformatf("pll_phase 0x%03h differs from the loop model (expected 0x%03h, KP_SHIFT %0d, KI_SHIFT %0d, %0d cycles matched)",
                     pll_phase, predicted[11:0], model_kp, model_ki, model_checked));
      model_on = 1'b0;
      return;
    end
    model_checked = model_checked + 1;
    if (latency_request) begin
      latency_request = 1'b0;
      latency_found = 1'b0;
      latency_on = 1'b1;
      model_copy();
    end
    if (latency_on && !latency_found) begin
      predicted_clean = ((model_acc[1] + model_low) >>> 12) & 4095;
      if (predicted_clean[11:0] != pll_phase) begin
        latency_found = 1'b1;
        latency_cycle = core_cycle;
      end
    end
    slot = int'((core_cycle - 5) & 7);
    model_edge(0, slot);
    model_edge(1, slot);
  endtask

  // Copy 1 restarts from copy 0 ahead of an impulse
  task automatic model_copy();
    model_acc[1] = model_acc[0];
    model_integ[1] = model_integ[0];
    model_pending[1] = model_pending[0];
    for (int i = 0; i < 8; i++) begin
      model_prev[8 + i] = model_prev[i];
      model_queue_valid[8 + i] = model_queue_valid[i];
      model_queue_error[8 + i] = model_queue_error[i];
    end
  endtask

  task automatic model_push(input bit valid, input bit impulse, input logic [127:0] soft_values,
                            input logic [31:0] decision);
    int  slot;
    int  base;
    bit  taken;
    for (int c = 0; c < 2; c++) begin
      slot = int'(core_cycle & 7);
      base = 8 * c;
      taken = valid && !(c == 1 && impulse);
      model_queue_valid[base + slot] = taken;
      model_queue_error[base + slot] = 0;
      if (taken) begin
        model_queue_error[base + slot] =
          mm_error(soft_values, decision,
                   model_prev[base + 0], model_prev[base + 1], model_prev[base + 2], model_prev[base + 3],
                   model_prev[base + 4], model_prev[base + 5], model_prev[base + 6], model_prev[base + 7]);
        model_prev[base + 0] = soft_i(soft_values, 3);
        model_prev[base + 1] = soft_q(soft_values, 3);
        model_prev[base + 2] = level_i(decision, 3);
        model_prev[base + 3] = level_q(decision, 3);
        model_prev[base + 4] = soft_i(soft_values, 7);
        model_prev[base + 5] = soft_q(soft_values, 7);
        model_prev[base + 6] = level_i(decision, 7);
        model_prev[base + 7] = level_q(decision, 7);
      end
    end
  endtask

  // ==========================================================================
  // Aligned output scoreboard
  // ==========================================================================

  int           sb_mode;
  bit           sb_locked;
  bit           sb_allow_resync;
  bit           sb_tolerant;
  longint       sb_index;
  int           sb_table;
  longint       sb_words;
  int           sb_locks;
  int           sb_torn;
  longint       sb_lock_cycle;
  real          sb_lock_ns;
  longint       sb_strobe_cycle;
  longint       sb_last_word_cycle;
  bit           hold_armed;
  logic [383:0] hold_data;
  logic         hold_strobe;
  bit           read_latency_on;
  real          read_latency_worst;

  function automatic logic [383:0] random_aligned(input logic [15:0] index);
    logic [383:0] word;
    for (int n = 0; n < 4; n++)
      word[96*n +: 96] = random_lane_word(index, n, lane_key, sb_mode == LANE_SMALL);
    return word;
  endfunction

  function automatic logic [3:0] lane_mismatch(input logic [383:0] expected);
    logic [3:0] lanes;
    for (int n = 0; n < 4; n++)
      lanes[n] = out_data[96*n +: 96] !== expected[96*n +: 96];
    return lanes;
  endfunction

  task automatic scoreboard_reset(input int mode);
    sb_mode = mode;
    sb_locked = 1'b0;
    sb_allow_resync = 1'b0;
    sb_tolerant = 1'b0;
    sb_table = tone_now;
  endtask

  // The word continues the locked stream
  function automatic bit sb_continues();
    logic [15:0]  next_index;
    logic [383:0] expected;
    int           position;
    if (sb_mode == LANE_TONE) begin
      position = int'((sb_index + 1) % 64);
      if (out_strobe === (position == 0) && out_data === tone_aligned(sb_table, position)) begin
        sb_index = longint'(position);
        return 1'b1;
      end
      if (position == 0 && out_strobe === 1'b1 && out_data === tone_aligned(tone_next, 0)) begin
        sb_index = 0;
        sb_table = tone_next;
        return 1'b1;
      end
      return 1'b0;
    end
    next_index = sb_index[15:0] + 16'd1;
    expected = random_aligned(next_index);
    if (out_data === expected && out_strobe === (next_index[5:0] == 6'd0)) begin
      sb_index = longint'(next_index);
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // The common read of word j comes at most 650 ps + 3 core cycles after the
  // latest lane writes it, one lane cycle after it is presented, and the
  // output register shows it one core cycle later.
  task automatic check_read_latency();
    logic [15:0] behind;
    longint      index;
    real         late_write;
    real         write_time;
    real         span;
    behind = lane_index[0][15:0] - sb_index[15:0];
    index = lane_index[0] - longint'(behind);
    late_write = 0.0;
    for (int n = 0; n < 4; n++) begin
      write_time = lane_base + lane_delay[n] + (index + 1) * lane_period;
      if (n == 0 || write_time > late_write)
        late_write = write_time;
    end
    span = core_rise - late_write;
    if (span > read_latency_worst)
      read_latency_worst = span;
    if (span > 0.650 + 4.0 * core_period)
      fail($sformatf("word %0d leaves %0.3f ns after the latest lane wrote it, more than 650 ps and four core cycles",
                     index, span));
  endtask

  // The word is the first common strobe word of a new alignment
  function automatic bit sb_starts();
    logic [15:0] index;
    if (out_strobe !== 1'b1)
      return 1'b0;
    if (sb_mode == LANE_TONE) begin
      if (out_data === tone_aligned(tone_now, 0)) begin
        sb_table = tone_now;
        sb_index = 0;
        return 1'b1;
      end
      if (out_data === tone_aligned(tone_next, 0)) begin
        sb_table = tone_next;
        sb_index = 0;
        return 1'b1;
      end
      return 1'b0;
    end
    index = lane0_index(out_data[95:0]);
    if (index[5:0] != 6'd0 || out_data !== random_aligned(index))
      return 1'b0;
    sb_index = longint'(index);
    return 1'b1;
  endfunction

  task automatic scoreboard_step();
    logic [15:0]  index;
    logic [383:0] expected;
    if (rst_core_n !== 1'b1)
      hold_armed = 1'b0;
    if (out_valid !== 1'b1) begin
      if (hold_armed && (out_data !== hold_data || out_strobe !== hold_strobe)) begin
        fail($sformatf("out_data or out_strobe changed while out_valid is low (lanes changed %b, strobe %b to %b, %0d cycles after the last word)",
                       lane_mismatch(hold_data), hold_strobe, out_strobe, core_cycle - sb_last_word_cycle));
        hold_armed = 1'b0;
      end
      return;
    end
    hold_armed = rst_core_n === 1'b1;
    hold_data = out_data;
    hold_strobe = out_strobe;
    if (sb_mode == LANE_IDLE)
      return;
    sb_words = sb_words + 1;
    sb_last_word_cycle = core_cycle;
    if (sb_locked) begin
      if (sb_continues()) begin
        if (out_strobe === 1'b1)
          sb_strobe_cycle = core_cycle;
        if (read_latency_on)
          check_read_latency();
        return;
      end
      if (!sb_allow_resync && !sb_tolerant) begin
        if (sb_mode == LANE_TONE) begin
          fail($sformatf("aligned word differs: expected position %0d of tone case %s, strobe %0b, lanes wrong %b",
                         (sb_index + 1) % 64, tone_name(sb_table), out_strobe,
                         lane_mismatch(tone_aligned(sb_table, int'((sb_index + 1) % 64)))));
        end else begin
          index = sb_index[15:0] + 16'd1;
          expected = random_aligned(index);
          fail($sformatf("aligned word differs: expected index %0d, lane 0 carries index %0d, strobe %0b, lanes wrong %b",
                         index, lane0_index(out_data[95:0]), out_strobe, lane_mismatch(expected)));
        end
        sb_locked = 1'b0;
        return;
      end
      sb_locked = 1'b0;
    end
    if (sb_starts()) begin
      sb_locked = 1'b1;
      sb_locks = sb_locks + 1;
      sb_lock_cycle = core_cycle;
      sb_lock_ns = $realtime;
      sb_strobe_cycle = core_cycle;
      if (read_latency_on)
        check_read_latency();
      return;
    end
    if (sb_tolerant)
      sb_torn = sb_torn + 1;
    else
      fail($sformatf("first word after alignment is not a consistent common strobe word (strobe %0b, lane 0 index %0d)",
                     out_strobe, lane0_index(out_data[95:0])));
  endtask

  // ==========================================================================
  // Per-cycle checks and stimulus
  // ==========================================================================

  bit           x_checks_on;
  bit           pll_monitor_on;
  logic [11:0]  pll_last;
  bit           pll_hold_on;
  logic [11:0]  pll_hold_value;
  bit           pll_zero_on;
  bit           out_low_on;

  // Free ramp record
  bit           ramp_request;
  bit           ramp_on;
  longint       ramp_frequency;
  longint       ramp_acc;
  longint       ramp_cycles;
  longint       ramp_travel;
  logic [11:0]  ramp_last;
  int           ramp_misses;
  int           ramp_words;

  // Seed drain record, against the free ramp at INTEG
  bit           drain_request;
  bit           drain_on;
  longint       drain_acc;
  longint       drain_frequency;
  logic [11:0]  drain_last_offset;
  longint       drain_travel;
  longint       drain_first;
  longint       drain_last;
  int           drain_turns;
  int           drain_last_step;

  // Seed slew record
  bit           seed_watch_on;
  int           seed_moves;
  int           seed_displacement;
  int           seed_odd_steps;
  int           seed_reversals;
  int           seed_last_step;
  longint       seed_last_move;

  // Travel of pll_phase over a span of cycles. ACC moves at most L a
  // cycle, so the phase word moves at most ceil(span x L / 4096) codes plus
  // one for the fraction. The long span shows a limit a few units too large.
  function automatic longint span_bound(input int span);
    return (longint'(span) * LIMIT + 4095) / 4096 + 1;
  endfunction

  task automatic span_check(input int step);
    longint travel;
    if (pll_samples == 0)
      pll_unwrapped = 0;
    else
      pll_unwrapped = pll_unwrapped + longint'(step);
    if (pll_samples >= SPAN_SHORT) begin
      travel = pll_unwrapped - pll_history[int'((pll_samples - SPAN_SHORT) % SPAN_LONG)];
      travel = (travel < 0) ? -travel : travel;
      if (travel > pll_worst_short)
        pll_worst_short = travel;
      if (travel > span_bound(SPAN_SHORT))
        fail($sformatf("pll_phase moved %0d codes in %0d cycles, more than %0d", travel, SPAN_SHORT,
                       span_bound(SPAN_SHORT)));
    end
    if (pll_samples >= SPAN_LONG) begin
      travel = pll_unwrapped - pll_history[int'((pll_samples - SPAN_LONG) % SPAN_LONG)];
      travel = (travel < 0) ? -travel : travel;
      if (travel > pll_worst_long)
        pll_worst_long = travel;
      if (travel > span_bound(SPAN_LONG))
        fail($sformatf("pll_phase moved %0d codes in %0d cycles, more than %0d", travel, SPAN_LONG,
                       span_bound(SPAN_LONG)));
    end
    pll_history[int'(pll_samples % SPAN_LONG)] = pll_unwrapped;
    pll_samples = pll_samples + 1;
  endtask

  task automatic core_step();
    logic [127:0] soft_values;
    logic [31:0]  decision;
    bit           valid;
    bit           impulse;
    int           step;
    logic [179:0] line;
    logic [11:0]  offset;
    real          error;

    // Outputs of this cycle
    if (x_checks_on) begin
      if ($isunknown(out_valid) || $isunknown(out_strobe) || $isunknown(pll_phase))
        fail($sformatf("unknown control output: out_valid %b, out_strobe %b, pll_phase %h",
                       out_valid, out_strobe, pll_phase));
      if (out_valid === 1'b1 && $isunknown(out_data))
        fail("unknown bits in out_data with out_valid high");
    end
    if (!pll_monitor_on)
      pll_samples = 0;
    if (pll_monitor_on) begin
      step = phase_step(pll_phase, pll_last);
      if (step > STEP_CODES || step < -STEP_CODES)
        fail($sformatf("pll_phase stepped by %0d codes (0x%03h to 0x%03h)", step, pll_last, pll_phase));
      if (step > pll_worst_step || -step > pll_worst_step)
        pll_worst_step = (step < 0) ? -step : step;
      span_check(step);
      if (seed_watch_on && step != 0) begin
        if (seed_moves > 0 && ((step > 0) != (seed_last_step > 0)))
          seed_reversals = seed_reversals + 1;
        if (seed_moves > 0 && (seed_last_step > STEP_CODES || seed_last_step < -STEP_CODES ||
                               (seed_last_step < 3 && seed_last_step > -3)))
          seed_odd_steps = seed_odd_steps + 1;
        seed_moves = seed_moves + 1;
        seed_displacement = seed_displacement + step;
        seed_last_step = step;
        seed_last_move = core_cycle;
      end
    end
    pll_last = pll_phase;
    if (cl_on) begin
      cl_unwrapped = cl_unwrapped + longint'(phase_step(pll_phase, cl_last));
      cl_last = pll_phase;
      cl_recent[int'(core_cycle % 64)] = cl_error();
      if (cl_waiting) begin
        if (cl_unwrapped * 4096 - cl_ramp_acc > cl_ramp_low)
          cl_ramp_low = cl_unwrapped * 4096 - cl_ramp_acc;
        if (cl_unwrapped * 4096 - cl_ramp_acc + 4095 < cl_ramp_high)
          cl_ramp_high = cl_unwrapped * 4096 - cl_ramp_acc + 4095;
        if (cl_ramp_low > cl_ramp_high) begin
          cl_waiting = 1'b0;
          cl_seeded = 1'b1;
          cl_seed_cycle = core_cycle;
        end
        cl_ramp_acc = cl_ramp_acc + cl_ramp_frequency;
      end
    end
    if (pll_hold_on && pll_phase !== pll_hold_value) begin
      fail($sformatf("pll_phase moved to 0x%03h while it must hold 0x%03h", pll_phase, pll_hold_value));
      pll_hold_on = 1'b0;
    end
    if (pll_zero_on && pll_phase !== 12'd0)
      fail($sformatf("pll_phase is 0x%03h while the loop is idle from power-up", pll_phase));
    if (out_low_on && out_valid !== 1'b0)
      fail("out_valid high while the aligner must be down");
    scoreboard_step();

    // Loop model and vectors
    if (model_request != 0) begin
      model_start(model_request);
      model_request = 0;
    end
    if (playback_request) begin
      playback_request = 1'b0;
      playback_on = 1'b1;
      playback_start = core_cycle;
    end
    if (playback_on) begin
      line = loop_lines[int'(core_cycle - playback_start)];
      if (pll_phase !== line[11:0]) begin
        playback_errors = playback_errors + 1;
        if (playback_errors <= 3)
          fail($sformatf("loop vector line %0d: pll_phase 0x%03h, expected 0x%03h",
                         core_cycle - playback_start, pll_phase, line[11:0]));
      end
    end

    // Free ramp from the exact model accumulator at the frequency read back
    if (ramp_request) begin
      ramp_request = 1'b0;
      if (!model_on || model_low != model_high) begin
        fail("ramp check started while the loop model does not know the accumulator exactly");
      end else begin
        ramp_on = 1'b1;
        ramp_acc = model_acc[0] + model_low;
        ramp_cycles = 0;
        ramp_travel = 0;
        ramp_misses = 0;
        ramp_words = 0;
      end
    end
    // Seed drain: pll_phase against the free ramp from the exact model
    if (drain_request) begin
      drain_request = 1'b0;
      if (!model_on || model_low != model_high) begin
        fail("drain record started while the loop model does not know the accumulator exactly");
      end else begin
        drain_on = 1'b1;
        drain_acc = model_acc[0] + model_low;
        drain_frequency = model_integ[0];
        drain_last_offset = 12'd0;
        drain_travel = 0;
        drain_first = -1;
        drain_last = -1;
        drain_turns = 0;
        drain_last_step = 0;
        model_on = 1'b0;
      end
    end
    if (drain_on) begin
      offset = pll_phase - 12'((drain_acc >>> 12) & 4095);
      step = phase_step(offset, drain_last_offset);
      drain_last_offset = offset;
      if (step != 0) begin
        if (drain_last_step != 0 && ((step > 0) != (drain_last_step > 0)))
          drain_turns = drain_turns + 1;
        if (drain_first < 0)
          drain_first = core_cycle;
        drain_last = core_cycle;
        drain_last_step = step;
        drain_travel = drain_travel + longint'(step);
      end
      drain_acc = drain_acc + drain_frequency;
    end

    if (ramp_on) begin
      if (ramp_cycles > 0)
        ramp_travel = ramp_travel + longint'(phase_step(pll_phase, ramp_last));
      ramp_last = pll_phase;
      if (pll_phase !== 12'((ramp_acc >>> 12) & 4095)) begin
        ramp_misses = ramp_misses + 1;
        if (ramp_misses <= 3)
          fail($sformatf("pll_phase 0x%03h off the free ramp at FREQUENCY %0d, expected 0x%03h, %0d cycles into the ramp",
                         pll_phase, ramp_frequency, 12'((ramp_acc >>> 12) & 4095), ramp_cycles));
      end
      ramp_acc = ramp_acc + ramp_frequency;
      ramp_cycles = ramp_cycles + 1;
    end
    model_check();

    // Symbols for the next edge
    impulse = 1'b0;
    if (playback_on) begin
      valid = line[172];
      decision = line[171:140];
      soft_values = line[139:12];
      if (core_cycle - playback_start + 1 == longint'(playback_lines))
        playback_on = 1'b0;
    end else if (cl_on) begin
      cl_rate = cl_rate + WORD_RATE;
      valid = cl_rate >= RATE_SCALE;
      if (valid) begin
        cl_rate = cl_rate - RATE_SCALE;
        error = cl_error();
        cl_word(error, soft_values, decision);
        cl_observe(error);
        cl_symbol_phase = cl_symbol_phase + cl_drift;
      end else begin
        soft_values = random_soft();
        decision = rand32();
      end
    end else begin
      if (sym_near_decisions)
        near_symbols(soft_values, decision);
      else begin
        soft_values = random_soft();
        decision = rand32();
      end
      case (sym_valid_mode)
        SYM_RANDOM:  valid = (rand32() % 256) < sym_density;
        SYM_EVERY17: valid = (core_cycle % 17) != 16;
        SYM_ALL:     valid = 1'b1;
        default:     valid = 1'b0;
      endcase
      if (sym_force_valid > 0) begin
        valid = 1'b1;
        sym_force_valid = sym_force_valid - 1;
      end
      if (impulse_request || impulse_edge == core_cycle + 1) begin
        impulse_request = 1'b0;
        impulse_word(soft_values, decision);
        valid = 1'b1;
        impulse = 1'b1;
        impulse_cycle = core_cycle;
        impulse_error = stored_error(soft_values, decision);
      end
      if (exact_request) begin
        exact_request = 1'b0;
        exact_word(exact_value, soft_values, decision);
        valid = 1'b1;
      end else if (valid && !impulse && sym_bias != 0) begin
        biased_word(sym_bias, soft_values, decision);
      end
    end
    sym_soft = soft_values;
    sym_dec = decision;
    sym_valid = valid;
    if (valid) begin
      last_valid_soft = soft_values;
      last_valid_dec = decision;
      any_valid_word = 1'b1;
    end
    if (ramp_on && valid)
      ramp_words = ramp_words + 1;
    if (model_on)
      model_push(valid, impulse, soft_values, decision);
  endtask

  // ==========================================================================
  // APB
  // ==========================================================================

  bit          apb_checks_on;
  bit          irq_quiet_on;
  int          apb_reset_cycles;
  int          apb_waits;
  int          apb_waits_allowed;
  int          config_writes;

  task automatic pclk_step();
    bit read_access;
    apb_reset_cycles = (rst_apb_n === 1'b0) ? apb_reset_cycles + 1 : 0;
    read_access = apb_psel && apb_penable && !apb_pwrite;
    if (apb_checks_on) begin
      if (x_checks_on && ($isunknown(apb_pready) || $isunknown(apb_pslverr) || $isunknown(apb_irq)))
        fail($sformatf("unknown APB output: pready %b, pslverr %b, irq %b", apb_pready, apb_pslverr, apb_irq));
      if (x_checks_on && read_access && $isunknown(apb_prdata))
        fail("unknown bits in apb_prdata during a read access");
      if (apb_reset_cycles >= 3 && apb_pready !== 1'b0)
        fail("apb_pready high during the APB reset");
      if (!read_access && apb_prdata !== 32'd0)
        fail($sformatf("apb_prdata 0x%08h outside a read access", apb_prdata));
    end
    if (irq_quiet_on && apb_irq !== 1'b0) begin
      fail("apb_irq high while no enabled flag may be set");
      irq_quiet_on = 1'b0;
    end
  endtask

  // Setup phase 2 ns after an edge; outputs sampled 2 ns before the edge
  // that ends the access phase.
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit slverr);
    @(posedge pclk);
    #(2.0);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? wdata : rand32();
    @(posedge pclk);
    #(2.0);
    apb_penable = 1'b1;
    apb_waits = 0;
    forever begin
      #(6.0);
      if (apb_pready === 1'b1)
        break;
      apb_waits = apb_waits + 1;
      if (apb_waits > 64) begin
        fail($sformatf("APB access to 0x%03h never completed", address));
        finish_run();
      end
      @(posedge pclk);
      #(2.0);
    end
    rdata = apb_prdata;
    slverr = apb_pslverr;
    @(posedge pclk);
    #(2.0);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    if (apb_waits > apb_waits_allowed)
      fail($sformatf("APB access to 0x%03h took %0d wait state(s)", address, apb_waits));
    if (write && reg_is_config(address) && !slverr)
      config_writes = config_writes + 1;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit          slverr;
    apb_transfer(1'b1, address, data, rdata, slverr);
    if (slverr)
      fail($sformatf("write to 0x%03h ended with pslverr", address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit slverr;
    apb_transfer(1'b0, address, 32'd0, data, slverr);
    if (slverr)
      fail($sformatf("read of 0x%03h ended with pslverr", address));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== expected)
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, address, data, expected));
  endtask

  task automatic apb_expect_under(input logic [11:0] address, input logic [31:0] mask,
                                input logic [31:0] expected, input string what);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== expected)
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, address,
                     data, expected, mask));
  endtask

  // SKEW_WARN is left out of FLAGS, since lanes up to four words apart may
  // set it at the default limit while the core runs through an APB reset
  task automatic expect_default(input int index, input string what);
    if (reg_address(index) == REG_FLAGS)
      apb_expect_under(REG_FLAGS, FLAGS_WITHOUT_WARN, reg_reset(index), what);
    else
      apb_expect(reg_address(index), reg_reset(index), what);
  endtask

  // A snapshot taken after this call reaches the status registers
  task automatic fresh_read(input logic [11:0] address, output logic [31:0] data);
    wait_pclk(10);
    apb_read(address, data);
  endtask

  task automatic poll(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                      input real timeout_ns, input string what);
    logic [31:0] data;
    real         limit;
    limit = $realtime + timeout_ns;
    forever begin
      apb_read(address, data);
      if ((data & mask) == value)
        return;
      if ($realtime > limit) begin
        fail($sformatf("timeout after %0.0f ns waiting for %s (register 0x%03h reads 0x%08h)",
                       timeout_ns, what, address, data));
        return;
      end
      wait_pclk(4);
    end
  endtask

  // The core takes a write within 6 ns; this leaves ten pclk cycles
  task automatic settle_config(input logic [11:0] address, input logic [31:0] expected);
    apb_expect(address, expected, "configuration read back");
    wait_pclk(10);
  endtask

  // Waits until WINDOW_COUNT reaches count, then until the snapshot is stable
  task automatic wait_windows(input int count, input real timeout_ns);
    logic [31:0] data;
    real         limit;
    limit = $realtime + timeout_ns;
    forever begin
      apb_read(REG_WINDOW_COUNT, data);
      if (int'(data[15:0]) >= count)
        break;
      if ($realtime > limit) begin
        fail($sformatf("timeout after %0.0f ns waiting for %0d window(s), WINDOW_COUNT reads %0d",
                       timeout_ns, count, data[15:0]));
        return;
      end
      wait_pclk(8);
    end
    wait_pclk(12);
  endtask

  function automatic real window_ns(input int frames);
    return (frames * 2600.0 + 400.0) * core_period;
  endfunction

  task automatic check_flags(input logic [31:0] mask, input logic [31:0] expected, input string what);
    logic [31:0] data;
    fresh_read(REG_FLAGS, data);
    if ((data & mask) !== expected)
      fail($sformatf("%s: FLAGS 0x%08h, expected 0x%08h under mask 0x%08h", what, data, expected, mask));
  endtask

  task automatic clear_flags();
    logic [31:0] data;
    apb_read(REG_FLAGS, data);
    apb_write(REG_FLAGS, data);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // All resets low, as at power-up; lanes stay in reset
  task automatic power_up();
    sb_mode = LANE_IDLE;
    sb_locked = 1'b0;
    pll_monitor_on = 1'b0;
    x_checks_on = 1'b0;
    model_on = 1'b0;
    latency_on = 1'b0;
    pll_hold_on = 1'b0;
    pll_zero_on = 1'b0;
    out_low_on = 1'b0;
    hold_armed = 1'b0;
    irq_quiet_on = 1'b0;
    sym_valid_mode = SYM_NONE;
    sym_force_valid = 0;
    sym_bias = 0;
    ramp_on = 1'b0;
    drain_on = 1'b0;
    cl_on = 1'b0;
    playback_on = 1'b0;
    rst_core_n = 1'b0;
    rst_apb_n = 1'b0;
    rst_lane_n = 4'b0000;
    #(60.0);
    apb_checks_on = 1'b1;
    #(rand_real() * 5.0);
    rst_apb_n = 1'b1;
    #(rand_real() * 5.0);
    rst_core_n = 1'b1;
    wait_core(12);
    wait_pclk(8);
    x_checks_on = 1'b1;
    if (pll_phase !== 12'd0)
      fail($sformatf("pll_phase 0x%03h after power-up, expected 0", pll_phase));
    pll_last = pll_phase;
    pll_monitor_on = 1'b1;
    config_writes = 0;
    any_valid_word = 1'b0;
  endtask

  int release_locks;

  task automatic release_lanes();
    int order [0:3];
    int pick;
    int swap;
    release_locks = sb_locks;
    for (int n = 0; n < 4; n++)
      order[n] = n;
    for (int n = 3; n > 0; n--) begin
      pick = rand_range(0, n);
      swap = order[n];
      order[n] = order[pick];
      order[pick] = swap;
    end
    for (int n = 0; n < 4; n++) begin
      #(rand_real() * 2.0);
      rst_lane_n[order[n]] = 1'b1;
    end
  endtask

  task automatic wait_lock(input int locks_before, input real timeout_ns, input string what);
    real limit;
    limit = $realtime + timeout_ns;
    while (sb_locks == locks_before && $realtime < limit)
      wait_core(8);
    if (sb_locks == locks_before)
      fail($sformatf("no alignment within %0.0f ns %s", timeout_ns, what));
  endtask

  task automatic wait_quiet_symbols(input int cycles);
    sym_valid_mode = SYM_NONE;
    wait_core(cycles);
  endtask

  // ==========================================================================
  // Lane skew
  // ==========================================================================

  // Setup skew in lane words
  function automatic real setup_skew();
    real earliest;
    real latest;
    earliest = lane_delay[0];
    latest = lane_delay[0];
    for (int n = 1; n < 4; n++) begin
      if (lane_delay[n] < earliest)
        earliest = lane_delay[n];
      if (lane_delay[n] > latest)
        latest = lane_delay[n];
    end
    return (latest - earliest) / lane_period;
  endfunction

  // Lane with the smallest delay
  function automatic int leading_lane();
    int lead;
    lead = 0;
    for (int n = 1; n < 4; n++)
      if (lane_delay[n] < lane_delay[lead])
        lead = n;
    return lead;
  endfunction

  // Band of the spread at a skew of the given words. Crossing delays of 0
  // to 650 ps and 80 ps of core skew move it by up to 0.73 word each way.
  function automatic int band_high(input real words);
    return $rtoi($ceil(words + 0.73));
  endfunction

  function automatic int band_low(input real words);
    int low;
    low = $rtoi($floor(words - 0.73));
    return (low < 0) ? 0 : low;
  endfunction

  // LANE_SKEW fields
  function automatic int skew_field(input logic [31:0] value, input int lane);
    return int'(value[4*lane +: 4]);
  endfunction

  function automatic int skew_largest(input logic [31:0] value);
    int largest;
    largest = 0;
    for (int n = 0; n < 4; n++)
      if (skew_field(value, n) > largest)
        largest = skew_field(value, n);
    return largest;
  endfunction

  // LANE_SKEW against the band at the given skew. With measured set, a
  // common strobe read has reached the value, so the largest field and the
  // field of the lane that leads are at least the low end of the band.
  task automatic check_lane_skew(input logic [31:0] value, input real words, input int lead,
                                 input bit measured, input string what);
    if (value[31:16] !== 16'd0)
      fail($sformatf("%s: LANE_SKEW 0x%08h, bits [31:16] not zero", what, value));
    for (int n = 0; n < 4; n++)
      if (skew_field(value, n) > band_high(words))
        fail($sformatf("%s: LANE_SKEW 0x%08h, lane %0d above %0d at %0.2f words of skew", what, value, n,
                       band_high(words), words));
    if (!measured)
      return;
    if (skew_largest(value) < band_low(words))
      fail($sformatf("%s: LANE_SKEW 0x%08h, largest offset below %0d at %0.2f words of skew", what, value,
                     band_low(words), words));
    if (skew_field(value, lead) < band_low(words))
      fail($sformatf("%s: LANE_SKEW 0x%08h, lane %0d that leads below %0d at %0.2f words of skew", what, value,
                     lead, band_low(words), words));
  endtask

  // CTRL with a skew limit
  function automatic logic [31:0] ctrl_value(input logic [3:0] enables, input int limit);
    return {20'd0, 4'(limit), 4'd0, enables};
  endfunction

  // ==========================================================================
  // Tests
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Loop latency: impulses against the model without them
  // --------------------------------------------------------------------------

  task automatic measure_impulse(input bit in_stream, output int latency);
    latency_on = 1'b0;
    latency_found = 1'b0;
    if (in_stream) begin
      sym_density = 128;
      sym_valid_mode = SYM_RANDOM;
      wait_core(40);
    end else begin
      wait_quiet_symbols(20);
    end
    latency_request = 1'b1;
    wait_core(2);
    impulse_request = 1'b1;
    wait_core(20);
    latency_on = 1'b0;
    wait_quiet_symbols(12);
    if (!latency_found) begin
      fail("impulse word never changed pll_phase");
      latency = -1;
    end else begin
      latency = int'(latency_cycle - impulse_cycle);
    end
  endtask

  task automatic loop_latency(output int worst);
    int latency;
    apb_write(REG_LOOP, 32'h0000_00F0);
    apb_write(REG_CTRL, 32'h0000_000C);
    model_kp = 0;
    model_ki = 15;
    model_active = 1'b1;
    settle_config(REG_CTRL, 32'h0000_000C);
    model_request = MODEL_EXACT;
    wait_core(4);
    worst = 0;
    for (int trial = 0; trial < 3; trial++) begin
      measure_impulse(trial > 0, latency);
      note($sformatf("loop latency %0d cycles (impulse %s)", latency, trial > 0 ? "in a stream" : "after bubbles"));
      if (latency != 6)
        fail($sformatf("loop latency %0d cycles, the specification fixes 6", latency));
      if (latency > worst)
        worst = latency;
    end
    model_on = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // workload: sustained traffic, frame interval and loop latency
  // --------------------------------------------------------------------------

  task automatic test_workload();
    int          latency;
    int          tone;
    logic [31:0] data;
    logic [31:0] flags;
    longint      start_cycle;
    tone = TONE_REL45;
    load_tone(tone);
    set_watchdog(20000.0 + 4.0 * window_ns(tone_frames[tone]));
    tone_now = tone;
    tone_next = tone;
    tone_switch_index = 64'h7FFF_FFFF_FFFF_FFFF;
    power_up();
    setup_lanes(LANE_TONE, random_ppm(), 4.0 * rand_real());

    loop_latency(latency);
    $display("FIGURE loop_latency_cycles %0d", latency);

    // Traffic with acquisition and tracking
    apb_write(REG_WINDOW, 32'h0000_0200 | tone_frames[tone]);
    apb_write(REG_THRESH_HI, tone_mag[tone] / 2);
    apb_write(REG_THRESH_LO, tone_mag[tone] / 4);
    apb_write(REG_LOOP, LOOP_DEFAULT);
    apb_write(REG_CTRL, CTRL_DEFAULT);
    clear_flags();
    scoreboard_reset(LANE_TONE);
    sym_near_decisions = 1'b1;
    sym_density = 240;
    sym_valid_mode = SYM_RANDOM;
    start_cycle = core_cycle;
    $display("FIGURE traffic_start_ns %0d", longint'($realtime));
    release_lanes();
    wait_lock(release_locks, 2000.0, "after the lanes leave reset");
    wait_windows(3, 4.0 * window_ns(tone_frames[tone]));

    apb_expect(REG_TONE_MAG, tone_mag[tone], "workload tone magnitude");
    apb_expect(REG_TONE_PHASE, {20'd0, tone_phase[tone]}, "workload tone phase");
    apb_read(REG_FLAGS, flags);
    if ((flags & FLAGS_ALIGN) != 0)
      fail($sformatf("alignment flags 0x%03h during sustained traffic", flags & FLAGS_ALIGN));
    if (!flags[FLAG_TONE_ACQUIRED] || flags[FLAG_TONE_LOST])
      fail($sformatf("FLAGS 0x%03h: TONE_ACQUIRED alone expected with the tone above THRESH_HI", flags));
    poll(REG_STATUS, 32'h7, 32'h7, 500.0, "STATUS SNAPSHOT_VALID, ALIGNED and TRACKING");
    apb_read(REG_FRAME_INTERVAL, data);
    note($sformatf("FRAME_INTERVAL last %0d, largest %0d cycles", data[15:0], data[31:16]));
    if (data[15:0] == 0 || data[31:16] < data[15:0])
      fail($sformatf("FRAME_INTERVAL 0x%08h: last interval zero or above the largest", data));

    // Frame budget of the sustained workload
    if (data[31:16] > 2600)
      fail($sformatf("largest FRAME_INTERVAL %0d cycles, above the frame budget of 2,600", data[31:16]));
    $display("FIGURE traffic_end_ns %0d", longint'($realtime));
    $display("FIGURE frame_cycles %0d", data[31:16]);
    $display("FIGURE cycles %0d", core_cycle - start_cycle);
    if (sb_words < 1000)
      fail($sformatf("only %0d aligned words seen", sb_words));
  endtask

  // --------------------------------------------------------------------------
  // lanes: long stream at a fixed frequency offset
  // --------------------------------------------------------------------------

  // Back-to-back reads, one every 30 ns, see every snapshot. A read started
  // 100 ns after the first aligned word is two snapshot periods past the
  // update of LANE_SKEW, so it carries the first common strobe read.
  task automatic watch_lane_skew(input real words, input int lead, inout logic [31:0] previous,
                                 inout int reads, inout int early_reads);
    logic [31:0] value;
    real         start;
    bit          measured;
    start = $realtime;
    apb_read(REG_LANE_SKEW, value);
    measured = sb_locks > 0 && start >= sb_lock_ns + 100.0;
    reads = reads + 1;
    if (!measured)
      early_reads = early_reads + 1;
    check_lane_skew(value, words, lead, measured, $sformatf("LANE_SKEW read %0d", reads));
    for (int n = 0; n < 4; n++)
      if (skew_field(value, n) < skew_field(previous, n))
        fail($sformatf("LANE_SKEW read %0d: lane %0d fell from %0d to %0d within one alignment", reads, n,
                       skew_field(previous, n), skew_field(value, n)));
    previous = value;
  endtask

  task automatic test_lanes();
    real         ppm;
    real         skew;
    logic [31:0] data;
    logic [31:0] flags;
    logic [31:0] after;
    logic [31:0] previous;
    longint      first_words;
    longint      behind;
    longint      check_cycle;
    real         words;
    int          lead;
    int          reads;
    int          early_reads;
    if (!$value$plusargs("ppm=%f", ppm))
      ppm = random_ppm();
    if (!$value$plusargs("skew=%f", skew))
      skew = 2.0 + 2.0 * rand_real();
    if (!$value$plusargs("late=%d", forced_late_lane))
      forced_late_lane = -1;
    set_watchdog(45000.0);
    power_up();
    setup_lanes(LANE_RANDOM, ppm, skew);
    apb_write(REG_WINDOW, 32'h0000_0201);
    apb_write(REG_THRESH_HI, 32'hFFFF_FFFF);
    scoreboard_reset(LANE_RANDOM);
    read_latency_on = 1'b1;
    release_lanes();
    wait_lock(release_locks, 2000.0, "after the lanes leave reset");
    first_words = sb_words;

    // LANE_SKEW on every snapshot from alignment on
    words = setup_skew();
    lead = leading_lane();
    previous = 32'd0;
    reads = 0;
    early_reads = 0;
    while (core_cycle < 40000) begin
      check_cycle = core_cycle + 2000;
      while (core_cycle < check_cycle)
        watch_lane_skew(words, lead, previous, reads, early_reads);
      if (sb_locks != 1)
        fail($sformatf("%0d alignments in one stream", sb_locks));
    end
    note($sformatf("LANE_SKEW 0x%04h after %0d reads (%0d within 100 ns of the first aligned word), %0.2f words of skew, lane %0d leads, band %0d to %0d",
                   previous[15:0], reads, early_reads, words, lead, band_low(words), band_high(words)));
    behind = (lane_index_max() - sb_index) & 64'hFFFF;
    note($sformatf("%0d aligned words, %0d bubbles in %0d cycles since lock, last index %0d, lanes at %0d",
                   sb_words - first_words, (core_cycle - sb_lock_cycle) - (sb_words - first_words),
                   core_cycle - sb_lock_cycle, sb_index, lane_index_max()));
    note($sformatf("longest time from the latest lane write to the output: %0.3f ns", read_latency_worst));
    if (core_cycle - sb_last_word_cycle > 4)
      fail("aligned stream stopped");
    if (behind > 24)
      fail($sformatf("aligned stream %0d words behind the lanes", behind));
    check_flags(32'hFFF, 32'h0, "long stream");
    apb_read(REG_STATUS, data);
    if (data[7:0] !== 8'h03)
      fail($sformatf("STATUS 0x%08h, expected SNAPSHOT_VALID and ALIGNED only", data));

    // No flag was cleared in this stream, so SKEW_WARN stands exactly when
    // some common strobe read reached the default limit of 4. LANE_SKEW is
    // read before and after FLAGS, since a snapshot may carry a warning
    // without its update.
    fresh_read(REG_LANE_SKEW, data);
    apb_read(REG_FLAGS, flags);
    fresh_read(REG_LANE_SKEW, after);
    if (skew_largest(data) >= 4 && !flags[FLAG_SKEW_WARN])
      fail($sformatf("LANE_SKEW 0x%08h reaches SKEW_LIMIT 4, but SKEW_WARN is clear", data));
    if (flags[FLAG_SKEW_WARN] && skew_largest(after) < 4)
      fail($sformatf("SKEW_WARN set, but LANE_SKEW 0x%08h stays below SKEW_LIMIT 4", after));
  endtask

  // --------------------------------------------------------------------------
  // skew: at the limit over core phases, then beyond it
  // --------------------------------------------------------------------------

  // Lanes restart with their grid a given time after a core clock edge
  task automatic restart_lanes(input real spread_words, input real phase_ns, input int mode);
    real edge_after;
    rst_lane_n = 4'b0000;
    sb_allow_resync = 1'b1;
    wait_pclk(12);
    clear_flags();
    setup_lanes(mode, lane_ppm, spread_words);
    edge_after = core_base + $ceil(($realtime + 4.0 - core_base) / core_period) * core_period;
    lane_base = edge_after + phase_ns;
    wait_core(20);
    release_lanes();
  endtask

  task automatic test_skew();
    logic [31:0] data;
    logic [3:0]  overflow;
    int          locks;
    int          lane;
    real         deadline;
    set_watchdog(40000.0);
    power_up();
    setup_lanes(LANE_RANDOM, random_ppm(), 4.0);
    apb_write(REG_WINDOW, 32'h0000_0201);
    apb_write(REG_THRESH_HI, 32'hFFFF_FFFF);
    scoreboard_reset(LANE_RANDOM);
    read_latency_on = 1'b1;
    for (int phase = 0; phase < 8; phase++) begin
      locks = sb_locks;
      restart_lanes(4.0, phase * core_period / 8.0, LANE_RANDOM);
      wait_lock(locks, 2000.0, $sformatf("at four words of skew, core phase %0d/8", phase));
      sb_allow_resync = 1'b0;
      wait_core(700);
      if (sb_locks != locks + 1)
        fail($sformatf("stream realigned %0d times at four words of skew", sb_locks - locks));
      check_flags(32'hFFF, 32'h0, $sformatf("four words of skew, core phase %0d/8", phase));
    end
    note($sformatf("four words of skew: longest time from the latest lane write to the output %0.3f ns",
                   read_latency_worst));
    read_latency_on = 1'b0;

    // Lane clock stopped for 16 words. The other lanes write on, and with
    // at most one word of skew their writers are about 17 to 21 words past
    // their heads at the next common read, inside the 16 to 23 of two laps.
    // Each head entry has been rewritten twice, which marks overflow on
    // those lanes alone.
    locks = sb_locks;
    restart_lanes(1.0, rand_real() * core_period, LANE_RANDOM);
    wait_lock(locks, 2000.0, "at one word of skew");
    sb_allow_resync = 1'b0;
    wait_core(300);
    check_flags(32'hFFF, 32'h0, "one word of skew");
    lane = rand_range(0, 2);
    locks = sb_locks;
    sb_allow_resync = 1'b1;
    wait (lclk[lane] === 1'b0);
    wait (lclk[lane] === 1'b1);
    lane_hold_until[lane] = lane_base + lane_delay[lane] + (lane_index[lane] + 16.5) * lane_period;
    note($sformatf("lane %0d clock stops after word %0d for 16 words", lane, lane_index[lane]));
    wait_lock(locks, 2000.0, "after the lane clock stopped");
    sb_allow_resync = 1'b0;
    overflow = 4'hF & ~(4'h1 << lane);
    check_flags(32'hFF, {24'd0, 4'd0, overflow}, $sformatf("lane %0d clock stopped for 16 words", lane));
    clear_flags();
    wait_core(300);
    check_flags(32'hFFF, 32'h0, "realigned after the lane clock stopped");

    // Six words: a flag within 256 lane words of the first strobe of the
    // latest lane, which comes at most 70 words after the release
    sb_tolerant = 1'b1;
    restart_lanes(6.0, 0.0, LANE_RANDOM);
    deadline = $realtime + (70.0 + 256.0) * lane_period + 150.0;
    wait_until(deadline);
    apb_read(REG_FLAGS, data);
    note($sformatf("six words of skew: FLAGS 0x%03h", data[11:0]));
    if (data[3:0] == 0 && !data[FLAG_SKEW_ERROR])
      fail($sformatf("no OVERFLOW or SKEW_ERROR within 256 lane words at six words of skew (FLAGS 0x%03h)", data));
    clear_flags();

    // Five words: reported only
    locks = sb_locks;
    sb_torn = 0;
    restart_lanes(5.0, 0.0, LANE_RANDOM);
    wait_core(600);
    apb_read(REG_FLAGS, data);
    note($sformatf("five words of skew (unspecified): FLAGS 0x%03h, %0d torn words, %0d alignments",
                   data[11:0], sb_torn, sb_locks - locks));
    sb_tolerant = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // resets: each reset alone in mid-traffic
  // --------------------------------------------------------------------------

  task automatic resync_model(input int kp, input int ki, input bit active);
    logic [31:0] first;
    logic [31:0] second;
    wait_quiet_symbols(10);
    fresh_read(REG_FREQUENCY, first);
    fresh_read(REG_FREQUENCY, second);
    if (first !== second)
      fail($sformatf("FREQUENCY changed without symbols: 0x%08h then 0x%08h", first, second));
    model_resync_integ = longint'($signed(second));
    if (model_resync_integ > LIMIT || model_resync_integ < -LIMIT)
      fail($sformatf("FREQUENCY %0d beyond the stage limit", model_resync_integ));
    model_kp = kp;
    model_ki = ki;
    model_active = active;
    model_request = MODEL_RESYNC;
    wait_core(2);
  endtask

  task automatic lane_reset(input int lane, input int words);
    logic [31:0] data;
    int          locks;
    real         start;
    real         low_from;
    real         release_at;
    locks = sb_locks;
    sb_allow_resync = 1'b1;
    #(rand_real() * 3.0);
    rst_lane_n[lane] = 1'b0;
    start = $realtime;
    low_from = start + 8.0 * core_period;
    release_at = start + words * lane_period;
    if (low_from < release_at) begin
      wait_until(low_from);
      out_low_on = 1'b1;
    end
    if (words > 100) begin
      fresh_read(REG_STATUS, data);
      if (!data[12 + lane] || !data[4 + lane] || data[STATUS_ALIGNED])
        fail($sformatf("STATUS 0x%08h during the reset of lane %0d: LANE_IN_RESET, LANE_DOWN set and ALIGNED clear expected",
                       data, lane));
    end
    wait_until(release_at);
    out_low_on = 1'b0;
    rst_lane_n[lane] = 1'b1;
    wait_lock(locks, 2000.0, $sformatf("after a reset of lane %0d for %0d words", lane, words));
    sb_allow_resync = 1'b0;
    wait_core(200);
  endtask

  // Core reset alone in mid-traffic, with symbols from the first cycle
  // after it. The loop model restarts from FREQUENCY and checks that the
  // core took the gains kp and ki from the image again.
  task automatic core_reset_alone(input int kp, input int ki);
    logic [31:0] data;
    logic [31:0] control;
    int          locks;
    note($sformatf("core reset after %0d configuration writes", config_writes));
    model_on = 1'b0;
    locks = sb_locks;
    sb_allow_resync = 1'b1;
    #(rand_real() * 3.0);
    rst_core_n = 1'b0;
    hold_armed = 1'b0;
    wait_core(6);
    pll_hold_value = pll_phase;
    pll_hold_on = 1'b1;
    out_low_on = 1'b1;
    wait_pclk(12);
    apb_read(REG_STATUS, data);
    if (!data[STATUS_CORE_IN_RESET] || data[STATUS_SNAPSHOT_VALID])
      fail($sformatf("STATUS 0x%08h during the core reset: CORE_IN_RESET set and SNAPSHOT_VALID clear expected", data));
    wait_core(100);
    sym_force_valid = 48;
    @(posedge clk_core);
    #(0.5 * core_period);
    rst_core_n = 1'b1;
    out_low_on = 1'b0;
    wait_core(6);
    pll_hold_on = 1'b0;
    poll(REG_STATUS, 32'h1, 32'h1, 2000.0, "SNAPSHOT_VALID after the core reset");
    wait_lock(locks, 3000.0, "after the core reset");
    sb_allow_resync = 1'b0;
    apb_read(REG_WINDOW_COUNT, data);
    if (data[15:0] > 1)
      fail($sformatf("WINDOW_COUNT %0d right after the core reset", data[15:0]));

    // One frame a window from the image, against seven by default. The
    // engine pauses after the first window, more than a frame before the
    // second frame can end, so FRAME_INTERVAL has no interval yet.
    wait_windows(1, window_ns(1) + 2000.0);
    apb_read(REG_CTRL, control);
    apb_write(REG_CTRL, control & ~(32'h1 << CTRL_ACQ_ENABLE));
    fresh_read(REG_WINDOW_COUNT, data);
    if (data[15:0] != 1)
      fail($sformatf("WINDOW_COUNT %0d with the engine paused after the first window", data[15:0]));
    apb_expect(REG_FRAME_INTERVAL, 32'h0, "FRAME_INTERVAL after one frame since the core reset");
    apb_write(REG_CTRL, control);
    wait_windows(2, window_ns(1) + 500.0);
    apb_read(REG_FRAME_INTERVAL, data);
    note($sformatf("FRAME_INTERVAL last %0d, largest %0d cycles after the core reset", data[15:0], data[31:16]));
    if (data[15:0] == 0 || data[31:16] != data[15:0])
      fail($sformatf("FRAME_INTERVAL 0x%08h after two frames since the core reset: one interval expected", data));
    check_flags(FLAGS_ALIGN, 32'h0, "after the core reset");

    resync_model(kp, ki, 1'b1);
    sym_valid_mode = SYM_RANDOM;
    wait_core(800);
    if (!model_on)
      fail($sformatf("loop model stopped after the core reset (KP_SHIFT %0d, KI_SHIFT %0d expected)", kp, ki));
  endtask

  task automatic test_resets();
    logic [31:0] data;
    int          order [0:3];
    int          locks;
    int          lengths [0:2];
    set_watchdog(60000.0);
    power_up();
    setup_lanes(LANE_SMALL, random_ppm(), 4.0 * rand_real());

    // Non-default configuration
    apb_write(REG_LOOP, 32'h0000_00D6);
    apb_write(REG_THRESH_HI, 32'hFFFF_FFFF);
    apb_write(REG_WINDOW, 32'h0000_0201);
    apb_write(REG_CTRL, 32'h0000_000F);
    model_kp = 6;
    model_ki = 13;
    model_active = 1'b1;
    settle_config(REG_CTRL, 32'h0000_000F);
    scoreboard_reset(LANE_SMALL);
    release_lanes();
    wait_lock(release_locks, 2000.0, "after the lanes leave reset");
    model_request = MODEL_EXACT;
    wait_core(2);
    sym_density = 160;
    sym_near_decisions = 1'b0;
    sym_valid_mode = SYM_RANDOM;

    note("Lane resets of 8, 16 and 2,000 words");
    lengths[0] = 8;
    lengths[1] = 16;
    lengths[2] = 2000;
    for (int n = 0; n < 4; n++)
      for (int k = 0; k < 3; k++)
        lane_reset((n + k) % 4, lengths[k]);
    check_flags(FLAGS_ALIGN, 32'h0, "after the lane resets");
    if (!model_on)
      fail("loop model stopped during the lane resets");

    note("Core resets after an even and an odd number of configuration writes");
    locks = sb_locks;
    core_reset_alone(6, 13);
    wait_quiet_symbols(10);
    apb_write(REG_LOOP, 32'h0000_00C5);
    wait_pclk(2);
    model_kp = 5;
    model_ki = 12;
    sym_valid_mode = SYM_RANDOM;
    wait_core(200);
    core_reset_alone(5, 12);
    locks = locks + 2;

    note("APB resets after an even and an odd number of configuration writes");
    for (int parity = 0; parity < 2; parity++) begin
      if ((config_writes % 2) != parity)
        apb_write(REG_THRESH_LO, THRESH_LO_DEFAULT);
      note($sformatf("APB reset after %0d configuration writes", config_writes));
      check_flags(FLAGS_ALIGN, 32'h0, "before the APB reset");
      apb_read(REG_TONE_MAG, data);
      if (data >= THRESH_LO_DEFAULT)
        fail($sformatf("TONE_MAG 0x%08h of the small random stimulus not below the default THRESH_LO", data));
      wait_quiet_symbols(10);
      @(posedge pclk);
      #(3.0);
      rst_apb_n = 1'b0;
      wait_pclk(6);
      #(PCLK_PERIOD - 3.0);
      rst_apb_n = 1'b1;
      config_writes = 0;
      apb_waits_allowed = 8;
      apb_expect(REG_ID, ID_VALUE, "first access after the APB reset");
      apb_waits_allowed = 0;
      for (int r = 1; r < 8; r++)
        expect_default(r, "register default after the APB reset");
      fresh_read(REG_STATUS, data);
      if (data[STATUS_TRACKING] || !data[STATUS_ALIGNED] || !data[STATUS_SNAPSHOT_VALID])
        fail($sformatf("STATUS 0x%08h after the APB reset: defaults in the core give TRACKING 0, ALIGNED 1", data));

      // Default CTRL leaves the loop idle, so symbols must not move it
      model_kp = 4;
      model_ki = 10;
      model_active = 1'b0;
      sym_valid_mode = SYM_RANDOM;
      wait_core(300);
      wait_quiet_symbols(10);

      // Default gains, with the loop forced on
      apb_write(REG_CTRL, 32'h0000_000F);
      wait_pclk(4);
      model_kp = 4;
      model_ki = 10;
      model_active = 1'b1;
      sym_valid_mode = SYM_RANDOM;
      wait_core(500);
      if (!model_on)
        fail("loop model stopped after the APB reset");
    end
    if (sb_locks != locks)
      fail($sformatf("%0d realignments across the APB resets, the core keeps running", sb_locks - locks));

    // All resets together clear the phase word, as at power-up. The step
    // monitor is off, because the clear may jump by any amount.
    note("All resets together");
    wait_quiet_symbols(10);
    model_on = 1'b0;
    if (pll_phase === 12'd0)
      fail("pll_phase already zero before the resets together, so the clear cannot show");
    sb_allow_resync = 1'b1;
    pll_monitor_on = 1'b0;
    #(rand_real() * 3.0);
    rst_core_n = 1'b0;
    rst_apb_n = 1'b0;
    rst_lane_n = 4'b0000;
    hold_armed = 1'b0;
    wait_pclk(12);
    pll_zero_on = 1'b1;
    wait_pclk(8);
    @(posedge pclk);
    #(3.0);
    rst_apb_n = 1'b1;
    #(rand_real() * 5.0);
    rst_core_n = 1'b1;
    config_writes = 0;
    apb_waits_allowed = 8;
    apb_expect(REG_ID, ID_VALUE, "first access after the resets together");
    apb_waits_allowed = 0;
    for (int r = 1; r < 8; r++)
      expect_default(r, "register default after the resets together");
    wait_core(50);
    pll_zero_on = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // apb: register file, errors and interrupt
  // --------------------------------------------------------------------------

  task automatic irq_check(input bit previous, input bit next_value, input string what);
    #(6.0);
    if (apb_irq !== previous)
      fail($sformatf("%s: apb_irq %b in the cycle of the write, expected %b", what, apb_irq, previous));
    @(posedge pclk);
    #(8.0);
    if (apb_irq !== next_value)
      fail($sformatf("%s: apb_irq %b one cycle after the write, expected %b", what, apb_irq, next_value));
  endtask

  task automatic test_apb();
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] image [0:REG_COUNT-1];
    bit          slverr;
    int          locks;
    int          lane;
    logic [11:0] unmapped [0:5];
    set_watchdog(30000.0);
    setup_lanes(LANE_SMALL, random_ppm(), rand_real());

    // Access started during the APB reset completes after it
    pll_monitor_on = 1'b0;
    rst_core_n = 1'b0;
    rst_apb_n = 1'b0;
    rst_lane_n = 4'b0000;
    #(60.0);
    apb_checks_on = 1'b1;
    apb_waits_allowed = 64;
    fork
      apb_expect(REG_ID, ID_VALUE, "read started in the APB reset");
      begin
        wait_pclk(6);
        #(3.0);
        rst_apb_n = 1'b1;
      end
    join
    if (apb_waits < 4)
      fail($sformatf("read started in the APB reset completed after %0d wait states", apb_waits));
    apb_waits_allowed = 0;
    x_checks_on = 1'b1;

    note("Defaults with the core and the lanes in reset");
    for (int r = 0; r < REG_COUNT; r++)
      apb_expect(reg_address(r), reg_reset(r), "default");

    note("Write masks");
    for (int r = 0; r < REG_COUNT; r++)
      apb_read(reg_address(r), image[r]);
    for (int trial = 0; trial < 4; trial++)
      for (int r = 0; r < REG_COUNT; r++) begin
        if (r == 7)
          continue;
        value = (trial == 0) ? 32'hFFFF_FFFF : (trial == 1) ? 32'h0 : rand32();
        apb_write(reg_address(r), value);
        if (reg_write_mask(r) != 0)
          image[r] = value & reg_write_mask(r);
        apb_expect(reg_address(r), image[r], $sformatf("write mask, value 0x%08h", value));
      end
    apb_write(REG_FLAGS, 32'hFFFF_FFFF);
    apb_expect(REG_FLAGS, 32'h0, "FLAGS after writing ones with no event");

    note("Word addressing and unmapped offsets");
    apb_write(12'h007, 32'h0000_0005);
    apb_expect(REG_CTRL, 32'h0000_0005, "CTRL written at byte offset 0x007");
    image[1] = 32'h5;
    for (int b = 1; b < 4; b++)
      apb_expect(12'(b), ID_VALUE, "ID read at a byte offset");
    unmapped[0] = 12'h07C;
    unmapped[1] = 12'h040;
    unmapped[2] = 12'h404;
    unmapped[3] = 12'h800;
    unmapped[4] = 12'hFFC;
    unmapped[5] = 12'h23D;
    for (int u = 0; u < 6; u++) begin
      apb_transfer(1'b0, unmapped[u], 32'd0, data, slverr);
      if (!slverr || data !== 32'd0)
        fail($sformatf("read of unmapped 0x%03h: pslverr %b, data 0x%08h", unmapped[u], slverr, data));
      apb_transfer(1'b1, unmapped[u], 32'hFFFF_FFFF, data, slverr);
      if (!slverr)
        fail($sformatf("write to unmapped 0x%03h completed without pslverr", unmapped[u]));
    end
    for (int r = 0; r < REG_COUNT; r++)
      apb_expect(reg_address(r), image[r], "register after unmapped writes");

    note("Running core");
    apb_write(REG_CTRL, CTRL_DEFAULT);
    apb_write(REG_WINDOW, 32'h0000_0201);
    apb_write(REG_THRESH_HI, THRESH_HI_DEFAULT);
    apb_write(REG_THRESH_LO, THRESH_LO_DEFAULT);
    apb_write(REG_LOOP, LOOP_DEFAULT);
    apb_write(REG_IRQ_ENABLE, 32'h0);
    scoreboard_reset(LANE_SMALL);
    #(rand_real() * 5.0);
    rst_core_n = 1'b1;
    wait_core(12);
    pll_last = pll_phase;
    pll_monitor_on = 1'b1;
    release_lanes();
    wait_lock(release_locks, 2000.0, "after the lanes leave reset");
    poll(REG_STATUS, 32'hF1F7, 32'h0003, 1000.0, "STATUS with the core running and aligned");

    note("FORCE_TRACK, and two writes in a row to one register");
    apb_write(REG_CTRL, 32'h0000_000F);
    poll(REG_STATUS, 32'h4, 32'h4, 500.0, "TRACKING with FORCE_TRACK");
    apb_write(REG_CTRL, 32'h0000_0007);
    apb_write(REG_CTRL, 32'h0000_000F);
    apb_write(REG_CTRL, 32'h0000_0007);
    fresh_read(REG_STATUS, data);
    if (data[STATUS_TRACKING])
      fail("TRACKING still set after the later of two CTRL writes cleared FORCE_TRACK");

    note("ALIGN_ENABLE clear keeps the aligner down");
    locks = sb_locks;
    sb_allow_resync = 1'b1;
    apb_write(REG_CTRL, 32'h0000_0006);
    wait_core(20);
    out_low_on = 1'b1;
    fresh_read(REG_STATUS, data);
    if (data[STATUS_ALIGNED])
      fail("ALIGNED set with ALIGN_ENABLE clear");
    wait_core(300);
    out_low_on = 1'b0;
    apb_write(REG_CTRL, CTRL_DEFAULT);
    wait_lock(locks, 2000.0, "after ALIGN_ENABLE is set again");
    sb_allow_resync = 1'b0;
    wait_core(200);
    check_flags(32'hFFF, 32'h0, "after ALIGN_ENABLE toggled");

    note("MISALIGN: one lane skips a word");
    locks = sb_locks;
    sb_tolerant = 1'b1;
    lane = rand_range(0, 3);
    lane_delay[lane] = lane_delay[lane] - lane_period;
    lane_regrid[lane] = 1'b1;
    wait_core(300);
    check_flags(32'hFFF, 32'h100, $sformatf("lane %0d skipped one word", lane));
    wait_lock(locks, 2000.0, "after the misalignment");
    sb_tolerant = 1'b0;
    wait_core(200);

    note("Interrupt: one pclk cycle behind FLAGS and IRQ_ENABLE");
    #(6.0);
    if (apb_irq !== 1'b0)
      fail("apb_irq high with IRQ_ENABLE clear");
    apb_write(REG_IRQ_ENABLE, 32'h0000_0100);
    irq_check(1'b0, 1'b1, "IRQ_ENABLE set for MISALIGN");
    apb_write(REG_IRQ_ENABLE, 32'h0000_0EFF);
    irq_check(1'b1, 1'b0, "IRQ_ENABLE set for the other flags");
    apb_write(REG_IRQ_ENABLE, 32'h0000_0100);
    irq_check(1'b0, 1'b1, "IRQ_ENABLE set for MISALIGN again");
    apb_write(REG_FLAGS, 32'h0000_0EFF);
    irq_check(1'b1, 1'b1, "ones written to the clear flags");
    apb_expect_under(REG_FLAGS, FLAGS_WITHOUT_WARN, 32'h0000_0100, "FLAGS after ones written beside MISALIGN");
    apb_write(REG_FLAGS, 32'h0000_0100);
    irq_check(1'b1, 1'b0, "MISALIGN cleared");
    apb_expect_under(REG_FLAGS, FLAGS_WITHOUT_WARN, 32'h0, "FLAGS after MISALIGN cleared");

    note("Scan mode passes the core reset straight through");
    scan_mode = 1'b1;
    wait_pclk(2);
    locks = sb_locks;
    sb_allow_resync = 1'b1;
    rst_core_n = 1'b0;
    hold_armed = 1'b0;
    wait_core(6);
    pll_hold_value = pll_phase;
    pll_hold_on = 1'b1;
    out_low_on = 1'b1;
    fresh_read(REG_STATUS, data);
    if (!data[STATUS_CORE_IN_RESET])
      fail($sformatf("STATUS 0x%08h: CORE_IN_RESET clear with the core reset low in scan mode", data));
    rst_core_n = 1'b1;
    out_low_on = 1'b0;
    pll_hold_on = 1'b0;
    wait_pclk(2);
    scan_mode = 1'b0;
    wait_lock(locks, 3000.0, "after the core reset in scan mode");
    sb_allow_resync = 1'b0;
    wait_core(100);
    check_flags(FLAGS_ALIGN, 32'h0, "after the core reset in scan mode");
  endtask

  // --------------------------------------------------------------------------
  // laneskew: LANE_SKEW, SKEW_WARN and SKEW_LIMIT, and the reset of each domain
  // --------------------------------------------------------------------------

  // Lanes at 0 ppm, all on one grid but one lane a whole number of words late
  task automatic skew_lanes(input real words, output int late);
    setup_lanes(LANE_SMALL, 0.0, 0.0);
    late = rand_range(0, 3);
    lane_delay[late] = words * lane_period;
    note($sformatf("lane %0d late by %0.1f words", late, words));
  endtask

  // Writes 1 to SKEW_WARN again and again while it is set at every common
  // strobe read. apb_irq in the cycle after the write edge shows the flag
  // as that edge left it, which is 1 exactly when a set met the write.
  task automatic warn_against_clear(output int held, output int cleared, output int writes);
    held = 0;
    cleared = 0;
    writes = 0;
    while (writes < 200 && (held < 3 || cleared < 3)) begin
      wait_pclk(rand_range(0, 2));
      apb_write(REG_FLAGS, 32'h1 << FLAG_SKEW_WARN);
      writes = writes + 1;
      @(posedge pclk);
      #(3.0);
      if (apb_irq === 1'b1)
        held = held + 1;
      else
        cleared = cleared + 1;
    end
  endtask

  // A lane reset whose pin falls in core cycle c is seen two or three
  // cycles later. For the common strobe read in cycle r, which leaves on
  // the output two cycles later, the warning is dropped if c <= r - 1 and
  // reported if c >= r + 1. With no read, there is no warning. The outcome
  // is 1 for a judged drop, 2 for a judged report and 0 otherwise.
  task automatic masked_warning(input int lane, input int offset, output int outcome);
    logic [31:0] flags;
    longint      last_strobe;
    longint      fall;
    longint      read_cycle;
    int          locks;
    bit          expected;
    bit          judged;
    string       what;
    outcome = 0;
    wait_word(0, "before a lane reset next to a strobe read");
    last_strobe = sb_strobe_cycle;
    locks = sb_locks;
    fork
      apb_write(REG_CTRL, ctrl_value(4'h7, 0));
      begin
        wait_core(66 + offset);
        #(rand_real() * 0.8 * core_period);
        fall = core_cycle;
        sb_allow_resync = 1'b1;
        rst_lane_n[lane] = 1'b0;
      end
    join
    wait_core(20);
    apb_write(REG_CTRL, ctrl_value(4'h7, 9));
    wait_pclk(12);
    apb_read(REG_FLAGS, flags);
    if (sb_strobe_cycle == last_strobe) begin
      what = $sformatf("reset of lane %0d in cycle %0d, before the next strobe read", lane, fall);
      if (flags[FLAG_SKEW_WARN])
        fail($sformatf("%s: SKEW_WARN set with no strobe read", what));
    end else begin
      read_cycle = sb_strobe_cycle - 2;
      what = $sformatf("reset of lane %0d in cycle %0d, strobe read in cycle %0d", lane, fall, read_cycle);
      judged = fall <= read_cycle - 1 || fall >= read_cycle + 1;
      expected = fall >= read_cycle + 1;
      if (judged)
        outcome = expected ? 2 : 1;
      if (judged && flags[FLAG_SKEW_WARN] !== expected)
        fail($sformatf("%s: SKEW_WARN %b with SKEW_LIMIT 0, %b expected", what, flags[FLAG_SKEW_WARN], expected));
    end
    note($sformatf("%s: FLAGS 0x%08h", what, flags));
    apb_write(REG_FLAGS, flags);
    rst_lane_n[lane] = 1'b1;
    wait_lock(locks, 2000.0, $sformatf("after the %s", what));
    sb_allow_resync = 1'b0;
  endtask

  // The same rule for the LANE_SKEW update of the first strobe read after
  // the aligner leaves DOWN, which is the only read before the lane reset
  // takes the aligner down again. A dropped update leaves LANE_SKEW at 0.
  // The two CTRL writes start half a strobe period after a strobe word and
  // take at least 60 ns, so the search starts between two strobe reads and
  // the first read after it comes two strobe periods after that word.
  task automatic masked_update(input int lane, input int offset, input real words, input int lead,
                               output int outcome);
    logic [31:0] value;
    longint      read_cycle;
    longint      predicted;
    longint      leave;
    longint      fall;
    int          locks;
    string       what;
    outcome = 0;
    wait_word(32, "before the aligner leaves DOWN next to a lane reset");
    predicted = sb_strobe_cycle - 2 + 136;
    locks = sb_locks;
    sb_allow_resync = 1'b1;
    apb_write(REG_CTRL, ctrl_value(4'h6, 9));
    apb_write(REG_CTRL, ctrl_value(4'h7, 9));
    leave = core_cycle + 7;
    if (leave > predicted - 8)
      note($sformatf("aligner leaves DOWN by cycle %0d, late for the strobe read expected in cycle %0d", leave,
                     predicted));
    if (predicted + offset > core_cycle)
      wait_core(int'(predicted + offset - core_cycle));
    #(rand_real() * 0.8 * core_period);
    fall = core_cycle;
    rst_lane_n[lane] = 1'b0;
    wait_core(20);
    fresh_read(REG_LANE_SKEW, value);
    if (sb_locks == locks) begin
      what = $sformatf("reset of lane %0d in cycle %0d, before the first strobe read", lane, fall);
      if (value !== 32'h0)
        fail($sformatf("%s: LANE_SKEW 0x%08h with no strobe read since the aligner left DOWN", what, value));
    end else begin
      read_cycle = sb_lock_cycle - 2;
      what = $sformatf("reset of lane %0d in cycle %0d, first strobe read in cycle %0d", lane, fall, read_cycle);
      if (fall <= read_cycle - 1) begin
        outcome = 1;
        if (value !== 32'h0)
          fail($sformatf("%s: LANE_SKEW 0x%08h, the dropped update leaves 0", what, value));
      end else if (fall >= read_cycle + 1) begin
        outcome = 2;
        check_lane_skew(value, words, lead, 1'b1, what);
      end
    end
    note($sformatf("%s: LANE_SKEW 0x%04h", what, value[15:0]));
    locks = sb_locks;
    rst_lane_n[lane] = 1'b1;
    wait_lock(locks, 2000.0, $sformatf("after the %s", what));
    sb_allow_resync = 1'b0;
  endtask

  task automatic test_lane_skew();
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] held;
    logic [31:0] flags;
    bit          slverr;
    real         words;
    int          late;
    int          lead;
    int          largest;
    int          locks;
    int          lane;
    int          held_writes;
    int          cleared_writes;
    int          writes;
    int          drops;
    int          reports;
    int          outcome;
    set_watchdog(40000.0);
    power_up();
    words = 2.0;
    skew_lanes(words, late);
    lead = leading_lane();

    // Registers with the lanes in reset
    note("LANE_SKEW, SKEW_LIMIT and FLAGS bit 12 with the lanes in reset");
    apb_expect(REG_ID, 32'h5354_0101, "ID of revision 1.1");
    apb_expect(REG_CTRL, 32'h0000_0407, "CTRL default with SKEW_LIMIT 4");
    apb_expect(REG_LANE_SKEW, 32'h0, "LANE_SKEW after power-up");
    for (int b = 0; b < 4; b++) begin
      apb_transfer(1'b0, REG_LANE_SKEW + 12'(b), 32'd0, data, slverr);
      if (slverr || data !== 32'd0)
        fail($sformatf("read of LANE_SKEW at 0x%03h: pslverr %b, data 0x%08h; no error and 0 expected",
                       REG_LANE_SKEW + 12'(b), slverr, data));
    end
    apb_transfer(1'b1, REG_LANE_SKEW, 32'hFFFF_FFFF, data, slverr);
    if (slverr)
      fail("write to the read-only LANE_SKEW ended with pslverr");
    apb_expect(REG_LANE_SKEW, 32'h0, "LANE_SKEW after a write of ones");

    // First unmapped word
    apb_transfer(1'b0, 12'h040, 32'd0, data, slverr);
    if (!slverr || data !== 32'd0)
      fail($sformatf("read of 0x040: pslverr %b, data 0x%08h; pslverr and 0 expected", slverr, data));
    apb_transfer(1'b1, 12'h040, 32'hFFFF_FFFF, data, slverr);
    if (!slverr)
      fail("write to 0x040 completed without pslverr");

    // CTRL, IRQ_ENABLE and FLAGS fields
    apb_write(REG_CTRL, 32'hFFFF_FFFF);
    apb_expect(REG_CTRL, 32'h0000_0F0F, "CTRL after a write of ones");
    apb_write(REG_CTRL, 32'h0000_0A05);
    apb_expect(REG_CTRL, 32'h0000_0A05, "CTRL with SKEW_LIMIT 10");

    // Software for release 1.0 writes zeros to [11:8]
    apb_write(REG_CTRL, 32'h0000_0007);
    apb_expect(REG_CTRL, 32'h0000_0007, "CTRL written as for release 1.0, SKEW_LIMIT 0");
    apb_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    apb_expect(REG_IRQ_ENABLE, 32'h0000_1FFF, "IRQ_ENABLE after a write of ones");
    apb_write(REG_IRQ_ENABLE, 32'h1 << FLAG_SKEW_WARN);
    apb_expect(REG_IRQ_ENABLE, 32'h1 << FLAG_SKEW_WARN, "IRQ_ENABLE with bit 12 alone");
    apb_write(REG_FLAGS, 32'hFFFF_FFFF);
    apb_expect(REG_FLAGS, 32'h0, "FLAGS after a write of ones with no event");
    #(6.0);
    if (apb_irq !== 1'b0)
      fail("apb_irq high with no flag set");
    apb_write(REG_IRQ_ENABLE, 32'h0);

    // Band and limits at two words
    note("Two words of skew: LANE_SKEW in the band, no warning with SKEW_LIMIT 9");
    apb_write(REG_WINDOW, 32'h0000_0201);
    apb_write(REG_THRESH_HI, 32'hFFFF_FFFF);
    apb_write(REG_CTRL, ctrl_value(4'h7, 9));
    scoreboard_reset(LANE_SMALL);
    release_lanes();
    wait_lock(release_locks, 2000.0, "at two words of skew");
    wait_core(700);
    fresh_read(REG_LANE_SKEW, value);
    check_lane_skew(value, words, lead, 1'b1, "two words of skew");
    check_flags(FLAGS_ALL, 32'h0, "SKEW_LIMIT 9 at two words of skew");
    largest = skew_largest(value);
    note($sformatf("LANE_SKEW 0x%04h at two words of skew", value[15:0]));

    // Whole-word skew keeps every lane edge at one phase to the others, so
    // each strobe read of this run sees the same spread
    note($sformatf("SKEW_LIMIT %0d, the largest offset seen, warns", largest));
    apb_write(REG_CTRL, ctrl_value(4'h7, largest));
    wait_core(300);
    check_flags(FLAGS_ALL, 32'h1 << FLAG_SKEW_WARN, $sformatf("SKEW_LIMIT %0d at LANE_SKEW 0x%04h", largest,
                                                               value[15:0]));

    note("Interrupt through IRQ_ENABLE bit 12");
    #(6.0);
    if (apb_irq !== 1'b0)
      fail("apb_irq high with IRQ_ENABLE clear");
    apb_write(REG_IRQ_ENABLE, 32'h0000_0FFF);
    irq_check(1'b0, 1'b0, "IRQ_ENABLE set for every flag but SKEW_WARN");
    apb_write(REG_IRQ_ENABLE, 32'h1 << FLAG_SKEW_WARN);
    irq_check(1'b0, 1'b1, "IRQ_ENABLE set for SKEW_WARN");

    note($sformatf("SKEW_LIMIT %0d: no warning while LANE_SKEW stays", largest + 1));
    apb_write(REG_CTRL, ctrl_value(4'h7, largest + 1));
    wait_pclk(12);
    apb_write(REG_FLAGS, 32'h1 << FLAG_SKEW_WARN);
    irq_check(1'b1, 1'b0, "SKEW_WARN cleared");
    wait_core(700);
    fresh_read(REG_LANE_SKEW, value);
    apb_read(REG_FLAGS, flags);
    if (skew_largest(value) == largest && flags[FLAG_SKEW_WARN])
      fail($sformatf("SKEW_WARN set with SKEW_LIMIT %0d while LANE_SKEW stays 0x%04h", largest + 1, value[15:0]));
    if (skew_largest(value) != largest)
      note($sformatf("LANE_SKEW moved to 0x%04h, so SKEW_LIMIT %0d was not judged", value[15:0], largest + 1));

    // Set and clear in one cycle
    note("SKEW_LIMIT 0: a warning at every common strobe read, and a set beats the clearing write");
    apb_write(REG_CTRL, 32'h0000_0007);
    poll(REG_FLAGS, 32'h1 << FLAG_SKEW_WARN, 32'h1 << FLAG_SKEW_WARN, 500.0, "SKEW_WARN with SKEW_LIMIT 0");
    warn_against_clear(held_writes, cleared_writes, writes);
    note($sformatf("%0d clearing writes of SKEW_WARN: %0d met a set and left it set, %0d cleared it",
                   writes, held_writes, cleared_writes));
    if (held_writes == 0)
      fail($sformatf("no clearing write of SKEW_WARN left it set in %0d writes at a warning every 64 ns", writes));
    if (cleared_writes == 0)
      fail($sformatf("no write of 1 cleared SKEW_WARN in %0d writes", writes));
    apb_write(REG_IRQ_ENABLE, 32'h0);
    apb_write(REG_CTRL, ctrl_value(4'h7, 9));
    wait_pclk(12);
    apb_write(REG_FLAGS, 32'h1 << FLAG_SKEW_WARN);

    // Hold in DOWN, clear on leaving it
    note("ALIGN_ENABLE clear: LANE_SKEW holds while the aligner is down");
    fresh_read(REG_LANE_SKEW, held);
    locks = sb_locks;
    sb_allow_resync = 1'b1;
    apb_write(REG_CTRL, ctrl_value(4'h6, 9));
    wait_core(20);
    out_low_on = 1'b1;
    skew_lanes(0.0, late);
    for (int k = 0; k < 4; k++) begin
      wait_core(50);
      fresh_read(REG_LANE_SKEW, value);
      if (value !== held)
        fail($sformatf("LANE_SKEW 0x%08h with the aligner down, 0x%08h held expected", value, held));
    end
    out_low_on = 1'b0;

    note("Zero skew after the aligner leaves DOWN: LANE_SKEW cleared, then in the band");
    apb_write(REG_CTRL, ctrl_value(4'h7, 9));
    wait_lock(locks, 2000.0, "after ALIGN_ENABLE is set again");
    sb_allow_resync = 1'b0;
    wait_core(300);
    fresh_read(REG_LANE_SKEW, value);
    check_lane_skew(value, 0.0, leading_lane(), 1'b1, "zero skew after ALIGN_ENABLE set again");
    check_flags(FLAGS_ALL, 32'h0, "zero skew with SKEW_LIMIT 9");

    // Lane resets next to a strobe read
    note("Lane resets around a strobe read with SKEW_LIMIT 0: the warning dropped or reported");
    drops = 0;
    reports = 0;
    for (int offset = -3; offset <= 3; offset++) begin
      masked_warning(rand_range(0, 3), offset, outcome);
      if (outcome == 1)
        drops = drops + 1;
      if (outcome == 2)
        reports = reports + 1;
    end
    if (drops == 0 || reports == 0)
      fail($sformatf("lane resets around a strobe read judged %0d drops and %0d reports, one of each needed",
                     drops, reports));

    // SKEW_LIMIT 1 is the low end of the band at two words, and the default
    // of 4 lies above its top, so a warning at two words shows which one
    // the core holds
    note("Lane reset alone: LANE_SKEW holds, SKEW_LIMIT kept, two words of skew after release");
    apb_write(REG_CTRL, ctrl_value(4'h7, 1));
    wait_pclk(12);
    fresh_read(REG_LANE_SKEW, held);
    lane = rand_range(0, 3);
    locks = sb_locks;
    sb_allow_resync = 1'b1;
    #(rand_real() * 3.0);
    rst_lane_n[lane] = 1'b0;
    wait_core(20);
    words = 2.0;
    skew_lanes(words, late);
    lead = leading_lane();
    for (int k = 0; k < 3; k++) begin
      wait_core(50);
      fresh_read(REG_LANE_SKEW, value);
      if (value !== held)
        fail($sformatf("LANE_SKEW 0x%08h during the reset of lane %0d, 0x%08h held expected", value, lane, held));
    end
    apb_expect(REG_CTRL, ctrl_value(4'h7, 1), "CTRL during a lane reset");
    clear_flags();
    check_flags(FLAGS_ALL, 32'h0, $sformatf("reset of lane %0d, FLAGS cleared in it", lane));
    rst_lane_n[lane] = 1'b1;
    wait_lock(locks, 2000.0, $sformatf("after the reset of lane %0d", lane));
    sb_allow_resync = 1'b0;
    wait_core(300);
    fresh_read(REG_LANE_SKEW, value);
    check_lane_skew(value, words, lead, 1'b1, $sformatf("two words of skew after the reset of lane %0d", lane));
    check_flags(FLAGS_ALL, 32'h1 << FLAG_SKEW_WARN, "SKEW_LIMIT 1 at two words of skew after the lane reset");

    // Lane resets around the first strobe read
    note("Lane resets around the first strobe read after DOWN: the LANE_SKEW update dropped or taken");
    apb_write(REG_CTRL, ctrl_value(4'h7, 9));
    drops = 0;
    reports = 0;
    for (int offset = -3; offset <= 3; offset++) begin
      masked_update(rand_range(0, 3), offset, words, lead, outcome);
      if (outcome == 1)
        drops = drops + 1;
      if (outcome == 2)
        reports = reports + 1;
    end
    if (drops == 0 || reports == 0)
      fail($sformatf("lane resets around the first strobe read judged %0d dropped and %0d taken updates, one of each needed",
                     drops, reports));
    apb_write(REG_CTRL, ctrl_value(4'h7, 1));
    wait_pclk(12);
    clear_flags();

    // The aligner is held down by a lane reset, so that no strobe read
    // follows the core reset
    note("Core reset alone: status copy holds, core LANE_SKEW cleared, SKEW_LIMIT reloaded from the image");
    fresh_read(REG_LANE_SKEW, held);
    lane = rand_range(0, 3);
    locks = sb_locks;
    sb_allow_resync = 1'b1;
    rst_lane_n[lane] = 1'b0;
    wait_core(20);
    #(rand_real() * 3.0);
    rst_core_n = 1'b0;
    hold_armed = 1'b0;
    wait_pclk(12);
    apb_read(REG_STATUS, data);
    if (!data[STATUS_CORE_IN_RESET] || data[STATUS_SNAPSHOT_VALID])
      fail($sformatf("STATUS 0x%08h during the core reset: CORE_IN_RESET set and SNAPSHOT_VALID clear expected", data));
    apb_expect(REG_LANE_SKEW, held, "LANE_SKEW of the last snapshot during the core reset");
    wait_core(100);
    @(posedge clk_core);
    #(0.5 * core_period);
    rst_core_n = 1'b1;
    poll(REG_STATUS, 32'h1, 32'h1, 2000.0, "SNAPSHOT_VALID after the core reset");
    fresh_read(REG_LANE_SKEW, value);
    if (value !== 32'h0)
      fail($sformatf("LANE_SKEW 0x%08h after the core reset with a lane still in reset, 0 expected", value));
    rst_lane_n[lane] = 1'b1;
    wait_lock(locks, 3000.0, "after the core reset");
    sb_allow_resync = 1'b0;
    wait_core(300);
    fresh_read(REG_LANE_SKEW, value);
    check_lane_skew(value, words, lead, 1'b1, "two words of skew after the core reset");
    check_flags(FLAGS_ALL, 32'h1 << FLAG_SKEW_WARN, "SKEW_LIMIT 1 from the image after the core reset");

    // APB reset alone
    note("APB reset alone: SKEW_LIMIT 4, FLAGS, IRQ_ENABLE and the status copy of LANE_SKEW cleared");
    apb_write(REG_CTRL, 32'h0000_0007);
    apb_write(REG_IRQ_ENABLE, 32'h1 << FLAG_SKEW_WARN);
    fresh_read(REG_LANE_SKEW, held);
    if (held === 32'h0)
      fail("LANE_SKEW 0 at two words of skew before the APB reset");
    @(posedge pclk);
    #(3.0);
    rst_apb_n = 1'b0;
    wait_pclk(2);
    apb_waits_allowed = 64;
    fork
      apb_read(REG_LANE_SKEW, value);
      begin
        wait_pclk(6);
        #(3.0);
        rst_apb_n = 1'b1;
      end
    join
    apb_waits_allowed = 0;
    config_writes = 0;
    if (value !== 32'h0)
      fail($sformatf("LANE_SKEW 0x%08h in the read that ends the APB reset, 0 expected", value));
    apb_expect(REG_CTRL, CTRL_DEFAULT, "CTRL after the APB reset");
    apb_expect(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after the APB reset");

    // Warnings of SKEW_LIMIT 0 up to the resend may still arrive
    wait_pclk(20);
    apb_write(REG_FLAGS, 32'hFFFF_FFFF);
    wait_core(700);
    check_flags(FLAGS_ALL, 32'h0, "default SKEW_LIMIT 4 at two words of skew after the APB reset");
    fresh_read(REG_LANE_SKEW, value);
    check_lane_skew(value, words, lead, 1'b1, "core LANE_SKEW kept through the APB reset");
    if (value !== held)
      note($sformatf("LANE_SKEW 0x%04h after the APB reset, 0x%04h before it", value[15:0], held[15:0]));
    if (apb_irq !== 1'b0)
      fail("apb_irq high after the APB reset");
  endtask

  // --------------------------------------------------------------------------
  // skewresets: each reset alone at every read-count phase, at zero skew
  // --------------------------------------------------------------------------

  // Returns 0.4 core cycles after the edge that put the aligned word with
  // this index modulo 64 on the output
  task automatic wait_word(input int position, input string what);
    longint limit;
    limit = core_cycle + 400;
    forever begin
      wait_core(1);
      #(0.4 * core_period);
      if (sb_locked && sb_last_word_cycle == core_cycle && int'(sb_index & 63) == position)
        return;
      if (core_cycle > limit) begin
        fail($sformatf("no aligned word at position %0d within 400 cycles %s", position, what));
        return;
      end
    end
  endtask

  // Returns in the middle of the word of lane 0 with this index modulo 64
  task automatic wait_lane_word(input int position);
    forever begin
      @(posedge lclk[0]);
      #(0.1);
      if (int'(lane_index[0] & 63) == position)
        break;
    end
    #(0.4 * lane_period);
  endtask

  // Target 0 to 3 is a lane reset and 4 the core reset. Every reset ends at
  // the same place in the lane word grid, so the lanes restart their write
  // counts in step, and the launch alone sets the read count at the reset.
  task automatic skew_reset_once(input int target, input int phase);
    logic [31:0] value;
    logic [31:0] flags;
    int          locks;
    string       what;
    if (target < 4)
      what = $sformatf("reset of lane %0d at phase %0d", target, phase);
    else
      what = $sformatf("core reset at phase %0d", phase);
    locks = sb_locks;
    wait_word((56 + phase) % 64, $sformatf("before the %s", what));
    sb_allow_resync = 1'b1;
    if (target < 4) begin
      rst_lane_n[target] = 1'b0;
    end else begin
      rst_core_n = 1'b0;
      hold_armed = 1'b0;
    end
    wait_lane_word(32);
    if (target < 4)
      rst_lane_n[target] = 1'b1;
    else
      rst_core_n = 1'b1;

    // Access in the first pclk cycle
    apb_read(REG_LANE_SKEW, value);
    apb_read(REG_FLAGS, flags);
    check_lane_skew(value, 0.0, 0, 1'b0, $sformatf("first access after the %s", what));
    if (flags !== 32'h0)
      fail($sformatf("FLAGS 0x%08h in the first access after the %s, none expected", flags, what));
    wait_lock(locks, 2000.0, $sformatf("after the %s", what));
    sb_allow_resync = 1'b0;
  endtask

  task automatic test_skew_resets();
    logic [31:0] value;
    set_watchdog(60000.0);
    power_up();
    setup_lanes(LANE_SMALL, random_ppm(), 0.0);
    apb_write(REG_WINDOW, 32'h0000_0201);
    apb_write(REG_THRESH_HI, 32'hFFFF_FFFF);
    apb_write(REG_IRQ_ENABLE, FLAGS_ALL);
    scoreboard_reset(LANE_SMALL);
    release_lanes();
    wait_lock(release_locks, 2000.0, "after the lanes leave reset");
    wait_core(200);
    fresh_read(REG_LANE_SKEW, value);
    check_lane_skew(value, 0.0, 0, 1'b1, "zero skew before the resets");
    check_flags(FLAGS_ALL, 32'h0, "zero skew before the resets");

    // Flags watched through apb_irq
    irq_quiet_on = 1'b1;
    for (int phase = 0; phase < 16; phase++) begin
      for (int target = 0; target < 5; target++)
        skew_reset_once(target, phase);
      fresh_read(REG_LANE_SKEW, value);
      note($sformatf("resets at phase %0d: LANE_SKEW 0x%04h", phase, value[15:0]));
      check_lane_skew(value, 0.0, 0, 1'b1, $sformatf("zero skew after the resets at phase %0d", phase));
    end
    irq_quiet_on = 1'b0;
    wait_core(200);
    check_flags(FLAGS_ALL, 32'h0, "zero skew after 80 resets");
  endtask

  // --------------------------------------------------------------------------
  // tone: exact magnitude and phase, and the seed
  // --------------------------------------------------------------------------

  // WINDOW.FRAMES is written as frames_field, which is 0 for the one-frame case
  // Cycles in which pll_phase changes while PENDING drains from ACC = 0 at
  // L a cycle. The last one may leave the phase word as it is.
  function automatic int slew_moves(input longint pending);
    longint acc;
    longint next;
    int     moves;
    acc = 0;
    moves = 0;
    while (acc != pending) begin
      next = acc + clamp(pending - acc, -LIMIT, LIMIT);
      if ((next >>> 12) != (acc >>> 12))
        moves = moves + 1;
      acc = next;
    end
    return moves;
  endfunction

  task automatic tone_case(input int tone, input int frames_field);
    logic [31:0] data;
    logic [11:0] trim;
    logic [11:0] target;
    int          offset;
    int          expected_moves;
    bit          acquire;
    real         limit;
    load_tone(tone);
    power_up();
    tone_now = tone;
    tone_next = tone;
    tone_switch_index = 64'h7FFF_FFFF_FFFF_FFFF;
    setup_lanes(LANE_TONE, random_ppm(), 4.0 * rand_real());
    trim = 12'(rand32());
    acquire = tone != TONE_NOTONE;
    apb_write(REG_WINDOW, 32'h0000_0200 | frames_field);
    apb_write(REG_LOOP, LOOP_DEFAULT | {4'd0, trim, 16'd0});
    apb_write(REG_THRESH_HI, acquire ? tone_mag[tone] - 1 : tone_mag[tone]);
    apb_write(REG_THRESH_LO, 32'd0);
    apb_write(REG_CTRL, CTRL_DEFAULT);
    seed_watch_on = 1'b1;
    seed_moves = 0;
    seed_displacement = 0;
    seed_odd_steps = 0;
    seed_reversals = 0;
    scoreboard_reset(LANE_TONE);
    release_lanes();
    wait_lock(release_locks, 2000.0, $sformatf("for tone case %s", tone_name(tone)));
    wait_windows(1, 2.0 * window_ns(tone_frames[tone]));
    apb_expect(REG_TONE_MAG, tone_mag[tone], $sformatf("TONE_MAG of %s", tone_name(tone)));
    apb_expect(REG_TONE_PHASE, {20'd0, tone_phase[tone]}, $sformatf("TONE_PHASE of %s", tone_name(tone)));

    // Seed: the shorter way round at L a cycle, so every step but the last
    // is three or four codes
    target = tone_phase[tone] + trim;
    offset = phase_step(target, 12'd0);
    expected_moves = acquire ? slew_moves(longint'(offset) * 4096) : 0;
    limit = $realtime + 3000.0;
    while (seed_moves < expected_moves && $realtime < limit)
      wait_core(50);
    wait_core(20);
    seed_watch_on = 1'b0;
    if (acquire && (seed_displacement != offset || seed_moves != expected_moves ||
                    seed_odd_steps != 0 || seed_reversals != 0 || pll_phase !== target))
      fail($sformatf("seed of %s: moved %0d codes in %0d steps (%0d short, %0d reversals) to 0x%03h; expected %0d codes in %0d steps to 0x%03h",
                     tone_name(tone), seed_displacement, seed_moves, seed_odd_steps, seed_reversals, pll_phase,
                     offset, expected_moves, target));
    if (!acquire && seed_moves != 0)
      fail($sformatf("pll_phase moved without acquisition in %s", tone_name(tone)));
    apb_read(REG_FLAGS, data);
    if (data[FLAG_TONE_ACQUIRED] !== acquire || (data & FLAGS_ALIGN) != 0)
      fail($sformatf("FLAGS 0x%03h for %s, TONE_ACQUIRED %0b expected", data, tone_name(tone), acquire));
    apb_read(REG_STATUS, data);
    if (data[STATUS_TRACKING] !== acquire)
      fail($sformatf("STATUS.TRACKING %0b for %s", data[STATUS_TRACKING], tone_name(tone)));

    // Next window: same result, no reseed
    pll_hold_value = pll_phase;
    pll_hold_on = 1'b1;
    apb_read(REG_WINDOW_COUNT, data);
    wait_windows(int'(data[15:0]) + 1, 2.0 * window_ns(tone_frames[tone]));
    apb_expect(REG_TONE_MAG, tone_mag[tone], $sformatf("TONE_MAG of %s, later window", tone_name(tone)));
    apb_expect(REG_TONE_PHASE, {20'd0, tone_phase[tone]}, $sformatf("TONE_PHASE of %s, later window", tone_name(tone)));
    apb_expect(REG_PHASE, {20'd0, pll_hold_value}, "PHASE register against pll_phase");
    pll_hold_on = 1'b0;
  endtask

  task automatic test_tone();
    real span;
    span = 5000.0;
    for (int tone = 0; tone < TONE_NOTONE; tone++) begin
      load_tone(tone);
      span = span + 4.0 * window_ns(tone_frames[tone]) + 6000.0;
    end
    load_tone(TONE_SINGLE);
    span = span + 4.0 * window_ns(1) + 6000.0;
    set_watchdog(span);
    for (int tone = 0; tone < TONE_NOTONE; tone++)
      tone_case(tone, tone_frames[tone]);

    // FRAMES 0 counts as one frame
    if (tone_frames[TONE_SINGLE] != 1)
      fail($sformatf("tone case %s has %0d frames, one expected", tone_name(TONE_SINGLE),
                     tone_frames[TONE_SINGLE]));
    tone_case(TONE_SINGLE, 0);
    apb_expect(REG_WINDOW, 32'h0000_0200, "WINDOW with FRAMES 0");
  endtask

  // --------------------------------------------------------------------------
  // loop: vector files and own bubble patterns
  // --------------------------------------------------------------------------

  task automatic loop_setup(input int kp, input int ki);
    power_up();
    apb_write(REG_LOOP, {24'd0, ki[3:0], kp[3:0]});
    apb_write(REG_CTRL, 32'h0000_000C);
    model_kp = kp;
    model_ki = ki;
    model_active = 1'b1;
    settle_config(REG_CTRL, 32'h0000_000C);
    if (pll_phase !== 12'd0)
      fail($sformatf("pll_phase 0x%03h before the first symbol", pll_phase));
    model_request = MODEL_EXACT;
    wait_core(2);
  endtask

  task automatic loop_config_change(input logic [31:0] loop_value, input logic [31:0] ctrl_value,
                                    input bit active);
    wait_quiet_symbols(8);
    apb_write(REG_LOOP, loop_value);
    apb_write(REG_CTRL, ctrl_value);
    wait_pclk(2);
    model_kp = int'(loop_value[3:0]);
    model_ki = int'(loop_value[7:4]);
    model_active = active;
  endtask

  // The core copy of LOOP changes only once the configuration toggle has
  // passed its two-flop synchronizer, so an impulse whose gains are applied
  // at the second core edge after the write ends still takes the old
  // KI_SHIFT. One applied 30 cycles later, well after 6 ns, takes the new one.
  task automatic loop_gain_timing();
    logic [31:0] data;
    longint      expected;
    longint      first_edge;
    real         write_end;
    int          first_error;
    power_up();
    apb_write(REG_LOOP, 32'h0000_00E4);
    apb_write(REG_CTRL, 32'h0000_000C);
    settle_config(REG_CTRL, 32'h0000_000C);
    wait_quiet_symbols(10);

    // The access phase ends two pclk edges after the setup phase starts.
    // Stage 4 takes the gains three edges after the input register.
    fork
      apb_write(REG_LOOP, 32'h0000_00A4);
      begin
        wait (apb_psel === 1'b1);
        write_end = pclk_rise + 2.0 * PCLK_PERIOD;
        first_edge = longint'($floor((write_end - core_base) / core_period)) + 1;
        impulse_edge = first_edge - 2;
      end
    join
    wait_core(30);
    impulse_edge = -1;
    if (impulse_cycle + 1 != first_edge - 2)
      fail($sformatf("impulse sampled at core edge %0d, planned for %0d", impulse_cycle + 1, first_edge - 2));
    first_error = impulse_error;
    impulse_request = 1'b1;
    wait_core(30);
    expected = clamp((longint'(first_error) * 256) >>> 14, -LIMIT, LIMIT);
    expected = clamp(expected + ((longint'(impulse_error) * 256) >>> 10), -LIMIT, LIMIT);
    fresh_read(REG_FREQUENCY, data);
    note($sformatf("KI_SHIFT 14 to 10: errors %0d and %0d, FREQUENCY %0d", first_error, impulse_error,
                   $signed(data)));
    if (longint'($signed(data)) != expected)
      fail($sformatf("FREQUENCY %0d after impulses around a KI_SHIFT write, expected %0d (errors %0d at KI_SHIFT 14, %0d at 10)",
                     $signed(data), expected, first_error, impulse_error));
  endtask

  // Drives the integrator with biased symbols until it passes target in
  // the given direction
  task automatic drive_frequency(input int direction, input longint target);
    longint limit;
    limit = core_cycle + 3000;
    sym_near_decisions = 1'b0;
    sym_bias = direction;
    sym_valid_mode = SYM_ALL;
    while (model_on && direction * model_integ[0] < target && core_cycle < limit)
      wait_core(1);
    wait_quiet_symbols(12);
    sym_bias = 0;
    if (direction * model_integ[0] < target)
      fail($sformatf("integrator at %0d after biased symbols, %0d expected in direction %0d",
                     model_integ[0], target, direction));
  endtask

  // Outside tracking the integrator holds and the phase word ramps at its
  // last frequency. Biased symbols keep coming, so any integration shows.
  task automatic reacquire_ramp(input logic [31:0] loop_value, input logic [31:0] ctrl_value,
                                input bit tracking, input int direction, input string how);
    logic [31:0] data;
    longint      frequency;
    real         slope;
    real         expected_slope;
    real         tolerance;
    int          errors_before;
    int          reads;
    loop_config_change(loop_value, ctrl_value, 1'b0);
    fresh_read(REG_STATUS, data);
    if (data[STATUS_TRACKING] !== tracking)
      fail($sformatf("STATUS 0x%08h with CTRL 0x%01h: TRACKING %0b expected", data, ctrl_value, tracking));
    fresh_read(REG_FREQUENCY, data);
    frequency = longint'($signed(data));
    if (frequency != model_integ[0])
      fail($sformatf("FREQUENCY %0d differs from the integrator of the loop model, %0d", frequency,
                     model_integ[0]));
    if (direction * frequency < 4096)
      fail($sformatf("FREQUENCY %0d, below one code a cycle in direction %0d", frequency, direction));

    errors_before = errors;
    ramp_frequency = frequency;
    ramp_request = 1'b1;
    wait (!ramp_request);
    if (!ramp_on)
      return;
    sym_bias = direction;
    sym_valid_mode = SYM_ALL;
    reads = 0;
    while (ramp_cycles < RAMP_CYCLES) begin
      apb_read(REG_FREQUENCY, data);
      reads = reads + 1;
      if (longint'($signed(data)) != frequency)
        fail($sformatf("FREQUENCY %0d during the ramp with %s, held %0d expected", $signed(data), how,
                       frequency));
    end
    wait_quiet_symbols(12);
    sym_bias = 0;
    ramp_on = 1'b0;
    fresh_read(REG_FREQUENCY, data);
    if (longint'($signed(data)) != frequency)
      fail($sformatf("FREQUENCY %0d after the ramp with %s, held %0d expected", $signed(data), how, frequency));

    slope = real'(ramp_travel) / real'(ramp_cycles - 1);
    expected_slope = real'(frequency) / 4096.0;
    tolerance = 0.01 * expected_slope * direction;
    if (slope - expected_slope > tolerance || expected_slope - slope > tolerance)
      fail($sformatf("ramp slope %0.4f codes a cycle, FREQUENCY gives %0.4f", slope, expected_slope));
    if (ramp_words < RAMP_CYCLES - 50)
      fail($sformatf("only %0d symbol words during the ramp", ramp_words));
    note($sformatf("ramp with %s: %0d symbol words, %0d FREQUENCY reads, %0d phase mismatches", how,
                   ramp_words, reads, ramp_misses));
    if (errors == errors_before)
      $display("R-1 ramp: F=%0d slope=%0.4f cycles=%0d ok", frequency, slope, ramp_cycles);
    else
      $display("R-1 ramp: F=%0d slope=%0.4f cycles=%0d failed", frequency, slope, ramp_cycles);
  endtask

  task automatic loop_reacquire();
    logic [31:0] loop_value;
    loop_value = 32'h0000_00C6;
    loop_setup(6, 12);
    drive_frequency(1, 5600);
    reacquire_ramp(loop_value, 32'h0000_0004, 1'b0, 1, "FORCE_TRACK clear");
    loop_config_change(loop_value, 32'h0000_000C, 1'b1);
    drive_frequency(-1, 5600);
    reacquire_ramp(loop_value, 32'h0000_0008, 1'b1, -1, "LOOP_ENABLE clear");
  endtask

  // Steps INTEG onto target with exact words at KI_SHIFT 9
  task automatic set_integrator(input longint target);
    longint limit;
    longint difference;
    limit = core_cycle + 4000;
    sym_valid_mode = SYM_NONE;
    sym_bias = 0;
    while (model_on && model_integ[0] != target && core_cycle < limit) begin
      difference = clamp(target - model_integ[0], -120, 120);
      exact_value = int'(difference);
      exact_request = 1'b1;
      wait_core(10);
    end
    wait_quiet_symbols(12);
    if (!model_on || model_integ[0] != target)
      fail($sformatf("integrator at %0d after exact words, %0d expected", model_integ[0], target));
  endtask

  // A seed of the same sign as INTEG with |INTEG| > L/2 is taken the other
  // way round the symbol period, and every seed drains within 1,329
  // cycles. The window seeds offset (the plain tone at one frame, trimmed);
  // no symbols come during the drain, so the phase word must end exactly
  // PENDING / 4096 codes off the free ramp at INTEG.
  task automatic seed_drain_case(input longint target, input int offset, input string what);
    logic [31:0] data;
    logic [11:0] trim;
    longint      pending;
    longint      headroom;
    longint      cycles;
    longint      limit;
    longint      held;
    longint      moved;
    longint      span;
    bit          reverse;
    string       way;
    int          direction;
    int          errors_before;
    errors_before = errors;
    direction = (target < 0) ? -1 : 1;
    power_up();
    tone_now = TONE_SINGLE;
    tone_next = TONE_SINGLE;
    tone_switch_index = 64'h7FFF_FFFF_FFFF_FFFF;
    setup_lanes(LANE_TONE, random_ppm(), 4.0 * rand_real());
    trim = 12'(offset) - tone_phase[TONE_SINGLE];
    apb_write(REG_WINDOW, 32'h0000_0201);
    apb_write(REG_THRESH_HI, tone_mag[TONE_SINGLE] - 1);
    apb_write(REG_THRESH_LO, 32'd0);
    apb_write(REG_LOOP, {4'd0, trim, 16'h009F});
    apb_write(REG_CTRL, 32'h0000_000D);
    model_kp = 15;
    model_ki = 9;
    model_active = 1'b1;
    settle_config(REG_CTRL, 32'h0000_000D);
    model_request = MODEL_EXACT;
    wait_core(2);
    scoreboard_reset(LANE_TONE);
    release_lanes();
    wait_lock(release_locks, 2000.0, what);

    // INTEG onto the rail or next to L/2, then a free ramp at INTEG
    if (target == LIMIT || target == -LIMIT) begin
      drive_frequency(direction, LIMIT);
    end else begin
      drive_frequency(direction, direction * target - 5000);
      set_integrator(target);
    end
    wait_quiet_symbols(8);
    if (!model_on || model_integ[0] != target) begin
      fail($sformatf("%s: integrator at %0d, %0d expected before the seed", what, model_integ[0], target));
      return;
    end
    drain_request = 1'b1;
    wait (!drain_request);
    if (!drain_on)
      return;
    apb_write(REG_CTRL, 32'h0000_000F);

    // Spec rule for PENDING and the drain time at the headroom of INTEG
    pending = longint'(offset) * 4096;
    reverse = (offset > 0 && target > LIMIT / 2) || (offset < 0 && target < -(LIMIT / 2));
    way = reverse ? "taken the other way round" : "taken as it is";
    if (reverse)
      pending = pending - ((offset > 0) ? 1 : -1) * (longint'(1) << 24);
    headroom = (pending > 0) ? LIMIT - target : LIMIT + target;
    cycles = (((pending < 0) ? -pending : pending) + headroom - 1) / headroom;

    limit = core_cycle + longint'(3.0 * window_ns(1) / core_period);
    while (drain_first < 0 && core_cycle < limit)
      wait_core(16);
    if (drain_first < 0) begin
      fresh_read(REG_STATUS, data);
      fail($sformatf("%s: seed never drained; pll_phase stayed on the free ramp at INTEG %0d, TRACKING %0b",
                     what, target, data[STATUS_TRACKING]));
    end else begin
      wait_core(int'(DRAIN_CYCLES) + 40);
      span = drain_last - drain_first + 1;
      if (drain_travel != pending / 4096 || drain_turns != 0)
        fail($sformatf("%s: seed %0d moved pll_phase %0d codes off the free ramp with %0d turns; %0d expected (%s)",
                       what, offset, drain_travel, drain_turns, pending / 4096, way));
      if (span > cycles || span > DRAIN_CYCLES)
        fail($sformatf("%s: seed drained over %0d cycles, at most %0d expected at INTEG %0d",
                       what, span, cycles, target));
    end
    drain_on = 1'b0;

    // Loop active again: biased symbols against INTEG move FREQUENCY
    fresh_read(REG_FREQUENCY, data);
    held = longint'($signed(data[19:0]));
    if (held != target)
      fail($sformatf("%s: FREQUENCY %0d after the seed, INTEG %0d held expected", what, held, target));
    sym_near_decisions = 1'b0;
    sym_bias = -direction;
    sym_valid_mode = SYM_ALL;
    wait_core(40);
    wait_quiet_symbols(12);
    sym_bias = 0;
    fresh_read(REG_FREQUENCY, data);
    moved = longint'($signed(data[19:0]));
    if (direction * (held - moved) < 100)
      fail($sformatf("%s: FREQUENCY %0d to %0d under biased symbols after the seed; the loop stayed inactive",
                     what, held, moved));
    $display("R-5 seed: INTEG %0d, seed %0d, PENDING %0d x 4096, drained %0d codes over %0d cycles (at most %0d), FREQUENCY %0d to %0d %s",
             target, offset, pending / 4096, drain_travel, (drain_first < 0) ? 0 : span, cycles,
             held, moved, verdict(errors == errors_before));
  endtask

  // The cases run from one call site, since every call of a task that
  // waits is compiled as a copy of its body.
  task automatic loop_seed_drain();
    longint targets [0:4];
    int     offsets [0:4];
    targets = '{LIMIT, -LIMIT, LIMIT / 2 + 1, LIMIT / 2, -(LIMIT / 2)};
    offsets = '{1000, -1000, 1000, 1000, -2048};
    load_tone(TONE_SINGLE);
    for (int c = 0; c < seed_cases; c++)
      seed_drain_case(targets[c], offsets[c], $sformatf("seed %0d at INTEG %0d", offsets[c], targets[c]));
  endtask

  task automatic test_loop();
    string names [0:2];
    int    kp;
    int    ki;
    int    lines;
    int    latency;
    int    density;
    set_watchdog(140000.0);
    names[0] = "loop_random";
    names[1] = "loop_bubble17";
    names[2] = "loop_clamp";
    lane_mode = LANE_IDLE;

    for (int f = 0; f < 3; f++) begin
      load_loop(names[f], kp, ki, lines);
      loop_setup(kp, ki);
      playback_lines = lines;
      playback_errors = 0;
      @(posedge clk_core);
      playback_request = 1'b1;
      wait_core(lines + 4);
      if (playback_on)
        fail("loop vector playback did not end");
      wait_quiet_symbols(10);
      if (!model_on)
        fail($sformatf("loop model disagrees with %s", names[f]));
      note($sformatf("%s: %0d cycles, %0d pll_phase mismatches", names[f], lines, playback_errors));
    end

    // Own patterns from power-up
    kp = rand_range(0, 8);
    ki = rand_range(6, 15);
    loop_setup(kp, ki);
    sym_near_decisions = 1'b0;
    density = rand_range(64, 224);
    sym_density = density;
    sym_valid_mode = SYM_RANDOM;
    wait_core(1500);
    loop_config_change({24'd0, 4'(rand_range(8, 15)), 4'(rand_range(2, 10))}, 32'h0000_000C, 1'b1);
    sym_valid_mode = SYM_EVERY17;
    wait_core(1200);
    loop_config_change({24'd0, 4'd15, 4'd3}, 32'h0000_0008, 1'b0);
    sym_valid_mode = SYM_RANDOM;
    wait_core(300);
    loop_config_change({24'd0, 4'd12, 4'd5}, 32'h0000_0004, 1'b0);
    sym_valid_mode = SYM_ALL;
    wait_core(200);
    loop_config_change({24'd0, 4'd12, 4'd5}, 32'h0000_000C, 1'b1);
    sym_near_decisions = 1'b1;
    sym_valid_mode = SYM_ALL;
    wait_core(600);
    sym_near_decisions = 1'b0;
    sym_valid_mode = SYM_EVERY17;
    wait_core(600);
    wait_quiet_symbols(10);
    note($sformatf("own loop patterns: %0d cycles matched the model", model_checked));
    if (!model_on)
      fail("loop model stopped on the own patterns");

    // Latency with and without bubbles before the impulse
    loop_setup(0, 15);
    loop_latency(latency);
    $display("FIGURE loop_latency_cycles %0d", latency);

    loop_gain_timing();

    // Free ramp while the loop reacquires
    loop_reacquire();

    // Seeds against a saturated or half-saturated integrator
    loop_seed_drain();

    // Closed loop at +200 ppm with one-frame windows: locked from power-up by
    // a reseed, and relocked after a return to ACQUIRE with INTEG on L
    load_captures();
    power_up();
    apb_write(REG_WINDOW, 32'h0000_0201);
    apb_write(REG_THRESH_HI, 32'h0000_0080);
    apb_write(REG_THRESH_LO, 32'h0000_0040);
    closed_ppm = 200.0;
    closed_start = 2;
    closed_hold = 4000;
    closed_frames = 1;
    closed_required = 1'b1;
    closed_request = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // acquisition: tone lost and regained, pause
  // --------------------------------------------------------------------------

  // Polls one window at a time and returns its magnitude and the state after it
  task automatic next_window(input int count_before, input int frames, output logic [31:0] magnitude,
                             output logic [31:0] status, output logic [31:0] flags, output int count);
    logic [31:0] data;
    wait_windows(count_before + 1, 2.0 * window_ns(frames));
    apb_read(REG_WINDOW_COUNT, data);
    count = int'(data[15:0]);
    if (count != count_before + 1)
      fail($sformatf("WINDOW_COUNT went from %0d to %0d between polls", count_before, count));
    apb_read(REG_TONE_MAG, magnitude);
    apb_read(REG_STATUS, status);
    apb_read(REG_FLAGS, flags);
  endtask

  task automatic switch_tone(input int tone);
    tone_next = tone;
    tone_switch_index = ((lane_index_max() + 192) / 64) * 64;
  endtask

  task automatic settle_tone();
    wait (lane_index[0] > tone_switch_index + 8 && lane_index[1] > tone_switch_index + 8 &&
          lane_index[2] > tone_switch_index + 8 && lane_index[3] > tone_switch_index + 8);
    tone_now = tone_next;
    tone_switch_index = 64'h7FFF_FFFF_FFFF_FFFF;
  endtask

  // Engine state right after a core reset
  task automatic engine_restarted(input string what);
    logic [31:0] data;
    fresh_read(REG_WINDOW_COUNT, data);
    if (data[15:0] != 0)
      fail($sformatf("%s: WINDOW_COUNT %0d, expected 0", what, data[15:0]));
    apb_expect(REG_FRAME_INTERVAL, 32'h0, what);
    apb_read(REG_STATUS, data);
    if (data[STATUS_TRACKING])
      fail($sformatf("%s: STATUS 0x%08h, TRACKING set", what, data));
  endtask

  // The tone stream repeats every 64 words, so a new alignment could pass
  // for the old stream going on. Once a reset has ended the stream, the
  // next word must start a new one.
  task automatic stream_ended();
    if (out_valid !== 1'b0)
      fail("out_valid high after a reset that ends alignment");
    sb_locked = 1'b0;
  endtask

  // First window after a restart: the notone stream from a fresh capture
  task automatic fresh_window(input int frames, input string what);
    logic [31:0] magnitude;
    logic [31:0] status;
    logic [31:0] flags;
    int          count;
    next_window(0, frames, magnitude, status, flags, count);
    if (frames == tone_frames[TONE_NOTONE] && magnitude !== tone_mag[TONE_NOTONE])
      fail($sformatf("%s: TONE_MAG 0x%08h, expected 0x%08h of notone", what, magnitude, tone_mag[TONE_NOTONE]));
    if (magnitude >= tone_mag[TONE_PLAIN] / 4 || status[STATUS_TRACKING])
      fail($sformatf("%s: TONE_MAG 0x%08h, STATUS 0x%08h; notone below THRESH_LO expected", what, magnitude, status));
  endtask

  // Tracking of the plain tone ends as soon as the aligner leaves ALIGNED,
  // with TONE_LOST and no alignment flag. No window is evaluated while the
  // aligner is down, and the first one after the strobe search acquires.
  task automatic alignment_lost(input bit by_lane_reset, input int frames);
    logic [31:0] magnitude;
    logic [31:0] status;
    logic [31:0] flags;
    logic [31:0] data;
    string       cause;
    int          locks;
    int          lane;
    int          frozen;
    int          count;
    lane = rand_range(0, 3);
    if (by_lane_reset)
      cause = $sformatf("reset of lane %0d", lane);
    else
      cause = "ALIGN_ENABLE clear";
    fresh_read(REG_STATUS, status);
    apb_read(REG_FLAGS, flags);
    if (!status[STATUS_TRACKING] || flags[FLAG_TONE_LOST])
      fail($sformatf("before the %s: STATUS 0x%08h, FLAGS 0x%03h; tracking with TONE_LOST clear expected",
                     cause, status, flags));
    locks = sb_locks;
    sb_allow_resync = 1'b1;
    if (by_lane_reset)
      rst_lane_n[lane] = 1'b0;
    else
      apb_write(REG_CTRL, CTRL_DEFAULT & ~(32'h1 << CTRL_ALIGN_ENABLE));
    wait_core(20);
    stream_ended();
    out_low_on = 1'b1;
    fresh_read(REG_STATUS, status);
    apb_read(REG_FLAGS, flags);
    apb_read(REG_WINDOW_COUNT, data);
    frozen = int'(data[15:0]);
    if (status[STATUS_ALIGNED] || status[STATUS_TRACKING])
      fail($sformatf("%s: STATUS 0x%08h, ALIGNED and TRACKING clear expected", cause, status));
    if (!flags[FLAG_TONE_LOST] || flags[FLAG_TONE_ACQUIRED] || (flags & FLAGS_ALIGN) != 0)
      fail($sformatf("%s while tracking: FLAGS 0x%03h, TONE_LOST alone expected", cause, flags));
    clear_flags();
    #(1.2 * window_ns(frames));
    fresh_read(REG_WINDOW_COUNT, data);
    if (int'(data[15:0]) != frozen)
      fail($sformatf("%s: WINDOW_COUNT moved from %0d to %0d with the aligner down", cause, frozen, data[15:0]));
    out_low_on = 1'b0;
    if (by_lane_reset)
      rst_lane_n[lane] = 1'b1;
    else
      apb_write(REG_CTRL, CTRL_DEFAULT);
    wait_lock(locks, 3000.0, $sformatf("after the %s", cause));
    sb_allow_resync = 1'b0;
    next_window(frozen, frames, magnitude, status, flags, count);
    if (magnitude !== tone_mag[TONE_PLAIN] || !status[STATUS_TRACKING] || !flags[FLAG_TONE_ACQUIRED] ||
        flags[FLAG_TONE_LOST] || (flags & FLAGS_ALIGN) != 0)
      fail($sformatf("first window after the %s: TONE_MAG 0x%08h, STATUS 0x%08h, FLAGS 0x%03h; the plain tone acquired again expected",
                     cause, magnitude, status, flags));
    clear_flags();
  endtask

  task automatic test_acquisition();
    logic [31:0] magnitude;
    logic [31:0] status;
    logic [31:0] flags;
    logic [31:0] data;
    int          count;
    int          frames;
    int          below;
    int          paused;
    int          locks;
    load_tone(TONE_PLAIN);
    load_tone(TONE_NOTONE);
    frames = tone_frames[TONE_PLAIN];
    set_watchdog(40000.0 + 20.0 * window_ns(frames));
    if (tone_mag[TONE_NOTONE] >= tone_mag[TONE_PLAIN] / 2) begin
      fail("notone magnitude not below half the plain one; the thresholds cannot separate them");
      finish_run();
    end
    tone_now = TONE_PLAIN;
    tone_next = TONE_PLAIN;
    tone_switch_index = 64'h7FFF_FFFF_FFFF_FFFF;
    power_up();
    setup_lanes(LANE_TONE, random_ppm(), 4.0 * rand_real());
    apb_write(REG_WINDOW, 32'h0000_0300 | frames);
    apb_write(REG_THRESH_HI, tone_mag[TONE_PLAIN] / 2);
    apb_write(REG_THRESH_LO, tone_mag[TONE_PLAIN] / 4);
    apb_write(REG_CTRL, CTRL_DEFAULT);
    scoreboard_reset(LANE_TONE);
    release_lanes();
    wait_lock(release_locks, 2000.0, "for the plain tone");
    next_window(0, frames, magnitude, status, flags, count);
    if (magnitude !== tone_mag[TONE_PLAIN] || !status[STATUS_TRACKING] || !flags[FLAG_TONE_ACQUIRED])
      fail($sformatf("first plain window: TONE_MAG 0x%08h, STATUS 0x%08h, FLAGS 0x%03h", magnitude, status, flags));
    clear_flags();

    // Tone lost after LOWER_COUNT = 3 windows below THRESH_LO
    switch_tone(TONE_NOTONE);
    below = 0;
    for (int w = 0; w < 8 && below < 3; w++) begin
      next_window(count, frames, magnitude, status, flags, count);
      if (magnitude === tone_mag[TONE_PLAIN]) begin
        if (below != 0)
          fail("plain window after a notone window");
      end else begin
        below = below + 1;
        if (magnitude >= tone_mag[TONE_PLAIN] / 4)
          fail($sformatf("notone window magnitude 0x%08h not below THRESH_LO", magnitude));
        if (frames == tone_frames[TONE_NOTONE] && magnitude !== tone_mag[TONE_NOTONE])
          fail($sformatf("notone window magnitude 0x%08h, expected 0x%08h", magnitude, tone_mag[TONE_NOTONE]));
      end
      if (below < 3 && (!status[STATUS_TRACKING] || flags[FLAG_TONE_LOST]))
        fail($sformatf("tracking ended after %0d window(s) below THRESH_LO (STATUS 0x%08h, FLAGS 0x%03h)",
                       below, status, flags));
      if (below == 3 && (status[STATUS_TRACKING] || !flags[FLAG_TONE_LOST]))
        fail($sformatf("tracking kept after 3 windows below THRESH_LO (STATUS 0x%08h, FLAGS 0x%03h)", status, flags));
    end
    if (below != 3)
      fail("the notone stimulus never reached three windows");
    settle_tone();
    clear_flags();

    // Regained
    switch_tone(TONE_PLAIN);
    for (int w = 0; w < 3; w++) begin
      next_window(count, frames, magnitude, status, flags, count);
      if (magnitude === tone_mag[TONE_PLAIN])
        break;
    end
    if (magnitude !== tone_mag[TONE_PLAIN] || !status[STATUS_TRACKING] || !flags[FLAG_TONE_ACQUIRED])
      fail($sformatf("tone not regained: TONE_MAG 0x%08h, STATUS 0x%08h, FLAGS 0x%03h", magnitude, status, flags));
    settle_tone();
    clear_flags();

    // Aligner leaves ALIGNED while tracking
    alignment_lost(1'b0, frames);
    alignment_lost(1'b1, frames);

    // ACQ_ENABLE clear holds the engine
    apb_write(REG_CTRL, 32'h0000_0005);
    wait_pclk(20);
    apb_read(REG_WINDOW_COUNT, data);
    paused = int'(data[15:0]);
    #(1.5 * window_ns(frames));
    fresh_read(REG_WINDOW_COUNT, data);
    if (int'(data[15:0]) != paused)
      fail($sformatf("WINDOW_COUNT moved from %0d to %0d with ACQ_ENABLE clear", paused, data[15:0]));
    fresh_read(REG_STATUS, status);
    if (!status[STATUS_TRACKING])
      fail("TRACKING lost while the acquisition engine was paused");
    apb_write(REG_CTRL, CTRL_DEFAULT);
    next_window(paused, frames, magnitude, status, flags, count);
    if (magnitude !== tone_mag[TONE_PLAIN] || flags[FLAG_TONE_LOST] || flags[FLAG_TONE_ACQUIRED])
      fail($sformatf("window after the pause: TONE_MAG 0x%08h, FLAGS 0x%03h", magnitude, flags));
    check_flags(FLAGS_ALIGN, 32'h0, "acquisition run");

    // Core reset with the engine paused in mid-window. The engine restarts,
    // the reloaded image keeps it stopped, and once ACQ_ENABLE is set again
    // its first window captures the notone stream that replaced the plain
    // one during the pause. The reset ends tracking but sets no event, since
    // the core's event store is cleared with it.
    wait_core(1000);
    apb_write(REG_CTRL, 32'h0000_0005);
    wait_pclk(4);
    switch_tone(TONE_NOTONE);
    settle_tone();
    fresh_read(REG_STATUS, status);
    apb_read(REG_FLAGS, flags);
    if (!status[STATUS_TRACKING] || flags[FLAG_TONE_LOST])
      fail($sformatf("before the core reset: STATUS 0x%08h, FLAGS 0x%03h; tracking with TONE_LOST clear expected",
                     status, flags));
    locks = sb_locks;
    sb_allow_resync = 1'b1;
    #(rand_real() * 3.0);
    rst_core_n = 1'b0;
    hold_armed = 1'b0;
    wait_core(100);
    stream_ended();
    rst_core_n = 1'b1;
    poll(REG_STATUS, 32'h1, 32'h1, 2000.0, "SNAPSHOT_VALID after the core reset");
    wait_lock(locks, 3000.0, "after the core reset");
    sb_allow_resync = 1'b0;
    engine_restarted("core reset with ACQ_ENABLE clear");
    check_flags(32'h1 << FLAG_TONE_LOST, 32'h0, "core reset while tracking");
    #(window_ns(frames));
    fresh_read(REG_WINDOW_COUNT, data);
    if (data[15:0] != 0)
      fail($sformatf("WINDOW_COUNT %0d with ACQ_ENABLE clear in the image after the core reset", data[15:0]));
    apb_write(REG_CTRL, CTRL_DEFAULT);
    fresh_window(frames, "first window after the core reset");

    // One-cycle core reset in scan mode, with the engine clock stopped and
    // every lane in reset. scan_mode passes the pin straight to the level
    // synchronizer, so a pulse over one core edge resets the core for one
    // cycle, and the engine clock must run in that cycle.
    apb_write(REG_CTRL, 32'h0000_0005);
    fresh_read(REG_WINDOW_COUNT, data);
    if (data[15:0] == 0)
      fail("WINDOW_COUNT 0 before the one-cycle core reset");
    locks = sb_locks;
    sb_allow_resync = 1'b1;
    rst_lane_n = 4'b0000;
    wait_core(20);
    stream_ended();
    scan_mode = 1'b1;
    wait_core(4);
    hold_armed = 1'b0;
    @(posedge clk_core);
    #(0.6 * core_period);
    rst_core_n = 1'b0;
    @(posedge clk_core);
    #(0.2 * core_period);
    rst_core_n = 1'b1;
    wait_core(4);
    scan_mode = 1'b0;
    engine_restarted("one-cycle core reset in scan mode with ACQ_ENABLE clear");
    apb_write(REG_CTRL, CTRL_DEFAULT);
    release_lanes();
    wait_lock(locks, 3000.0, "after the one-cycle core reset");
    sb_allow_resync = 1'b0;
    fresh_window(frames, "first window after the one-cycle core reset");

    // FRAME_INTERVAL counts from the second frame completion after a core
    // reset. Each core reset below is followed by one window of one frame,
    // started at a random phase against the strobes, and the engine pauses
    // again more than a frame before the second frame can end.
    apb_write(REG_WINDOW, 32'h0000_0301);
    for (int trial = 0; trial < 6; trial++) begin
      apb_write(REG_CTRL, 32'h0000_0005);
      locks = sb_locks;
      sb_allow_resync = 1'b1;
      #(rand_real() * 3.0);
      rst_core_n = 1'b0;
      hold_armed = 1'b0;
      wait_core(rand_range(16, 48));
      stream_ended();
      rst_core_n = 1'b1;
      poll(REG_STATUS, 32'h1, 32'h1, 2000.0, "SNAPSHOT_VALID after the core reset");
      wait_lock(locks, 3000.0, "after the core reset");
      sb_allow_resync = 1'b0;
      engine_restarted($sformatf("core reset %0d of the frame interval series", trial));
      wait_core(rand_range(0, 80));
      apb_write(REG_CTRL, CTRL_DEFAULT);
      wait_windows(1, window_ns(1) + 1000.0);
      apb_write(REG_CTRL, 32'h0000_0005);
      fresh_read(REG_WINDOW_COUNT, data);
      if (data[15:0] != 1)
        fail($sformatf("WINDOW_COUNT %0d with the engine paused after the first window", data[15:0]));
      apb_expect(REG_FRAME_INTERVAL, 32'h0, $sformatf("FRAME_INTERVAL after one frame since core reset %0d", trial));
    end
    apb_write(REG_CTRL, CTRL_DEFAULT);
    check_flags(FLAGS_ALIGN, 32'h0, "acquisition run after the core resets");
  endtask

  // --------------------------------------------------------------------------
  // near: both thresholds at the magnitude of the near case
  // --------------------------------------------------------------------------

  task automatic near_window(inout int count, input bit tracking, input bit acquired, input bit lost,
                             input string what);
    logic [31:0] magnitude;
    logic [31:0] status;
    logic [31:0] flags;
    next_window(count, tone_frames[TONE_NEAR], magnitude, status, flags, count);
    if (magnitude !== tone_mag[TONE_NEAR])
      fail($sformatf("%s: TONE_MAG 0x%08h, expected 0x%08h", what, magnitude, tone_mag[TONE_NEAR]));
    if (status[STATUS_TRACKING] !== tracking || flags[FLAG_TONE_ACQUIRED] !== acquired ||
        flags[FLAG_TONE_LOST] !== lost)
      fail($sformatf("%s: TRACKING %0b, TONE_ACQUIRED %0b, TONE_LOST %0b; expected %0b %0b %0b", what,
                     status[STATUS_TRACKING], flags[FLAG_TONE_ACQUIRED], flags[FLAG_TONE_LOST],
                     tracking, acquired, lost));
    clear_flags();
  endtask

  task automatic test_near();
    int          count;
    logic [31:0] level;
    logic [11:0] settled;
    load_tone(TONE_NEAR);
    level = tone_mag[TONE_NEAR];
    set_watchdog(20000.0 + 7.0 * window_ns(tone_frames[TONE_NEAR]));
    if (level < 2) begin
      fail("near case magnitude too small to place thresholds around it");
      finish_run();
    end
    tone_now = TONE_NEAR;
    tone_next = TONE_NEAR;
    tone_switch_index = 64'h7FFF_FFFF_FFFF_FFFF;
    power_up();
    setup_lanes(LANE_TONE, random_ppm(), 4.0 * rand_real());
    apb_write(REG_WINDOW, 32'h0000_0000 | tone_frames[TONE_NEAR]);
    apb_write(REG_THRESH_HI, level);
    apb_write(REG_THRESH_LO, 32'd0);
    apb_write(REG_CTRL, CTRL_DEFAULT);
    scoreboard_reset(LANE_TONE);
    release_lanes();
    wait_lock(release_locks, 2000.0, "for the near tone");
    count = 0;

    // A magnitude equal to THRESH_HI does not exceed it
    near_window(count, 1'b0, 1'b0, 1'b0, "THRESH_HI equal to the magnitude");
    apb_write(REG_THRESH_HI, level - 1);
    near_window(count, 1'b1, 1'b1, 1'b0, "THRESH_HI one below the magnitude");

    // Between the thresholds: no reseed
    apb_write(REG_THRESH_HI, level + 1);
    apb_write(REG_THRESH_LO, level);
    wait_core(1000);
    settled = pll_phase;
    pll_hold_value = settled;
    pll_hold_on = 1'b1;
    near_window(count, 1'b1, 1'b0, 1'b0, "magnitude equal to THRESH_LO, below THRESH_HI");
    pll_hold_on = 1'b0;

    // Below THRESH_LO with LOWER_COUNT 0, then no reacquisition in between
    apb_write(REG_THRESH_LO, level + 1);
    near_window(count, 1'b0, 1'b0, 1'b1, "THRESH_LO one above the magnitude, LOWER_COUNT 0");
    apb_write(REG_THRESH_LO, 32'd0);
    near_window(count, 1'b0, 1'b0, 1'b0, "magnitude between the thresholds after loss");
    check_flags(FLAGS_ALIGN, 32'h0, "near run");
  endtask

  // --------------------------------------------------------------------------
  // fourstate: no unknown control output through two windows
  // --------------------------------------------------------------------------

  task automatic test_fourstate();
    int tone;
    tone = TONE_NOTONE;
    load_tone(tone);
    set_watchdog(10000.0 + 3.0 * window_ns(tone_frames[tone]));
    tone_now = tone;
    tone_next = tone;
    tone_switch_index = 64'h7FFF_FFFF_FFFF_FFFF;
    power_up();
    setup_lanes(LANE_TONE, random_ppm(), 4.0 * rand_real());
    apb_write(REG_WINDOW, 32'h0000_0200 | tone_frames[tone]);
    if (tone_mag[tone] >= THRESH_LO_DEFAULT)
      fail("notone magnitude not below the default THRESH_LO");
    scoreboard_reset(LANE_TONE);
    sym_density = 200;
    sym_valid_mode = SYM_RANDOM;
    pll_zero_on = 1'b1;
    poll(REG_STATUS, 32'h1, 32'h1, 1000.0, "SNAPSHOT_VALID after power-up");
    release_lanes();
    wait_lock(release_locks, 2000.0, "for the notone stimulus");
    wait_windows(1, 2.0 * window_ns(tone_frames[tone]));
    apb_expect(REG_TONE_MAG, tone_mag[tone], "TONE_MAG of notone, first window");
    apb_expect(REG_TONE_PHASE, {20'd0, tone_phase[tone]}, "TONE_PHASE of notone, first window");
    wait_windows(2, 2.0 * window_ns(tone_frames[tone]));
    apb_expect(REG_TONE_MAG, tone_mag[tone], "TONE_MAG of notone, second window");
    apb_expect(REG_TONE_PHASE, {20'd0, tone_phase[tone]}, "TONE_PHASE of notone, second window");
    apb_expect(REG_STATUS, 32'h0000_0003, "STATUS below threshold");
    apb_expect_under(REG_FLAGS, FLAGS_WITHOUT_WARN, 32'h0, "FLAGS below threshold");
    pll_zero_on = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // windows: WINDOW_COUNT and FRAME_INTERVAL over 129 windows of one frame
  // --------------------------------------------------------------------------

  localparam int WINDOW_RUN = 129;

  longint window_poll_cycle;
  longint window_poll_gap;

  // Reads WINDOW_COUNT back to back until it no longer reads count, and
  // returns what it read with the core cycle of that read
  task automatic next_count(input int count, input real timeout_ns, input string what,
                            output logic [31:0] data, output longint seen_cycle);
    real limit;
    limit = $realtime + timeout_ns;
    forever begin
      apb_read(REG_WINDOW_COUNT, data);
      if (window_poll_cycle >= 0 && core_cycle - window_poll_cycle > window_poll_gap)
        window_poll_gap = core_cycle - window_poll_cycle;
      window_poll_cycle = core_cycle;
      seen_cycle = core_cycle;
      if (data !== 32'(count))
        return;
      if ($realtime > limit) begin
        fail($sformatf("%s: WINDOW_COUNT still %0d after %0.0f ns", what, count, timeout_ns));
        return;
      end
    end
  endtask

  task automatic test_windows();
    logic [31:0] data;
    logic [31:0] held_count;
    logic [31:0] held_interval;
    longint      seen [1:WINDOW_RUN];
    longint      last [1:WINDOW_RUN];
    longint      largest;
    longint      elapsed;
    longint      total;
    longint      tolerance;
    longint      worst;
    longint      gap_start;
    int          locks;
    real         limit;
    set_watchdog(40000.0 + (WINDOW_RUN + 4) * window_ns(1) + 72000.0 * core_period);
    power_up();
    setup_lanes(LANE_SMALL, random_ppm(), 4.0 * rand_real());

    // No magnitude exceeds THRESH_HI at its largest value, so the state
    // stays in ACQUIRE and no tone flag is raised.
    apb_write(REG_WINDOW, 32'h0000_0201);
    apb_write(REG_THRESH_HI, 32'hFFFF_FFFF);
    apb_write(REG_CTRL, CTRL_DEFAULT);
    scoreboard_reset(LANE_SMALL);
    release_lanes();
    wait_lock(release_locks, 2000.0, "after the lanes leave reset");

    // Each window steps WINDOW_COUNT by one
    note($sformatf("%0d windows of one frame", WINDOW_RUN));
    window_poll_cycle = -1;
    window_poll_gap = 0;
    largest = 0;
    for (int k = 1; k <= WINDOW_RUN; k++) begin
      next_count(k - 1, 2.0 * window_ns(1), $sformatf("window %0d", k), data, seen[k]);
      if (data !== 32'(k)) begin
        fail($sformatf("WINDOW_COUNT went from 0x%08h to 0x%08h, one window expected", 32'(k - 1), data));
        return;
      end

      // The next frame ends a whole frame after this read
      apb_read(REG_FRAME_INTERVAL, data);
      last[k] = longint'(data[15:0]);
      if (k == 1) begin
        if (data !== 32'h0)
          fail($sformatf("FRAME_INTERVAL 0x%08h after the first frame since reset, 0 expected", data));
      end else begin
        if (last[k] > largest)
          largest = last[k];
        if (longint'(data[31:16]) != largest)
          fail($sformatf("FRAME_INTERVAL 0x%08h at window %0d: largest %0d, the largest last interval read is %0d",
                         data, k, data[31:16], largest));
      end
    end
    window_poll_cycle = -1;

    // Frame completions of one-frame windows lie a fixed read-out apart from
    // their counts, so each interval is the spacing of the reads that showed
    // the counts, within the read spacing and the snapshot round trips.
    tolerance = window_poll_gap + longint'($ceil(12.0 * PCLK_PERIOD / core_period));
    total = 0;
    worst = 0;
    for (int k = 2; k <= WINDOW_RUN; k++) begin
      elapsed = seen[k] - seen[k - 1];
      total = total + last[k];
      if (last[k] - elapsed > worst)
        worst = last[k] - elapsed;
      if (elapsed - last[k] > worst)
        worst = elapsed - last[k];
      if (last[k] > elapsed + tolerance || elapsed > last[k] + tolerance)
        fail($sformatf("FRAME_INTERVAL %0d cycles at window %0d, but the count moved %0d cycles after the last one",
                       last[k], k, elapsed));
    end
    elapsed = seen[WINDOW_RUN] - seen[1];
    note($sformatf("frame intervals: largest %0d, sum %0d cycles against %0d between the counts 1 and %0d; worst window %0d, tolerance %0d",
                   largest, total, elapsed, WINDOW_RUN, worst, tolerance));
    if (total > elapsed + tolerance || elapsed > total + tolerance)
      fail($sformatf("frame intervals add up to %0d cycles, but the count moved from 1 to %0d in %0d",
                     total, WINDOW_RUN, elapsed));
    check_flags(32'hFFF, 32'h0, "after the window run");

    // With the aligner down no window starts, so the cycles since the last
    // frame completion pass 65,535. The first frame after it must show both
    // fields stopped there.
    note("FRAME_INTERVAL stops at 0xFFFF");
    locks = sb_locks;
    sb_allow_resync = 1'b1;
    apb_write(REG_CTRL, 32'h0000_0006);
    gap_start = core_cycle;
    wait_core(65536 + 2 * 3000);
    apb_read(REG_FRAME_INTERVAL, held_interval);
    apb_write(REG_CTRL, CTRL_DEFAULT);
    wait_lock(locks, 2000.0, "after ALIGN_ENABLE is set again");
    sb_allow_resync = 1'b0;
    limit = $realtime + 3.0 * window_ns(1);
    forever begin
      apb_read(REG_FRAME_INTERVAL, data);
      if (data !== held_interval || $realtime > limit)
        break;
    end
    note($sformatf("FRAME_INTERVAL 0x%08h at the first frame %0d cycles after ALIGN_ENABLE was cleared",
                   data, core_cycle - gap_start));
    if (data !== 32'hFFFF_FFFF)
      fail($sformatf("FRAME_INTERVAL 0x%08h after more than 65,535 cycles without a frame, 0xFFFFFFFF expected",
                     data));
    check_flags(32'hFFF, 32'h0, "after the aligner was down");

    note("Core reset clears WINDOW_COUNT and FRAME_INTERVAL");
    apb_read(REG_WINDOW_COUNT, held_count);
    locks = sb_locks;
    sb_allow_resync = 1'b1;
    #(rand_real() * 3.0);
    rst_core_n = 1'b0;
    hold_armed = 1'b0;
    wait_core(40);
    stream_ended();
    rst_core_n = 1'b1;
    poll(REG_STATUS, 32'h1, 32'h1, 2000.0, "SNAPSHOT_VALID after the core reset");
    wait_lock(locks, 3000.0, "after the core reset");
    sb_allow_resync = 1'b0;
    engine_restarted($sformatf("core reset at WINDOW_COUNT %0d", held_count[15:0]));
    check_flags(32'hFFF, 32'h0, "after the core reset");
  endtask

  // --------------------------------------------------------------------------
  // underflow: UNDERFLOW flag and interrupt of each lane
  // --------------------------------------------------------------------------

  // A lane reads only entries that its synchronized write pointer shows
  // written, so its head shows underflow only through a fault. This test
  // therefore runs only inside tb/underflow_tb.sv, which injects one into
  // lane underflow_lane for one common read on underflow_request and then
  // sets underflow_done. Without it the watchdog fails the test.
  int underflow_lane;
  bit underflow_request = 1'b0;
  bit underflow_done = 1'b0;

  task automatic test_underflow();
    logic [31:0] flag;
    int          order [0:3];
    int          pick;
    int          swap;
    int          lane;
    int          locks;
    set_watchdog(20000.0 + 4.0 * 4000.0);
    power_up();
    setup_lanes(LANE_SMALL, random_ppm(), 4.0 * rand_real());
    apb_write(REG_THRESH_HI, 32'hFFFF_FFFF);
    apb_write(REG_CTRL, CTRL_DEFAULT);
    scoreboard_reset(LANE_SMALL);
    release_lanes();
    wait_lock(release_locks, 2000.0, "after the lanes leave reset");
    wait_core(200);

    // Lanes in random order
    for (int n = 0; n < 4; n++)
      order[n] = n;
    for (int n = 3; n > 0; n--) begin
      pick = rand_range(0, n);
      swap = order[n];
      order[n] = order[pick];
      order[pick] = swap;
    end

    for (int n = 0; n < 4; n++) begin
      lane = order[n];
      flag = 32'h1 << (4 + lane);
      note($sformatf("UNDERFLOW of lane %0d", lane));
      apb_write(REG_IRQ_ENABLE, 32'hFFF & ~flag);
      irq_check(1'b0, 1'b0, $sformatf("IRQ_ENABLE set for all flags but UNDERFLOW[%0d]", lane));

      // The word of the faulty read is dropped, and the stream starts again
      // at the next common strobe word.
      locks = sb_locks;
      sb_allow_resync = 1'b1;
      underflow_lane = lane;
      underflow_done = 1'b0;
      underflow_request = 1'b1;
      wait (underflow_done);
      underflow_request = 1'b0;
      wait_lock(locks, 2000.0, $sformatf("after the underflow of lane %0d", lane));
      sb_allow_resync = 1'b0;
      wait_core(100);
      check_flags(32'hFFF, flag, $sformatf("underflow of lane %0d", lane));
      #(6.0);
      if (apb_irq !== 1'b0)
        fail($sformatf("apb_irq high with UNDERFLOW[%0d] the only flag and its enable clear", lane));

      // Interrupt and clearing write
      apb_write(REG_IRQ_ENABLE, flag);
      irq_check(1'b0, 1'b1, $sformatf("IRQ_ENABLE set for UNDERFLOW[%0d]", lane));
      apb_write(REG_FLAGS, 32'hFFF & ~flag);
      irq_check(1'b1, 1'b1, $sformatf("ones written beside UNDERFLOW[%0d]", lane));
      apb_expect(REG_FLAGS, flag, $sformatf("FLAGS after ones written beside UNDERFLOW[%0d]", lane));
      apb_write(REG_FLAGS, flag);
      irq_check(1'b1, 1'b0, $sformatf("UNDERFLOW[%0d] cleared", lane));
      apb_expect(REG_FLAGS, 32'h0, $sformatf("FLAGS after UNDERFLOW[%0d] cleared", lane));
    end
  endtask

  // --------------------------------------------------------------------------
  // closed: acquisition and tracking with the sampling phase in the loop
  // --------------------------------------------------------------------------

  // Waits for the seed, then for lock within cl_lock_budget cycles of it
  task automatic closed_loop_lock(input string what, input longint seed_timeout, input bit required);
    longint limit;
    limit = core_cycle + seed_timeout;
    while (!cl_seeded && core_cycle < limit)
      wait_core(16);
    if (!cl_seeded) begin
      fail($sformatf("closed loop %s: no seed within %0d cycles", what, seed_timeout));
      return;
    end
    cl_tail_from = cl_seed_cycle + cl_lock_budget + LOCK_HOLD;
    while (!cl_locked && core_cycle < cl_seed_cycle + cl_lock_budget + LOCK_HOLD)
      wait_core(16);
    if (cl_locked && cl_lock_cycle - cl_seed_cycle <= cl_lock_budget)
      note($sformatf("closed loop %s: seed at cycle %0d, error at the seed %0.4f UI, lock %0d cycles later",
                     what, cl_seed_cycle, cl_seed_error, cl_lock_cycle - cl_seed_cycle));
    else if (required)
      fail($sformatf("closed loop %s: no lock within %0d cycles of the seed (error at the seed %0.4f UI)",
                     what, cl_lock_budget, cl_seed_error));
    else
      note($sformatf("closed loop %s: seed at cycle %0d, error at the seed %0.4f UI, no lock within %0d cycles, as specified for this offset",
                     what, cl_seed_cycle, cl_seed_error, cl_lock_budget));
  endtask

  // start 0 is power-up, 1 a core reset alone and 2 a return to ACQUIRE
  // with the integrator held, each after the first seed, the lock budget and
  // 3,000 cycles
  task automatic closed_loop_run(input real ppm, input int start, input longint hold, input int frames,
                                 input bit required);
    logic [31:0] data;
    longint      seed_timeout;
    longint      end_cycle;
    int          phases;
    string       how;
    string       what;
    string       need;
    case (start)
      1:       how = "after a core reset";
      2:       how = "after a return to ACQUIRE";
      default: how = "from power-up";
    endcase
    seed_timeout = longint'(3.0 * window_ns(frames) / core_period);
    // two windows of the specification's length and 5,000 cycles, which
    // leaves room for a reseed by the second window after the seed; the
    // specification gives the window at seven frames as 10,942 cycles
    if (frames == 7)
      cl_lock_budget = 2 * 10942 + 5000;
    else
      cl_lock_budget = 2 * (538 + 2060 * longint'(frames)) + 5000;
    scoreboard_reset(LANE_IDLE);
    cl_start(ppm);
    setup_lanes(LANE_LOOP, ppm, 4.0 * rand_real());
    release_lanes();
    poll(REG_STATUS, 32'h2, 32'h2, 3000.0, "ALIGNED with the closed-loop lanes");
    phases = (start == 0) ? 1 : 2;
    what = "from power-up";
    need = "not required at this offset";
    if (required)
      need = "required";
    for (int phase = 0; phase < phases; phase++) begin
      if (phase == 1) begin
        if (!cl_seeded)
          break;
        while (core_cycle < cl_seed_cycle + cl_lock_budget + 3000)
          wait_core(16);
        if (start == 1) begin
          note("core reset alone");
          #(rand_real() * 3.0);
          rst_core_n = 1'b0;
          wait_core(6);
          cl_arm(0);
          wait_core(100);
          @(posedge clk_core);
          #(0.5 * core_period);
          rst_core_n = 1'b1;
          poll(REG_STATUS, 32'h1, 32'h1, 2000.0, "SNAPSHOT_VALID after the core reset");
          fresh_read(REG_FREQUENCY, data);
          if (data != 32'd0)
            fail($sformatf("FREQUENCY 0x%08h after the core reset, 0 expected", data));
        end else begin
          note("alignment dropped and restarted: the state returns to ACQUIRE");
          apb_write(REG_CTRL, CTRL_DEFAULT & ~(32'h1 << CTRL_ALIGN_ENABLE));
          poll(REG_STATUS, 32'h6, 32'h0, 2000.0, "ALIGNED and TRACKING clear");
          fresh_read(REG_FREQUENCY, data);
          cl_arm(longint'($signed(data)));
          apb_write(REG_CTRL, CTRL_DEFAULT);
        end
      end
      if (phase == 1)
        what = how;
      closed_loop_lock(what, seed_timeout, required);
    end

    if (cl_locked)
      end_cycle = cl_lock_cycle + hold;
    else
      end_cycle = cl_tail_from + hold;
    while (core_cycle < end_cycle)
      wait_core(64);
    fresh_read(REG_STATUS, data);
    if (cl_locked && !data[STATUS_TRACKING])
      fail($sformatf("STATUS 0x%08h at the end of the closed-loop run, TRACKING expected", data));
    if (cl_locked)
      $display("closed loop: %0.0f ppm %s, seed at cycle %0d, error at the seed %0.4f UI, lock %0d cycles after the seed, %0d cycles held, %0d slips, worst |e| %0.4f UI after lock, worst step %0d codes",
               ppm, how, cl_seed_cycle, cl_seed_error, cl_lock_cycle - cl_seed_cycle,
               core_cycle - cl_lock_cycle, cl_slips, cl_worst, pll_worst_step);
    else
      $display("closed loop: %0.0f ppm %s, seed at cycle %0d, error at the seed %0.4f UI, no lock (%s), worst |e| %0.4f UI over the last %0d cycles, worst step %0d codes",
               ppm, how, cl_seed_cycle, cl_seed_error, need,
               cl_tail_worst, hold, pll_worst_step);
    cl_on = 1'b0;
  endtask

  // The specification requires lock at every offset up to 200 ppm from every
  // start.
  task automatic test_closed();
    real    ppm;
    string  start;
    int     hold;
    int     kind;
    if (!$value$plusargs("ppm=%f", ppm))
      ppm = 0.0;
    if (!$value$plusargs("start=%s", start))
      start = "power";
    if (!$value$plusargs("hold=%d", hold))
      hold = 40000;
    if (start == "power")
      kind = 0;
    else if (start == "reset")
      kind = 1;
    else if (start == "reacquire")
      kind = 2;
    else begin
      fail($sformatf("unknown closed-loop start %s", start));
      return;
    end
    load_captures();
    set_watchdog((real'(hold) + 200000.0) * core_period);
    power_up();
    closed_ppm = ppm;
    closed_start = kind;
    closed_hold = longint'(hold);
    closed_frames = 7;
    // Lock is required at every offset up to 200 ppm
    closed_required = 1'b1;
    closed_request = 1'b1;
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  task automatic run_test(input string name);
    if (name == "workload")
      test_workload();
    else if (name == "lanes")
      test_lanes();
    else if (name == "skew")
      test_skew();
    else if (name == "resets")
      test_resets();
    else if (name == "apb")
      test_apb();
    else if (name == "tone")
      test_tone();
    else if (name == "loop")
      test_loop();
    else if (name == "acquisition")
      test_acquisition();
    else if (name == "near")
      test_near();
    else if (name == "fourstate")
      test_fourstate();
    else if (name == "closed")
      test_closed();
    else if (name == "laneskew")
      test_lane_skew();
    else if (name == "skewresets")
      test_skew_resets();
    else if (name == "windows")
      test_windows();
    else if (name == "underflow")
      test_underflow();
    else
      fail($sformatf("unknown test %s", name));
  endtask

  initial begin : main
    string then_name;
    errors = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.941;
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ longint'(seed) * 64'hBF58_476D_1CE4_E5B9;
    if (rng_state == 0)
      rng_state = 1;
    lane_key = mix32(seed ^ 32'h5A17_C0DE);
    $display("note: test %s, seed %0d, clk_core period %0.4f ns", test_name, seed, core_period);

    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 20'd0;
    rst_core_n = 1'b0;
    rst_apb_n = 1'b0;
    rst_lane_n = 4'b0000;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'd0;
    apb_pwdata = 32'd0;
    sym_soft = 128'd0;
    sym_dec = 32'd0;
    sym_valid = 1'b0;
    sym_valid_mode = SYM_NONE;
    sym_density = 0;
    sym_near_decisions = 1'b0;
    sym_force_valid = 0;
    sym_bias = 0;
    exact_request = 1'b0;
    exact_value = 0;
    seed_cases = 5;
    drain_request = 1'b0;
    drain_on = 1'b0;
    captures_loaded = 1'b0;
    capture_period = -1;
    for (int i = 0; i < 4; i++)
      capture_select[i] = 0;
    cl_on = 1'b0;
    cl_symbol_phase = 0.0;
    cl_drift = 0.0;
    cl_unwrapped = 0;
    cl_last = 12'd0;
    cl_rate = 0;
    cl_arm(0);
    closed_request = 1'b0;
    closed_ppm = 0.0;
    closed_start = 0;
    closed_hold = 0;
    closed_frames = 7;
    closed_required = 1'b0;
    impulse_request = 1'b0;
    impulse_cycle = 0;
    impulse_edge = -1;
    impulse_error = 0;
    playback_request = 1'b0;
    playback_on = 1'b0;
    playback_lines = 0;
    playback_errors = 0;
    last_valid_soft = 128'd0;
    last_valid_dec = 32'd0;
    any_valid_word = 1'b0;
    model_on = 1'b0;
    model_request = 0;
    model_resync_integ = 0;
    model_kp = 4;
    model_ki = 10;
    model_active = 1'b0;
    model_checked = 0;
    latency_on = 1'b0;
    latency_request = 1'b0;
    latency_found = 1'b0;
    latency_cycle = 0;
    sb_mode = LANE_IDLE;
    sb_locked = 1'b0;
    sb_allow_resync = 1'b0;
    sb_tolerant = 1'b0;
    sb_index = 0;
    sb_table = 0;
    sb_words = 0;
    sb_locks = 0;
    sb_torn = 0;
    sb_lock_cycle = 0;
    sb_lock_ns = 0.0;
    sb_strobe_cycle = 0;
    sb_last_word_cycle = 0;
    hold_armed = 1'b0;
    hold_data = 384'd0;
    hold_strobe = 1'b0;
    read_latency_on = 1'b0;
    read_latency_worst = 0.0;
    x_checks_on = 1'b0;
    pll_monitor_on = 1'b0;
    pll_last = 12'd0;
    pll_unwrapped = 0;
    pll_samples = 0;
    pll_worst_step = 0;
    pll_worst_short = 0;
    pll_worst_long = 0;
    pll_hold_on = 1'b0;
    pll_hold_value = 12'd0;
    pll_zero_on = 1'b0;
    out_low_on = 1'b0;
    ramp_request = 1'b0;
    ramp_on = 1'b0;
    ramp_frequency = 0;
    ramp_acc = 0;
    ramp_cycles = 0;
    ramp_travel = 0;
    ramp_last = 12'd0;
    ramp_misses = 0;
    ramp_words = 0;
    seed_watch_on = 1'b0;
    seed_moves = 0;
    seed_displacement = 0;
    seed_odd_steps = 0;
    seed_reversals = 0;
    seed_last_step = 0;
    seed_last_move = 0;
    apb_checks_on = 1'b0;
    irq_quiet_on = 1'b0;
    apb_reset_cycles = 0;
    apb_waits = 0;
    apb_waits_allowed = 0;
    config_writes = 0;
    for (int c = 0; c < TONE_CASES; c++) begin
      tone_loaded[c] = 1'b0;
      tone_mag[c] = 32'd0;
      tone_phase[c] = 12'd0;
      tone_frames[c] = 1;
    end
    tone_now = 0;
    tone_next = 0;
    tone_switch_index = 64'h7FFF_FFFF_FFFF_FFFF;
    lane_mode = LANE_IDLE;
    lane_ppm = 0.0;
    lane_period = 1.0;
    lane_base = 0.0;
    for (int n = 0; n < 4; n++) begin
      lane_delay[n] = 0.0;
      lane_regrid[n] = 1'b0;
      lane_hold_until[n] = 0.0;
      lane_index[n] = 0;
    end
    forced_late_lane = -1;
    core_rise = 0.0;
    pclk_rise = 0.0;
    core_base = rand_real() * core_period;
    pclk_base = rand_real() * PCLK_PERIOD;
    clocks_on = 1'b1;

    run_test(test_name);

    // Sign-off takes twelve runs at most, so the window run follows another
    // test in the same run, from a new power-up.
    if ($test$plusargs("windows") && test_name != "windows")
      test_windows();
    if (closed_request)
      closed_loop_run(closed_ppm, closed_start, closed_hold, closed_frames, closed_required);

    // A second test in the same run keeps the bench within twelve runs
    if ($value$plusargs("then=%s", then_name)) begin
      note($sformatf("test %s follows in the same run", then_name));
      test_name = {test_name, " then ", then_name};
      run_test(then_name);
    end
    finish_run();
  end

endmodule
