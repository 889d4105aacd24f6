// Table exponent

module cae_exponent (
  input  wire [7:0]  distance,
  output wire [15:0] value
);

  reg [15:0] fraction;

  // Look up 2^15 * 2^(-k/16)
  always @(*) begin
    case (distance[3:0])
      4'd0:    fraction = 16'd32768;
      4'd1:    fraction = 16'd31379;
      4'd2:    fraction = 16'd30048;
      4'd3:    fraction = 16'd28774;
      4'd4:    fraction = 16'd27554;
      4'd5:    fraction = 16'd26386;
      4'd6:    fraction = 16'd25268;
      4'd7:    fraction = 16'd24196;
      4'd8:    fraction = 16'd23170;
      4'd9:    fraction = 16'd22188;
      4'd10:   fraction = 16'd21247;
      4'd11:   fraction = 16'd20347;
      4'd12:   fraction = 16'd19484;
      4'd13:   fraction = 16'd18658;
      4'd14:   fraction = 16'd17867;
      default: fraction = 16'd17109;
    endcase
  end

  // Apply the whole powers of two
  assign value = fraction >> distance[7:4];

endmodule
