// ============================================================================
// sandbank_tr.v
// Lane alignment and timing acquisition, top level
// ============================================================================

module sandbank_tr #(
  parameter ELASTIC_DEPTH = 8
) (
  // lane 0
  input          lclk0,
  input          rst_lane0_n,
  input  [95:0]  lane0_data,
  input          lane0_strobe,

  // lane 1
  input          lclk1,
  input          rst_lane1_n,
  input  [95:0]  lane1_data,
  input          lane1_strobe,

  // lane 2
  input          lclk2,
  input          rst_lane2_n,
  input  [95:0]  lane2_data,
  input          lane2_strobe,

  // lane 3
  input          lclk3,
  input          rst_lane3_n,
  input  [95:0]  lane3_data,
  input          lane3_strobe,

  // core clock and reset
  input          clk_core,
  input          rst_core_n,

  // aligned output
  output [383:0] out_data,
  output         out_valid,
  output         out_strobe,

  // symbols from the equalizer
  input  [127:0] sym_soft,
  input  [31:0]  sym_dec,
  input          sym_valid,

  // phase word to the sampling PLL
  output [11:0]  pll_phase,

  // APB
  input          pclk,
  input          rst_apb_n,
  input  [11:0]  apb_paddr,
  input          apb_psel,
  input          apb_penable,
  input          apb_pwrite,
  input  [31:0]  apb_pwdata,
  output [31:0]  apb_prdata,
  output         apb_pready,
  output         apb_pslverr,
  output         apb_irq,

  // test
  input          scan_en,
  input          scan_mode,
  input  [19:0]  scan_in,
  output [19:0]  scan_out
);

  localparam POINTER_BITS = $clog2(2 * ELASTIC_DEPTH);
  localparam ENTRY_BITS   = 99;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // Every reset asserts asynchronously into a reset synchronizer and then
  // passes a two-flop level synchronizer, so that logic which keeps running
  // sees both edges on its own clock.

  wire       core_reset_early_n;
  wire       core_rst_n;
  wire       apb_reset_early_n;
  wire       apb_rst_n;
  wire       apb_reset_in_core_early_n;
  wire       apb_reset_in_core_n;
  wire       core_reset_in_apb_early_n;
  wire       core_reset_in_apb_n;
  wire [3:0] lane_reset_pin_n;
  wire [3:0] lane_write_reset_pin_n;
  wire [3:0] lane_write_early_n;
  wire [3:0] lane_write_rst_n;
  wire [3:0] lane_reset_in_core_early_n;
  wire [3:0] lane_reset_in_core_n;
  wire [3:0] lane_write_in_core_n;
  wire [3:0] lane_writer_rst_n;
  wire [3:0] lane_hold;
  wire [3:0] lane_reset_in_apb_early_n;
  wire [3:0] lane_reset_in_apb_n;
  wire [3:0] lane_clock;

  assign lane_reset_pin_n       = {rst_lane3_n, rst_lane2_n, rst_lane1_n, rst_lane0_n};
  assign lane_write_reset_pin_n = lane_reset_pin_n & {4{rst_core_n}};
  assign lane_clock             = {lclk3, lclk2, lclk1, lclk0};

  // core domain
  reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_reset_early_n)
  );

  sync_2ff #(.WIDTH(1)) u_core_reset_level (
    .clk (clk_core),
    .d   (core_reset_early_n),
    .q   (core_rst_n)
  );

  reset_sync u_apb_reset_core_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_apb_n),
    .scan_mode (scan_mode),
    .rst_out_n (apb_reset_in_core_early_n)
  );

  sync_2ff #(.WIDTH(1)) u_apb_reset_core_level (
    .clk (clk_core),
    .d   (apb_reset_in_core_early_n),
    .q   (apb_reset_in_core_n)
  );

  // APB domain
  reset_sync u_apb_reset_sync (
    .clk       (pclk),
    .rst_in_n  (rst_apb_n),
    .scan_mode (scan_mode),
    .rst_out_n (apb_reset_early_n)
  );

  sync_2ff #(.WIDTH(1)) u_apb_reset_level (
    .clk (pclk),
    .d   (apb_reset_early_n),
    .q   (apb_rst_n)
  );

  reset_sync u_core_reset_apb_sync (
    .clk       (pclk),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_reset_in_apb_early_n)
  );

  sync_2ff #(.WIDTH(1)) u_core_reset_apb_level (
    .clk (pclk),
    .d   (core_reset_in_apb_early_n),
    .q   (core_reset_in_apb_n)
  );

  // lane domains and their observers
  genvar lane;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : lane_reset
      reset_sync u_write_sync (
        .clk       (lane_clock[lane]),
        .rst_in_n  (lane_write_reset_pin_n[lane]),
        .scan_mode (scan_mode),
        .rst_out_n (lane_write_early_n[lane])
      );

      sync_2ff #(.WIDTH(1)) u_write_level (
        .clk (lane_clock[lane]),
        .d   (lane_write_early_n[lane]),
        .q   (lane_write_rst_n[lane])
      );

      reset_sync u_core_sync (
        .clk       (clk_core),
        .rst_in_n  (lane_reset_pin_n[lane]),
        .scan_mode (scan_mode),
        .rst_out_n (lane_reset_in_core_early_n[lane])
      );

      sync_2ff #(.WIDTH(1)) u_core_level (
        .clk (clk_core),
        .d   (lane_reset_in_core_early_n[lane]),
        .q   (lane_reset_in_core_n[lane])
      );

      // The writer's own reset, as the core sees it. A short pulse can reach
      // the writer and not the core's synchronizer, or release them far
      // apart, so the reader is held until both are out of reset. The writer
      // takes its reset two lane cycles after write_ready falls, and
      // write_ready rises a lane cycle after the writer's release, so the
      // core holds the reader before the writer's reset Gray code arrives
      // and releases it only after that code.
      reg [1:0] write_delay;
      reg       write_ready;

      always @(posedge lane_clock[lane]) begin
        write_delay <= {write_delay[0], lane_write_rst_n[lane]};
        write_ready <= lane_write_rst_n[lane] & (&write_delay);
      end

      assign lane_writer_rst_n[lane] = write_delay[1];

      sync_2ff #(.WIDTH(1)) u_write_seen (
        .clk (clk_core),
        .d   (write_ready),
        .q   (lane_write_in_core_n[lane])
      );

      // A lane or core reset that the core sees holds the reader seven more
      // core cycles, long enough for the same pulse to reach write_ready, so
      // that the hold does not drop in between.
      reg [2:0] hold_count;

      always @(posedge clk_core) begin
        if (!(core_rst_n & lane_reset_in_core_n[lane]))
          hold_count <= 3'd7;
        else if (hold_count != 3'd0)
          hold_count <= hold_count - 3'd1;
      end

      assign lane_hold[lane] = ~lane_reset_in_core_n[lane] | ~lane_write_in_core_n[lane]
                               | (hold_count != 3'd0);

      reset_sync u_apb_sync (
        .clk       (pclk),
        .rst_in_n  (lane_reset_pin_n[lane]),
        .scan_mode (scan_mode),
        .rst_out_n (lane_reset_in_apb_early_n[lane])
      );

      sync_2ff #(.WIDTH(1)) u_apb_level (
        .clk (pclk),
        .d   (lane_reset_in_apb_early_n[lane]),
        .q   (lane_reset_in_apb_n[lane])
      );
    end
  endgenerate

  wire [3:0] lane_down = lane_hold;

  // --------------------------------------------------------------------------
  // Configuration and status
  // --------------------------------------------------------------------------

  wire        cfg_align_enable;
  wire        cfg_acq_enable;
  wire        cfg_loop_enable;
  wire        cfg_force_track;
  wire [2:0]  cfg_window_frames;
  wire [3:0]  cfg_lower_count;
  wire [31:0] cfg_thresh_hi;
  wire [31:0] cfg_thresh_lo;
  wire [3:0]  cfg_kp_shift;
  wire [3:0]  cfg_ki_shift;
  wire [11:0] cfg_phase_trim;
  wire [3:0]  cfg_skew_limit;

  wire        aligned;
  wire        tracking;
  wire [3:0]  event_overflow;
  wire [3:0]  event_underflow;
  wire        event_misalign;
  wire        event_skew_error;
  wire        event_tone_acquired;
  wire        event_tone_lost;
  wire [31:0] tone_magnitude;
  wire [11:0] tone_phase;
  wire [19:0] loop_frequency;
  wire        loop_on_rail;
  wire        loop_past_half;
  wire [15:0] frame_interval_last;
  wire [15:0] frame_interval_max;
  wire [15:0] window_count;
  wire        event_skew_warn;
  wire [15:0] lane_skew;

  apb_regs u_apb_regs (
    .pclk                (pclk),
    .prst_n              (apb_rst_n),
    .paddr               (apb_paddr),
    .psel                (apb_psel),
    .penable             (apb_penable),
    .pwrite              (apb_pwrite),
    .pwdata              (apb_pwdata),
    .prdata              (apb_prdata),
    .pready              (apb_pready),
    .pslverr             (apb_pslverr),
    .irq                 (apb_irq),
    .core_in_reset       (~core_reset_in_apb_n),
    .lane_in_reset       (~lane_reset_in_apb_n),
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .power_up_clear      (~core_rst_n & ~apb_reset_in_core_n),
    .cfg_align_enable    (cfg_align_enable),
    .cfg_acq_enable      (cfg_acq_enable),
    .cfg_loop_enable     (cfg_loop_enable),
    .cfg_force_track     (cfg_force_track),
    .cfg_window_frames   (cfg_window_frames),
    .cfg_lower_count     (cfg_lower_count),
    .cfg_thresh_hi       (cfg_thresh_hi),
    .cfg_thresh_lo       (cfg_thresh_lo),
    .cfg_kp_shift        (cfg_kp_shift),
    .cfg_ki_shift        (cfg_ki_shift),
    .cfg_phase_trim      (cfg_phase_trim),
    .cfg_skew_limit      (cfg_skew_limit),
    .lane_down           (lane_down),
    .aligned             (aligned),
    .tracking            (tracking | cfg_force_track),
    .event_overflow      (event_overflow),
    .event_underflow     (event_underflow),
    .event_misalign      (event_misalign),
    .event_skew_error    (event_skew_error),
    .event_skew_warn     (event_skew_warn),
    .event_tone_acquired (event_tone_acquired),
    .event_tone_lost     (event_tone_lost),
    .tone_magnitude      (tone_magnitude),
    .tone_phase          (tone_phase),
    .pll_phase           (pll_phase),
    .loop_frequency      (loop_frequency),
    .frame_interval_last (frame_interval_last),
    .frame_interval_max  (frame_interval_max),
    .window_count        (window_count),
    .lane_skew           (lane_skew),
    .scan_en             (scan_en)
  );

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  wire [4*POINTER_BITS-1:0]              write_gray;
  wire [4*ELASTIC_DEPTH*ENTRY_BITS-1:0]  entries;
  wire [383:0]                           lane_data_bus;
  wire [3:0]                             lane_strobe_bus;
  wire [3:0]                             lane_read_rst_n;
  wire [3:0]                             head_available;
  wire [383:0]                           head_data;
  wire [3:0]                             head_strobe;
  wire [3:0]                             head_overflow;
  wire [3:0]                             head_underflow;
  wire [3:0]                             lane_read_enable;
  wire [3:0]                             lane_flush;
  wire [15:0]                            occupancy;

  assign lane_data_bus   = {lane3_data, lane2_data, lane1_data, lane0_data};
  assign lane_strobe_bus = {lane3_strobe, lane2_strobe, lane1_strobe, lane0_strobe};
  assign lane_read_rst_n = {4{core_rst_n}} & ~lane_down;

  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : lane_path
      lane_rx #(.DEPTH(ELASTIC_DEPTH)) u_rx (
        .clk       (lane_clock[lane]),
        .rst_n     (lane_writer_rst_n[lane]),
        .scan_en   (scan_en),
        .in_data   (lane_data_bus[96*lane +: 96]),
        .in_strobe (lane_strobe_bus[lane]),
        .wr_gray   (write_gray[POINTER_BITS*lane +: POINTER_BITS]),
        .entries   (entries[ELASTIC_DEPTH*ENTRY_BITS*lane +: ELASTIC_DEPTH*ENTRY_BITS])
      );

      lane_read #(.DEPTH(ELASTIC_DEPTH)) u_read (
        .clk            (clk_core),
        .rst_n          (lane_read_rst_n[lane]),
        .wr_gray        (write_gray[POINTER_BITS*lane +: POINTER_BITS]),
        .entries        (entries[ELASTIC_DEPTH*ENTRY_BITS*lane +: ELASTIC_DEPTH*ENTRY_BITS]),
        .read           (lane_read_enable[lane]),
        .flush          (lane_flush[lane]),
        .available      (head_available[lane]),
        .head_data      (head_data[96*lane +: 96]),
        .head_strobe    (head_strobe[lane]),
        .head_overflow  (head_overflow[lane]),
        .head_underflow (head_underflow[lane]),
        .occupancy      (occupancy[4*lane +: 4])
      );
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Aligner
  // --------------------------------------------------------------------------

  wire [383:0] stream_data;
  wire         stream_valid;
  wire         stream_strobe;

  aligner #(.DEPTH(ELASTIC_DEPTH)) u_aligner (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .power_up_clear   (~core_rst_n & ~apb_reset_in_core_n),
    .align_enable     (cfg_align_enable),
    .lane_down        (lane_down),
    .available        (head_available),
    .head_data        (head_data),
    .head_strobe      (head_strobe),
    .head_overflow    (head_overflow),
    .head_underflow   (head_underflow),
    .occupancy        (occupancy),
    .skew_limit       (cfg_skew_limit),
    .read             (lane_read_enable),
    .flush            (lane_flush),
    .stream_data      (stream_data),
    .stream_valid     (stream_valid),
    .stream_strobe    (stream_strobe),
    .out_data         (out_data),
    .out_valid        (out_valid),
    .out_strobe       (out_strobe),
    .aligned          (aligned),
    .event_overflow   (event_overflow),
    .event_underflow  (event_underflow),
    .event_misalign   (event_misalign),
    .event_skew_error (event_skew_error),
    .event_skew_warn  (event_skew_warn),
    .lane_skew        (lane_skew)
  );

  // --------------------------------------------------------------------------
  // Capture and FFT, X and Y polarizations
  // --------------------------------------------------------------------------

  wire         window_start;
  wire [2:0]   window_frames;
  wire         frame_done;

  wire         cap_x_ce,    cap_y_ce;
  wire         cap_x_we,    cap_y_we;
  wire [5:0]   cap_x_addr,  cap_y_addr;
  wire [255:0] cap_x_wdata, cap_y_wdata;
  wire [255:0] cap_x_rdata, cap_y_rdata;

  wire         load_x_we,    load_y_we;
  wire [6:0]   load_x_addr,  load_y_addr;
  wire [63:0]  load_x_wdata, load_y_wdata;
  wire         frame_start_x, frame_start_y;
  wire         frame_first_x, frame_first_y;
  wire         fft_done_x,    fft_done_y;

  wire         fx0_ce,    fx1_ce,    fy0_ce,    fy1_ce;
  wire         fx0_we,    fx1_we,    fy0_we,    fy1_we;
  wire [6:0]   fx0_addr,  fx1_addr,  fy0_addr,  fy1_addr;
  wire [63:0]  fx0_wdata, fx1_wdata, fy0_wdata, fy1_wdata;
  wire [63:0]  fx0_rdata, fx1_rdata, fy0_rdata, fy1_rdata;

  wire         result_x_en,   result_y_en;
  wire [6:0]   result_x_addr, result_y_addr;
  wire [63:0]  result_x_data, result_y_data;

  capture u_capture_x (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .acq_enable    (cfg_acq_enable),
    .scan_en       (scan_en),
    .in_valid      (stream_valid),
    .in_strobe     (stream_strobe),
    .in_i          (stream_data[95:0]),
    .in_q          (stream_data[191:96]),
    .window_start  (window_start),
    .window_frames (window_frames),
    .mem_ce        (cap_x_ce),
    .mem_we        (cap_x_we),
    .mem_addr      (cap_x_addr),
    .mem_wdata     (cap_x_wdata),
    .mem_rdata     (cap_x_rdata),
    .load_we       (load_x_we),
    .load_addr     (load_x_addr),
    .load_wdata    (load_x_wdata),
    .frame_start   (frame_start_x),
    .frame_first   (frame_first_x),
    .frame_done    (frame_done)
  );

  capture u_capture_y (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .acq_enable    (cfg_acq_enable),
    .scan_en       (scan_en),
    .in_valid      (stream_valid),
    .in_strobe     (stream_strobe),
    .in_i          (stream_data[287:192]),
    .in_q          (stream_data[383:288]),
    .window_start  (window_start),
    .window_frames (window_frames),
    .mem_ce        (cap_y_ce),
    .mem_we        (cap_y_we),
    .mem_addr      (cap_y_addr),
    .mem_wdata     (cap_y_wdata),
    .mem_rdata     (cap_y_rdata),
    .load_we       (load_y_we),
    .load_addr     (load_y_addr),
    .load_wdata    (load_y_wdata),
    .frame_start   (frame_start_y),
    .frame_first   (frame_first_y),
    .frame_done    (frame_done)
  );

  fft u_fft_x_engine (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .acq_enable   (cfg_acq_enable),
    .scan_en      (scan_en),
    .load_we      (load_x_we),
    .load_addr    (load_x_addr),
    .load_wdata   (load_x_wdata),
    .start        (frame_start_x),
    .done         (fft_done_x),
    .result_en    (result_x_en),
    .result_addr  (result_x_addr),
    .result_data  (result_x_data),
    .bank0_ce     (fx0_ce),
    .bank0_we     (fx0_we),
    .bank0_addr   (fx0_addr),
    .bank0_wdata  (fx0_wdata),
    .bank0_rdata  (fx0_rdata),
    .bank1_ce     (fx1_ce),
    .bank1_we     (fx1_we),
    .bank1_addr   (fx1_addr),
    .bank1_wdata  (fx1_wdata),
    .bank1_rdata  (fx1_rdata)
  );

  fft u_fft_y_engine (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .acq_enable   (cfg_acq_enable),
    .scan_en      (scan_en),
    .load_we      (load_y_we),
    .load_addr    (load_y_addr),
    .load_wdata   (load_y_wdata),
    .start        (frame_start_y),
    .done         (fft_done_y),
    .result_en    (result_y_en),
    .result_addr  (result_y_addr),
    .result_data  (result_y_data),
    .bank0_ce     (fy0_ce),
    .bank0_we     (fy0_we),
    .bank0_addr   (fy0_addr),
    .bank0_wdata  (fy0_wdata),
    .bank0_rdata  (fy0_rdata),
    .bank1_ce     (fy1_ce),
    .bank1_we     (fy1_we),
    .bank1_addr   (fy1_addr),
    .bank1_wdata  (fy1_wdata),
    .bank1_rdata  (fy1_rdata)
  );

  // --------------------------------------------------------------------------
  // Band-edge products and tone estimate
  // --------------------------------------------------------------------------

  wire         tone_ce;
  wire         tone_we;
  wire [5:0]   tone_addr;
  wire [255:0] tone_wdata;
  wire [255:0] tone_rdata;
  wire         sum_read_en;
  wire [5:0]   sum_read_addr;
  wire [255:0] sum_read_data;
  wire         seed_valid;
  wire [11:0]  seed_offset;

  band_edge u_band_edge (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .acq_enable   (cfg_acq_enable),
    .scan_en      (scan_en),
    .start        (fft_done_x & fft_done_y),
    .first        (frame_first_x & frame_first_y),
    .done         (frame_done),
    .x_read_en    (result_x_en),
    .x_read_addr  (result_x_addr),
    .x_read_data  (result_x_data),
    .y_read_en    (result_y_en),
    .y_read_addr  (result_y_addr),
    .y_read_data  (result_y_data),
    .sum_read_en  (sum_read_en),
    .sum_read_addr(sum_read_addr),
    .sum_read_data(sum_read_data),
    .mem_ce       (tone_ce),
    .mem_we       (tone_we),
    .mem_addr     (tone_addr),
    .mem_wdata    (tone_wdata),
    .mem_rdata    (tone_rdata)
  );

  tone u_tone_estimator (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .acq_enable          (cfg_acq_enable),
    .scan_en             (scan_en),
    .aligned             (aligned),
    .lanes_up            (~|lane_down),
    .cfg_window_frames   (cfg_window_frames),
    .cfg_lower_count     (cfg_lower_count),
    .cfg_thresh_hi       (cfg_thresh_hi),
    .cfg_thresh_lo       (cfg_thresh_lo),
    .cfg_phase_trim      (cfg_phase_trim),
    .window_start        (window_start),
    .window_frames       (window_frames),
    .frame_done          (frame_done),
    .sum_read_en         (sum_read_en),
    .sum_read_addr       (sum_read_addr),
    .sum_read_data       (sum_read_data),
    .loop_on_rail        (loop_on_rail),
    .loop_past_half      (loop_past_half),
    .tracking            (tracking),
    .seed_valid          (seed_valid),
    .seed_offset         (seed_offset),
    .tone_magnitude      (tone_magnitude),
    .tone_phase          (tone_phase),
    .event_acquired      (event_tone_acquired),
    .event_lost          (event_tone_lost),
    .frame_interval_last (frame_interval_last),
    .frame_interval_max  (frame_interval_max),
    .window_count        (window_count)
  );

  // --------------------------------------------------------------------------
  // Timing loop
  // --------------------------------------------------------------------------

  timing_loop u_timing_loop (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .power_up_clear (~core_rst_n & ~apb_reset_in_core_n),
    .sym_soft       (sym_soft),
    .sym_dec        (sym_dec),
    .sym_valid      (sym_valid),
    .loop_enable    (cfg_loop_enable),
    .force_track    (cfg_force_track),
    .tracking       (tracking),
    .seed_valid     (seed_valid),
    .seed_offset    (seed_offset),
    .kp_shift       (cfg_kp_shift),
    .ki_shift       (cfg_ki_shift),
    .pll_phase      (pll_phase),
    .frequency      (loop_frequency),
    .on_rail        (loop_on_rail),
    .past_half      (loop_past_half)
  );

  // --------------------------------------------------------------------------
  // Memories
  // --------------------------------------------------------------------------

  sram_64x256 u_cap_x (
    .clk (clk_core), .scan_en (scan_en), .ce (cap_x_ce & cfg_acq_enable), .we (cap_x_we), .addr (cap_x_addr),
    .wdata (cap_x_wdata), .rdata (cap_x_rdata)
  );

  sram_64x256 u_cap_y (
    .clk (clk_core), .scan_en (scan_en), .ce (cap_y_ce & cfg_acq_enable), .we (cap_y_we), .addr (cap_y_addr),
    .wdata (cap_y_wdata), .rdata (cap_y_rdata)
  );

  sram_128x64 u_fft_x0 (
    .clk (clk_core), .scan_en (scan_en), .ce (fx0_ce & cfg_acq_enable), .we (fx0_we), .addr (fx0_addr),
    .wdata (fx0_wdata), .rdata (fx0_rdata)
  );

  sram_128x64 u_fft_x1 (
    .clk (clk_core), .scan_en (scan_en), .ce (fx1_ce & cfg_acq_enable), .we (fx1_we), .addr (fx1_addr),
    .wdata (fx1_wdata), .rdata (fx1_rdata)
  );

  sram_128x64 u_fft_y0 (
    .clk (clk_core), .scan_en (scan_en), .ce (fy0_ce & cfg_acq_enable), .we (fy0_we), .addr (fy0_addr),
    .wdata (fy0_wdata), .rdata (fy0_rdata)
  );

  sram_128x64 u_fft_y1 (
    .clk (clk_core), .scan_en (scan_en), .ce (fy1_ce & cfg_acq_enable), .we (fy1_we), .addr (fy1_addr),
    .wdata (fy1_wdata), .rdata (fy1_rdata)
  );

  sram_64x256 u_tone (
    .clk (clk_core), .scan_en (scan_en), .ce (tone_ce & cfg_acq_enable), .we (tone_we), .addr (tone_addr),
    .wdata (tone_wdata), .rdata (tone_rdata)
  );

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------

  // Chains are stitched after placement; the outputs are tied low until then.
  assign scan_out = 20'b0;

endmodule
