// ============================================================================
// booth_recoder.v
// Radix-4 Booth digits of a signed multiplier
// ============================================================================

// Digit i takes bits 2i+1, 2i and 2i-1 (bit -1 is zero) and is coded as
// {neg, two, one} in bits [3i+2:3i].

module booth_recoder #(
  parameter WIDTH = 16
) (
  input      [WIDTH-1:0]       value,
  output reg [3*WIDTH/2-1:0]   digits
);

  wire [WIDTH:0] bits = {value, 1'b0};
  integer        digit;

  always @(*) begin
    for (digit = 0; digit < WIDTH / 2; digit = digit + 1) begin
      digits[3*digit]   = bits[2*digit+1] ^ bits[2*digit];
      digits[3*digit+1] = (bits[2*digit+2] & ~bits[2*digit+1] & ~bits[2*digit]) |
                          (~bits[2*digit+2] & bits[2*digit+1] & bits[2*digit]);
      digits[3*digit+2] = bits[2*digit+2];
    end
  end

endmodule
