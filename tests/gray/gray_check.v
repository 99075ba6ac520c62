// ============================================================================
// gray_check.v
// Gray write pointer and lane occupancy testbench
// ============================================================================

module gray_check;

  parameter DEPTH = 8;

  // --------------------------------------------------------------------------
  // Pointer code from the specification
  // --------------------------------------------------------------------------

  function integer pointer_width;
    input integer depth;
    integer bits;
    begin
      bits = 0;
      while ((1 << bits) < 2 * depth)
        bits = bits + 1;
      pointer_width = bits;
    end
  endfunction

  localparam integer BITS   = pointer_width(DEPTH);
  localparam integer OFFSET = (1 << (BITS - 1)) - DEPTH;
  localparam integer COUNTS = 2 * DEPTH;
  localparam integer LAPS   = 3;
  localparam integer WRITES = LAPS * COUNTS;

  function [BITS-1:0] spec_gray;
    input integer count;
    reg [BITS-1:0] biased;
    begin
      biased    = count + OFFSET;
      spec_gray = biased ^ (biased >> 1);
    end
  endfunction

  function integer ones;
    input [BITS-1:0] value;
    integer bit_index;
    begin
      ones = 0;
      for (bit_index = 0; bit_index < BITS; bit_index = bit_index + 1)
        ones = ones + value[bit_index];
    end
  endfunction

  // --------------------------------------------------------------------------
  // Lane writer and reader
  // --------------------------------------------------------------------------

  reg          lane_clk;
  reg          lane_rst_n;
  reg  [95:0]  in_data;
  reg          in_strobe;

  reg          core_clk;
  reg          core_rst_n;
  reg          read;

  wire [BITS-1:0]       wr_gray;
  wire [DEPTH*99-1:0]   entries;
  wire                  available;
  wire [95:0]           head_data;
  wire                  head_strobe;
  wire                  head_overflow;
  wire                  head_underflow;

  lane_rx #(.DEPTH(DEPTH)) u_rx (
    .clk       (lane_clk),
    .rst_n     (lane_rst_n),
    .scan_en   (1'b0),
    .in_data   (in_data),
    .in_strobe (in_strobe),
    .wr_gray   (wr_gray),
    .entries   (entries)
  );

  lane_read #(.DEPTH(DEPTH)) u_read (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .wr_gray        (wr_gray),
    .entries        (entries),
    .read           (read),
    .flush          (1'b0),
    .available      (available),
    .head_data      (head_data),
    .head_strobe    (head_strobe),
    .head_overflow  (head_overflow),
    .head_underflow (head_underflow)
  );

  // core period 14, lane period 20 and the lane clock stopped between bursts
  initial core_clk = 1'b0;
  always #7 core_clk = ~core_clk;

  // --------------------------------------------------------------------------
  // Expected words
  // --------------------------------------------------------------------------

  // A word is written one lane cycle after the input register captures it,
  // so the model keeps the captured word and queues it on the next edge.

  reg  [96:0]  expected [0:4095];
  integer      queued;
  integer      dequeued;
  reg  [96:0]  captured;
  integer      sequence_number;
  integer      errors;

  task next_input;
    begin
      sequence_number = sequence_number + 1;
      in_data   = {~sequence_number, sequence_number * 32'h9E3779B9, sequence_number};
      in_strobe = sequence_number[0] ^ sequence_number[3];
    end
  endtask

  task lane_edge;
    begin
      #10 lane_clk = 1'b1;
      if (lane_rst_n) begin
        expected[queued % 4096] = captured;
        queued = queued + 1;
      end
      captured = {in_strobe, in_data};
      #1 next_input;
      #9 lane_clk = 1'b0;
    end
  endtask

  task error;
    input [8*96-1:0] text;
    begin
      errors = errors + 1;
      if (errors <= 20)
        $display("  error: %0s", text);
    end
  endtask

  task reset_both;
    begin
      read       = 1'b0;
      lane_rst_n = 1'b0;
      core_rst_n = 1'b0;
      repeat (4) lane_edge;
      repeat (4) @(posedge core_clk);
      lane_rst_n = 1'b1;
      @(negedge core_clk);
      core_rst_n = 1'b1;
      queued   = 0;
      dequeued = 0;
    end
  endtask

  // --------------------------------------------------------------------------
  // Gray sequence over three laps of the write count
  // --------------------------------------------------------------------------

  reg  [BITS-1:0] trace [0:WRITES];
  reg  [(1<<BITS)-1:0] seen;
  integer         step;
  integer         codes;
  integer         changed;
  reg  [8*96-1:0] text;

  task gray_sequence;
    begin
      reset_both;
      trace[0] = wr_gray;
      for (step = 1; step <= WRITES; step = step + 1) begin
        lane_edge;
        trace[step] = wr_gray;
      end

      // one bit per step, the wrap included
      for (step = 1; step <= WRITES; step = step + 1) begin
        changed = ones(trace[step] ^ trace[step-1]);
        if (changed != 1) begin
          $sformat(text, "gray step %0d->%0d %b->%b changes %0d bits",
                   (step - 1) % COUNTS, step % COUNTS, trace[step-1], trace[step], changed);
          error(text);
        end
      end

      // distinct codes
      seen = 0;
      for (step = 0; step <= WRITES; step = step + 1)
        if (^trace[step] !== 1'bx)
          seen[trace[step]] = 1'b1;
      codes = ones_wide(seen);
      if (codes != COUNTS) begin
        $sformat(text, "gray sequence has %0d distinct codes, expected %0d", codes, COUNTS);
        error(text);
      end

      // code of each count
      for (step = 0; step <= WRITES; step = step + 1) begin
        if (trace[step] !== spec_gray(step % COUNTS)) begin
          $sformat(text, "count %0d sent as %b, expected gray(%0d) = %b",
                   step % COUNTS, trace[step], step % COUNTS + OFFSET, spec_gray(step % COUNTS));
          error(text);
        end
      end
    end
  endtask

  function integer ones_wide;
    input [(1<<BITS)-1:0] value;
    integer bit_index;
    begin
      ones_wide = 0;
      for (bit_index = 0; bit_index < (1 << BITS); bit_index = bit_index + 1)
        ones_wide = ones_wide + value[bit_index];
    end
  endfunction

  // --------------------------------------------------------------------------
  // Words available after k writes and no reads
  // --------------------------------------------------------------------------

  integer round;
  integer burst;
  integer reads;
  integer trials;
  integer total_reads;

  task drain_burst;
    input integer count;
    begin
      repeat (count) lane_edge;

      // two synchronizer stages and margin
      repeat (4) @(posedge core_clk);
      @(negedge core_clk);

      reads = 0;
      while (available === 1'b1 && reads <= COUNTS) begin
        if ({head_strobe, head_data} !== expected[dequeued % 4096]) begin
          $sformat(text, "burst %0d read %0d: head %h, expected %h",
                   count, reads, {head_strobe, head_data}, expected[dequeued % 4096]);
          error(text);
        end
        if (head_overflow !== 1'b0 || head_underflow !== 1'b0) begin
          $sformat(text, "burst %0d read %0d: overflow %b underflow %b",
                   count, reads, head_overflow, head_underflow);
          error(text);
        end
        read = 1'b1;
        @(negedge core_clk);
        read = 1'b0;
        reads    = reads + 1;
        dequeued = dequeued + 1;
      end

      if (available !== 1'b0) begin
        $sformat(text, "burst %0d: available is %b after %0d reads", count, available, reads);
        error(text);
      end
      if (reads != count) begin
        $sformat(text, "burst %0d: %0d reads available, expected %0d", count, reads, count);
        error(text);
      end

      // stays empty
      repeat (4) @(negedge core_clk);
      if (available !== 1'b0) begin
        $sformat(text, "burst %0d: available is %b once drained", count, available);
        error(text);
      end

      trials      = trials + 1;
      total_reads = total_reads + reads;
    end
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  initial begin
    errors          = 0;
    trials          = 0;
    total_reads     = 0;
    sequence_number = 0;
    lane_clk        = 1'b0;
    captured        = 97'd0;
    next_input;

    if ($bits(wr_gray) != BITS || $bits(u_rx.wr_gray) != BITS) begin
      $sformat(text, "wr_gray has %0d bits, expected %0d", $bits(u_rx.wr_gray), BITS);
      error(text);
    end

    gray_sequence;

    // bursts of 0 to DEPTH words, three rounds so the read count wraps
    reset_both;
    for (round = 0; round < LAPS; round = round + 1)
      for (burst = 0; burst <= DEPTH; burst = burst + 1)
        drain_burst(burst);

    $display("depth %0d: %0s (gray %0d steps, %0d codes, spec offset %0d; %0d bursts, %0d reads; %0d errors)",
             DEPTH, errors == 0 ? "PASS" : "FAIL", WRITES, codes, OFFSET, trials, total_reads, errors);
    $finish;
  end

  // watchdog
  initial begin
    #10000000;
    $display("depth %0d: FAIL (watchdog)", DEPTH);
    $finish;
  end

endmodule
