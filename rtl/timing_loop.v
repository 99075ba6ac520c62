// ============================================================================
// timing_loop.v
// Mueller-Muller detector, PI filter and phase accumulator
// ============================================================================

module timing_loop (
  input          clk,
  input          rst_n,
  input          power_up_clear,
  input  [127:0] sym_soft,
  input  [31:0]  sym_dec,
  input          sym_valid,
  input          loop_enable,
  input          force_track,
  input          tracking,
  input          seed_valid,
  input  [11:0]  seed_offset,
  input  [3:0]   kp_shift,
  input  [3:0]   ki_shift,
  output [11:0]  pll_phase,
  output [19:0]  frequency,
  output         on_rail,
  output         past_half
);

  // Stage limit L = 12,632 (3.084 codes a cycle, 199.99 ppm at 941.18 ps)
  // at the widths of its sums, and the half limit that decides the
  // direction of a seed.
  localparam signed [16:0] LIMIT_17     = 17'sd12632;
  localparam signed [17:0] LIMIT_18     = 18'sd12632;
  localparam        [24:0] LIMIT_25     = 25'd12632;
  localparam signed [16:0] HALF_17      = 17'sd6316;
  localparam signed [14:0] RAIL_15      = 15'sd12568;

  // Addend of a soft value y times the level 2c - 3 of a decision code c,
  // given y and 3y. A negative product is sent inverted, and the 1 that
  // completes it is added by the caller.
  function [15:0] level_addend;
    input [7:0] single;
    input [9:0] triple;
    input [1:0] code;
    input       enable;
    reg   [14:0] magnitude;
    reg          negate;
    begin
      magnitude    = !enable ? 15'd0
                   : (code[1] == code[0]) ? {{5{triple[9]}}, triple}
                   : {{7{single[7]}}, single};
      negate       = enable & ~code[1];
      level_addend = {magnitude ^ {15{negate}}, negate};
    end
  endfunction

  // Full-adder row: three addends in, carry and sum out
  function [29:0] carry_save;
    input [14:0] first;
    input [14:0] second;
    input [14:0] third;
    reg   [13:0] majority;
    begin
      majority   = (first[13:0] & second[13:0]) | (first[13:0] & third[13:0]) | (second[13:0] & third[13:0]);
      carry_save = {majority, 1'b0, first ^ second ^ third};
    end
  endfunction

  // Saturation of a scaled error to 16 bits
  function [15:0] saturate_16;
    input [22:0] value;
    begin
      if (value[22:15] == {8{value[22]}})
        saturate_16 = value[15:0];
      else
        saturate_16 = value[22] ? 16'h8000 : 16'h7fff;
    end
  endfunction

  // ==========================================================================
  // Stage 1: input register
  // ==========================================================================

  reg [127:0] soft_s1;
  reg [31:0]  dec_s1;
  reg         valid_s1;

  always @(posedge clk) begin
    soft_s1 <= sym_soft;
    dec_s1  <= sym_dec;
  end

  always @(posedge clk) begin
    if (!rst_n)
      valid_s1 <= 1'b0;
    else
      valid_s1 <= sym_valid;
  end

  // ==========================================================================
  // Stage 2: detector terms
  // ==========================================================================

  // Previous symbols X3 and Y3 of the last valid word. After a reset the
  // predecessor counts as zero, so its products are forced to zero until
  // the first valid word has been stored.
  reg [15:0] previous_soft_x;
  reg [15:0] previous_soft_y;
  reg [3:0]  previous_dec_x;
  reg [3:0]  previous_dec_y;
  reg        previous_valid;

  always @(posedge clk) begin
    if (valid_s1) begin
      previous_soft_x <= soft_s1[63:48];
      previous_soft_y <= soft_s1[127:112];
      previous_dec_x  <= dec_s1[15:12];
      previous_dec_y  <= dec_s1[31:28];
    end
  end

  always @(posedge clk) begin
    if (!rst_n)
      previous_valid <= 1'b0;
    else if (valid_s1)
      previous_valid <= 1'b1;
  end

  // X3 of the last word, X0 to X3, Y3 of the last word, Y0 to Y3
  wire [159:0] chain_soft = {soft_s1[127:64], previous_soft_y, soft_s1[63:0], previous_soft_x};
  wire [39:0]  chain_dec  = {dec_s1[31:16], previous_dec_y, dec_s1[15:0], previous_dec_x};

  // 3y of every soft value in the chain
  wire [199:0] chain_triple;

  genvar sample;
  generate
    for (sample = 0; sample < 20; sample = sample + 1) begin : triple
      wire [9:0] single = {{2{chain_soft[8*sample + 7]}}, chain_soft[8*sample +: 8]};

      assign chain_triple[10*sample +: 10] = single + {single[8:0], 1'b0};
    end
  endgenerate

  // Each term is kept as a carry and a sum vector, modulo 2^15, so that
  // the sums over symbols need no carry propagation before stage 4.
  reg [239:0] symbol_term_s2;
  reg         valid_s2;

  genvar symbol;
  generate
    for (symbol = 0; symbol < 8; symbol = symbol + 1) begin : detector
      localparam CURRENT     = symbol + 1 + symbol / 4;
      localparam PREDECESSOR = symbol + symbol / 4;
      localparam FIRST       = (symbol % 4) == 0;

      wire [7:0] soft_i_now    = chain_soft[16*CURRENT +: 8];
      wire [7:0] soft_q_now    = chain_soft[16*CURRENT + 8 +: 8];
      wire [7:0] soft_i_pred   = chain_soft[16*PREDECESSOR +: 8];
      wire [7:0] soft_q_pred   = chain_soft[16*PREDECESSOR + 8 +: 8];
      wire [9:0] triple_i_now  = chain_triple[20*CURRENT +: 10];
      wire [9:0] triple_q_now  = chain_triple[20*CURRENT + 10 +: 10];
      wire [9:0] triple_i_pred = chain_triple[20*PREDECESSOR +: 10];
      wire [9:0] triple_q_pred = chain_triple[20*PREDECESSOR + 10 +: 10];
      wire [1:0] code_i_now    = chain_dec[4*CURRENT +: 2];
      wire [1:0] code_q_now    = chain_dec[4*CURRENT + 2 +: 2];
      wire [1:0] code_i_pred   = chain_dec[4*PREDECESSOR +: 2];
      wire [1:0] code_q_pred   = chain_dec[4*PREDECESSOR + 2 +: 2];
      wire       pred_known    = !FIRST || previous_valid;

      // e(n) = yI(n) dI(m) - yI(m) dI(n) + yQ(n) dQ(m) - yQ(m) dQ(n),
      // with -d(n) taken as the level of the inverted code
      wire [15:0] addend_0 = level_addend(soft_i_now,  triple_i_now,  code_i_pred, pred_known);
      wire [15:0] addend_1 = level_addend(soft_i_pred, triple_i_pred, ~code_i_now, pred_known);
      wire [15:0] addend_2 = level_addend(soft_q_now,  triple_q_now,  code_q_pred, pred_known);
      wire [15:0] addend_3 = level_addend(soft_q_pred, triple_q_pred, ~code_q_now, pred_known);

      wire [14:0] completion = {13'd0, addend_0[0] & addend_1[0], addend_0[0] ^ addend_1[0]}
                             + {13'd0, addend_2[0] & addend_3[0], addend_2[0] ^ addend_3[0]};

      // five addends to two
      wire [29:0] row_0 = carry_save(addend_0[15:1], addend_1[15:1], addend_2[15:1]);
      wire [29:0] row_1 = carry_save(row_0[29:15], row_0[14:0], addend_3[15:1]);
      wire [29:0] row_2 = carry_save(row_1[29:15], row_1[14:0], completion);

      always @(posedge clk)
        symbol_term_s2[30*symbol +: 30] <= row_2;
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n)
      valid_s2 <= 1'b0;
    else
      valid_s2 <= valid_s1;
  end

  // ==========================================================================
  // Stage 3: per-symbol sums
  // ==========================================================================

  // sixteen vectors to two, modulo 2^15
  wire [14:0] vector [0:15];

  generate
    for (symbol = 0; symbol < 8; symbol = symbol + 1) begin : term_vectors
      assign vector[2*symbol]     = symbol_term_s2[30*symbol +: 15];
      assign vector[2*symbol + 1] = symbol_term_s2[30*symbol + 15 +: 15];
    end
  endgenerate

  wire [29:0] tree_0  = carry_save(vector[0],  vector[1],  vector[2]);
  wire [29:0] tree_1  = carry_save(vector[3],  vector[4],  vector[5]);
  wire [29:0] tree_2  = carry_save(vector[6],  vector[7],  vector[8]);
  wire [29:0] tree_3  = carry_save(vector[9],  vector[10], vector[11]);
  wire [29:0] tree_4  = carry_save(vector[12], vector[13], vector[14]);
  wire [29:0] tree_5  = carry_save(tree_0[29:15], tree_0[14:0], tree_1[29:15]);
  wire [29:0] tree_6  = carry_save(tree_1[14:0],  tree_2[29:15], tree_2[14:0]);
  wire [29:0] tree_7  = carry_save(tree_3[29:15], tree_3[14:0], tree_4[29:15]);
  wire [29:0] tree_8  = carry_save(tree_5[29:15], tree_5[14:0], tree_6[29:15]);
  wire [29:0] tree_9  = carry_save(tree_6[14:0],  tree_7[29:15], tree_7[14:0]);
  wire [29:0] tree_10 = carry_save(tree_8[29:15], tree_8[14:0], tree_9[29:15]);
  wire [29:0] tree_11 = carry_save(tree_9[14:0],  tree_4[14:0], vector[15]);
  wire [29:0] tree_12 = carry_save(tree_10[29:15], tree_10[14:0], tree_11[29:15]);
  wire [29:0] tree_13 = carry_save(tree_12[29:15], tree_12[14:0], tree_11[14:0]);

  reg [29:0] error_vectors_s3;
  reg        valid_s3;

  always @(posedge clk)
    error_vectors_s3 <= tree_13;

  always @(posedge clk) begin
    if (!rst_n)
      valid_s3 <= 1'b0;
    else
      valid_s3 <= valid_s2;
  end

  // ==========================================================================
  // Stage 4: adder tree and gain shifts
  // ==========================================================================

  wire signed [14:0] error_sum = error_vectors_s3[29:15] + error_vectors_s3[14:0];

  wire signed [22:0] error_scaled  = {error_sum, 8'd0};
  wire signed [22:0] prop_shifted  = error_scaled >>> kp_shift;
  wire signed [22:0] integ_shifted = error_scaled >>> ki_shift;

  // P and I are saturated to 16 bits. Both only ever enter a clamp to +-L
  // next to the integrator, which stays within +-L, so any value beyond
  // +-2L gives the same result as the unsaturated one.
  reg signed [15:0] prop_s4;
  reg signed [15:0] integ_step_s4;
  reg               valid_s4;

  always @(posedge clk) begin
    prop_s4       <= saturate_16(prop_shifted);
    integ_step_s4 <= saturate_16(integ_shifted);
  end

  always @(posedge clk) begin
    if (!rst_n)
      valid_s4 <= 1'b0;
    else
      valid_s4 <= valid_s3;
  end

  // ==========================================================================
  // Stage 5: PI sum and phase accumulator
  // ==========================================================================

  // The clamp chain INTEG, F, T is evaluated as candidate sums and rail
  // tests in parallel, and a select picks one sum. With PENDING not zero the
  // loop is inactive, so F = INTEG and F + T = clamp(INTEG + PENDING, -L, L).
  // With PENDING zero, T is zero and F + T = F. P and I carry the sign of e,
  // so an integrator clamped to L gives F = L and one clamped to -L gives
  // F = -L. A sum that lands exactly on a rail gives the rail either way, so
  // each rail test is a sign bit.
  reg signed [14:0] integ;
  reg signed [24:0] pending;
  reg        [23:0] accumulator;
  reg               seed_seen;

  // Tracking and the loop controls arrive from across the die and are
  // registered here once, so that they do not lengthen the select below.
  reg loop_mode;

  always @(posedge clk) begin
    if (!rst_n)
      loop_mode <= 1'b0;
    else
      loop_mode <= (tracking | force_track) & loop_enable;
  end

  wire pending_zero = (pending == 25'd0);
  wire loop_active  = loop_mode & pending_zero;
  wire loop_update  = valid_s4 & loop_active;

  // operands at the widths of their sums
  wire signed [16:0] integ_17   = {{2{integ[14]}}, integ};
  wire signed [17:0] integ_18   = {{3{integ[14]}}, integ};
  wire signed [16:0] step_17    = {integ_step_s4[15], integ_step_s4};
  wire signed [17:0] step_18    = {{2{integ_step_s4[15]}}, integ_step_s4};
  wire signed [16:0] prop_17    = {prop_s4[15], prop_s4};
  wire signed [17:0] prop_18    = {{2{prop_s4[15]}}, prop_s4};
  wire signed [17:0] pending_18 = {pending[16], pending[16:0]};

  // Rail tests, of which only the sign bits are used. A pending offset of
  // 2^15 or more in size always hits a rail, since |INTEG - L| is at most
  // 2L = 25,264, so the slew tests take 18-bit sums and otherwise the sign
  // of PENDING.
  /* verilator lint_off UNUSEDSIGNAL */
  wire signed [16:0] integ_over   = step_17 + (integ_17 - LIMIT_17);
  wire signed [16:0] integ_under  = step_17 + (integ_17 + LIMIT_17);
  wire signed [17:0] filter_over  = prop_18 + step_18 + (integ_18 - LIMIT_18);
  wire signed [17:0] filter_under = prop_18 + step_18 + (integ_18 + LIMIT_18);
  wire signed [17:0] slew_over    = pending_18 + (integ_18 - LIMIT_18);
  wire signed [17:0] slew_under   = pending_18 + (integ_18 + LIMIT_18);
  /* verilator lint_on UNUSEDSIGNAL */

  wire pending_small = (pending[24:16] == {9{pending[15]}});

  wire integ_high  = !integ_over[16];
  wire integ_low   = integ_under[16];
  wire filter_high = !filter_over[17];
  wire filter_low  = filter_under[17];
  wire slew_high   = pending_small ? !slew_over[17] : !pending[24];
  wire slew_low    = pending_small ? slew_under[17] : pending[24];

  // pending offset after a slew step on a rail
  wire [24:0] integ_25       = {{10{integ[14]}}, integ};
  wire [24:0] pending_high   = pending + (integ_25 - LIMIT_25);
  wire [24:0] pending_low    = pending + (integ_25 + LIMIT_25);

  // Accumulator candidates. F + T lies within +-L, so only the low 15
  // bits of ACC take a full sum. Each candidate is formed on 17 bits, where
  // it is exact, and its top two bits give the carry into ACC[23:15] or the
  // borrow from it. The candidates share no partial sum, so that each is one
  // carry-save sum.
  wire [16:0] acc_low_17 = {2'd0, accumulator[14:0]};
  wire [16:0] pending_17 = pending[16:0];
  wire [8:0]  acc_high   = accumulator[23:15];

  wire [16:0] low_hold    = acc_low_17 + integ_17;
  wire [16:0] low_plus    = acc_low_17 + LIMIT_17;
  wire [16:0] low_minus   = acc_low_17 - LIMIT_17;
  wire [16:0] low_filter  = prop_17 + step_17 + integ_17 + acc_low_17;
  wire [16:0] low_pending = pending_17 + integ_17 + acc_low_17;

  // F + T selection
  wire select_slew     = !pending_zero;
  wire select_hold     = pending_zero & !loop_update;
  wire select_integ_hi = pending_zero & loop_update & integ_high;
  wire select_integ_lo = pending_zero & loop_update & !integ_high & integ_low;
  wire select_filter   = pending_zero & loop_update & !integ_high & !integ_low;

  wire take_plus   = (select_slew & slew_high)
                   | select_integ_hi
                   | (select_filter & filter_high);
  wire take_minus  = (select_slew & !slew_high & slew_low)
                   | select_integ_lo
                   | (select_filter & !filter_high & filter_low);
  wire take_filter = select_filter & !filter_high & !filter_low;
  wire take_pend   = select_slew & !slew_high & !slew_low;

  wire [16:0] low_next = ({17{select_hold}} & low_hold)
                       | ({17{take_plus}}   & low_plus)
                       | ({17{take_minus}}  & low_minus)
                       | ({17{take_filter}} & low_filter)
                       | ({17{take_pend}}   & low_pending);

  wire [8:0] high_up   = acc_high + 9'd1;
  wire [8:0] high_down = acc_high - 9'd1;
  wire [8:0] high_next = low_next[16] ? high_down : low_next[15] ? high_up : acc_high;

  // integrator
  wire signed [14:0] integ_sum = integ_step_s4[14:0] + integ;

  always @(posedge clk) begin
    if (!rst_n)
      integ <= 15'sd0;
    else if (loop_update) begin
      if (integ_high)
        integ <= 15'sd12632;
      else if (integ_low)
        integ <= -15'sd12632;
      else
        integ <= integ_sum;
    end
  end

  // Pending seed offset. A seed pulse is taken in its first cycle only,
  // because a stopped acquisition clock can hold it high.
  always @(posedge clk) begin
    if (!rst_n)
      seed_seen <= 1'b0;
    else
      seed_seen <= seed_valid;
  end

  // A seed in the direction in which the integrator is past half the limit
  // would drain at less than L/2 a cycle, and not at all with the
  // integrator on the limit. It is then taken the other way round the
  // symbol period, as the seed offset minus or plus 2^24, which is the seed
  // with bit 24 inverted. The slew then has at least 1.5 L of headroom.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [16:0] integ_minus_half = integ_17 - HALF_17;
  wire [16:0] integ_plus_half  = integ_17 + HALF_17;
  /* verilator lint_on UNUSEDSIGNAL */
  wire        integ_past_high  = !integ_minus_half[16] && (integ_minus_half != 17'd0);
  wire        integ_past_low   = integ_plus_half[16];
  wire        seed_positive    = !seed_offset[11] && (seed_offset != 12'd0);
  wire        seed_negative    = seed_offset[11];
  wire        seed_reverse     = (seed_positive && integ_past_high) || (seed_negative && integ_past_low);
  wire [24:0] seed_pending     = {seed_offset[11] ^ seed_reverse, seed_offset, 12'd0};

  always @(posedge clk) begin
    if (!rst_n)
      pending <= 25'sd0;
    else if (seed_valid && !seed_seen)
      pending <= seed_pending;
    else if (slew_high)
      pending <= pending_high;
    else if (slew_low)
      pending <= pending_low;
    else
      pending <= 25'sd0;
  end

  // accumulator, held through a core reset
  always @(posedge clk) begin
    if (power_up_clear)
      accumulator <= 24'd0;
    else if (rst_n)
      accumulator <= {high_next, low_next[14:0]};
  end

  // ==========================================================================
  // Stage 6: output register
  // ==========================================================================

  reg [11:0] phase_s6;

  // The output register keeps loading through a core reset, so that it takes
  // the last step of the accumulator at once instead of after release.
  always @(posedge clk) begin
    if (power_up_clear)
      phase_s6 <= 12'd0;
    else
      phase_s6 <= accumulator[23:12];
  end

  // ==========================================================================
  // Rail flag
  // ==========================================================================

  // INTEG within 64 of a limit (1 ppm), and INTEG beyond L/2, each with no
  // seed pending. On the rail the loop cannot remove an error in the rail's
  // direction, so the tone unit reseeds it from a window outside the lock
  // bound.
  reg rail;
  reg half;

  always @(posedge clk) begin
    if (!rst_n) begin
      rail <= 1'b0;
      half <= 1'b0;
    end else begin
      rail <= pending_zero & ((integ >= RAIL_15) | (integ <= -RAIL_15));
      half <= pending_zero & (integ_past_high | integ_past_low);
    end
  end

  assign pll_phase = phase_s6;
  assign frequency = {{5{integ[14]}}, integ};
  assign on_rail   = rail;
  assign past_half = half;

endmodule
