// ============================================================================
// complex_product.v
// Booth radix-4 complex product in carry-save form
// ============================================================================

// The real part is xr yr - xi yi and the imaginary part xr yi + xi yr, or
// x conj(y) with CONJUGATE set. Each part leaves as two vectors whose sum,
// modulo 2^WIDTH, is the exact result plus ROUND. The y operand arrives as
// Booth digits, and a subtracted product takes the negated digits of its
// multiplier, so that y = -32768 needs no wider operand.

module complex_product #(
  parameter X_WIDTH   = 17,
  parameter Y_WIDTH   = 16,
  parameter WIDTH     = 34,
  parameter [WIDTH-1:0] ROUND = 32768,
  parameter CONJUGATE = 0
) (
  input  [X_WIDTH-1:0]     xr,
  input  [X_WIDTH-1:0]     xi,
  input  [3*Y_WIDTH/2-1:0] yr_digits,
  input  [3*Y_WIDTH/2-1:0] yi_digits,
  output [WIDTH-1:0]       re_sum,
  output [WIDTH-1:0]       re_carry,
  output [WIDTH-1:0]       im_sum,
  output [WIDTH-1:0]       im_carry
);

  localparam DIGITS   = Y_WIDTH / 2;
  localparam ROW_BITS = X_WIDTH + 1;
  localparam ROWS     = 2 * DIGITS + 2;
  localparam LAST     = 2 * DIGITS - 2;

  // Each row carries its sign bit inverted, which adds 2^(ROW_BITS-1) to
  // the row. The constant row takes that back for both products of a part.
  function [WIDTH-1:0] row_offset;
    input integer digits;
    integer index;
    begin
      row_offset = {WIDTH{1'b0}};
      for (index = 0; index < digits; index = index + 1)
        row_offset = row_offset + ({{(WIDTH-1){1'b0}}, 1'b1} << (2 * index + ROW_BITS - 1));
    end
  endfunction

  localparam [WIDTH-1:0] CONSTANT = ROUND - (row_offset(DIGITS) << 1);

  // one row: digit times x, sign bit inverted, shifted to its weight
  function [WIDTH-1:0] booth_row;
    input [X_WIDTH-1:0] x;
    input               one;
    input               two;
    input               neg;
    input integer       digit;
    reg   [ROW_BITS-1:0] magnitude;
    reg   [ROW_BITS-1:0] signed_row;
    begin
      magnitude  = ({ROW_BITS{one}} & {x[X_WIDTH-1], x}) | ({ROW_BITS{two}} & {x, 1'b0});
      signed_row = magnitude ^ {ROW_BITS{neg}};
      booth_row  = {{(WIDTH-ROW_BITS){1'b0}}, ~signed_row[ROW_BITS-1], signed_row[ROW_BITS-2:0]} << (2 * digit);
    end
  endfunction

  // three rows to sum and carry
  function [2*WIDTH-1:0] compress;
    input [WIDTH-1:0] a;
    input [WIDTH-1:0] b;
    input [WIDTH-1:0] c;
    reg   [WIDTH-2:0] majority;
    begin
      majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);
      compress = {majority, 1'b0, a ^ b ^ c};
    end
  endfunction

  // --------------------------------------------------------------------------
  // Booth digits
  // --------------------------------------------------------------------------

  reg [DIGITS-1:0] yr_one;
  reg [DIGITS-1:0] yr_two;
  reg [DIGITS-1:0] yr_neg;
  reg [DIGITS-1:0] yi_one;
  reg [DIGITS-1:0] yi_two;
  reg [DIGITS-1:0] yi_neg;
  integer          digit;

  always @(*) begin
    for (digit = 0; digit < DIGITS; digit = digit + 1) begin
      yr_one[digit] = yr_digits[3*digit];
      yr_two[digit] = yr_digits[3*digit+1];
      yr_neg[digit] = yr_digits[3*digit+2];
      yi_one[digit] = yi_digits[3*digit];
      yi_two[digit] = yi_digits[3*digit+1];
      yi_neg[digit] = yi_digits[3*digit+2];
    end
  end

  // Negated digits of yi give -xi yi in the real part, and -xr yi in the
  // imaginary part of a conjugate product.
  wire [DIGITS-1:0] re_yi_neg = CONJUGATE ? yi_neg : ~yi_neg;
  wire [DIGITS-1:0] im_yi_neg = CONJUGATE ? ~yi_neg : yi_neg;

  // --------------------------------------------------------------------------
  // Partial product rows
  // --------------------------------------------------------------------------

  // Row i also holds the negate bit of digit i-1 in its free low bits. The
  // last negate bits go into the constant row, whose bit LAST is clear for
  // both uses (ROUND is 2^15 or 2^5), and one extra row.
  reg [ROWS*WIDTH-1:0] re_rows;
  reg [ROWS*WIDTH-1:0] im_rows;
  integer              row;

  always @(*) begin
    for (row = 0; row < DIGITS; row = row + 1) begin
      re_rows[row*WIDTH +: WIDTH]          = booth_row(xr, yr_one[row], yr_two[row], yr_neg[row], row);
      re_rows[(DIGITS+row)*WIDTH +: WIDTH] = booth_row(xi, yi_one[row], yi_two[row], re_yi_neg[row], row);
      im_rows[row*WIDTH +: WIDTH]          = booth_row(xr, yi_one[row], yi_two[row], im_yi_neg[row], row);
      im_rows[(DIGITS+row)*WIDTH +: WIDTH] = booth_row(xi, yr_one[row], yr_two[row], yr_neg[row], row);
      if (row > 0) begin
        re_rows[(row*WIDTH)+2*row-2]          = yr_neg[row-1];
        re_rows[((DIGITS+row)*WIDTH)+2*row-2] = re_yi_neg[row-1];
        im_rows[(row*WIDTH)+2*row-2]          = im_yi_neg[row-1];
        im_rows[((DIGITS+row)*WIDTH)+2*row-2] = yr_neg[row-1];
      end
    end

    re_rows[2*DIGITS*WIDTH +: WIDTH]       = CONSTANT;
    re_rows[2*DIGITS*WIDTH+LAST]           = yr_neg[DIGITS-1];
    re_rows[(2*DIGITS+1)*WIDTH +: WIDTH]   = {WIDTH{1'b0}};
    re_rows[(2*DIGITS+1)*WIDTH+LAST]       = re_yi_neg[DIGITS-1];
    im_rows[2*DIGITS*WIDTH +: WIDTH]       = CONSTANT;
    im_rows[2*DIGITS*WIDTH+LAST]           = im_yi_neg[DIGITS-1];
    im_rows[(2*DIGITS+1)*WIDTH +: WIDTH]   = {WIDTH{1'b0}};
    im_rows[(2*DIGITS+1)*WIDTH+LAST]       = yr_neg[DIGITS-1];
  end

  // --------------------------------------------------------------------------
  // Wallace trees, eighteen rows to two
  // --------------------------------------------------------------------------

  reg [12*WIDTH-1:0] re_level1;
  reg [8*WIDTH-1:0]  re_level2;
  reg [6*WIDTH-1:0]  re_level3;
  reg [4*WIDTH-1:0]  re_level4;
  reg [3*WIDTH-1:0]  re_level5;
  reg [2*WIDTH-1:0]  re_level6;
  reg [12*WIDTH-1:0] im_level1;
  reg [8*WIDTH-1:0]  im_level2;
  reg [6*WIDTH-1:0]  im_level3;
  reg [4*WIDTH-1:0]  im_level4;
  reg [3*WIDTH-1:0]  im_level5;
  reg [2*WIDTH-1:0]  im_level6;
  integer            group;

  always @(*) begin
    for (group = 0; group < 6; group = group + 1) begin
      re_level1[2*group*WIDTH +: 2*WIDTH] = compress(re_rows[3*group*WIDTH +: WIDTH],
                                                     re_rows[(3*group+1)*WIDTH +: WIDTH],
                                                     re_rows[(3*group+2)*WIDTH +: WIDTH]);
      im_level1[2*group*WIDTH +: 2*WIDTH] = compress(im_rows[3*group*WIDTH +: WIDTH],
                                                     im_rows[(3*group+1)*WIDTH +: WIDTH],
                                                     im_rows[(3*group+2)*WIDTH +: WIDTH]);
    end

    for (group = 0; group < 4; group = group + 1) begin
      re_level2[2*group*WIDTH +: 2*WIDTH] = compress(re_level1[3*group*WIDTH +: WIDTH],
                                                     re_level1[(3*group+1)*WIDTH +: WIDTH],
                                                     re_level1[(3*group+2)*WIDTH +: WIDTH]);
      im_level2[2*group*WIDTH +: 2*WIDTH] = compress(im_level1[3*group*WIDTH +: WIDTH],
                                                     im_level1[(3*group+1)*WIDTH +: WIDTH],
                                                     im_level1[(3*group+2)*WIDTH +: WIDTH]);
    end

    for (group = 0; group < 2; group = group + 1) begin
      re_level3[2*group*WIDTH +: 2*WIDTH] = compress(re_level2[3*group*WIDTH +: WIDTH],
                                                     re_level2[(3*group+1)*WIDTH +: WIDTH],
                                                     re_level2[(3*group+2)*WIDTH +: WIDTH]);
      im_level3[2*group*WIDTH +: 2*WIDTH] = compress(im_level2[3*group*WIDTH +: WIDTH],
                                                     im_level2[(3*group+1)*WIDTH +: WIDTH],
                                                     im_level2[(3*group+2)*WIDTH +: WIDTH]);
    end
    re_level3[4*WIDTH +: 2*WIDTH] = re_level2[6*WIDTH +: 2*WIDTH];
    im_level3[4*WIDTH +: 2*WIDTH] = im_level2[6*WIDTH +: 2*WIDTH];

    for (group = 0; group < 2; group = group + 1) begin
      re_level4[2*group*WIDTH +: 2*WIDTH] = compress(re_level3[3*group*WIDTH +: WIDTH],
                                                     re_level3[(3*group+1)*WIDTH +: WIDTH],
                                                     re_level3[(3*group+2)*WIDTH +: WIDTH]);
      im_level4[2*group*WIDTH +: 2*WIDTH] = compress(im_level3[3*group*WIDTH +: WIDTH],
                                                     im_level3[(3*group+1)*WIDTH +: WIDTH],
                                                     im_level3[(3*group+2)*WIDTH +: WIDTH]);
    end

    re_level5[0 +: 2*WIDTH]       = compress(re_level4[0 +: WIDTH], re_level4[WIDTH +: WIDTH],
                                             re_level4[2*WIDTH +: WIDTH]);
    re_level5[2*WIDTH +: WIDTH]   = re_level4[3*WIDTH +: WIDTH];
    im_level5[0 +: 2*WIDTH]       = compress(im_level4[0 +: WIDTH], im_level4[WIDTH +: WIDTH],
                                             im_level4[2*WIDTH +: WIDTH]);
    im_level5[2*WIDTH +: WIDTH]   = im_level4[3*WIDTH +: WIDTH];

    re_level6 = compress(re_level5[0 +: WIDTH], re_level5[WIDTH +: WIDTH], re_level5[2*WIDTH +: WIDTH]);
    im_level6 = compress(im_level5[0 +: WIDTH], im_level5[WIDTH +: WIDTH], im_level5[2*WIDTH +: WIDTH]);
  end

  assign re_sum   = re_level6[0 +: WIDTH];
  assign re_carry = re_level6[WIDTH +: WIDTH];
  assign im_sum   = im_level6[0 +: WIDTH];
  assign im_carry = im_level6[WIDTH +: WIDTH];

endmodule
