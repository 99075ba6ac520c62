// ============================================================================
// rewrite_tb.sv
// Paired instances at both ends of the entry bound
// ============================================================================

`timescale 1ns/1fs

module rewrite_tb;

  parameter int DEPTH = 8;

  localparam int     GRAY_BITS   = $clog2(2 * DEPTH);
  localparam int     ENTRY_BITS  = 99;
  localparam int     LINE_BITS   = DEPTH * ENTRY_BITS;
  localparam real    CORE_PERIOD = 1.0 / 1.0625;
  localparam real    PCLK_PERIOD = 10.0;
  localparam real    BOUND       = 0.650;
  localparam real    GRAY_FROM   = 0.450;
  localparam real    BUS_SKEW    = 0.200;
  localparam real    SAMPLE_LEAD = 0.0005;
  localparam real    CORE_BASE   = 0.25;
  localparam longint LANE_START  = 400;

  localparam logic [11:0] REG_CTRL   = 12'h004;
  localparam logic [11:0] REG_FLAGS  = 12'h01C;
  localparam logic [11:0] REG_STATUS = 12'h020;
  localparam logic [11:0] REG_SKEW   = 12'h03C;

  // ==========================================================================
  // Shared inputs
  // ==========================================================================

  logic [3:0]  lclk;
  logic [3:0]  rst_lane_n;
  logic [95:0] lane_data [4];
  logic [3:0]  lane_strobe;
  logic        clk_core;
  logic        rst_core_n;
  logic        pclk;
  logic        rst_apb_n;
  logic [11:0] apb_paddr;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [31:0] apb_pwdata;

  // ==========================================================================
  // Instances A (entries at 0 ps) and B (entries at the bound)
  // ==========================================================================

  wire [383:0] out_data_a,    out_data_b;
  wire         out_valid_a,   out_valid_b;
  wire         out_strobe_a,  out_strobe_b;
  wire [11:0]  pll_phase_a,   pll_phase_b;
  wire [31:0]  apb_prdata_a,  apb_prdata_b;
  wire         apb_pready_a,  apb_pready_b;
  wire         apb_pslverr_a, apb_pslverr_b;
  wire         apb_irq_a,     apb_irq_b;
  wire [19:0]  scan_out_a,    scan_out_b;

  sandbank_tr #(.ELASTIC_DEPTH(DEPTH)) dut_a (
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
    .out_data     (out_data_a),
    .out_valid    (out_valid_a),
    .out_strobe   (out_strobe_a),
    .sym_soft     (128'd0),
    .sym_dec      (32'd0),
    .sym_valid    (1'b0),
    .pll_phase    (pll_phase_a),
    .pclk         (pclk),
    .rst_apb_n    (rst_apb_n),
    .apb_paddr    (apb_paddr),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata_a),
    .apb_pready   (apb_pready_a),
    .apb_pslverr  (apb_pslverr_a),
    .apb_irq      (apb_irq_a),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (20'd0),
    .scan_out     (scan_out_a)
  );

  sandbank_tr #(.ELASTIC_DEPTH(DEPTH)) dut_b (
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
    .out_data     (out_data_b),
    .out_valid    (out_valid_b),
    .out_strobe   (out_strobe_b),
    .sym_soft     (128'd0),
    .sym_dec      (32'd0),
    .sym_valid    (1'b0),
    .pll_phase    (pll_phase_b),
    .pclk         (pclk),
    .rst_apb_n    (rst_apb_n),
    .apb_paddr    (apb_paddr),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata_b),
    .apb_pready   (apb_pready_b),
    .apb_pslverr  (apb_pslverr_b),
    .apb_irq      (apb_irq_b),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (20'd0),
    .scan_out     (scan_out_b)
  );

  // ==========================================================================
  // Run settings
  // ==========================================================================

  int              seed;
  real             ppm;
  real             skew_words;
  real             phase_ps;
  real             lane_words [4];
  bit              lanes_given;
  longint          steady_cycles;
  real             storm_ns;
  real             reset_gap_ns;
  int              reset_share;
  int              toggle_share;
  string           fault;
  int              fault_lane;
  logic [31:0]     ctrl_value;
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

  // ==========================================================================
  // Clocks and lanes
  // ==========================================================================

  longint core_cycle;
  real    lane_period;
  real    lane_base;
  real    lane_delay [4];
  real    early_delay;
  bit     lanes_on;
  real    edge_ahead;
  event   sample_now;

  // Both instances take their delayed crossing nets just ahead of each edge
  initial begin : core_clock
    real rise;
    clk_core = 1'b0;
    core_cycle = 0;
    forever begin
      rise = CORE_BASE + (core_cycle + 1) * CORE_PERIOD;
      wait_until(rise - SAMPLE_LEAD);
      edge_ahead = rise;
      dut_a.lane_path[0].u_read.sample(rise);
      dut_a.lane_path[1].u_read.sample(rise);
      dut_a.lane_path[2].u_read.sample(rise);
      dut_a.lane_path[3].u_read.sample(rise);
      dut_b.lane_path[0].u_read.sample(rise);
      dut_b.lane_path[1].u_read.sample(rise);
      dut_b.lane_path[2].u_read.sample(rise);
      dut_b.lane_path[3].u_read.sample(rise);
      -> sample_now;
      wait_until(rise);
      clk_core = 1'b1;
      core_cycle = core_cycle + 1;
      wait_until(rise + 0.3 * CORE_PERIOD);
      compare_cycle();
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
  // k * lane_period, and every 64th word carries the strobe
  genvar lane_number;
  generate
    for (lane_number = 0; lane_number < 4; lane_number = lane_number + 1) begin : lane_driver
      initial begin
        real    rise;
        longint index;
        lclk[lane_number] = 1'b0;
        lane_data[lane_number] = 96'd0;
        lane_strobe[lane_number] = 1'b0;
        wait (lanes_on);
        index = 0;
        forever begin
          rise = lane_base + lane_delay[lane_number] + index * lane_period;
          wait_until(rise - 0.5 * lane_period);
          lclk[lane_number] = 1'b0;
          lane_data[lane_number] = lane_word(lane_number, index);
          lane_strobe[lane_number] = index % 64 == 0;
          wait_until(rise);
          lclk[lane_number] = 1'b1;
          index = index + 1;
        end
      end
    end
  endgenerate

  // ==========================================================================
  // Crossing delays
  // ==========================================================================

  // The Gray bits of each lane are drawn within 450 to 650 ps, one bit at
  // each end, and both instances get the same draw. Every entry bit of A is
  // at 0 ps and every entry bit of B at the 650 ps bound. Note that A sees a
  // write as new only from 0.5 ps before an edge, where the wrappers sample,
  // so a write closer to the edge than that is old in both.
  real gray_delay_a [4][GRAY_BITS];
  real gray_delay_b [4][GRAY_BITS];
  real entry_delay_b [4];
  bit  delays_ready;

  task automatic draw_delays();
    int first;
    int second;
    for (int n = 0; n < 4; n++) begin
      for (int b = 0; b < GRAY_BITS; b++)
        gray_delay_a[n][b] = GRAY_FROM + BUS_SKEW * rand_real();
      first = rand_below(GRAY_BITS);
      second = (first + 1 + rand_below(GRAY_BITS - 1)) % GRAY_BITS;
      gray_delay_a[n][first] = GRAY_FROM;
      gray_delay_a[n][second] = GRAY_FROM + BUS_SKEW;
      gray_delay_b[n] = gray_delay_a[n];
      entry_delay_b[n] = BOUND;
    end

    // Faults in B only
    if (fault == "entry") begin
      entry_delay_b[fault_lane] = BOUND + 4.0 * lane_period;
      $display("fault: every entry bit of lane %0d in B at %0.3f ns", fault_lane, entry_delay_b[fault_lane]);
    end
    if (fault == "gray") begin
      gray_delay_b[fault_lane][1] = gray_delay_a[fault_lane][1] + lane_period;
      $display("fault: Gray bit 1 of lane %0d at %0.3f ns in A and %0.3f ns in B", fault_lane,
               gray_delay_a[fault_lane][1], gray_delay_b[fault_lane][1]);
    end

    for (int n = 0; n < 4; n++) begin
      string text;
      text = "";
      for (int b = 0; b < GRAY_BITS; b++)
        text = {text, $sformatf(" %0.3f", gray_delay_a[n][b])};
      $display("delays: lane %0d Gray bits%s ns, entries 0 ns in A and %0.3f ns in B", n, text,
               entry_delay_b[n]);
    end
  endtask

  generate
    for (lane_number = 0; lane_number < 4; lane_number = lane_number + 1) begin : delay_load
      initial begin
        wait (delays_ready);
        for (int b = 0; b < GRAY_BITS; b++) begin
          dut_a.lane_path[lane_number].u_read.gray_delay[b] = gray_delay_a[lane_number][b];
          dut_b.lane_path[lane_number].u_read.gray_delay[b] = gray_delay_b[lane_number][b];
        end
        for (int b = 0; b < LINE_BITS; b++) begin
          dut_a.lane_path[lane_number].u_read.entry_delay[b] = 0.0;
          dut_b.lane_path[lane_number].u_read.entry_delay[b] = entry_delay_b[lane_number];
        end
        dut_a.lane_path[lane_number].u_read.delays_loaded = 1'b1;
        dut_b.lane_path[lane_number].u_read.delays_loaded = 1'b1;
      end
    end
  endgenerate

  // ==========================================================================
  // Coverage of head rewrites
  // ==========================================================================

  // An edge counts when the entry at the head of a lane in A was written
  // within the bound before it while A already showed that entry written,
  // so that A and B load different head words at that edge. The head index
  // is read inside the RTL read side for this count alone.
  bit     storm_on;
  longint rewrites_steady [4];
  longint rewrites_storm  [4];
  real    last_rewrite_edge [4];
  real    last_rewrite_age  [4];
  int     last_rewrite_entry [4];

  generate
    for (lane_number = 0; lane_number < 4; lane_number = lane_number + 1) begin : rewrite_watch
      always @(sample_now) begin
        int  head;
        real age;
        head = int'(dut_a.lane_path[lane_number].u_read.u_rtl.index);
        age = edge_ahead - dut_a.lane_path[lane_number].u_read.entry_time[head];
        if (dut_a.lane_path[lane_number].u_read.available === 1'b1 && age >= 0.0 && age < BOUND) begin
          if (storm_on)
            rewrites_storm[lane_number]++;
          else
            rewrites_steady[lane_number]++;
          last_rewrite_edge[lane_number] = edge_ahead;
          last_rewrite_age[lane_number] = age;
          last_rewrite_entry[lane_number] = head;
        end
      end
    end
  endgenerate

  // ==========================================================================
  // Comparison
  // ==========================================================================

  logic [3:0]  available_a, available_b;
  logic [31:0] occupancy_a, occupancy_b;

  generate
    for (lane_number = 0; lane_number < 4; lane_number = lane_number + 1) begin : read_ports
      assign available_a[lane_number] = dut_a.lane_path[lane_number].u_read.available;
      assign available_b[lane_number] = dut_b.lane_path[lane_number].u_read.available;
      assign occupancy_a[8*lane_number +: 8] = 8'(dut_a.lane_path[lane_number].u_read.occupancy);
      assign occupancy_b[8*lane_number +: 8] = 8'(dut_b.lane_path[lane_number].u_read.occupancy);
    end
  endgenerate

  bit     comparing;
  bit     counting;
  longint run_cycles;
  longint compared_cycles;
  int     differences;
  int     steady_differences;
  real    divergence_time;
  int     alignments;
  bit     aligned_last;
  longint skew_error_events;
  longint aligned_cycles;

  task automatic differ(input string signal, input int lane, input logic [383:0] value_a,
                        input logic [383:0] value_b, input int bits);
    string where;
    where = lane < 0 ? "-" : $sformatf("%0d", lane);
    differences++;
    $display("divergence: %0.3f ns, core cycle %0d, lane %s, %s: A 0x%0h, B 0x%0h", $realtime, core_cycle,
             where, signal, value_a & ((384'd1 << bits) - 1), value_b & ((384'd1 << bits) - 1));
  endtask

  // Per-lane fields name their lane, buses that are not per lane name none
  task automatic compare_lanes(input string signal, input logic [383:0] value_a, input logic [383:0] value_b,
                               input int width);
    for (int n = 0; n < 4; n++)
      if (((value_a >> (width * n)) & ((384'd1 << width) - 1)) != ((value_b >> (width * n)) & ((384'd1 << width) - 1)))
        differ(signal, n, (value_a >> (width * n)), (value_b >> (width * n)), width);
  endtask

  task automatic compare_bit(input string signal, input logic value_a, input logic value_b);
    if (value_a !== value_b)
      differ(signal, -1, 384'(value_a), 384'(value_b), 1);
  endtask

  task automatic compare_cycle();
    if (dut_a.u_aligner.aligned === 1'b1 && counting) begin
      aligned_cycles++;
      if (!aligned_last)
        alignments++;
    end
    aligned_last = dut_a.u_aligner.aligned === 1'b1;
    skew_error_events += int'(counting && dut_a.u_aligner.event_skew_error === 1'b1);
    run_cycles += longint'(counting);
    if (!comparing)
      return;
    compared_cycles++;

    // lane read sides
    compare_lanes("available", 384'(available_a), 384'(available_b), 1);
    compare_lanes("occupancy", 384'(occupancy_a), 384'(occupancy_b), 8);

    // Each quarter of the first output stage loads whenever its lane has a
    // word available, so its data counts only with its valid bit
    compare_bit("aligned", dut_a.u_aligner.aligned, dut_b.u_aligner.aligned);
    compare_bit("stream_valid", dut_a.u_aligner.stream_valid, dut_b.u_aligner.stream_valid);
    compare_bit("stream_strobe", dut_a.u_aligner.stream_strobe, dut_b.u_aligner.stream_strobe);
    if (dut_a.u_aligner.stream_valid === 1'b1 && dut_b.u_aligner.stream_valid === 1'b1)
      compare_lanes("stream_data", dut_a.u_aligner.stream_data, dut_b.u_aligner.stream_data, 96);
    compare_lanes("event_overflow", 384'(dut_a.u_aligner.event_overflow), 384'(dut_b.u_aligner.event_overflow), 1);
    compare_lanes("event_underflow", 384'(dut_a.u_aligner.event_underflow), 384'(dut_b.u_aligner.event_underflow), 1);
    compare_bit("event_misalign", dut_a.u_aligner.event_misalign, dut_b.u_aligner.event_misalign);
    compare_bit("event_skew_error", dut_a.u_aligner.event_skew_error, dut_b.u_aligner.event_skew_error);
    compare_bit("event_skew_warn", dut_a.u_aligner.event_skew_warn, dut_b.u_aligner.event_skew_warn);
    compare_lanes("lane_skew", 384'(dut_a.u_aligner.lane_skew), 384'(dut_b.u_aligner.lane_skew), 4);

    // top outputs
    compare_bit("out_valid", out_valid_a, out_valid_b);
    compare_bit("out_strobe", out_strobe_a, out_strobe_b);
    if (out_valid_a === 1'b1 && out_valid_b === 1'b1)
      compare_lanes("out_data", out_data_a, out_data_b, 96);

    // The comparison ends at the first divergence, and the run goes on to
    // count head rewrites in A
    if (differences > 0) begin
      divergence_time = $realtime;
      explain();
      comparing = 1'b0;
    end
  endtask

  // Where the last head rewrite near an edge fell, for the reader of a
  // divergence
  task automatic explain();
    for (int n = 0; n < 4; n++) begin
      if (last_rewrite_edge[n] < 0.0)
        continue;
      $display("rewrite: lane %0d entry %0d written %0.1f ps before the edge at %0.3f ns, %0d core cycles before the divergence",
               n, last_rewrite_entry[n], last_rewrite_age[n] * 1.0e3, last_rewrite_edge[n],
               longint'(($realtime - last_rewrite_edge[n]) / CORE_PERIOD + 0.5));
    end
  endtask

  // ==========================================================================
  // APB
  // ==========================================================================

  int errors;

  task automatic failure(input string message);
    errors++;
    $display("error: %s [%0.3f ns, core cycle %0d]", message, $realtime, core_cycle);
  endtask

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata_a, output logic [31:0] rdata_b);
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
    if (apb_pready_a !== 1'b1 || apb_pslverr_a !== 1'b0 || apb_pready_b !== 1'b1 || apb_pslverr_b !== 1'b0)
      failure($sformatf("APB access to 0x%03h: pready %b %b, pslverr %b %b", address, apb_pready_a,
                        apb_pready_b, apb_pslverr_a, apb_pslverr_b));
    rdata_a = apb_prdata_a;
    rdata_b = apb_prdata_b;
    @(posedge pclk);
    #(2.0);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored_a;
    logic [31:0] ignored_b;
    apb_transfer(1'b1, address, data, ignored_a, ignored_b);
  endtask

  logic [31:0] flags_a, flags_b;
  bit          registers_read;

  task automatic compare_register(input string name, input logic [11:0] address, output logic [31:0] value_a,
                                  output logic [31:0] value_b);
    apb_transfer(1'b0, address, 32'd0, value_a, value_b);
    $display("register: %s A 0x%08h, B 0x%08h", name, value_a, value_b);
    if (value_a !== value_b) begin
      differences++;
      divergence_time = $realtime;
      $display("divergence: %0.3f ns, core cycle %0d, lane -, %s over APB: A 0x%08h, B 0x%08h", $realtime,
               core_cycle, name, value_a, value_b);
    end
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  int  lane_resets;
  int  enable_toggles;
  int  quiet_stretches;
  int  aimed;
  bit [3:0] reset_pending;
  real      release_at [4];

  generate
    for (lane_number = 0; lane_number < 4; lane_number = lane_number + 1) begin : lane_reset
      initial begin
        forever begin
          wait (reset_pending[lane_number]);
          rst_lane_n[lane_number] = 1'b0;
          wait_until(release_at[lane_number]);
          rst_lane_n[lane_number] = 1'b1;
          reset_pending[lane_number] = 1'b0;
        end
      end
    end
  endgenerate

  // A search that starts at random fails its first wait with a chance of
  // about the skew in 64 words. Half of the releases and enables are
  // therefore aimed at the strobe words of the lanes, from 12 words before
  // the earliest to 4 words after the latest.
  function automatic real aim(input real after);
    real    offset;
    real    strobe;
    longint block;
    offset = (-12.0 + (skew_words + 16.0) * rand_real()) * lane_period;
    block = longint'($floor((after - lane_base - early_delay - offset) / (64.0 * lane_period))) + 1;
    strobe = lane_base + early_delay + block * 64.0 * lane_period;
    return strobe + offset;
  endfunction

  // Lane resets every 50 to 100 ns, ALIGN_ENABLE cleared and set, and quiet
  // stretches in which the search can end in alignment
  task automatic storm();
    real start;
    real finish;
    real release_time;
    int  choice;
    int  lane;
    finish = $realtime + storm_ns;
    while ($realtime < finish) begin
      start = $realtime;
      choice = rand_below(100);
      if (choice < reset_share) begin
        wait (reset_pending != 4'b1111);
        lane = rand_below(4);
        while (reset_pending[lane])
          lane = (lane + 1) % 4;
        release_time = start + 5.0 + 35.0 * rand_real();
        if (rand_below(2) == 0) begin
          release_time = aim(start + 5.0);
          aimed++;
        end
        release_at[lane] = release_time;
        reset_pending[lane] = 1'b1;
        lane_resets++;
        wait_until(start + (reset_gap_ns > 0.0 ? reset_gap_ns : 50.0 + 50.0 * rand_real()));
      end else if (choice < reset_share + toggle_share) begin
        apb_write(REG_CTRL, ctrl_value & ~32'd1);
        if (rand_below(2) == 0) begin
          // the set takes effect about 25 ns after the write starts
          wait_until(aim($realtime + 30.0) - 25.0);
          aimed++;
        end else begin
          #(100.0 * rand_real());
        end
        apb_write(REG_CTRL, ctrl_value);
        enable_toggles++;
      end else begin
        #(300.0 + 1200.0 * rand_real());
        quiet_stretches++;
      end
    end
    wait (reset_pending == 4'b0000);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  function automatic longint total(input longint counts [4]);
    return counts[0] + counts[1] + counts[2] + counts[3];
  endfunction

  task automatic finish_run(input string reason);
    longint covered;
    string  verdict;
    string  flags_text;
    if (reason != "")
      failure(reason);
    covered = total(rewrites_storm);
    flags_text = registers_read ? $sformatf("0x%04h/0x%04h", flags_a[15:0], flags_b[15:0]) : "-";
    if (storm_ns > 0.0 && covered == 0)
      failure("coverage: no head rewrite within the bound before an edge");
    verdict = (errors == 0 && differences == 0) ? "PASS" : "FAIL";
    $display("result: depth %0d ppm %0.1f skew %0.2f phase_ps %0.1f fault %s cycles %0d compared %0d steady_differences %0d steady_rewrites %0d rewrites %0d lane_rewrites %0d/%0d/%0d/%0d resets %0d toggles %0d aimed %0d quiet %0d alignments %0d aligned_cycles %0d skew_errors %0d flags %s differences %0d divergence_ns %0.3f errors %0d %s",
             DEPTH, ppm, skew_words, phase_ps, fault, run_cycles, compared_cycles, steady_differences, total(rewrites_steady), covered,
             rewrites_storm[0], rewrites_storm[1], rewrites_storm[2], rewrites_storm[3], lane_resets,
             enable_toggles, aimed, quiet_stretches, alignments, aligned_cycles, skew_error_events, flags_text,
             differences, divergence_time, errors, verdict);
    $finish;
  endtask

  initial begin : watchdog
    real limit;
    if (!$value$plusargs("limit_ns=%f", limit))
      limit = 200000.0;
    #(limit);
    finish_run("watchdog");
  end

  initial begin : main
    string lanes_text;
    real   lock_limit;
    real   largest;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("ppm=%f", ppm))
      ppm = 0.0;
    if (!$value$plusargs("skew=%f", skew_words))
      skew_words = DEPTH - 4;
    if (!$value$plusargs("steady=%d", steady_cycles))
      steady_cycles = 2000;
    if (!$value$plusargs("storm_ns=%f", storm_ns))
      storm_ns = 10000.0;
    if (!$value$plusargs("reset_gap_ns=%f", reset_gap_ns))
      reset_gap_ns = 0.0;
    if (!$value$plusargs("reset_share=%d", reset_share))
      reset_share = 75;
    if (!$value$plusargs("toggle_share=%d", toggle_share))
      toggle_share = 15;
    if (!$value$plusargs("fault=%s", fault))
      fault = "none";
    if (fault != "none" && fault != "entry" && fault != "gray")
      $fatal(1, "unknown fault %s", fault);
    if (!$value$plusargs("fault_lane=%d", fault_lane))
      fault_lane = 0;
    if (fault_lane < 0 || fault_lane > 3)
      $fatal(1, "fault lane %0d out of range", fault_lane);
    lanes_given = $value$plusargs("lanes=%s", lanes_text);
    ctrl_value = 32'h0000_0401;

    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'hBF58_476D_1CE4_E5B9);
    word_key = mix32(seed ^ 32'h2E3B_17A5);
    if (!$value$plusargs("phase_ps=%f", phase_ps))
      phase_ps = rand_real() * CORE_PERIOD * 1000.0;
    errors = 0;
    differences = 0;
    steady_differences = -1;
    divergence_time = -1.0;
    flags_a = 32'd0;
    flags_b = 32'd0;
    for (int n = 0; n < 4; n++) begin
      rewrites_steady[n] = 0;
      rewrites_storm[n] = 0;
      last_rewrite_edge[n] = -1.0;
    end

    // Lane offsets in words, given (+lanes=0,1,3,2) or drawn with the early
    // lane at 0 and the late lane at the skew
    lane_period = 1.0 / (1.0 + ppm * 1.0e-6);
    if (lanes_given) begin
      if ($sscanf(lanes_text, "%f,%f,%f,%f", lane_words[0], lane_words[1], lane_words[2], lane_words[3]) != 4)
        $fatal(1, "cannot read +lanes=%s", lanes_text);
    end else begin
      int early;
      int late;
      early = rand_below(4);
      late = (early + 1 + rand_below(3)) % 4;
      for (int n = 0; n < 4; n++)
        lane_words[n] = rand_real() * skew_words;
      lane_words[early] = 0.0;
      lane_words[late] = skew_words;
    end
    largest = 0.0;
    for (int n = 0; n < 4; n++) begin
      if (lane_words[n] < 0.0)
        $fatal(1, "negative lane offset");
      if (lane_words[n] > largest)
        largest = lane_words[n];
      lane_delay[n] = lane_words[n] * lane_period;
    end
    skew_words = largest;
    early_delay = lane_delay[0];
    for (int n = 1; n < 4; n++)
      if (lane_delay[n] < early_delay)
        early_delay = lane_delay[n];
    if (skew_words > DEPTH - 4)
      $fatal(1, "skew of %0.2f words is beyond the deskew range of depth %0d", skew_words, DEPTH);

    // At 0 ppm 64 lane words are exactly 68 core cycles, so every strobe
    // entry of a lane is rewritten at one phase to the core edges, and a
    // phase that puts it more than the bound before the next edge never
    // meets the hazard. The aimed phase puts the rewrite by word k + D + 1
    // of a strobe word k (input register, then the entry) of every lane
    // within 20 to 630 ps before an edge.
    if ($test$plusargs("aim_phase")) begin
      real span;
      real age;
      real shift;
      if (ppm != 0.0)
        $fatal(1, "+aim_phase needs 0 ppm");
      span = skew_words * (1.0 - CORE_PERIOD);
      age = span + 0.020 + (0.610 - span) * rand_real();
      shift = -(age + early_delay + DEPTH + 1.0);
      phase_ps = (shift - $floor(shift / CORE_PERIOD) * CORE_PERIOD) * 1.0e3;
      $display("phase: strobe entries rewritten %0.1f to %0.1f ps before an edge", (age - span) * 1.0e3,
               age * 1.0e3);
    end
    lane_base = CORE_BASE + LANE_START * CORE_PERIOD + phase_ps * 1.0e-3;
    $display("run: depth %0d, seed %0d, %0.1f ppm, lanes at %0.3f %0.3f %0.3f %0.3f words, phase %0.1f ps",
             DEPTH, seed, ppm, lane_words[0], lane_words[1], lane_words[2], lane_words[3], phase_ps);
    draw_delays();
    delays_ready = 1'b1;

    // Power-up with alignment alone, the acquisition engine stopped
    rst_core_n = 1'b0;
    rst_apb_n = 1'b0;
    rst_lane_n = 4'b0000;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'd0;
    apb_pwdata = 32'd0;
    comparing = 1'b0;
    #(60.0);
    rst_apb_n = 1'b1;
    #(3.0);
    rst_core_n = 1'b1;
    #(40.0);
    apb_write(REG_CTRL, ctrl_value);

    // Lanes leave reset in random order well before their first strobe word,
    // so that the first search cannot start between two strobes
    lanes_on = 1'b1;
    wait_until(lane_base + 20.0);
    comparing = 1'b1;
    counting = 1'b1;
    begin
      int first;
      first = rand_below(4);
      for (int n = 0; n < 4; n++) begin
        #(rand_real() * 2.0);
        rst_lane_n[(first + n) % 4] = 1'b1;
      end
    end

    // Steady stream
    lock_limit = $realtime + 2000.0;
    while (alignments == 0 && $realtime < lock_limit)
      @(posedge clk_core);
    if (alignments == 0)
      finish_run("no alignment within 2000 ns of the lane release");
    repeat (steady_cycles) @(posedge clk_core);
    $display("steady: %0d cycles compared, %0d aligned, %0d head rewrites near an edge", compared_cycles,
             aligned_cycles, total(rewrites_steady));

    // Searches that start anywhere, between the strobes of two lanes among
    // them
    steady_differences = differences;
    storm_on = 1'b1;
    storm();
    #(1500.0);

    // FLAGS, STATUS and LANE_SKEW of both
    if (differences == 0) begin
      logic [31:0] status_a, status_b, skew_a, skew_b;
      repeat (10) @(posedge pclk);
      compare_register("FLAGS", REG_FLAGS, flags_a, flags_b);
      compare_register("STATUS", REG_STATUS, status_a, status_b);
      compare_register("LANE_SKEW", REG_SKEW, skew_a, skew_b);
      registers_read = 1'b1;
    end else begin
      $display("registers: not compared after the divergence");
    end
    finish_run("");
  end

endmodule
