// ============================================================================
// lane_read_transport.v
// Lane read side behind per-bit transport delays
// ============================================================================

// Reference for lane_read_delayed.v, with the same delays and interface. Each
// bit passes a transport delay of its own, so the build takes minutes and a
// run about a thousand times longer. The runner compares the two cycle by
// cycle in its cross-check.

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

  // delays in ns, set by the bench
  real gray_delay  [POINTER_BITS];
  real entry_delay [DEPTH*ENTRY_BITS];
  bit  delays_loaded = 1'b0;

  reg [POINTER_BITS-1:0]     gray_late    = {POINTER_BITS{1'b0}};
  reg [DEPTH*ENTRY_BITS-1:0] entries_late = {DEPTH*ENTRY_BITS{1'b0}};

  // nothing to do ahead of an edge
  function automatic void sample(input real edge_time);
  endfunction

  // --------------------------------------------------------------------------
  // Delay lines
  // --------------------------------------------------------------------------

  genvar index;
  generate
    for (index = 0; index < POINTER_BITS; index = index + 1) begin : gray_line
      always @(wr_gray[index])
        gray_late[index] <= #(gray_delay[index]) wr_gray[index];
    end

    for (index = 0; index < DEPTH * ENTRY_BITS; index = index + 1) begin : entry_line
      always @(entries[index])
        entries_late[index] <= #(entry_delay[index]) entries[index];
    end
  endgenerate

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
