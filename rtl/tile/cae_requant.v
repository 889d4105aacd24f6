// Requantizer

module cae_requant (
  input  wire         clk,
  input  wire         rst,
  input  wire         start,
  input  wire [5:0]   shift_next,
  input  wire         to_regfile_next,
  input  wire         score_next,
  input  wire         tile_scale_next,
  input  wire [2:0]   entry_next,
  input  wire [3:0]   tile_id,
  input  wire [511:0] snapshots,
  output wire [3:0]   scale_index,
  input  wire [15:0]  scale_value,
  input  wire [127:0] funnel_data,
  output wire [127:0] result,
  output wire         write_request,
  output wire [2:0]   write_address,
  output wire         buffer_request,
  output wire         score_valid,
  output wire         score_first,
  output wire [7:0]   score_byte,
  output wire         score_done
);

  reg [4:0]  count;
  reg [5:0]  shift;
  reg        to_regfile;
  reg        score;
  reg        tile_scale;
  reg [2:0]  entry;
  reg [3:0]  lane;
  reg [3:0]  result_index;
  reg        result_write;

  reg [31:0]        operand;
  reg [8:0]         scale_one;
  reg [8:0]         scale_two;
  reg [8:0]         scale_negative;
  reg [47:0]        product_sum;
  reg [47:0]        product_carry;
  reg [47:0]        product;
  reg [8:0]         quotient_clamped;
  reg               round_up;
  reg [7:0]         value;

  wire [8:0]         scale_one_next;
  wire [8:0]         scale_two_next;
  wire [8:0]         scale_negative_next;
  wire [47:0]        partial_sum;
  wire [47:0]        partial_carry;
  wire signed [48:0] doubled;
  wire signed [48:0] shifted;
  wire [47:0]        quotient;
  wire [48:0]        below_mask;
  wire               guard;
  wire               sticky;
  wire               in_range;
  wire [8:0]         quotient_next;
  wire [9:0]         rounded;
  wire [7:0]         value_next;
  wire [7:0]         funnel_byte;
  wire [8:0]         combined;
  wire [7:0]         combined_saturated;
  wire [7:0]         result_byte;
  wire [127:0]       result_vector;

  genvar b;

  // Count cycles from the snapshot operation, which is cycle 0
  always @(posedge clk) begin
    if (rst) begin
      count <= 5'd0;
    end else if (start) begin
      count <= 5'd1;
    end else if (count == 5'd24) begin
      count <= 5'd0;
    end else if (count != 5'd0) begin
      count <= count + 5'd1;
    end
  end

  // Hold the operation fields for the whole sequence
  always @(posedge clk) begin
    if (start) begin
      shift <= shift_next;
      to_regfile <= to_regfile_next;
      score <= score_next;
      tile_scale <= tile_scale_next;
      entry <= entry_next;
    end
  end

  // Decode lane and byte indices a cycle ahead from the count
  always @(posedge clk) begin
    if (rst) begin
      result_write <= 1'b0;
    end else begin
      result_write <= (count >= 5'd7) && (count <= 5'd22);
    end
  end

  always @(posedge clk) begin
    lane <= count[3:0] - 4'd2;
    result_index <= (count[3:0] + 4'd1) ^ 4'd8;
  end

  // Select lane count - 3 and its scale, recoded for the multiplier
  assign scale_index = tile_scale ? tile_id : lane;

  cae_booth_recode #(
    .WIDTH  (16),
    .SIGNED (0)
  ) scale_recode (
    .multiplier (scale_value),
    .one        (scale_one_next),
    .two        (scale_two_next),
    .negative   (scale_negative_next)
  );

  always @(posedge clk) begin
    operand <= snapshots[32*lane +: 32];
    scale_one <= scale_one_next;
    scale_two <= scale_two_next;
    scale_negative <= scale_negative_next;
  end

  // Multiply into carry-save form, then add the two rows in the next cycle.
  // A product and its 48-bit carry chain do not fit one cycle at the slow corner.
  cae_multiplier #(
    .WIDTH_A  (32),
    .SIGNED_A (1),
    .WIDTH_P  (48),
    .ADDEND   (0)
  ) multiplier (
    .multiplicand (operand),
    .one          (scale_one),
    .two          (scale_two),
    .negative     (scale_negative),
    .addend       (48'd0),
    .sum          (partial_sum),
    .carry        (partial_carry)
  );

  always @(posedge clk) begin
    product_sum <= partial_sum;
    product_carry <= partial_carry;
  end

  always @(posedge clk) begin
    product <= product_sum + product_carry;
  end

  // Shift with guard and sticky bits, and clamp to nine bits
  assign doubled = {product, 1'b0};
  assign shifted = doubled >>> shift;
  assign guard = shifted[0];
  assign quotient = shifted[48:1];
  assign below_mask = ~({49{1'b1}} << shift);
  assign sticky = |(doubled & below_mask);
  assign in_range = (&quotient[47:8]) | ~(|quotient[47:8]);
  assign quotient_next = in_range ? quotient[8:0] : (quotient[47] ? 9'h100 : 9'h0ff);

  always @(posedge clk) begin
    quotient_clamped <= quotient_next;
    round_up <= guard & (sticky | quotient[0]);
  end

  // Round to nearest even and saturate
  assign rounded = {quotient_clamped[8], quotient_clamped} + {9'd0, round_up};
  assign value_next = ((rounded[9:7] == 3'b000) || (rounded[9:7] == 3'b111)) ? rounded[7:0] : (rounded[9] ? 8'h80 : 8'h7f);

  always @(posedge clk) begin
    value <= value_next;
  end

  // Add the funnel byte for combined scores
  assign funnel_byte = funnel_data[8*result_index +: 8];
  assign combined = {value[7], value} + {funnel_byte[7], funnel_byte};
  assign combined_saturated = (combined[8] == combined[7]) ? combined[7:0] : (combined[8] ? 8'h80 : 8'h7f);
  assign result_byte = score ? combined_saturated : value;

  // Collect bytes of lanes 0 to 15 at the ends of cycles 8 to 23
  generate
    for (b = 0; b < 16; b = b + 1) begin : result_lane
      reg [7:0] data;

      always @(posedge clk) begin
        if (result_write && (result_index == b)) begin
          data <= result_byte;
        end
      end

      assign result_vector[8*b +: 8] = data;
    end
  endgenerate

  assign result = result_vector;

  // Request the write one cycle ahead, so it lands at the end of cycle 24
  assign write_request = (count == 5'd23) && to_regfile;
  assign write_address = entry;
  assign buffer_request = (count == 5'd23) && !to_regfile;

  // Stream combined scores to the softmax
  assign score_valid = result_write && score;
  assign score_first = (count == 5'd8);
  assign score_byte = result_byte;
  assign score_done = (count == 5'd24) && score;

endmodule
