// ============================================================================
// reset_release_tb.sv
// Reset synchronizer assertion and release timing
// ============================================================================

`timescale 1ns/1fs

// ============================================================================
// One reset synchronizer seen from outside
// ============================================================================

// Every clock edge of the bench lies on a 100 fs grid and every pin edge
// 50 fs off it, so a check 1 fs after an event never shares a time step
// with a clock edge.
module release_monitor #(
  parameter string NAME   = "",
  parameter string CLOCK  = "",
  parameter string PINS   = "",
  parameter real   PERIOD = 1.0
) (
  input logic clk,
  input logic pin_n,
  input logic out_n,
  input logic scan_mode,
  input logic armed
);

  localparam real SETTLE = 1.0e-6;

  longint clock_count;
  longint rise_count;
  longint last_clock;
  longint rise_time;
  bit     pending;
  int     falls;
  int     releases;
  int     aborted;
  int     scan_pulses;
  int     errors;
  int     histogram [5];
  real    shortest;
  real    longest;

  initial begin
    clock_count = 0;
    pending     = 0;
    falls       = 0;
    releases    = 0;
    aborted     = 0;
    scan_pulses = 0;
    errors      = 0;
    shortest    = 1.0e9;
    longest     = 0.0;
    foreach (histogram[i]) histogram[i] = 0;
  end

  // A longint cast of $realtime itself comes out in whole ns in Verilator, so the
  // time passes through a real first
  function automatic longint now_fs();
    real moment = $realtime;
    return longint'(moment * 1.0e6);
  endfunction

  function automatic void fail(input string text);
    errors++;
    if (errors <= 5)
      $display("error: %s: %s at %.6f ns", NAME, text, $realtime);
  endfunction

  always @(posedge clk) begin
    clock_count++;
    last_clock = now_fs();
  end

  // assertion
  always @(negedge pin_n) begin
    if (armed) begin
      if (pending) aborted++;
      pending = 0;
      falls++;
      #(SETTLE);
      if (out_n !== 1'b0)
        fail("output did not fall with its pin");
    end
  end

  always @(negedge out_n) begin
    #(SETTLE);
    if (armed && pin_n !== 1'b0)
      fail("output fell with its pin high");
  end

  // release
  always @(posedge pin_n) begin
    if (armed) begin
      rise_time  = now_fs();
      rise_count = clock_count;
      if (scan_mode) begin
        scan_pulses++;
        #(SETTLE);
        if (out_n !== 1'b1)
          fail("output not bypassed to its pin in scan mode");
      end else begin
        pending = 1;
      end
    end
  end

  always @(posedge out_n) begin
    #(SETTLE);
    if (armed && !scan_mode) begin
      if (pin_n !== 1'b1) begin
        fail("output rose with its pin low");
      end else if (pending) begin
        automatic longint edges = clock_count - rise_count;
        automatic longint moment = now_fs() - 1;
        automatic real    delay  = real'(moment - rise_time) * 1.0e-6 / PERIOD;
        pending = 0;
        releases++;
        histogram[edges > 4 ? 4 : int'(edges)]++;
        if (delay < shortest) shortest = delay;
        if (delay > longest)  longest  = delay;
        if (edges < 2)
          fail($sformatf("released %0d %s edges after its pin rose, before the second", edges, CLOCK));
        else if (edges > 2)
          fail($sformatf("released %0d %s edges after its pin rose, after the second", edges, CLOCK));
        if (moment != last_clock)
          fail($sformatf("released %0d fs after the last %s edge", moment - last_clock, CLOCK));
      end
    end
  end

  // a release still missing at the third edge
  always @(posedge clk) begin
    #(SETTLE);
    if (armed && pending && !scan_mode && pin_n === 1'b1 && out_n === 1'b0
        && clock_count - rise_count >= 3) begin
      fail($sformatf("still in reset %0d %s edges after its pin rose", clock_count - rise_count, CLOCK));
      pending = 0;
    end
  end

  function automatic void summary();
    if (releases == 0) begin
      shortest = 0.0;
      longest  = 0.0;
    end
    $display("instance: %-28s clock %-8s pins %-23s falls %4d releases %4d aborted %3d scan %3d edges 0:%0d 1:%0d 2:%0d 3:%0d 4+:%0d cycles %.3f-%.3f errors %0d",
             NAME, CLOCK, PINS, falls, releases, aborted, scan_pulses, histogram[0], histogram[1],
             histogram[2], histogram[3], histogram[4], shortest, longest, errors);
  endfunction

endmodule

// ============================================================================
// Bench
// ============================================================================

module reset_release_tb;

  localparam real CORE_HALF = 0.4705;
  localparam real PCLK_HALF = 5.0;

  // lane clocks around 999.8 ps, all on the 100 fs grid
  localparam real LANE_HALF [4] = '{0.4999, 0.4998, 0.5000, 0.4999};

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic [3:0]   lclk;
  logic         clk_core;
  logic         pclk;
  logic [3:0]   rst_lane_n;
  logic         rst_core_n;
  logic         rst_apb_n;
  logic         scan_mode;
  logic         armed;
  wire  [383:0] out_data;
  wire          out_valid;
  wire          out_strobe;
  wire  [11:0]  pll_phase;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire          apb_irq;
  wire  [19:0]  scan_out;

  sandbank_tr dut (
    .lclk0        (lclk[0]),
    .rst_lane0_n  (rst_lane_n[0]),
    .lane0_data   (96'd0),
    .lane0_strobe (1'b0),
    .lclk1        (lclk[1]),
    .rst_lane1_n  (rst_lane_n[1]),
    .lane1_data   (96'd0),
    .lane1_strobe (1'b0),
    .lclk2        (lclk[2]),
    .rst_lane2_n  (rst_lane_n[2]),
    .lane2_data   (96'd0),
    .lane2_strobe (1'b0),
    .lclk3        (lclk[3]),
    .rst_lane3_n  (rst_lane_n[3]),
    .lane3_data   (96'd0),
    .lane3_strobe (1'b0),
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
    .apb_paddr    (12'd0),
    .apb_psel     (1'b0),
    .apb_penable  (1'b0),
    .apb_pwrite   (1'b0),
    .apb_pwdata   (32'd0),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .apb_irq      (apb_irq),
    .scan_en      (1'b0),
    .scan_mode    (scan_mode),
    .scan_in      (20'd0),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Observers
  // ==========================================================================

  // The write side of a lane takes the lane reset and rst_core_n together
  wire [3:0] write_pin_n = rst_lane_n & {4{rst_core_n}};

  release_monitor #(.NAME("u_core_reset_sync"), .CLOCK("clk_core"), .PINS("rst_core_n"),
                    .PERIOD(2.0 * CORE_HALF)) u_core_core (
    .clk (clk_core), .pin_n (rst_core_n), .out_n (dut.u_core_reset_sync.rst_out_n),
    .scan_mode (scan_mode), .armed (armed));

  release_monitor #(.NAME("u_apb_reset_core_sync"), .CLOCK("clk_core"), .PINS("rst_apb_n"),
                    .PERIOD(2.0 * CORE_HALF)) u_apb_core (
    .clk (clk_core), .pin_n (rst_apb_n), .out_n (dut.u_apb_reset_core_sync.rst_out_n),
    .scan_mode (scan_mode), .armed (armed));

  release_monitor #(.NAME("u_apb_reset_sync"), .CLOCK("pclk"), .PINS("rst_apb_n"),
                    .PERIOD(2.0 * PCLK_HALF)) u_apb_apb (
    .clk (pclk), .pin_n (rst_apb_n), .out_n (dut.u_apb_reset_sync.rst_out_n),
    .scan_mode (scan_mode), .armed (armed));

  release_monitor #(.NAME("u_core_reset_apb_sync"), .CLOCK("pclk"), .PINS("rst_core_n"),
                    .PERIOD(2.0 * PCLK_HALF)) u_core_apb (
    .clk (pclk), .pin_n (rst_core_n), .out_n (dut.u_core_reset_apb_sync.rst_out_n),
    .scan_mode (scan_mode), .armed (armed));

  localparam string WRITE_NAME [4] = '{"lane_reset[0].u_write_sync", "lane_reset[1].u_write_sync",
                                      "lane_reset[2].u_write_sync", "lane_reset[3].u_write_sync"};
  localparam string CORE_NAME [4]  = '{"lane_reset[0].u_core_sync", "lane_reset[1].u_core_sync",
                                      "lane_reset[2].u_core_sync", "lane_reset[3].u_core_sync"};
  localparam string APB_NAME [4]   = '{"lane_reset[0].u_apb_sync", "lane_reset[1].u_apb_sync",
                                      "lane_reset[2].u_apb_sync", "lane_reset[3].u_apb_sync"};
  localparam string LANE_CLOCK [4] = '{"lclk0", "lclk1", "lclk2", "lclk3"};
  localparam string LANE_PIN [4]   = '{"rst_lane0_n", "rst_lane1_n", "rst_lane2_n", "rst_lane3_n"};
  localparam string WRITE_PINS [4] = '{"rst_lane0_n,rst_core_n", "rst_lane1_n,rst_core_n",
                                      "rst_lane2_n,rst_core_n", "rst_lane3_n,rst_core_n"};

  genvar lane;
  generate
    for (lane = 0; lane < 4; lane++) begin : lane_view
      release_monitor #(.NAME(WRITE_NAME[lane]), .CLOCK(LANE_CLOCK[lane]), .PINS(WRITE_PINS[lane]),
                        .PERIOD(2.0 * LANE_HALF[lane])) u_write (
        .clk (lclk[lane]), .pin_n (write_pin_n[lane]),
        .out_n (dut.lane_reset[lane].u_write_sync.rst_out_n),
        .scan_mode (scan_mode), .armed (armed));

      release_monitor #(.NAME(CORE_NAME[lane]), .CLOCK("clk_core"), .PINS(LANE_PIN[lane]),
                        .PERIOD(2.0 * CORE_HALF)) u_core (
        .clk (clk_core), .pin_n (rst_lane_n[lane]),
        .out_n (dut.lane_reset[lane].u_core_sync.rst_out_n),
        .scan_mode (scan_mode), .armed (armed));

      release_monitor #(.NAME(APB_NAME[lane]), .CLOCK("pclk"), .PINS(LANE_PIN[lane]),
                        .PERIOD(2.0 * PCLK_HALF)) u_apb (
        .clk (pclk), .pin_n (rst_lane_n[lane]),
        .out_n (dut.lane_reset[lane].u_apb_sync.rst_out_n),
        .scan_mode (scan_mode), .armed (armed));
    end
  endgenerate

  // ==========================================================================
  // Run settings
  // ==========================================================================

  int              seed;
  int              pulse_count;
  int              scan_count;
  longint unsigned rng_state;
  logic [5:0]      pin_n;

  function automatic longint unsigned draw();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state;
  endfunction

  // a whole number of 100 fs steps in [low, high] ns
  function automatic longint steps(input real low, input real high);
    longint first = longint'(low * 1.0e4);
    longint last  = longint'(high * 1.0e4);
    return first + longint'(draw() % longint'(last - first + 1));
  endfunction

  // A longint cast of $realtime itself comes out in whole ns in Verilator, so the
  // time passes through a real first
  function automatic longint now_fs();
    real moment = $realtime;
    return longint'(moment * 1.0e6);
  endfunction

  // Pin edges go 50 fs past the 100 fs grid
  task automatic wait_steps(input longint count);
    longint target = (now_fs() / 100 + count) * 100 + 50;
    #(real'(target - now_fs()) * 1.0e-6);
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("pulses=%d", pulse_count)) pulse_count = 200;
    if (!$value$plusargs("scan_pulses=%d", scan_count)) scan_count = 10;
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'hBF58_476D_1CE4_E5B9);
    repeat (4) void'(draw());
    $display("run: seed %0d pulses %0d scan_pulses %0d", seed, pulse_count, scan_count);

    lclk     = 4'b0;
    clk_core = 1'b0;
    pclk     = 1'b0;
    fork
      run_clock(0, LANE_HALF[0], steps(0.0, 0.9));
      run_clock(1, LANE_HALF[1], steps(0.0, 0.9));
      run_clock(2, LANE_HALF[2], steps(0.0, 0.9));
      run_clock(3, LANE_HALF[3], steps(0.0, 0.9));
      run_clock(4, CORE_HALF,    steps(0.0, 0.9));
      run_clock(5, PCLK_HALF,    steps(0.0, 9.9));
    join_none

    apply_resets();
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================

  task automatic run_clock(input int index, input real half, input longint phase_steps);
    #(real'(phase_steps) * 1.0e-4);
    forever begin
      case (index)
        0, 1, 2, 3: lclk[index] = ~lclk[index];
        4:          clk_core    = ~clk_core;
        default:    pclk        = ~pclk;
      endcase
      #(half);
    end
  endtask

  // ==========================================================================
  // Reset pulses
  // ==========================================================================

  // pin_n bits: 0 to 3 lanes, 4 rst_core_n, 5 rst_apb_n
  assign rst_lane_n = pin_n[3:0];
  assign rst_core_n = pin_n[4];
  assign rst_apb_n  = pin_n[5];

  // Widths from 1 ns, the least pulse, to beyond the APB release. Gaps may
  // end before the slower observers release, which aborts that release.
  task automatic pulse_pin(input int index, input int count);
    repeat (count) begin
      longint gap;
      longint width;
      case (draw() % 4)
        0:       width = steps(1.0, 3.0);
        1:       width = steps(3.0, 12.0);
        2:       width = steps(12.0, 40.0);
        default: width = steps(40.0, 120.0);
      endcase
      gap = (draw() % 3 == 0) ? steps(2.0, 20.0) : steps(20.0, 80.0);
      wait_steps(gap);
      pin_n[index] = 1'b0;
      wait_steps(width);
      pin_n[index] = 1'b1;
    end
  endtask

  int  total_errors;

  initial begin
    #1;
    #(real'(pulse_count + scan_count) * 400.0 + 2000.0);
    $display("error: watchdog at %.1f ns", $realtime);
    $display("result: FAIL");
    $finish;
  end

  task automatic apply_resets();
    pin_n     = 6'h3F;
    scan_mode = 1'b0;
    armed     = 1'b0;

    // power-up: every reset low together for 60 ns, then APB, core, lanes
    wait_steps(steps(2.0, 3.0));
    armed = 1'b1;
    pin_n = 6'h00;
    wait_steps(600);
    pin_n[5] = 1'b1;
    wait_steps(steps(5.0, 15.0));
    pin_n[4] = 1'b1;
    wait_steps(steps(20.0, 40.0));
    pin_n[3:0] = 4'hF;
    wait_steps(400);

    // functional mode, every pin on its own
    fork
      pulse_pin(0, pulse_count);
      pulse_pin(1, pulse_count);
      pulse_pin(2, pulse_count);
      pulse_pin(3, pulse_count);
      pulse_pin(4, pulse_count);
      pulse_pin(5, pulse_count);
    join
    wait_steps(400);

    // scan mode, bypass of every synchronizer
    scan_mode = 1'b1;
    wait_steps(100);
    fork
      pulse_pin(0, scan_count);
      pulse_pin(1, scan_count);
      pulse_pin(2, scan_count);
      pulse_pin(3, scan_count);
      pulse_pin(4, scan_count);
      pulse_pin(5, scan_count);
    join
    wait_steps(100);
    armed = 1'b0;
    scan_mode = 1'b0;
    wait_steps(100);

    u_core_core.summary();
    u_apb_core.summary();
    u_apb_apb.summary();
    u_core_apb.summary();
    lane_view[0].u_write.summary();
    lane_view[1].u_write.summary();
    lane_view[2].u_write.summary();
    lane_view[3].u_write.summary();
    lane_view[0].u_core.summary();
    lane_view[1].u_core.summary();
    lane_view[2].u_core.summary();
    lane_view[3].u_core.summary();
    lane_view[0].u_apb.summary();
    lane_view[1].u_apb.summary();
    lane_view[2].u_apb.summary();
    lane_view[3].u_apb.summary();

    total_errors = u_core_core.errors + u_apb_core.errors + u_apb_apb.errors + u_core_apb.errors
                 + lane_view[0].u_write.errors + lane_view[1].u_write.errors
                 + lane_view[2].u_write.errors + lane_view[3].u_write.errors
                 + lane_view[0].u_core.errors + lane_view[1].u_core.errors
                 + lane_view[2].u_core.errors + lane_view[3].u_core.errors
                 + lane_view[0].u_apb.errors + lane_view[1].u_apb.errors
                 + lane_view[2].u_apb.errors + lane_view[3].u_apb.errors;
    $display("result: seed %0d errors %0d %s", seed, total_errors, total_errors == 0 ? "PASS" : "FAIL");
    $finish;
  endtask

endmodule
