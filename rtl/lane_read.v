// ============================================================================
// lane_read.v
// Lane pointer synchronizer, read pointer and head entry
// ============================================================================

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
  output [3:0]                   occupancy
);

  localparam POINTER_BITS = $clog2(2 * DEPTH);
  localparam INDEX_BITS   = POINTER_BITS - 1;
  localparam ENTRY_BITS   = 99;

  localparam integer OFFSET     = (1 << (POINTER_BITS - 1)) - DEPTH;
  localparam integer LAST_COUNT = 2 * DEPTH - 1;
  localparam integer WRAP_COUNT = (2 * DEPTH) % 16;
  localparam [3:0]   WRAP       = WRAP_COUNT[3:0];

  // centred Gray sequence, so that the wrap also changes one bit
  localparam [POINTER_BITS-1:0] GRAY_OFFSET = OFFSET[POINTER_BITS-1:0];
  localparam [POINTER_BITS-1:0] GRAY_RESET  = GRAY_OFFSET ^ (GRAY_OFFSET >> 1);

  function [POINTER_BITS-1:0] from_gray;
    input [POINTER_BITS-1:0] gray;
    integer                  position;
    begin
      from_gray[POINTER_BITS-1] = gray[POINTER_BITS-1];
      for (position = POINTER_BITS - 2; position >= 0; position = position - 1)
        from_gray[position] = from_gray[position+1] ^ gray[position];
    end
  endfunction

  function [POINTER_BITS-1:0] to_gray;
    input [POINTER_BITS-1:0] count;
    reg   [POINTER_BITS-1:0] biased;
    begin
      biased  = count + GRAY_OFFSET;
      to_gray = biased ^ (biased >> 1);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Write pointer synchronizer
  // --------------------------------------------------------------------------

  wire [POINTER_BITS-1:0] write_gray;

  sync_2ff #(.WIDTH(POINTER_BITS)) u_sync_gray (
    .clk (clk),
    .d   (wr_gray),
    .q   (write_gray)
  );

  // --------------------------------------------------------------------------
  // Read pointer state
  // --------------------------------------------------------------------------

  // The read count is held in the Gray code of the write pointer, with the
  // upper lap bit beside it, and the head position as a one-hot copy for the
  // head mux. A step changes one flop of the code, so a read decision that
  // meets a head changing in that cycle leaves the old or the new count. The
  // copy is decoded from the code again in every cycle without a step, so a
  // copy that such a decision split holds only until then.

  reg [POINTER_BITS-1:0] gray_q;
  reg                    lap_high_q;
  reg [DEPTH-1:0]        select_q;

  assign available = (write_gray != gray_q);

  // Words written and not yet read, as the synchronized pointer shows them,
  // modulo 2D. Both counts carry the same bias, which cancels in the
  // difference. Four bits hold every occupancy up to the largest depth.

  wire [POINTER_BITS-1:0] write_biased = from_gray(write_gray);
  wire [POINTER_BITS-1:0] read_biased  = from_gray(gray_q);
  wire [POINTER_BITS:0]   difference   = {1'b0, write_biased} - {1'b0, read_biased};
  wire                    behind_wrap  = difference[POINTER_BITS];

  assign occupancy = difference[3:0] + (behind_wrap ? WRAP : 4'd0);

  // one-hot head position of a code
  function [DEPTH-1:0] decode;
    input [POINTER_BITS-1:0] gray;
    integer                  slot;
    begin
      decode = {DEPTH{1'b0}};
      for (slot = 0; slot < DEPTH; slot = slot + 1)
        if (gray == to_gray(slot[POINTER_BITS-1:0]) ||
            gray == to_gray(slot[POINTER_BITS-1:0] + DEPTH[POINTER_BITS-1:0]))
          decode[slot] = 1'b1;
    end
  endfunction

  // head index and lower lap bit of the code
  reg  [INDEX_BITS-1:0] index;
  reg                   lap_low;
  integer               position;

  always @(*) begin
    index   = {INDEX_BITS{1'b0}};
    lap_low = 1'b0;
    for (position = 0; position < DEPTH; position = position + 1) begin
      if (gray_q == to_gray(position[POINTER_BITS-1:0]) ||
          gray_q == to_gray(position[POINTER_BITS-1:0] + DEPTH[POINTER_BITS-1:0]))
        index = position[INDEX_BITS-1:0];
      if (gray_q == to_gray(position[POINTER_BITS-1:0] + DEPTH[POINTER_BITS-1:0]))
        lap_low = 1'b1;
    end
  end

  wire [1:0] lap_q = {lap_high_q, lap_low};

  // --------------------------------------------------------------------------
  // Head entry
  // --------------------------------------------------------------------------

  reg [ENTRY_BITS-1:0] head;

  always @(*) begin
    head = {ENTRY_BITS{1'b0}};
    for (position = 0; position < DEPTH; position = position + 1) begin
      head = head | ({ENTRY_BITS{select_q[position]}} & entries[ENTRY_BITS*position +: ENTRY_BITS]);
    end
  end

  wire [1:0] head_lap  = head[98:97];
  wire [1:0] lap_ahead = head_lap - lap_q;

  assign head_data      = head[95:0];
  assign head_strobe    = head[96];
  assign head_overflow  = (lap_ahead == 2'd1) | (lap_ahead == 2'd2);
  assign head_underflow = (lap_ahead == 2'd3);

  // --------------------------------------------------------------------------
  // Read pointer update
  // --------------------------------------------------------------------------

  wire [POINTER_BITS-1:0] read_count = read_biased - GRAY_OFFSET;
  wire                    last_count = (read_count == LAST_COUNT[POINTER_BITS-1:0]);
  wire [POINTER_BITS-1:0] gray_next  = to_gray(last_count ? {POINTER_BITS{1'b0}} : read_count + 1'b1);

  // A read of an overwritten head does not advance. Two cycles after the
  // first such read, the reader takes the lap of the word that now stands in
  // the head entry and reads on from there. The head cannot move in between,
  // and by then the synchronized write pointer has reached that word.

  wire [POINTER_BITS-1:0] count_resync = (head_lap[0] ? DEPTH[POINTER_BITS-1:0] : {POINTER_BITS{1'b0}})
                                         + {1'b0, index};
  wire [POINTER_BITS-1:0] gray_resync  = to_gray(count_resync);

  reg  [1:0] resync_delay;

  always @(posedge clk) begin
    if (!rst_n || flush)
      resync_delay <= 2'b00;
    else
      resync_delay <= {resync_delay[0], read & head_overflow & ~|resync_delay};
  end

  wire resync = resync_delay[1];

  // A flush moves the reader to the synchronized write pointer and decides
  // nothing from the head. The upper lap bit follows the jump, which is
  // shorter than 2D.

  always @(posedge clk) begin
    if (!rst_n) begin
      gray_q     <= GRAY_RESET;
      lap_high_q <= 1'b0;
    end else if (flush) begin
      gray_q     <= write_gray;
      lap_high_q <= lap_high_q ^ behind_wrap;
    end else if (read && !head_overflow) begin
      gray_q     <= gray_next;
      lap_high_q <= lap_high_q ^ last_count;
    end else if (resync) begin
      gray_q     <= gray_resync;
      lap_high_q <= head_lap[1];
    end
  end

  always @(posedge clk) begin
    if (!rst_n)
      select_q <= {{(DEPTH-1){1'b0}}, 1'b1};
    else if (flush)
      select_q <= decode(write_gray);
    else if (read && !head_overflow)
      select_q <= {select_q[DEPTH-2:0], select_q[DEPTH-1]};
    else if (resync)
      select_q <= decode(gray_resync);
    else
      select_q <= decode(gray_q);
  end

endmodule
