// Chunk transposer

module cae_transposer (
    input  wire         clk,
    input  wire         scan_en,
    input  wire         shift,
    input  wire         column_mode,
    input  wire [127:0] beat,
    output wire [127:0] word
);

    // The array holds one 16 x 16 byte block. Blocks alternate between shifting rows and
    // shifting columns, so each shift takes in a beat of the new block and gives out a
    // chunk word of the previous one.
    reg [2047:0] cells;

    wire array_clk;

    wire [2047:0] row_shifted = {beat, cells[2047:128]};
    wire [2047:0] column_shifted;
    wire [127:0]  column_zero;

    genvar row;
    generate
        for (row = 0; row < 16; row = row + 1) begin : rows
            assign column_shifted[128 * row +: 128] = {beat[8 * row +: 8], cells[128 * row + 8 +: 120]};
            assign column_zero[8 * row +: 8] = cells[128 * row +: 8];
        end
    endgenerate

    // Clock the array only on a shift
    cae_clock_gate gate (
        .clk(clk),
        .enable(shift),
        .scan_en(scan_en),
        .gated_clk(array_clk)
    );

    always @(posedge array_clk) begin
        cells <= column_mode ? column_shifted : row_shifted;
    end

    assign word = column_mode ? column_zero : cells[127:0];

endmodule
