// Online softmax and probabilities

module cae_softmax (
  input  wire         clk,
  input  wire         rst,
  input  wire         clear,
  input  wire         finish,
  input  wire         probability,
  input  wire [2:0]   entry_next,
  input  wire [127:0] read_data,
  input  wire         score_valid,
  input  wire         score_first,
  input  wire [7:0]   score_byte,
  input  wire         score_done,
  input  wire [127:0] scores,
  output wire [127:0] result,
  output wire         write_request,
  output wire [2:0]   write_address
);

  reg               empty;
  reg signed [7:0]  maximum;
  reg [20:0]        sum;
  reg [15:0]        reciprocal;

  reg signed [7:0]  score_held;
  reg               score_held_valid;
  reg               score_held_first;
  reg signed [7:0]  block_maximum;
  reg signed [7:0]  maximum_next;
  reg [19:0]        block_sum;
  reg [20:0]        scaled_sum;

  reg [4:0]         accumulate_count;
  reg [4:0]         probability_count;
  reg [4:0]         divide_count;
  reg [2:0]         entry;
  reg [21:0]        remainder;
  reg               probability_phase;
  reg [20:0]        multiplicand;
  reg [3:0]         probability_index;
  reg [3:0]         accumulate_index;
  reg [3:0]         probability_write_index;

  reg [7:0]         distance;
  reg [15:0]        exponent;
  reg [8:0]         exponent_one;
  reg [8:0]         exponent_two;
  reg [8:0]         exponent_negative;
  reg [36:0]        product_sum;
  reg [36:0]        product_carry;
  reg [21:0]        product;

  wire               probability_active;
  wire [7:0]         probability_score;
  wire [7:0]         accumulate_score;
  wire [7:0]         minuend;
  wire [7:0]         subtrahend;
  wire [15:0]        exponent_next;
  wire [8:0]         exponent_one_next;
  wire [8:0]         exponent_two_next;
  wire [8:0]         exponent_negative_next;
  wire [36:0]        rounding;
  wire [36:0]        partial_sum;
  wire [36:0]        partial_carry;
  wire [36:0]        product_next;
  wire               distance_probability;
  wire [7:0]         probability_byte;
  wire               probability_write;
  wire signed [7:0]  running_maximum;
  wire [21:0]        remainder_doubled;
  wire [22:0]        remainder_difference;
  wire               quotient_bit;
  wire [127:0]       result_vector;

  genvar b;

  // Track the block maximum as combined scores arrive
  always @(posedge clk) begin
    if (rst) begin
      score_held_valid <= 1'b0;
    end else begin
      score_held_valid <= score_valid;
    end
  end

  always @(posedge clk) begin
    score_held <= score_byte;
    score_held_first <= score_first;
  end

  always @(posedge clk) begin
    if (score_held_valid) begin
      if (score_held_first || (score_held > block_maximum)) begin
        block_maximum <= score_held;
      end
    end
  end

  // Count the accumulation from the cycle after the last combined score
  always @(posedge clk) begin
    if (rst) begin
      accumulate_count <= 5'd0;
    end else if (score_done) begin
      accumulate_count <= 5'd1;
    end else if (accumulate_count == 5'd21) begin
      accumulate_count <= 5'd0;
    end else if (accumulate_count != 5'd0) begin
      accumulate_count <= accumulate_count + 5'd1;
    end
  end

  // Count the probability operation from its cycle 0
  always @(posedge clk) begin
    if (rst) begin
      probability_count <= 5'd0;
    end else if (probability) begin
      probability_count <= 5'd1;
    end else if (probability_count == 5'd20) begin
      probability_count <= 5'd0;
    end else if (probability_count != 5'd0) begin
      probability_count <= probability_count + 5'd1;
    end
  end

  always @(posedge clk) begin
    if (probability) begin
      entry <= entry_next;
    end
  end

  // Take the new maximum
  assign running_maximum = (block_maximum > maximum) ? block_maximum : maximum;

  always @(posedge clk) begin
    if (accumulate_count == 5'd1) begin
      maximum_next <= empty ? block_maximum : running_maximum;
    end
  end

  // Form exponent distances, the rescale of the old sum first, then the sixteen scores.
  // The accumulation and the probability sequence share this path and the multiplier. They never
  // overlap, because the sequencer waits 48 cycles after a command with a snap or sm operation.
  // Byte 0 of a probability vector is taken from read port 0 in cycle 0 to save a cycle.
  assign probability_active = (probability_count != 5'd0);
  assign distance_probability = probability | probability_active;

  always @(posedge clk) begin
    probability_phase <= probability_active;
    probability_index <= probability ? 4'd1 : (probability_count[3:0] + 4'd1);
    accumulate_index <= accumulate_count[3:0] - 4'd2;
    probability_write_index <= probability_count[3:0] - 4'd3;
  end

  assign probability_score = probability ? read_data[7:0] : result_vector[8*probability_index +: 8];
  assign accumulate_score = scores[8*accumulate_index +: 8];
  assign minuend = distance_probability ? maximum : maximum_next;
  assign subtrahend = distance_probability ? probability_score : ((accumulate_count == 5'd2) ? maximum : accumulate_score);

  always @(posedge clk) begin
    distance <= minuend - subtrahend;
  end

  cae_exponent table_exponent (
    .distance (distance),
    .value    (exponent_next)
  );

  cae_booth_recode #(
    .WIDTH  (16),
    .SIGNED (0)
  ) exponent_recode (
    .multiplier (exponent_next),
    .one        (exponent_one_next),
    .two        (exponent_two_next),
    .negative   (exponent_negative_next)
  );

  always @(posedge clk) begin
    exponent <= exponent_next;
    exponent_one <= exponent_one_next;
    exponent_two <= exponent_two_next;
    exponent_negative <= exponent_negative_next;
  end

  // Multiply the sum or the reciprocal by the exponent into carry-save form, with the probability rounding as a row
  always @(posedge clk) begin
    multiplicand <= probability_active ? {5'd0, reciprocal} : sum;
  end

  assign rounding = probability_phase ? 37'h400000 : 37'd0;

  cae_multiplier #(
    .WIDTH_A  (21),
    .SIGNED_A (0),
    .WIDTH_P  (37),
    .ADDEND   (1)
  ) multiplier (
    .multiplicand (multiplicand),
    .one          (exponent_one),
    .two          (exponent_two),
    .negative     (exponent_negative),
    .addend       (rounding),
    .sum          (partial_sum),
    .carry        (partial_carry)
  );

  always @(posedge clk) begin
    product_sum <= partial_sum;
    product_carry <= partial_carry;
  end

  // Add the two rows, keeping the bits from 2^15 up
  assign product_next = product_sum + product_carry;

  always @(posedge clk) begin
    product <= product_next[36:15];
  end

  // Sum the exponents and rescale the old sum
  always @(posedge clk) begin
    if (accumulate_count == 5'd6) begin
      scaled_sum <= product[20:0];
    end
  end

  always @(posedge clk) begin
    if (accumulate_count == 5'd5) begin
      block_sum <= {4'd0, exponent};
    end else if ((accumulate_count > 5'd5) && (accumulate_count <= 5'd20)) begin
      block_sum <= block_sum + {4'd0, exponent};
    end
  end

  // Update the softmax state
  always @(posedge clk) begin
    if (rst) begin
      empty <= 1'b1;
    end else if (clear) begin
      empty <= 1'b1;
    end else if (accumulate_count == 5'd21) begin
      empty <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (accumulate_count == 5'd21) begin
      maximum <= maximum_next;
      sum <= (empty ? 21'd0 : scaled_sum) + {1'd0, block_sum};
    end
  end

  // Divide 255 * 2^23 by the sum, one quotient bit per cycle from bit 15
  assign remainder_doubled = {remainder[20:0], 1'b0};
  assign remainder_difference = {1'b0, remainder_doubled} - {2'd0, sum};
  assign quotient_bit = ~remainder_difference[22];

  always @(posedge clk) begin
    if (rst) begin
      divide_count <= 5'd0;
    end else if (finish) begin
      divide_count <= 5'd16;
    end else if (divide_count != 5'd0) begin
      divide_count <= divide_count - 5'd1;
    end
  end

  always @(posedge clk) begin
    if (finish) begin
      remainder <= 22'd32640;
    end else if (divide_count != 5'd0) begin
      remainder <= quotient_bit ? remainder_difference[21:0] : remainder_doubled;
      reciprocal <= {reciprocal[14:0], quotient_bit};
    end
  end

  // Write probabilities in place of their scores at the ends of cycles 4 to 19
  assign probability_byte = (|product[21:16]) ? 8'hff : product[15:8];
  assign probability_write = (probability_count >= 5'd4) && (probability_count <= 5'd19);

  generate
    for (b = 0; b < 16; b = b + 1) begin : result_byte
      reg [7:0] data;

      always @(posedge clk) begin
        if (probability) begin
          data <= read_data[8*b +: 8];
        end else if (probability_write && (probability_write_index == b)) begin
          data <= probability_byte;
        end
      end

      assign result_vector[8*b +: 8] = data;
    end
  endgenerate

  assign result = result_vector;
  assign write_request = (probability_count == 5'd19);
  assign write_address = entry;

endmodule
