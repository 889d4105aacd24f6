// Beat FIFO

module cae_fifo #(
    parameter WIDTH = 128,
    parameter DEPTH = 5,
    parameter INDEX_BITS = 3
) (
    input  wire                clk,
    input  wire                rst,
    input  wire                scan_en,
    input  wire                push,
    input  wire [WIDTH-1:0]    push_data,
    input  wire                pop,
    output wire [WIDTH-1:0]    head,
    output wire                empty,
    output reg  [INDEX_BITS:0] count
);

    localparam [INDEX_BITS-1:0] LAST = DEPTH - 1;

    reg [INDEX_BITS-1:0] write_index;
    reg [INDEX_BITS-1:0] read_index;

    wire [WIDTH * DEPTH - 1:0] entries;

    // Store on push, with a clock gate per entry
    genvar index;
    generate
        for (index = 0; index < DEPTH; index = index + 1) begin : storage
            localparam [INDEX_BITS-1:0] POSITION = index;

            wire            entry_clk;
            reg [WIDTH-1:0] value;

            cae_clock_gate gate (
                .clk(clk),
                .enable(push & (write_index == POSITION)),
                .scan_en(scan_en),
                .gated_clk(entry_clk)
            );

            always @(posedge entry_clk) begin
                value <= push_data;
            end

            assign entries[WIDTH * index +: WIDTH] = value;
        end
    endgenerate

    // Advance the pointers
    always @(posedge clk) begin
        if (rst) begin
            write_index <= {INDEX_BITS{1'b0}};
            read_index <= {INDEX_BITS{1'b0}};
            count <= {(INDEX_BITS + 1){1'b0}};
        end else begin
            if (push) begin
                write_index <= (write_index == LAST) ? {INDEX_BITS{1'b0}} : write_index + 1'b1;
            end
            if (pop) begin
                read_index <= (read_index == LAST) ? {INDEX_BITS{1'b0}} : read_index + 1'b1;
            end
            count <= count + {{INDEX_BITS{1'b0}}, push} - {{INDEX_BITS{1'b0}}, pop};
        end
    end

    assign head = entries[WIDTH * read_index +: WIDTH];
    assign empty = (count == {(INDEX_BITS + 1){1'b0}});

endmodule
