// Relative-position funnel

module cae_funnel (
  input  wire         clk,
  input  wire [3:0]   offset_next,
  input  wire         load,
  input  wire [127:0] low,
  input  wire [127:0] high,
  output wire [127:0] data
);

  reg [3:0]   offset;
  reg [127:0] funnel_data;

  wire [255:0] window;
  wire [183:0] shift8;
  wire [151:0] shift4;
  wire [135:0] shift2;
  wire [127:0] shift1;
  wire [127:0] reversed;

  genvar l;

  // Register the offset with the operation
  always @(posedge clk) begin
    offset <= offset_next;
  end

  // Shift the window right by the offset in bytes, largest step first to keep each stage narrow
  assign window = {high, low};
  assign shift8 = offset[3] ? window[247:64] : window[183:0];
  assign shift4 = offset[2] ? shift8[183:32] : shift8[151:0];
  assign shift2 = offset[1] ? shift4[151:16] : shift4[135:0];
  assign shift1 = offset[0] ? shift2[135:8] : shift2[127:0];

  // Reverse the byte order, so lane l takes window byte offset + 15 - l
  generate
    for (l = 0; l < 16; l = l + 1) begin : lane_byte
      assign reversed[8*l +: 8] = shift1[8*(15-l) +: 8];
    end
  endgenerate

  always @(posedge clk) begin
    if (load) begin
      funnel_data <= reversed;
    end
  end

  assign data = funnel_data;

endmodule
