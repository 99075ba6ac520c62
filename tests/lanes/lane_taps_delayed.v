// ============================================================================
// lane_taps_delayed.v
// Delayed crossing taps of one lane in the netlist
// ============================================================================

// tests/lanes/netlist_taps.py moves every core-side load of a lane's
// crossing nets onto tap_out of one instance of this module, which it places
// at lane_path[n].u_read so that the bench loads the delays and calls
// sample() as it does for lane_read_delayed.v. Tap t carries source bit
// t % SOURCES, which is Gray bit t below POINTER_BITS and entry bit
// t - POINTER_BITS above. A source net that reaches the core through several
// buffered or inverted nets has one tap in each of COPIES copies.
//
// Each tap keeps its recent changes, and sample() sets it to the value that
// its net had one delay before the edge, as the fast model of the RTL runs
// does. The core side of the netlist samples these nets only at rising edges
// of clk_core, which netlist_taps.py checks.

`timescale 1ns/1fs

module lane_taps_delayed #(
  parameter DEPTH  = 8,
  parameter COPIES = 1
) (
  input      [COPIES*($clog2(2*DEPTH)+DEPTH*99)-1:0] tap_in,
  output reg [COPIES*($clog2(2*DEPTH)+DEPTH*99)-1:0] tap_out
);

  localparam POINTER_BITS = $clog2(2 * DEPTH);
  localparam ENTRY_BITS   = 99;
  localparam SOURCES      = POINTER_BITS + DEPTH * ENTRY_BITS;
  localparam TAPS         = COPIES * SOURCES;
  localparam HISTORY      = 4;
  localparam WORDS        = (TAPS + 63) / 64;

  // delays in ns, set by the bench
  real gray_delay  [POINTER_BITS];
  real entry_delay [DEPTH*ENTRY_BITS];
  bit  delays_loaded = 1'b0;

  // --------------------------------------------------------------------------
  // Change history
  // --------------------------------------------------------------------------

  reg  [TAPS-1:0] recorded;
  bit             change_value [TAPS][HISTORY];
  real            change_time  [TAPS][HISTORY];
  int             newest       [TAPS];
  bit             pending      [TAPS];
  int             pending_taps [$];
  bit             started = 1'b0;

  // One change per tap and time step is kept, the last one
  function automatic void record(input int tap, input bit value);
    if (change_time[tap][newest[tap]] != $realtime)
      newest[tap] = (newest[tap] + 1) % HISTORY;
    change_value[tap][newest[tap]] = value;
    change_time[tap][newest[tap]] = $realtime;
    if (!pending[tap]) begin
      pending[tap] = 1'b1;
      pending_taps.push_back(tap);
    end
  endfunction

  always @(tap_in) begin
    reg [TAPS-1:0] changed;
    if (started) begin
      changed = tap_in ^ recorded;
      for (int word = 0; word < WORDS; word++) begin
        if (changed[64*word +: 64] == 64'd0)
          continue;
        for (int tap = 64 * word; tap < 64 * word + 64 && tap < TAPS; tap++)
          if (changed[tap])
            record(tap, tap_in[tap]);
      end
      recorded = tap_in;
    end
  end

  // --------------------------------------------------------------------------
  // Sampling ahead of each rising edge
  // --------------------------------------------------------------------------

  function automatic real tap_delay(input int tap);
    int source;
    source = tap % SOURCES;
    return source < POINTER_BITS ? gray_delay[source] : entry_delay[source - POINTER_BITS];
  endfunction

  // The bench calls this 0.5 ps before each rising edge of clk_core
  function automatic void sample(input real edge_time);
    int  still_pending [$];
    int  tap;
    int  slot;
    real seen_at;
    bit  found;

    // The nets settle before the first edge and start as they are
    if (!started) begin
      for (int t = 0; t < TAPS; t++) begin
        newest[t] = 0;
        pending[t] = 1'b0;
        for (int age = 0; age < HISTORY; age++) begin
          change_value[t][age] = tap_in[t];
          change_time[t][age] = -1.0e9;
        end
      end
      recorded = tap_in;
      tap_out = tap_in;
      started = 1'b1;
      return;
    end

    foreach (pending_taps[i]) begin
      tap = pending_taps[i];
      seen_at = edge_time - tap_delay(tap);
      if (change_time[tap][newest[tap]] <= seen_at) begin
        tap_out[tap] = change_value[tap][newest[tap]];
        pending[tap] = 1'b0;
        continue;
      end
      found = 1'b0;
      for (int age = 1; age < HISTORY && !found; age++) begin
        slot = (newest[tap] + HISTORY - age) % HISTORY;
        if (change_time[tap][slot] <= seen_at) begin
          tap_out[tap] = change_value[tap][slot];
          found = 1'b1;
        end
      end
      if (!found)
        $display("error: %m tap %0d history too short for a delay of %0.3f ns", tap, tap_delay(tap));
      still_pending.push_back(tap);
    end
    pending_taps = still_pending;
  endfunction

endmodule
