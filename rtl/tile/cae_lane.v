// Multiply-accumulate lane

module cae_lane (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,
  input  wire        clock_enable,
  input  wire [7:0]  broadcast_byte,
  input  wire [7:0]  chain_byte,
  input  wire        select_chain,
  input  wire        chain_valid,
  input  wire [8:0]  common_b,
  input  wire        select_broadcast_b,
  input  wire        multiply,
  input  wire        accumulate_clear_e1,
  input  wire        snap_e1,
  output wire [31:0] snapshot
);

  wire lane_clk;

  reg               accumulate_clear;
  reg               snap;

  reg [3:0]         digit_one;
  reg [3:0]         digit_two;
  reg [3:0]         digit_negative;
  reg [8:0]         operand_b;
  reg [16:0]        product;
  reg [31:0]        accumulator;
  reg [31:0]        snapshot_value;

  wire [7:0]  chain_operand;
  wire [7:0]  operand_a_next;
  wire [8:0]  operand_b_next;
  wire [3:0]  digit_one_next;
  wire [3:0]  digit_two_next;
  wire [3:0]  digit_negative_next;
  wire [16:0] single;
  wire [16:0] double;
  wire [16:0] row0;
  wire [16:0] row1;
  wire [16:0] row2;
  wire [16:0] row3;
  wire [16:0] row4;
  wire [16:0] sum1;
  wire [16:0] majority1;
  wire [16:0] sum2;
  wire [16:0] majority2;
  wire [16:0] sum3;
  wire [16:0] majority3;
  wire [31:0] product_extended;
  wire [31:0] accumulator_base;
  wire [31:0] accumulator_next;

  genvar k;

  // Gate the lane registers while no operation is in flight
  cae_clock_gate gate (
    .clk       (clk),
    .enable    (clock_enable),
    .scan_en   (scan_en),
    .gated_clk (lane_clk)
  );

  // Hold this lane's own copy of the E2 controls on the free-running clock, to keep their fanout local
  always @(posedge clk) begin
    if (rst) begin
      accumulate_clear <= 1'b0;
      snap <= 1'b0;
    end else begin
      accumulate_clear <= accumulate_clear_e1;
      snap <= snap_e1;
    end
  end

  // Select operands, with A held at zero outside a mac so that the product adds nothing
  assign chain_operand = chain_valid ? chain_byte : 8'd0;
  assign operand_a_next = multiply ? (select_chain ? chain_operand : broadcast_byte) : 8'd0;
  assign operand_b_next = select_broadcast_b ? {broadcast_byte[7], broadcast_byte} : common_b;

  // Register A as four Booth digits, so that E1 starts from the partial product select
  cae_booth_recode #(
    .WIDTH  (8),
    .SIGNED (1)
  ) recode (
    .multiplier (operand_a_next),
    .one        (digit_one_next),
    .two        (digit_two_next),
    .negative   (digit_negative_next)
  );

  always @(posedge lane_clk) begin
    digit_one <= digit_one_next;
    digit_two <= digit_two_next;
    digit_negative <= digit_negative_next;
    operand_b <= operand_b_next;
  end

  // Select partial products of B, each negated row completed by a 1 in the next row
  assign single = {{8{operand_b[8]}}, operand_b};
  assign double = {single[15:0], 1'b0};

  generate
    for (k = 0; k < 4; k = k + 1) begin : partial
      wire [16:0] magnitude;
      wire [16:0] signed_row;

      assign magnitude = ({17{digit_one[k]}} & single) | ({17{digit_two[k]}} & double);
      assign signed_row = magnitude ^ {17{digit_negative[k]}};

      if (k == 0) begin : first
        assign row0 = signed_row;
      end else if (k == 1) begin : second
        assign row1 = {signed_row[14:0], 1'b0, digit_negative[0]};
      end else if (k == 2) begin : third
        assign row2 = {signed_row[12:0], 1'b0, digit_negative[1], 2'b00};
      end else begin : fourth
        assign row3 = {signed_row[10:0], 1'b0, digit_negative[2], 4'b0000};
      end
    end
  endgenerate

  assign row4 = {10'd0, digit_negative[3], 6'd0};

  // Reduce five rows to two in carry-save adders, then add
  assign sum1 = row0 ^ row1 ^ row2;
  assign majority1 = (row0 & row1) | (row0 & row2) | (row1 & row2);
  assign sum2 = row3 ^ row4 ^ sum1;
  assign majority2 = (row3 & row4) | (row3 & sum1) | (row4 & sum1);
  assign sum3 = sum2 ^ {majority2[15:0], 1'b0} ^ {majority1[15:0], 1'b0};
  assign majority3 = (sum2 & {majority2[15:0], 1'b0}) | (sum2 & {majority1[15:0], 1'b0}) | ({majority2[15:0], 1'b0} & {majority1[15:0], 1'b0});

  always @(posedge lane_clk) begin
    product <= sum3 + {majority3[15:0], 1'b0};
  end

  // Accumulate on every enabled edge, since the product is zero unless a mac reaches E2
  assign product_extended = {{15{product[16]}}, product};
  assign accumulator_base = accumulate_clear ? 32'd0 : accumulator;
  assign accumulator_next = accumulator_base + product_extended;

  always @(posedge lane_clk) begin
    accumulator <= accumulator_next;
  end

  // Copy to the snapshot, including this operation's product
  always @(posedge lane_clk) begin
    if (snap) begin
      snapshot_value <= accumulator_next;
    end
  end

  assign snapshot = snapshot_value;

endmodule
