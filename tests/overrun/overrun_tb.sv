// ============================================================================
// overrun_tb.sv
// Lane read side overrun at every head position
// ============================================================================

`timescale 1ns/1fs

module overrun_tb;

  parameter int DEPTH  = 8;
  parameter int COPIES = 1;

  localparam int  GRAY_BITS    = $clog2(2 * DEPTH);
  localparam int  OFFSET       = (1 << (GRAY_BITS - 1)) - DEPTH;
  localparam int  ENTRY_BITS   = 99;
  localparam real CORE_PERIOD  = 0.941;
  localparam int  LAPS         = 4;
  localparam int  MOST_OVERRUN = DEPTH + 2;
  localparam int  STRETCH      = 4 * DEPTH;
  localparam int  CASES        = LAPS * DEPTH * MOST_OVERRUN;

  typedef enum int {IDLE, FOLLOW, RECOVER} state_t;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real  lane_period = 1.0;
  real  lane_offset = 0.00037;
  logic clk_core    = 1'b0;
  logic lclk        = 1'b0;

  initial begin
    forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  end

  // The lane clock starts a fraction of a picosecond off the core grid, so
  // that no lane edge meets a core edge
  initial begin
    real value;
    if ($value$plusargs("lane_ps=%f", value))
      lane_period = value / 1000.0;
    if ($value$plusargs("offset_ps=%f", value))
      lane_offset = value / 1000.0;
    #(lane_offset);
    forever #(lane_period / 2.0) lclk = ~lclk;
  end

  // ==========================================================================
  // Lane writer
  // ==========================================================================

  logic                        lane_rst_n = 1'b0;
  logic                        core_rst_n = 1'b0;
  logic [GRAY_BITS-1:0]        write_count;
  logic [1:0]                  write_lap;
  logic [GRAY_BITS-1:0]        wr_gray;
  logic [DEPTH*ENTRY_BITS-1:0] entries = '0;
  int                          written;
  int                          entry_seq [DEPTH];
  int                          case_id = 0;
  realtime                     last_write;

  function automatic logic [GRAY_BITS-1:0] gray_of(input int count);
    int biased;
    biased = count + OFFSET;
    return GRAY_BITS'(biased ^ (biased >> 1));
  endfunction

  function automatic logic strobe_of(input int seq);
    return seq % 7 == 3;
  endfunction

  // sequence number, case and the inverted sequence number
  function automatic logic [95:0] word_of(input int id, input int seq);
    return {~seq, id, seq};
  endfunction

  always @(posedge lclk) begin
    int index;
    if (!lane_rst_n) begin
      write_count <= '0;
      write_lap   <= 2'd0;
      wr_gray     <= gray_of(0);
      written     <= 0;
    end else begin
      index = int'(write_count) % DEPTH;
      entries[ENTRY_BITS*index +: ENTRY_BITS] <= {write_lap, strobe_of(written), word_of(case_id, written)};
      entry_seq[index] <= written;
      written          <= written + 1;
      write_count      <= (int'(write_count) == 2 * DEPTH - 1) ? '0 : write_count + 1'b1;
      wr_gray          <= gray_of((int'(write_count) + 1) % (2 * DEPTH));
      if (index == DEPTH - 1)
        write_lap <= write_lap + 2'd1;
      last_write <= $realtime;
    end
  end

  // write count through two flops of the core clock
  int sync_first;
  int sync_written;

  always @(posedge clk_core) begin
    sync_first   <= written;
    sync_written <= sync_first;
  end

  // ==========================================================================
  // Case settings
  // ==========================================================================

  state_t state = IDLE;
  int     lap;
  int     position;
  int     overrun;
  int     target;
  int     overwrite;
  int     release_count;
  int     end_count;

  // ==========================================================================
  // Readers and their checks
  // ==========================================================================

  bit    case_failed   [COPIES];
  bit    case_done     [COPIES];
  string case_error    [COPIES];
  int    case_overflow [COPIES];
  int    case_episodes [COPIES];
  int    case_latency  [COPIES];
  int    case_lost     [COPIES];
  int    case_repeats  [COPIES];
  int    case_good     [COPIES];

  for (genvar copy = 0; copy < COPIES; copy++) begin : reader
    wire        available;
    wire [95:0] head_data;
    wire        head_strobe;
    wire        head_overflow;
    wire        head_underflow;
    wire [3:0]  occupancy;
    wire        read;

    if (copy == 0) begin : rtl
      lane_read #(.DEPTH(DEPTH)) dut (
        .clk            (clk_core),
        .rst_n          (core_rst_n),
        .wr_gray        (wr_gray),
        .entries        (entries),
        .read           (read),
        .flush          (1'b0),
        .available      (available),
        .head_data      (head_data),
        .head_strobe    (head_strobe),
        .head_overflow  (head_overflow),
        .head_underflow (head_underflow),
        .occupancy      (occupancy)
      );
    end else begin : planted
      lane_read_planted #(.DEPTH(DEPTH), .COPY(copy)) dut (
        .clk            (clk_core),
        .rst_n          (core_rst_n),
        .wr_gray        (wr_gray),
        .entries        (entries),
        .read           (read),
        .flush          (1'b0),
        .available      (available),
        .head_data      (head_data),
        .head_strobe    (head_strobe),
        .head_overflow  (head_overflow),
        .head_underflow (head_underflow),
        .occupancy      (occupancy)
      );
    end

    // Reader state. The count that gates the reads is written after the
    // edge, so that the reader samples the read of the cycle that ends.
    int     expected;
    int     expected_q;
    int     cycle;
    int     flag_start;
    int     flag_position;
    int     resumed;
    int     resync_start;
    bit     released;

    assign read = available && (state == FOLLOW ? expected_q < target : state == RECOVER);

    task automatic fail(input string text);
      if (!case_failed[copy]) begin
        case_failed[copy] = 1'b1;
        case_error[copy]  = $sformatf("cycle %0d: %s", cycle, text);
      end
    endtask

    always @(posedge clk_core) begin
      int  seq;
      int  id;
      int  words;
      bit  intact;
      if (state == IDLE || !core_rst_n) begin
        expected      = 0;
        expected_q   <= 0;
        cycle         = 0;
        flag_start    = -1;
        flag_position = 0;
        resumed       = -1;
        resync_start  = 0;
        released      = 1'b0;
      end else begin
        cycle++;
        seq    = int'(head_data[31:0]);
        id     = int'(head_data[63:32]);
        intact = id == case_id && head_data[95:64] == ~head_data[31:0] && head_strobe == strobe_of(seq);

        // A word is available exactly when the synchronized write count and
        // the read count differ modulo 2D
        words = (sync_written - expected) % (2 * DEPTH);
        if (words < 0)
          words += 2 * DEPTH;
        if (available !== (words != 0))
          fail($sformatf("available %0b at %0d words, write count %0d through the synchronizer, read count %0d",
                         available, words, sync_written, expected));

        // the reader must stand at the target head when the reads resume
        if (state == RECOVER && !released) begin
          if (expected != target)
            fail($sformatf("reader stopped at word %0d, not at the target word %0d", expected, target));
          released = 1'b1;
        end

        if (read) begin
          if (head_underflow) begin
            fail($sformatf("underflow flag, expected word %0d, read word %0d", expected, seq));
          end else if (head_overflow) begin
            case_overflow[copy]++;
            // The word taken at a resynchronization can be overwritten before
            // it is read, when the writer is about to lap the reader again.
            // That read is flagged and resynchronized like the first.
            if (flag_start < 0) begin
              if (state != RECOVER)
                fail($sformatf("overflow flag while following, expected word %0d, read word %0d", expected, seq));
              else if (entry_seq[expected % DEPTH] <= expected)
                fail($sformatf("overflow flag on a head not overwritten, expected word %0d, read word %0d",
                               expected, seq));
              flag_start    = cycle;
              flag_position = expected % DEPTH;
              if (resumed >= 0)
                case_repeats[copy]++;
            end
            if (id != case_id || seq % DEPTH != flag_position)
              fail($sformatf("overflow read away from the head entry, expected a word of entry %0d, read word %0d",
                             flag_position, seq));
          end else if (flag_start >= 0) begin
            fail($sformatf("read %0d cycles after the first overflow read, expected an overflow, read word %0d",
                           cycle - flag_start, seq));
          end else begin
            // A choice between two string literals is padded to the longer
            // one in this simulator, so the message is put together in steps
            if (seq != expected || !intact) begin
              string text;
              text = "out of order";
              if (resumed == expected)
                text = "resumed at the wrong word";
              text = $sformatf("%s, expected word %0d, read word %0d", text, expected, seq);
              if (!intact)
                text = {text, " (torn or of another case)"};
              fail(text);
            end
            if (resumed == expected)
              case_latency[copy] = cycle - resync_start;
            expected++;
            if (resumed >= 0) begin
              case_good[copy]++;
              if (case_good[copy] >= STRETCH)
                case_done[copy] = 1'b1;
            end
          end
        end

        // In the second cycle after the first overflow read the read side
        // takes the word in the head entry and reads on from there
        if (flag_start >= 0 && cycle == flag_start + 2) begin
          resumed             = entry_seq[flag_position];
          case_lost[copy]    += resumed - expected;
          case_episodes[copy]++;
          expected            = resumed;
          resync_start        = flag_start;
          flag_start          = -1;
        end

        expected_q <= expected;
      end
    end
  end

  // ==========================================================================
  // Case loop
  // ==========================================================================

  int      failed_cases [COPIES];
  int      uncovered    [COPIES];
  int      overflow_all [COPIES];
  int      repeats      [COPIES];
  string   first_error  [COPIES];
  int      latency_low  = 1000;
  int      latency_high = 0;
  real     phase_low    = 1.0e9;
  real     phase_high   = -1.0;
  real     release_phase;
  string   run_name;

  task automatic reset_both();
    @(negedge lclk);
    lane_rst_n = 1'b0;
    @(negedge clk_core);
    core_rst_n = 1'b0;
    state = IDLE;
    repeat (3) @(negedge lclk);

    // The pointer synchronizer has no reset, so the core reset stays on
    // until it holds the writer's reset code
    repeat (4) @(negedge clk_core);
    core_rst_n = 1'b1;
    repeat (2) @(negedge clk_core);
    @(negedge lclk);
    lane_rst_n = 1'b1;
  endtask

  initial begin : cases
    int    timeout_words;
    string verdict;
    if (!$value$plusargs("name=%s", run_name))
      run_name = "run";
    for (int copy = 0; copy < COPIES; copy++) begin
      failed_cases[copy] = 0;
      uncovered[copy]    = 0;
      overflow_all[copy] = 0;
      repeats[copy]      = 0;
      first_error[copy]  = "";
    end

    for (lap = 0; lap < LAPS; lap++)
      for (position = 0; position < DEPTH; position++)
        for (overrun = 1; overrun <= MOST_OVERRUN; overrun++) begin
          target        = lap * DEPTH + position;
          overwrite     = target + DEPTH;
          release_count = overwrite + overrun;
          end_count     = overwrite + DEPTH + STRETCH + 8;
          timeout_words = end_count + 2 * STRETCH;
          for (int copy = 0; copy < COPIES; copy++) begin
            case_failed[copy]   = 1'b0;
            case_done[copy]     = 1'b0;
            case_error[copy]    = "";
            case_overflow[copy] = 0;
            case_episodes[copy] = 0;
            case_latency[copy]  = 0;
            case_lost[copy]     = 0;
            case_repeats[copy]  = 0;
            case_good[copy]     = 0;
          end
          case_id++;
          reset_both();
          state = FOLLOW;

          // the reads stop at the target word until the overrun is written
          wait (written >= release_count);
          @(negedge clk_core);
          release_phase = ($realtime + CORE_PERIOD / 2.0 - last_write) * 1000.0;
          state = RECOVER;

          while (written < end_count) @(posedge lclk);
          while (written < timeout_words) begin
            bit all_done;
            all_done = 1'b1;
            for (int copy = 0; copy < COPIES; copy++)
              all_done &= case_done[copy] | case_failed[copy];
            if (all_done)
              break;
            @(posedge lclk);
          end
          state = IDLE;

          if (release_phase < phase_low)  phase_low  = release_phase;
          if (release_phase > phase_high) phase_high = release_phase;

          for (int copy = 0; copy < COPIES; copy++) begin
            if (!case_failed[copy] && !case_done[copy]) begin
              case_failed[copy] = 1'b1;
              case_error[copy]  = $sformatf("only %0d words read in order after the resume", case_good[copy]);
            end
            if (case_overflow[copy] == 0) begin
              uncovered[copy]++;
              if (!case_failed[copy]) begin
                case_failed[copy] = 1'b1;
                case_error[copy]  = "no overflow read";
              end
            end
            if (case_repeats[copy] > 0)
              repeats[copy]++;
            overflow_all[copy] += case_overflow[copy];
            verdict = case_failed[copy] ? "FAIL" : "PASS";
            if (case_failed[copy]) begin
              failed_cases[copy]++;
              if (first_error[copy] == "")
                first_error[copy] = $sformatf("depth %0d lap %0d position %0d overrun %0d %s", DEPTH, lap,
                                              position, overrun, case_error[copy]);
            end else if (copy == 0) begin
              if (case_latency[copy] < latency_low)  latency_low  = case_latency[copy];
              if (case_latency[copy] > latency_high) latency_high = case_latency[copy];
            end
            if (case_failed[copy])
              verdict = {"FAIL ", case_error[copy]};
            if (COPIES == 1 || case_failed[copy] && failed_cases[copy] <= 3)
              $display("case: copy %0d run %s depth %0d lap %0d position %0d overrun %0d overflow_reads %0d resyncs %0d resume_cycles %0d lost %0d in_order %0d %s",
                       copy, run_name, DEPTH, lap, position, overrun, case_overflow[copy], case_episodes[copy],
                       case_latency[copy], case_lost[copy], case_good[copy], verdict);
          end
        end

    for (int copy = 0; copy < COPIES; copy++) begin
      if (first_error[copy] != "")
        $display("first: copy %0d %s", copy, first_error[copy]);
      $display("result: copy %0d run %s depth %0d cases %0d failed %0d uncovered %0d overflow_reads %0d repeats %0d %s",
               copy, run_name, DEPTH, CASES, failed_cases[copy], uncovered[copy], overflow_all[copy],
               repeats[copy], failed_cases[copy] == 0 ? "PASS" : "FAIL");
    end
    $display("phases: first read edge %0.1f to %0.1f ps after the last write, resume %0d to %0d cycles after the first overflow read",
             phase_low, phase_high, latency_low, latency_high);
    $finish;
  end

  initial begin : watchdog
    #(50_000.0 * DEPTH);
    $display("error: watchdog at %0t", $realtime);
    $display("result: watchdog FAIL");
    $finish;
  end

endmodule
