// Booth multiplier in carry-save form

module cae_multiplier #(
  parameter WIDTH_A = 32,
  parameter SIGNED_A = 1,
  parameter WIDTH_P = 48,
  parameter ADDEND = 0
) (
  input  wire [WIDTH_A-1:0] multiplicand,
  input  wire [8:0]         one,
  input  wire [8:0]         two,
  input  wire [8:0]         negative,
  input  wire [WIDTH_P-1:0] addend,
  output wire [WIDTH_P-1:0] sum,
  output wire [WIDTH_P-1:0] carry
);

  wire [WIDTH_P-1:0] single;
  wire [WIDTH_P-1:0] double;
  wire [WIDTH_P-1:0] rows [0:8];

  wire [WIDTH_P-1:0] sum1a;
  wire [WIDTH_P-1:0] majority1a;
  wire [WIDTH_P-1:0] carry1a;
  wire [WIDTH_P-1:0] sum1b;
  wire [WIDTH_P-1:0] majority1b;
  wire [WIDTH_P-1:0] carry1b;
  wire [WIDTH_P-1:0] sum1c;
  wire [WIDTH_P-1:0] majority1c;
  wire [WIDTH_P-1:0] carry1c;
  wire [WIDTH_P-1:0] sum2a;
  wire [WIDTH_P-1:0] majority2a;
  wire [WIDTH_P-1:0] carry2a;
  wire [WIDTH_P-1:0] sum2b;
  wire [WIDTH_P-1:0] majority2b;
  wire [WIDTH_P-1:0] carry2b;
  wire [WIDTH_P-1:0] sum3;
  wire [WIDTH_P-1:0] majority3;
  wire [WIDTH_P-1:0] carry3;
  wire [WIDTH_P-1:0] sum4;
  wire [WIDTH_P-1:0] majority4;
  wire [WIDTH_P-1:0] carry4;

  genvar k;

  // Extend the multiplicand to the product width
  assign single = SIGNED_A ? {{(WIDTH_P-WIDTH_A){multiplicand[WIDTH_A-1]}}, multiplicand} : {{(WIDTH_P-WIDTH_A){1'b0}}, multiplicand};
  assign double = {single[WIDTH_P-2:0], 1'b0};

  // Select each partial product, and place the +1 of a negated row in a free low bit of the next row
  generate
    for (k = 0; k < 9; k = k + 1) begin : partial
      wire [WIDTH_P-1:0] magnitude;
      wire [WIDTH_P-1:0] signed_row;

      assign magnitude = ({WIDTH_P{one[k]}} & single) | ({WIDTH_P{two[k]}} & double);
      assign signed_row = magnitude ^ {WIDTH_P{negative[k]}};

      if (k == 0) begin : first
        assign rows[k] = signed_row;
      end else begin : shifted
        assign rows[k] = (signed_row << (2*k)) | ({{(WIDTH_P-1){1'b0}}, negative[k-1]} << (2*k-2));
      end
    end
  endgenerate

  // Reduce nine rows to two in four levels of carry-save adders, carries moving up one place
  assign sum1a = rows[0] ^ rows[1] ^ rows[2];
  assign majority1a = (rows[0] & rows[1]) | (rows[0] & rows[2]) | (rows[1] & rows[2]);
  assign carry1a = {majority1a[WIDTH_P-2:0], 1'b0};

  assign sum1b = rows[3] ^ rows[4] ^ rows[5];
  assign majority1b = (rows[3] & rows[4]) | (rows[3] & rows[5]) | (rows[4] & rows[5]);
  assign carry1b = {majority1b[WIDTH_P-2:0], 1'b0};

  assign sum1c = rows[6] ^ rows[7] ^ rows[8];
  assign majority1c = (rows[6] & rows[7]) | (rows[6] & rows[8]) | (rows[7] & rows[8]);
  assign carry1c = {majority1c[WIDTH_P-2:0], 1'b0};

  assign sum2a = sum1a ^ carry1a ^ sum1b;
  assign majority2a = (sum1a & carry1a) | (sum1a & sum1b) | (carry1a & sum1b);
  assign carry2a = {majority2a[WIDTH_P-2:0], 1'b0};

  assign sum2b = carry1b ^ sum1c ^ carry1c;
  assign majority2b = (carry1b & sum1c) | (carry1b & carry1c) | (sum1c & carry1c);
  assign carry2b = {majority2b[WIDTH_P-2:0], 1'b0};

  assign sum3 = sum2a ^ carry2a ^ sum2b;
  assign majority3 = (sum2a & carry2a) | (sum2a & sum2b) | (carry2a & sum2b);
  assign carry3 = {majority3[WIDTH_P-2:0], 1'b0};

  assign sum4 = sum3 ^ carry3 ^ carry2b;
  assign majority4 = (sum3 & carry3) | (sum3 & carry2b) | (carry3 & carry2b);
  assign carry4 = {majority4[WIDTH_P-2:0], 1'b0};

  // Fold in the addend row with a fifth level where one is used
  generate
    if (ADDEND) begin : with_addend
      wire [WIDTH_P-1:0] majority5;

      assign sum = sum4 ^ carry4 ^ addend;
      assign majority5 = (sum4 & carry4) | (sum4 & addend) | (carry4 & addend);
      assign carry = {majority5[WIDTH_P-2:0], 1'b0};
    end else begin : without_addend
      assign sum = sum4;
      assign carry = carry4;
    end
  endgenerate

endmodule
