// ============================================================================
// scan_flush_tb.sv
// Shift flush of every scan chain of the netlist
// ============================================================================

`timescale 1ns / 1ps

module scan_flush_tb;

  localparam integer CHAINS       = 20;
  localparam integer HALF_PERIOD  = 5;
  localparam integer RESET_CYCLES = 4;
  localparam integer RANDOM_BITS  = 256;

  // --------------------------------------------------------------------------
  // Block in shift mode
  // --------------------------------------------------------------------------

  reg               shift_clock;
  reg               resets_n;
  reg  [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  sandbank_tr dut (
    .clk_core     (shift_clock),
    .lclk0        (shift_clock),
    .lclk1        (shift_clock),
    .lclk2        (shift_clock),
    .lclk3        (shift_clock),
    .pclk         (shift_clock),
    .rst_core_n   (resets_n),
    .rst_apb_n    (resets_n),
    .rst_lane0_n  (resets_n),
    .rst_lane1_n  (resets_n),
    .rst_lane2_n  (resets_n),
    .rst_lane3_n  (resets_n),
    .scan_en      (1'b1),
    .scan_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .lane0_data   (96'd0),
    .lane1_data   (96'd0),
    .lane2_data   (96'd0),
    .lane3_data   (96'd0),
    .lane0_strobe (1'b0),
    .lane1_strobe (1'b0),
    .lane2_strobe (1'b0),
    .lane3_strobe (1'b0),
    .sym_valid    (1'b0),
    .sym_dec      (32'd0),
    .sym_soft     (128'd0),
    .apb_psel     (1'b0),
    .apb_penable  (1'b0),
    .apb_pwrite   (1'b0),
    .apb_paddr    (12'd0),
    .apb_pwdata   (32'd0),
    .apb_prdata   (),
    .apb_pready   (),
    .apb_pslverr  (),
    .apb_irq      (),
    .out_data     (),
    .out_valid    (),
    .out_strobe   (),
    .pll_phase    ()
  );

  // --------------------------------------------------------------------------
  // Chain table from the netlist trace
  // --------------------------------------------------------------------------

  // One word a chain: bit 31 traced, bit 16 inverting, bits 15:0 length
  reg [31:0] chain_word [0:CHAINS-1];
  string     chain_file;
  integer    longest;

  function integer chain_length(input integer chain);
    chain_length = chain_word[chain][15:0];
  endfunction

  function chain_invert(input integer chain);
    chain_invert = chain_word[chain][16];
  endfunction

  function chain_traced(input integer chain);
    chain_traced = chain_word[chain][31];
  endfunction

  // --------------------------------------------------------------------------
  // Shift stream
  // --------------------------------------------------------------------------

  // Zero fill, a walking one, 0011 over the longest chain, then a
  // pseudo-random run seeded by chain, then zeros until every chain drains
  integer fill_end;
  integer ramp_end;
  integer random_end;
  integer total_cycles;

  function [31:0] mix(input [31:0] value);
    reg [31:0] hash;
    begin
      hash = value;
      hash = hash ^ (hash >> 16);
      hash = hash * 32'h7feb352d;
      hash = hash ^ (hash >> 15);
      hash = hash * 32'h846ca68b;
      hash = hash ^ (hash >> 16);
      mix  = hash;
    end
  endfunction

  function stream_bit(input integer chain, input integer cycle);
    reg [31:0] hash;
    begin
      hash = mix(cycle * 32'h9e3779b9 + chain * 32'h85ebca6b + 1);
      if (cycle < fill_end)
        stream_bit = 1'b0;
      else if (cycle == fill_end)
        stream_bit = 1'b1;
      else if (cycle < fill_end + 4)
        stream_bit = 1'b0;
      else if (cycle < ramp_end)
        stream_bit = ((cycle - fill_end) % 4) >= 2;
      else if (cycle < random_end)
        stream_bit = hash[19];
      else
        stream_bit = 1'b0;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Flush
  // --------------------------------------------------------------------------

  integer chain;
  integer cycle;
  integer shifted;
  integer length;
  reg     expected;
  integer checked  [0:CHAINS-1];
  integer errors   [0:CHAINS-1];
  integer first    [0:CHAINS-1];
  integer arrival  [0:CHAINS-1];

  initial begin
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $display("flush error: no +chains=FILE");
      $finish;
    end
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      chain_word[chain] = 32'hffff_ffff;
    $readmemh(chain_file, chain_word);

    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (chain_word[chain] === 32'hffff_ffff) begin
        $display("flush error: %s has no word for chain %0d", chain_file, chain);
        $finish;
      end
      if (chain_length(chain) > longest)
        longest = chain_length(chain);
      checked[chain] = 0;
      errors[chain]  = 0;
      first[chain]   = -1;
      arrival[chain] = -1;
    end

    fill_end     = longest + 4;
    ramp_end     = fill_end + 4 + 4 * ((longest + 7) / 4);
    random_end   = ramp_end + RANDOM_BITS;
    total_cycles = random_end + longest + 1;

    // Power-up reset with scan_mode set, so the reset pins act directly
    shift_clock = 1'b0;
    resets_n    = 1'b0;
    scan_in     = {CHAINS{1'b0}};
    repeat (RESET_CYCLES) begin
      #HALF_PERIOD shift_clock = 1'b1;
      #HALF_PERIOD shift_clock = 1'b0;
    end
    resets_n = 1'b1;
    repeat (RESET_CYCLES) begin
      #HALF_PERIOD shift_clock = 1'b1;
      #HALF_PERIOD shift_clock = 1'b0;
    end

    // The bit applied before edge n + 1 leaves a chain of length L after edge n + L
    for (cycle = 0; cycle < total_cycles; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1)
        scan_in[chain] = stream_bit(chain, cycle);
      #HALF_PERIOD shift_clock = 1'b1;
      #HALF_PERIOD shift_clock = 1'b0;
      shifted = cycle + 1;

      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        length = chain_length(chain);
        if (shifted > fill_end && arrival[chain] < 0 && scan_out[chain] !== chain_invert(chain))
          arrival[chain] = shifted - fill_end;
        if (shifted >= length) begin
          expected = stream_bit(chain, shifted - length) ^ chain_invert(chain);
          checked[chain] = checked[chain] + 1;
          if (scan_out[chain] !== expected) begin
            errors[chain] = errors[chain] + 1;
            if (first[chain] < 0)
              first[chain] = shifted;
          end
        end
      end
    end

    for (chain = 0; chain < CHAINS; chain = chain + 1)
      $display("flush chain=%0d traced=%0d length=%0d measured=%0d checked=%0d mismatches=%0d first_mismatch=%0d",
               chain, chain_traced(chain), chain_length(chain), arrival[chain],
               checked[chain], errors[chain], first[chain]);
    $display("flush done cycles=%0d", total_cycles);
    $finish;
  end

endmodule
