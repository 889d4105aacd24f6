// Operand register file

module cae_regfile (
  input  wire         clk,
  input  wire         rst,
  input  wire [2:0]   read_address0_next,
  input  wire [2:0]   read_address1_next,
  input  wire [2:0]   read_address2_next,
  input  wire [3:0]   read_byte2_next,
  input  wire         write_enable1_next,
  input  wire [2:0]   write_address1_next,
  input  wire [127:0] write_data1,
  input  wire         requant_request,
  input  wire [2:0]   requant_address,
  input  wire [127:0] requant_data,
  input  wire         probability_request,
  input  wire [2:0]   probability_address,
  input  wire [127:0] probability_data,
  output wire [127:0] read_data0,
  output wire [127:0] read_data1,
  output wire [7:0]   read_byte2
);

  reg [7:0]  read_select0;
  reg [7:0]  read_select1;
  reg [7:0]  read_select2;
  reg [15:0] read_byte_select2;
  reg [7:0]  write_select1;
  reg [7:0]  write_select0;
  reg        write_source0;

  wire [1023:0] entries;
  wire [127:0]  write_data0;
  wire [127:0]  read_data2;
  wire [7:0]    requant_select;
  wire [7:0]    probability_select;
  wire [127:0]  masked_data2;

  genvar e;
  genvar b;
  genvar k;

  // Decode read and write port 1 selects ahead of the operation
  always @(posedge clk) begin
    read_select0 <= 8'd1 << read_address0_next;
    read_select1 <= 8'd1 << read_address1_next;
    read_select2 <= 8'd1 << read_address2_next;
    read_byte_select2 <= 16'd1 << read_byte2_next;
  end

  always @(posedge clk) begin
    if (write_enable1_next) begin
      write_select1 <= 8'd1 << write_address1_next;
    end else begin
      write_select1 <= 8'd0;
    end
  end

  // Register write port 0 one cycle ahead of its write
  assign requant_select = requant_request ? (8'd1 << requant_address) : 8'd0;
  assign probability_select = probability_request ? (8'd1 << probability_address) : 8'd0;

  always @(posedge clk) begin
    if (rst) begin
      write_select0 <= 8'd0;
      write_source0 <= 1'b0;
    end else begin
      write_select0 <= requant_select | probability_select;
      write_source0 <= probability_request;
    end
  end

  assign write_data0 = write_source0 ? probability_data : requant_data;

  // Store entries, write port 1 first when both ports address one entry
  generate
    for (e = 0; e < 8; e = e + 1) begin : entry
      reg [127:0] data;

      always @(posedge clk) begin
        if (write_select1[e]) begin
          data <= write_data1;
        end else if (write_select0[e]) begin
          data <= write_data0;
        end
      end

      assign entries[128*e +: 128] = data;
    end
  endgenerate

  // Read ports as AND-OR of the eight entries
  assign read_data0 = (entries[0 +: 128] & {128{read_select0[0]}})
                    | (entries[128 +: 128] & {128{read_select0[1]}})
                    | (entries[256 +: 128] & {128{read_select0[2]}})
                    | (entries[384 +: 128] & {128{read_select0[3]}})
                    | (entries[512 +: 128] & {128{read_select0[4]}})
                    | (entries[640 +: 128] & {128{read_select0[5]}})
                    | (entries[768 +: 128] & {128{read_select0[6]}})
                    | (entries[896 +: 128] & {128{read_select0[7]}});

  assign read_data1 = (entries[0 +: 128] & {128{read_select1[0]}})
                    | (entries[128 +: 128] & {128{read_select1[1]}})
                    | (entries[256 +: 128] & {128{read_select1[2]}})
                    | (entries[384 +: 128] & {128{read_select1[3]}})
                    | (entries[512 +: 128] & {128{read_select1[4]}})
                    | (entries[640 +: 128] & {128{read_select1[5]}})
                    | (entries[768 +: 128] & {128{read_select1[6]}})
                    | (entries[896 +: 128] & {128{read_select1[7]}});

  assign read_data2 = (entries[0 +: 128] & {128{read_select2[0]}})
                    | (entries[128 +: 128] & {128{read_select2[1]}})
                    | (entries[256 +: 128] & {128{read_select2[2]}})
                    | (entries[384 +: 128] & {128{read_select2[3]}})
                    | (entries[512 +: 128] & {128{read_select2[4]}})
                    | (entries[640 +: 128] & {128{read_select2[5]}})
                    | (entries[768 +: 128] & {128{read_select2[6]}})
                    | (entries[896 +: 128] & {128{read_select2[7]}});

  // Select the byte of read port 2
  generate
    for (b = 0; b < 16; b = b + 1) begin : byte_mask
      assign masked_data2[8*b +: 8] = read_data2[8*b +: 8] & {8{read_byte_select2[b]}};
    end

    for (k = 0; k < 8; k = k + 1) begin : byte_bit
      wire [15:0] column;

      for (b = 0; b < 16; b = b + 1) begin : column_bit
        assign column[b] = masked_data2[8*b + k];
      end

      assign read_byte2[k] = |column;
    end
  endgenerate

endmodule
