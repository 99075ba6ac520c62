// ============================================================================
// aligner.v
// Strobe search, common read and output stages
// ============================================================================

module aligner (
  input              clk,
  input              rst_n,
  input              align_enable,
  input      [3:0]   lane_down,
  input      [3:0]   available,
  input      [383:0] head_data,
  input      [3:0]   head_strobe,
  input      [3:0]   head_overflow,
  input      [3:0]   head_underflow,
  output     [3:0]   read,
  output reg [383:0] stream_data,
  output reg         stream_valid,
  output reg         stream_strobe,
  output reg [383:0] out_data,
  output reg         out_valid,
  output reg         out_strobe,
  output             aligned,
  output     [3:0]   event_overflow,
  output     [3:0]   event_underflow,
  output             event_misalign,
  output             event_skew_error
);

  localparam [1:0] DOWN    = 2'd0;
  localparam [1:0] SEARCH  = 2'd1;
  localparam [1:0] ALIGNED = 2'd2;

  reg  [1:0] state;

  wire       in_search  = (state == SEARCH);
  wire       in_aligned = (state == ALIGNED);
  wire       lanes_down = |lane_down;
  wire       stay_down  = lanes_down | ~align_enable;

  // --------------------------------------------------------------------------
  // Read decision
  // --------------------------------------------------------------------------

  // The decision is taken in the cycle after the pointer synchronizers, with
  // no register before the read, because the deskew range has no cycle to
  // spare.

  wire [3:0] waiting       = available & head_strobe & ~head_overflow;
  wire       all_available = &available;
  wire       all_waiting   = &waiting;
  wire [3:0] search_read   = available & (~head_strobe | head_overflow | {4{all_waiting}});

  assign read = in_aligned ? {4{all_available}} :
                in_search  ? search_read        :
                             available;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  wire       first_word    = in_search & all_waiting;
  wire       common_read   = in_aligned & all_available;
  wire [3:0] overflow_now  = {4{common_read}} & head_overflow;
  wire [3:0] underflow_now = {4{common_read}} & head_underflow;
  wire       misalign_now  = common_read & (|head_strobe) & ~(&head_strobe);
  wire       read_error    = (|overflow_now) | (|underflow_now) | misalign_now;
  wire       word_valid    = first_word | (common_read & ~read_error);

  // A wait has failed when a lane that waited in the previous cycle no longer
  // shows a clean strobe word. Its entry has then been rewritten, and the new
  // word is not a strobe word, so the head strobe cannot mark the failure.
  // Failures are counted per lane, because several lanes that wait at once
  // fail in different cycles of one search.

  reg  [3:0] parked;
  reg  [3:0] failed_once;

  wire [3:0] wait_failed    = {4{in_search}} & parked & ~waiting;
  wire       skew_error_now = |(failed_once & wait_failed);

  always @(posedge clk) begin
    if (!rst_n || !in_search) begin
      parked      <= 4'd0;
      failed_once <= 4'd0;
    end else begin
      parked      <= waiting & ~{4{all_waiting}};
      failed_once <= skew_error_now ? 4'd0 : (failed_once | wait_failed);
    end
  end

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!rst_n)
      state <= DOWN;
    else if (stay_down)
      state <= DOWN;
    else if (first_word)
      state <= ALIGNED;
    else if (read_error)
      state <= SEARCH;
    else if (state == DOWN)
      state <= SEARCH;
  end

  assign aligned = in_aligned;

  // --------------------------------------------------------------------------
  // Events
  // --------------------------------------------------------------------------

  // An error leaves two cycles after it is seen. A lane reset seen in either
  // of those cycles drops it, because the reset pointer of a lane can reach
  // the reader before the reset itself does.

  reg  [9:0] event_seen;
  reg  [9:0] event_held;

  wire [9:0] event_now = {skew_error_now, misalign_now, underflow_now, overflow_now};
  wire [9:0] event_out = event_held & {10{~lanes_down}};

  always @(posedge clk) begin
    if (!rst_n) begin
      event_seen <= 10'd0;
      event_held <= 10'd0;
    end else begin
      event_seen <= event_now;
      event_held <= event_seen & {10{~lanes_down}};
    end
  end

  assign event_overflow   = event_out[3:0];
  assign event_underflow  = event_out[7:4];
  assign event_misalign   = event_out[8];
  assign event_skew_error = event_out[9];

  // --------------------------------------------------------------------------
  // Stream stage
  // --------------------------------------------------------------------------

  // Each lane's part of the stream word follows its head whenever that lane
  // has a word available, and the checks only decide stream_valid. This keeps
  // the 384 load enables off the path from the lap tags and strobes, which is
  // a crossing with a bound of 650 ps. The output stage holds instead.

  genvar lane;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : stream_lane
      always @(posedge clk) begin
        if (available[lane])
          stream_data[96*lane +: 96] <= head_data[96*lane +: 96];
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      stream_valid  <= 1'b0;
      stream_strobe <= 1'b0;
    end else begin
      stream_valid <= word_valid;
      if (word_valid)
        stream_strobe <= head_strobe[0];
    end
  end

  // --------------------------------------------------------------------------
  // Output stage
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (stream_valid)
      out_data <= stream_data;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      out_strobe <= 1'b0;
    end else begin
      out_valid  <= stream_valid;
      out_strobe <= stream_strobe;
    end
  end

endmodule
