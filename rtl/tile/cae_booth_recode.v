// Radix-4 Booth recoder

module cae_booth_recode #(
  parameter WIDTH = 16,
  parameter SIGNED = 0,
  parameter DIGITS = SIGNED ? WIDTH / 2 : WIDTH / 2 + 1
) (
  input  wire [WIDTH-1:0]  multiplier,
  output wire [DIGITS-1:0] one,
  output wire [DIGITS-1:0] two,
  output wire [DIGITS-1:0] negative
);

  wire [2*DIGITS:0] bits;

  genvar k;

  // Extend by the sign, or by zeros so that the top digit of an unsigned value is never negative
  generate
    if (SIGNED) begin : signed_value
      assign bits = {multiplier, 1'b0};
    end else begin : unsigned_value
      assign bits = {2'b00, multiplier, 1'b0};
    end

    for (k = 0; k < DIGITS; k = k + 1) begin : digit
      assign negative[k] = bits[2*k+2];
      assign one[k] = bits[2*k+1] ^ bits[2*k];
      assign two[k] = (bits[2*k+2] & ~bits[2*k+1] & ~bits[2*k]) | (~bits[2*k+2] & bits[2*k+1] & bits[2*k]);
    end
  endgenerate

endmodule
