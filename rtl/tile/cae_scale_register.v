// Double-buffered scale register

module cae_scale_register (
  input  wire        clk,
  input  wire        rst,
  input  wire        write,
  input  wire        swap,
  input  wire [15:0] value,
  input  wire [3:0]  read_index,
  output wire [15:0] read_value
);

  reg        fill_bank;
  reg [3:0]  fill_pointer;

  wire [511:0] entries;
  wire [4:0]   read_entry;

  genvar e;

  // Advance the fill pointer and swap banks on a snapshot
  always @(posedge clk) begin
    if (rst) begin
      fill_bank <= 1'b0;
      fill_pointer <= 4'd0;
    end else if (swap) begin
      fill_bank <= ~fill_bank;
      fill_pointer <= 4'd0;
    end else if (write) begin
      fill_pointer <= fill_pointer + 4'd1;
    end
  end

  // Store scales, entry 16 b + i is entry i of bank b
  generate
    for (e = 0; e < 32; e = e + 1) begin : entry
      reg [15:0] scale;

      always @(posedge clk) begin
        if (write && ({fill_bank, fill_pointer} == e)) begin
          scale <= value;
        end
      end

      assign entries[16*e +: 16] = scale;
    end
  endgenerate

  // Read the bank that is not filling
  assign read_entry = {~fill_bank, read_index};
  assign read_value = entries[16*read_entry +: 16];

endmodule
