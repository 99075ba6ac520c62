// ============================================================================
// reseed_tb.sv
// Reseed in TRACK with the loop on its rail
// ============================================================================

`timescale 1ns/1fs

module reseed_tb;

  localparam real CORE_PERIOD = 1.0 / 1.0625;
  localparam real LANE_PERIOD = 1.0;
  localparam real PCLK_PERIOD = 10.0;
  localparam int  WORDS       = 64;

  // Stage limit, rail and lock bound of the loop, in 2^-12 code and codes
  localparam int  LIMIT       = 12632;
  localparam int  RAIL        = 12568;
  localparam int  LOCK_BOUND  = 256;

  // A step of the phase word has settled once it stays within one code for
  // this many cycles. A seed drains within 1,329 cycles.
  localparam int  CALM_CYCLES  = 64;
  localparam int  DRAIN_CYCLES = 1400;
  localparam int  JUDGED       = 4;

  localparam logic [11:0] REG_WINDOW    = 12'h008;
  localparam logic [11:0] REG_THRESH_HI = 12'h00C;
  localparam logic [11:0] REG_THRESH_LO = 12'h010;
  localparam logic [11:0] REG_LOOP      = 12'h014;
  localparam logic [11:0] REG_FLAGS     = 12'h01C;
  localparam logic [11:0] REG_STATUS    = 12'h020;
  localparam logic [11:0] REG_TONE_MAG  = 12'h024;
  localparam logic [11:0] REG_TONE_PH   = 12'h028;
  localparam logic [11:0] REG_FREQUENCY = 12'h030;
  localparam logic [11:0] REG_WINDOWS   = 12'h038;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic         lclk;
  logic         rst_lane_n;
  logic [95:0]  lane_data [4];
  logic         lane_strobe;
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
  wire  [19:0]  scan_out;

  sandbank_tr dut (
    .lclk0        (lclk),
    .rst_lane0_n  (rst_lane_n),
    .lane0_data   (lane_data[0]),
    .lane0_strobe (lane_strobe),
    .lclk1        (lclk),
    .rst_lane1_n  (rst_lane_n),
    .lane1_data   (lane_data[1]),
    .lane1_strobe (lane_strobe),
    .lclk2        (lclk),
    .rst_lane2_n  (rst_lane_n),
    .lane2_data   (lane_data[2]),
    .lane2_strobe (lane_strobe),
    .lclk3        (lclk),
    .rst_lane3_n  (rst_lane_n),
    .lane3_data   (lane_data[3]),
    .lane3_strobe (lane_strobe),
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
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (20'd0),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Results
  // ==========================================================================

  int errors;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %s", message);
  endtask

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    $finish;
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================

  longint core_cycle;

  initial begin : core_clock
    clk_core = 1'b0;
    core_cycle = 0;
    forever begin
      #(CORE_PERIOD / 2.0);
      clk_core = 1'b1;
      core_cycle++;
      #(CORE_PERIOD / 2.0);
      clk_core = 1'b0;
    end
  end

  initial begin : apb_clock
    pclk = 1'b0;
    #(0.5);
    forever begin
      #(PCLK_PERIOD / 2.0);
      pclk = 1'b1;
      #(PCLK_PERIOD / 2.0);
      pclk = 1'b0;
    end
  end

  // ==========================================================================
  // Lanes
  // ==========================================================================

  // The four lanes share one clock and repeat the 64 words of one capture,
  // with the strobe on word 0, so that every window captures the same words
  // and gives the same tone.
  logic [95:0] capture [4*WORDS];

  initial begin : lane_driver
    longint index;
    lclk = 1'b0;
    lane_strobe = 1'b0;
    for (int lane = 0; lane < 4; lane++)
      lane_data[lane] = 96'd0;
    index = 0;
    #(0.3);
    forever begin
      #(LANE_PERIOD / 2.0);
      lclk = 1'b0;
      for (int lane = 0; lane < 4; lane++)
        lane_data[lane] = capture[4 * (index % WORDS) + lane];
      lane_strobe = (index % WORDS) == 0;
      index++;
      #(LANE_PERIOD / 2.0);
      lclk = 1'b1;
    end
  end

  // ==========================================================================
  // Symbols
  // ==========================================================================

  // Each polarization repeats (soft, decision) = (127, -3), (127, +3),
  // (-128, +3), (-128, -3) in both dimensions. The Mueller-Muller terms of
  // one word then sum to -12,240, which drives the integrator onto its
  // negative rail within five words and keeps it there. The same symbols in
  // the reverse order give +12,240 and the positive rail.
  string rail;

  task automatic drive_symbols();
    logic [7:0] value    [4];
    logic [1:0] decision [4];
    if (rail == "up")
      value = '{8'h80, 8'h80, 8'h7F, 8'h7F};
    else
      value = '{8'h7F, 8'h7F, 8'h80, 8'h80};
    decision = '{2'd0, 2'd3, 2'd3, 2'd0};
    for (int symbol = 0; symbol < 8; symbol++) begin
      sym_soft[16*symbol +: 16] = {value[symbol % 4], value[symbol % 4]};
      sym_dec[4*symbol +: 4]    = {decision[symbol % 4], decision[symbol % 4]};
    end
    sym_valid = 1'b1;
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
  // Phase word
  // ==========================================================================

  // pll_phase is unwrapped every cycle. While the integrator is on its rail
  // and no seed is pending, F stays at one stage limit in the rail's
  // direction, so the accumulator ramps by exactly that much a cycle. From a
  // fit point the phase then follows the ramp for some value of the
  // accumulator's 12 low bits there, and every cycle narrows their range.
  // A seed of any nonzero size empties the range. The step is over once the
  // phase has stayed within a code of the ramp for CALM_CYCLES, and the fit
  // starts again there. The excess over the ramp from the first fit point
  // gives the size of each step, to within two codes.
  longint unwrapped;
  logic [11:0] last_phase;
  bit     have_phase;
  bit     reference_set;
  bit     take_reference;
  longint reference_cycle;
  longint reference_phase;
  longint fit_cycle;
  longint fit_phase;
  longint low_min;
  longint low_max;
  int     rail_sign;
  real    settled;
  real    held;
  bit     stepping;
  int     calm;
  longint step_start;
  int     steps;
  int     step_size [$];
  longint step_cycle [$];
  int     large_moves;

  initial begin
    have_phase = 1'b0;
    reference_set = 1'b0;
    take_reference = 1'b0;
    stepping = 1'b0;
    steps = 0;
    large_moves = 0;
  end

  always @(negedge clk_core) begin : phase_monitor
    logic signed [11:0] delta;
    real    excess;
    longint offset;
    if (rst_core_n === 1'b1 && have_phase) begin
      delta = pll_phase - last_phase;
      if (delta > 4 || delta < -4) begin
        large_moves++;
        if (large_moves <= 3)
          fail($sformatf("pll_phase moved by %0d codes in cycle %0d", delta, core_cycle));
      end
      unwrapped += delta;
    end else if (rst_core_n === 1'b1)
      unwrapped = pll_phase;
    have_phase = rst_core_n === 1'b1;
    last_phase = pll_phase;

    if (take_reference) begin
      take_reference = 1'b0;
      reference_set = 1'b1;
      reference_cycle = core_cycle;
      reference_phase = unwrapped;
      fit_cycle = core_cycle;
      fit_phase = unwrapped;
      low_min = 0;
      low_max = 4095;
      settled = 0.0;
      held = 0.0;
      $display("reference: cycle %0d, pll_phase %0d, ramp %0d/4096 code a cycle",
               core_cycle, pll_phase, rail_sign * LIMIT);
    end else if (reference_set) begin
      excess = real'(unwrapped - reference_phase)
               - real'(rail_sign * LIMIT) * real'(core_cycle - reference_cycle) / 4096.0;
      if (!stepping) begin
        offset = (unwrapped - fit_phase) * 4096 - longint'(rail_sign * LIMIT) * (core_cycle - fit_cycle);
        if (offset > low_min)
          low_min = offset;
        if (offset + 4095 < low_max)
          low_max = offset + 4095;
        if (low_min > low_max) begin
          stepping = 1'b1;
          step_start = core_cycle;
          held = excess;
          calm = 0;
        end
      end else if (excess - held > 1.0 || held - excess > 1.0) begin
        held = excess;
        calm = 0;
      end else if (++calm >= CALM_CYCLES) begin
        step_size.push_back(int'(held - settled));
        step_cycle.push_back(step_start);
        $display("step: %0d codes from cycle %0d to %0d", int'(held - settled), step_start,
                 core_cycle - CALM_CYCLES);
        settled = held;
        stepping = 1'b0;
        steps++;
        fit_cycle = core_cycle;
        fit_phase = unwrapped;
        low_min = 0;
        low_max = 4095;
      end
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  int          target;
  logic [31:0] expect_lines [2];
  logic [31:0] tone_magnitude;
  logic [11:0] tone_phase;
  logic [11:0] trim;
  bit          beyond;
  string       expected;
  longint      rail_windows;
  longint      third_seen;

  logic [95:0] hex_lines [4*WORDS];

  // Reads up to count values from a generated file, past its header line
  function automatic int read_hex(input string name, input int count);
    int    file;
    int    lines;
    string text;
    logic [95:0] value;
    file = $fopen(name, "r");
    if (file == 0)
      return 0;
    lines = 0;
    while (lines < count && !$feof(file)) begin
      if ($fgets(text, file) == 0)
        break;
      if (text.len() < 2 || text.substr(0, 1) == "//")
        continue;
      if ($sscanf(text, "%h", value) != 1)
        break;
      hex_lines[lines] = value;
      lines++;
    end
    $fclose(file);
    return lines;
  endfunction

  function automatic int wrap(input int codes);
    return ((codes % 4096) + 4096 + 2048) % 4096 - 2048;
  endfunction

  initial begin : main
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] frequency;
    logic [31:0] windows;
    logic [31:0] magnitude;
    logic [31:0] phase;
    int          integ;
    longint      limit_ns;
    longint      end_cycle;

    errors = 0;
    if (!$value$plusargs("rail=%s", rail))
      rail = "down";
    if (rail != "up" && rail != "down") begin
      fail($sformatf("+rail=%s: up or down", rail));
      $finish;
    end
    if (!$value$plusargs("target=%d", target) || target < 0 || target > 4095) begin
      fail("+target=CODES (0 to 4095) is required");
      $finish;
    end

    // Capture and its model values at one frame
    if (read_hex("tests/cases/tone_plain_f1_lanes.hex", 4 * WORDS) != 4 * WORDS) begin
      fail("tests/cases/tone_plain_f1_lanes.hex is missing or short");
      $finish;
    end
    for (int line = 0; line < 4 * WORDS; line++)
      capture[line] = hex_lines[line];
    if (read_hex("tests/cases/tone_plain_f1_expect.hex", 2) != 2) begin
      fail("tests/cases/tone_plain_f1_expect.hex is missing or short");
      $finish;
    end
    foreach (expect_lines[line])
      expect_lines[line] = hex_lines[line][31:0];
    tone_magnitude = expect_lines[0];
    tone_phase = expect_lines[1][11:0];
    trim = 12'(target) - tone_phase;
    beyond = target > LOCK_BOUND && target < 4096 - LOCK_BOUND;
    expected = beyond ? "reseed" : "no reseed";
    $display("run: seed %0d (%0d codes), tone phase %0d, PHASE_TRIM %0d, tone magnitude %0d, %s expected",
             target, wrap(target), tone_phase, trim, tone_magnitude, expected);

    fork
      begin
        #(40000.0);
        fail($sformatf("watchdog at %0.0f ns", $realtime));
        finish_run();
      end
    join_none

    // Configuration during the core reset
    drive_symbols();
    rst_core_n = 1'b0;
    rst_apb_n = 1'b0;
    rst_lane_n = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'd0;
    apb_pwdata = 32'd0;
    #(50.0);
    rst_apb_n = 1'b1;
    #(20.0);
    apb_write(REG_WINDOW, 32'h0000_0201);
    apb_write(REG_THRESH_HI, tone_magnitude / 2);
    apb_write(REG_THRESH_LO, tone_magnitude / 4);
    apb_write(REG_LOOP, {4'd0, trim, 16'h00A4});
    rst_core_n = 1'b1;
    #(20.0);
    rst_lane_n = 1'b1;

    // Acquisition
    limit_ns = 12000;
    do begin
      apb_read(REG_STATUS, status);
    end while (status[2] !== 1'b1 && $realtime < limit_ns);
    if (status[2] !== 1'b1) begin
      fail("no TRACK within 12 us");
      finish_run();
    end
    apb_read(REG_TONE_MAG, magnitude);
    apb_read(REG_TONE_PH, phase);
    apb_read(REG_WINDOWS, windows);
    $display("acquired: window %0d, TONE_MAG %0d, TONE_PHASE %0d", windows, magnitude, phase[11:0]);
    if (magnitude !== tone_magnitude || phase[11:0] !== tone_phase) begin
      fail($sformatf("window tone %0d at %0d, the model gives %0d at %0d", magnitude, phase[11:0],
                     tone_magnitude, tone_phase));
      finish_run();
    end
    apb_write(REG_FLAGS, 32'h0000_0C00);

    // The integrator leaves zero only once the first seed has drained, so
    // the loop on its rail also means that no seed is pending
    do begin
      apb_read(REG_FREQUENCY, frequency);
      integ = $signed(frequency);
    end while (integ < RAIL && integ > -RAIL && $realtime < limit_ns + 4000);
    if (integ < RAIL && integ > -RAIL) begin
      fail($sformatf("loop not on its rail 4 us after TRACK, FREQUENCY %0d", integ));
      finish_run();
    end
    rail_sign = integ > 0 ? 1 : -1;
    if (rail_sign != (rail == "up" ? 1 : -1)) begin
      fail($sformatf("loop on the wrong rail, FREQUENCY %0d", integ));
      finish_run();
    end
    take_reference = 1'b1;
    apb_read(REG_WINDOWS, windows);
    rail_windows = windows;
    $display("rail: FREQUENCY %0d, window count %0d", integ, rail_windows);

    // Windows from rail+2 on start and end with the loop on its rail unless
    // a reseed intervenes, and window rail+1 may as well
    third_seen = -1;
    do begin
      apb_read(REG_STATUS, status);
      apb_read(REG_FREQUENCY, frequency);
      apb_read(REG_TONE_PH, phase);
      apb_read(REG_TONE_MAG, magnitude);
      apb_read(REG_WINDOWS, windows);
      integ = $signed(frequency);
      if (status[2] !== 1'b1)
        fail($sformatf("TRACK left at window count %0d", windows));
      if (integ < RAIL && integ > -RAIL)
        fail($sformatf("loop off its rail at window count %0d, FREQUENCY %0d", windows, integ));
      if (phase[11:0] !== tone_phase || magnitude !== tone_magnitude)
        fail($sformatf("window %0d gave tone %0d at %0d", windows, magnitude, phase[11:0]));
      if (third_seen < 0 && windows >= rail_windows + 3)
        third_seen = core_cycle;
    end while (windows < rail_windows + JUDGED && errors == 0);
    end_cycle = core_cycle + DRAIN_CYCLES;
    while (core_cycle < end_cycle)
      @(posedge clk_core);
    apb_read(REG_FLAGS, value);
    if (value[11:10] !== 2'b00)
      fail($sformatf("FLAGS 0x%08h after TRACK: a reseed gives no event", value));
    if (!reference_set)
      fail("pll_phase was never fitted to the ramp");
    if (stepping)
      fail($sformatf("pll_phase still stepping at the end, from cycle %0d", step_start));

    // Verdict from the reseed rule
    if (!beyond && steps > 0)
      fail($sformatf("reseed seen with the seed %0d codes inside the lock bound: %0d steps, the first of %0d codes at cycle %0d",
                     wrap(target), steps, step_size[0], step_cycle[0]));
    if (beyond && steps == 0)
      fail($sformatf("no reseed with the seed %0d codes beyond the lock bound", wrap(target)));
    if (beyond && steps > 0 && (third_seen < 0 || step_cycle[0] > third_seen))
      fail($sformatf("first reseed at cycle %0d, after window %0d ended", step_cycle[0], rail_windows + 2));
    foreach (step_size[number])
      if (wrap(step_size[number] - target) > 2 || wrap(step_size[number] - target) < -2)
        fail($sformatf("step %0d of %0d codes is not the seed of %0d codes", number, step_size[number],
                       wrap(target)));
    $display("reseed: seed %0d codes, rail %0s, %0s expected, %0d steps from window %0d to the end of window %0d",
             wrap(target), rail, expected, steps, rail_windows + 1, rail_windows + JUDGED);
    finish_run();
  end

endmodule
