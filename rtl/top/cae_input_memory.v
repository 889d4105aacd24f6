// Input chunk and history memories

module cae_input_memory (
    input  wire         clk,
    input  wire         rst,

    // Chunk load
    input  wire         load_write,
    input  wire [7:0]   load_address,
    input  wire [127:0] load_data,

    // Operand read, chain rows and history copy, from the west request stage
    input  wire         chunk_read,
    input  wire [7:0]   read_address,
    input  wire         row_chunk,
    input  wire         row_history,
    input  wire         row_valid,
    input  wire [7:0]   row_address,
    input  wire         history_write,
    input  wire [7:0]   history_address,

    output wire [127:0] operand_data,
    output wire [127:0] chain_data,
    output wire         chain_valid
);

    wire [127:0] chunk_data;
    wire [127:0] history_data;

    reg [2:0] row_valid_delay;
    reg [2:0] operand_delay;

    // Select the chunk request
    wire       chunk_enable = load_write | chunk_read | row_chunk;
    wire [7:0] chunk_address = load_write ? load_address : (row_chunk ? row_address : read_address);

    cae_sram chunk_memory (
        .clk(clk),
        .rst(rst),
        .enable(chunk_enable),
        .write(load_write),
        .address(chunk_address),
        .write_data(load_data),
        .read_data(chunk_data)
    );

    // History copies take the chunk word read four cycles earlier
    cae_sram history_memory (
        .clk(clk),
        .rst(rst),
        .enable(row_history | history_write),
        .write(history_write),
        .address(history_write ? history_address : row_address),
        .write_data(chunk_data),
        .read_data(history_data)
    );

    // Match the row valid bit and the operand read to the read registers
    always @(posedge clk) begin
        if (rst) begin
            row_valid_delay <= 3'd0;
            operand_delay <= 3'd0;
        end else begin
            row_valid_delay <= {row_valid_delay[1:0], row_valid};
            operand_delay <= {operand_delay[1:0], chunk_read};
        end
    end

    // Send the chunk word toward the root only for an operand read
    // The history SRAM's write data register loads every chunk word, and
    // synthesis merged the return stage into it at the west end.
    assign operand_data = operand_delay[2] ? chunk_data : 128'd0;

    assign chain_data = chunk_data | history_data;
    assign chain_valid = row_valid_delay[2];

endmodule
