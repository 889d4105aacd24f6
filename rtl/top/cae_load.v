// Chunk load

module cae_load (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         start,
    input  wire         transposed,
    input  wire [127:0] beat_data,
    input  wire         beat_valid,
    output wire         write,
    output wire [7:0]   address,
    output wire [127:0] write_data,
    output reg          done
);

    reg       active;
    reg       transpose_mode;
    reg [8:0] position;

    wire [127:0] word;

    // Transposed loads run 16 flush steps after the last beat
    wire flushing = position[8];
    wire step = active & (beat_valid | flushing);
    wire last = transpose_mode ? (position == 9'd271) : (position == 9'd255);
    wire [8:0] transposed_address = position - 9'd16;

    always @(posedge clk) begin
        if (rst) begin
            active <= 1'b0;
            transpose_mode <= 1'b0;
            position <= 9'd0;
            done <= 1'b0;
        end else begin
            done <= step & last;
            if (start) begin
                active <= 1'b1;
                transpose_mode <= transposed;
                position <= 9'd0;
            end else if (step) begin
                active <= ~last;
                position <= position + 9'd1;
            end
        end
    end

    // The first block of a transposed load only fills the array
    assign write = step & (~transpose_mode | (position[8:4] != 5'd0));
    assign address = transpose_mode ? transposed_address[7:0] : position[7:0];
    assign write_data = transpose_mode ? word : beat_data;

    cae_transposer transposer (
        .clk(clk),
        .scan_en(scan_en),
        .shift(step & transpose_mode),
        .column_mode(position[4]),
        .beat(beat_data),
        .word(word)
    );

endmodule
