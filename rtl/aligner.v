// ============================================================================
// aligner.v
// Strobe search, common read and output stages
// ============================================================================

module aligner #(
  parameter DEPTH = 8
) (
  input              clk,
  input              rst_n,
  input              power_up_clear,
  input              align_enable,
  input      [3:0]   lane_down,
  input      [3:0]   available,
  input      [383:0] head_data,
  input      [3:0]   head_strobe,
  input      [3:0]   head_overflow,
  input      [3:0]   head_underflow,
  input      [15:0]  occupancy,
  input      [3:0]   skew_limit,
  output     [3:0]   read,
  output     [3:0]   flush,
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
  output             event_skew_error,
  output             event_skew_warn,
  output reg [15:0]  lane_skew
);

  // SEARCH and ALIGNED differ in one bit, because the step between them is
  // decided from the heads. Code 2 is not used and acts as DOWN.
  localparam [1:0] DOWN    = 2'b00;
  localparam [1:0] SEARCH  = 2'b01;
  localparam [1:0] ALIGNED = 2'b11;

  localparam [3:0] FULL_VIEW = DEPTH - 1;

  reg  [1:0] state;
  reg        was_aligned;

  wire       in_search  = (state == SEARCH);
  wire       in_aligned = (state == ALIGNED);
  wire       in_down    = ~in_search & ~in_aligned;
  wire       lanes_down = |lane_down;
  wire       stay_down  = lanes_down | ~align_enable;

  // --------------------------------------------------------------------------
  // Strobe search
  // --------------------------------------------------------------------------

  // A lane whose head is a strobe word parks there. Its head counts again
  // only once every other lane is ready, which at a skew within the deskew
  // range comes before the entry can be rewritten. Its wait fails once its
  // synchronized occupancy reaches D - 1, which no such wait reaches, and the
  // lane is then flushed to its writer's position without reading the head.
  // The first search cycle after ALIGNED flushes every lane, because a lane
  // that was far behind its writer could otherwise meet a head that is being
  // rewritten.

  reg  [3:0] parked;
  reg  [3:0] failed_once;

  wire       restart = in_search & was_aligned;

  wire [3:0] full_view;

  genvar view_lane;
  generate
    for (view_lane = 0; view_lane < 4; view_lane = view_lane + 1) begin : view
      assign full_view[view_lane] = (occupancy[4*view_lane +: 4] >= FULL_VIEW);
    end
  endgenerate

  wire [3:0] wait_failed    = {4{in_search}} & parked & full_view;
  wire [3:0] waiting        = {4{~restart}} & ~parked & available & head_strobe & ~head_overflow;
  wire [3:0] still_waiting  = parked & ~full_view & available & head_strobe & ~head_overflow;
  wire [3:0] ready          = still_waiting | waiting;
  wire       all_ready      = &ready;
  wire [3:0] search_read    = ({4{~restart}} & available & ~parked & ~waiting) | {4{all_ready}};
  wire       skew_error_now = |(failed_once & wait_failed);

  always @(posedge clk) begin
    if (!rst_n || !in_search) begin
      parked      <= 4'd0;
      failed_once <= 4'd0;
    end else begin
      parked      <= (parked | waiting) & ~wait_failed & ~{4{all_ready}};
      failed_once <= skew_error_now ? 4'd0 : (failed_once | wait_failed);
    end
  end

  // --------------------------------------------------------------------------
  // Read decision
  // --------------------------------------------------------------------------

  // The decision is taken in the cycle after the pointer synchronizers, with
  // no register before the read, because the deskew range has no cycle to
  // spare. In DOWN every lane follows its writer by a flush each cycle.

  wire       all_available = &available;

  assign read  = in_aligned ? {4{all_available}} :
                 in_search  ? search_read        :
                              4'd0;

  assign flush = in_down ? 4'hF : restart ? 4'hF : wait_failed;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  wire       first_word    = in_search & all_ready;
  wire       common_read   = in_aligned & all_available;
  wire [3:0] overflow_now  = {4{common_read}} & head_overflow;
  wire [3:0] underflow_now = {4{common_read}} & head_underflow;
  wire       misalign_now  = common_read & (|head_strobe) & ~(&head_strobe);
  wire       read_error    = (|overflow_now) | (|underflow_now) | misalign_now;
  wire       word_valid    = first_word | (common_read & ~read_error);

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
    else if (in_down)
      state <= SEARCH;
  end

  always @(posedge clk) begin
    if (!rst_n)
      was_aligned <= 1'b0;
    else
      was_aligned <= in_aligned;
  end

  assign aligned = in_aligned;

  // --------------------------------------------------------------------------
  // Events
  // --------------------------------------------------------------------------

  // An error leaves two cycles after it is seen. A lane reset seen in either
  // of those cycles drops it, so that a read that meets the start of a lane
  // reset raises nothing.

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
  // Lane skew
  // --------------------------------------------------------------------------

  // At a read in which all four heads are strobe words, each lane's
  // occupancy less the smallest of the four is its offset in lane words.
  // Occupancies count words, so the measure does not depend on where the
  // core edges fall. The offsets pass the same two-cycle hold and lane reset
  // mask as the events.

  // The stream stage holds each read's valid and strobe one cycle on, and
  // the four strobes of a valid word are equal, so the strobe read is taken
  // from there. This keeps the measure off the crossing path of the head
  // strobes, whose bound is 650 ps.

  wire        strobe_read_seen = stream_valid & stream_strobe;

  reg  [15:0] occupancy_seen;

  always @(posedge clk) begin
    occupancy_seen <= occupancy;
  end

  // smallest occupancy
  wire [3:0]  smaller_low  = (occupancy_seen[7:4]   < occupancy_seen[3:0])  ? occupancy_seen[7:4]   : occupancy_seen[3:0];
  wire [3:0]  smaller_high = (occupancy_seen[15:12] < occupancy_seen[11:8]) ? occupancy_seen[15:12] : occupancy_seen[11:8];
  wire [3:0]  smallest     = (smaller_high < smaller_low) ? smaller_high : smaller_low;

  // largest occupancy
  wire [3:0]  larger_low   = (occupancy_seen[7:4]   > occupancy_seen[3:0])  ? occupancy_seen[7:4]   : occupancy_seen[3:0];
  wire [3:0]  larger_high  = (occupancy_seen[15:12] > occupancy_seen[11:8]) ? occupancy_seen[15:12] : occupancy_seen[11:8];
  wire [3:0]  largest      = (larger_high > larger_low) ? larger_high : larger_low;

  wire [3:0]  spread       = largest - smallest;

  wire [15:0] offset_seen  = {occupancy_seen[15:12] - smallest, occupancy_seen[11:8] - smallest,
                              occupancy_seen[7:4]   - smallest, occupancy_seen[3:0]  - smallest};

  reg  [15:0] offset_held;
  reg         strobe_read_held;
  reg         skew_warn_held;

  always @(posedge clk) begin
    offset_held <= offset_seen;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      strobe_read_held <= 1'b0;
      skew_warn_held   <= 1'b0;
    end else begin
      strobe_read_held <= strobe_read_seen & ~lanes_down;
      skew_warn_held   <= strobe_read_seen & ~lanes_down & (spread >= skew_limit);
    end
  end

  assign event_skew_warn = skew_warn_held & ~lanes_down;

  // Largest offset of each lane since the aligner last left DOWN
  wire        skew_update = strobe_read_held & ~lanes_down;
  wire        leave_down  = in_down & ~stay_down;

  genvar skew_lane;
  generate
    for (skew_lane = 0; skew_lane < 4; skew_lane = skew_lane + 1) begin : skew_record
      always @(posedge clk) begin
        if (!rst_n || leave_down)
          lane_skew[4*skew_lane +: 4] <= 4'd0;
        else if (skew_update && offset_held[4*skew_lane +: 4] > lane_skew[4*skew_lane +: 4])
          lane_skew[4*skew_lane +: 4] <= offset_held[4*skew_lane +: 4];
      end
    end
  endgenerate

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

  // out_data and out_strobe load only a valid word outside reset, so that
  // they hold through a core reset. out_strobe clears only at power-up.

  wire out_load = stream_valid & rst_n;

  always @(posedge clk) begin
    if (out_load)
      out_data <= stream_data;
  end

  always @(posedge clk) begin
    if (power_up_clear)
      out_strobe <= 1'b0;
    else if (out_load)
      out_strobe <= stream_strobe;
  end

  always @(posedge clk) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= stream_valid;
  end

endmodule
