// ============================================================================
// lane_read_delayed.v
// Lane read side behind delayed crossing nets
// ============================================================================

// This module takes the place of lane_read in the lane simulation. The RTL
// read side is compiled from a copy renamed to lane_read_rtl, and each bit of
// the Gray pointer and of the buffer entries reaches it with a delay of its
// own, which the bench writes before the lane clocks start.
//
// The read side samples these nets only at rising edges of clk. The bench
// therefore calls sample() 0.5 ps ahead of each edge, which sets every
// delayed bit to the value that its source had one delay before the edge.
// This gives the same edges as a transport delay on every bit, for any delay
// longer than the lead, at a small part of the cost. An entry is rewritten
// once every DEPTH lane cycles, so two writes of history are enough for entry
// delays below that.

`timescale 1ns/1fs

module lane_read #(
  parameter DEPTH = 8
) (
  input                          clk,
  input                          rst_n,
  input  [$clog2(2*DEPTH)-1:0]   wr_gray,
  input  [DEPTH*99-1:0]          entries,
  input                          read,
  input                          flush,
  output                         available,
  output [95:0]                  head_data,
  output                         head_strobe,
  output                         head_overflow,
  output                         head_underflow,
  output [$clog2(2*DEPTH)-1:0]   occupancy
);

  localparam POINTER_BITS = $clog2(2 * DEPTH);
  localparam ENTRY_BITS   = 99;
  localparam GRAY_HISTORY = 8;

  // delays in ns, set by the bench
  real gray_delay  [POINTER_BITS];
  real entry_delay [DEPTH*ENTRY_BITS];
  bit  delays_loaded = 1'b0;

  reg [POINTER_BITS-1:0]     gray_late    = {POINTER_BITS{1'b0}};
  reg [DEPTH*ENTRY_BITS-1:0] entries_late = {DEPTH*ENTRY_BITS{1'b0}};

  // --------------------------------------------------------------------------
  // Source history
  // --------------------------------------------------------------------------

  reg [POINTER_BITS-1:0] gray_value [GRAY_HISTORY];
  real                   gray_time  [GRAY_HISTORY];
  int                    gray_newest = 0;

  reg [ENTRY_BITS-1:0]   entry_new  [DEPTH];
  reg [ENTRY_BITS-1:0]   entry_old  [DEPTH];
  real                   entry_time [DEPTH];
  bit                    entry_open [DEPTH];

  initial begin
    for (int slot = 0; slot < GRAY_HISTORY; slot++) begin
      gray_value[slot] = {POINTER_BITS{1'b0}};
      gray_time[slot] = -1.0e9;
    end
    for (int entry = 0; entry < DEPTH; entry++) begin
      entry_new[entry] = {ENTRY_BITS{1'b0}};
      entry_old[entry] = {ENTRY_BITS{1'b0}};
      entry_time[entry] = -1.0e9;
      entry_open[entry] = 1'b0;
    end
  end

  always @(wr_gray) begin
    gray_newest = (gray_newest + 1) % GRAY_HISTORY;
    gray_value[gray_newest] = wr_gray;
    gray_time[gray_newest] = $realtime;
  end

  always @(entries) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (entries[ENTRY_BITS*entry +: ENTRY_BITS] !== entry_new[entry]) begin
        if (entry_open[entry])
          $display("error: %m entry %0d rewritten within its longest delay", entry);
        entry_old[entry] = entry_new[entry];
        entry_new[entry] = entries[ENTRY_BITS*entry +: ENTRY_BITS];
        entry_time[entry] = $realtime;
        entry_open[entry] = 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sampling ahead of each rising edge
  // --------------------------------------------------------------------------

  real entry_delay_max = 0.0;
  bit  maximum_known = 1'b0;

  // The bench calls this 0.5 ps before each rising edge of clk
  function automatic void sample(input real edge_time);
    real seen_at;
    int  slot;
    bit  found;

    if (delays_loaded && !maximum_known) begin
      for (int b = 0; b < DEPTH * ENTRY_BITS; b++)
        if (entry_delay[b] > entry_delay_max)
          entry_delay_max = entry_delay[b];
      maximum_known = 1'b1;
    end

    // Gray pointer: the newest change at least one delay old
    for (int b = 0; b < POINTER_BITS; b++) begin
      seen_at = edge_time - gray_delay[b];
      found = 1'b0;
      for (int age = 0; age < GRAY_HISTORY && !found; age++) begin
        slot = (gray_newest + GRAY_HISTORY - age) % GRAY_HISTORY;
        if (gray_time[slot] <= seen_at) begin
          gray_late[b] = gray_value[slot][b];
          found = 1'b1;
        end
      end
      if (!found)
        $display("error: %m Gray history too short for a delay of %0.3f ns", gray_delay[b]);
    end

    // Entries: new or old value of each bit of a recent write
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (!entry_open[entry])
        continue;
      if (edge_time - entry_time[entry] >= entry_delay_max) begin
        entries_late[ENTRY_BITS*entry +: ENTRY_BITS] = entry_new[entry];
        entry_open[entry] = 1'b0;
      end else begin
        for (int b = 0; b < ENTRY_BITS; b++)
          entries_late[ENTRY_BITS*entry + b] =
            (edge_time - entry_delay[ENTRY_BITS*entry + b] >= entry_time[entry]) ?
            entry_new[entry][b] : entry_old[entry][b];
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // RTL read side
  // --------------------------------------------------------------------------

  lane_read_rtl #(.DEPTH(DEPTH)) u_rtl (
    .clk            (clk),
    .rst_n          (rst_n),
    .wr_gray        (gray_late),
    .entries        (entries_late),
    .read           (read),
    .flush          (flush),
    .available      (available),
    .head_data      (head_data),
    .head_strobe    (head_strobe),
    .head_overflow  (head_overflow),
    .head_underflow (head_underflow),
    .occupancy      (occupancy)
  );

endmodule
