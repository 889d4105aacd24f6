// SRAM wrapper

module cae_sram (
    input  wire         clk,
    input  wire         rst,
    input  wire         enable,
    input  wire         write,
    input  wire [7:0]   address,
    input  wire [127:0] write_data,
    output reg  [127:0] read_data
);

    reg         enable_q;
    reg         write_q;
    reg [7:0]   address_q;
    reg [127:0] write_data_q;
    reg         read_done;

    wire [127:0] macro_data;

    // Register the macro inputs
    always @(posedge clk) begin
        if (rst) begin
            enable_q <= 1'b0;
            write_q <= 1'b0;
            read_done <= 1'b0;
        end else begin
            enable_q <= enable;
            write_q <= enable & write;
            read_done <= enable_q & ~write_q;
        end
    end

    always @(posedge clk) begin
        address_q <= address;
        write_data_q <= write_data;
    end

    // The read register loads zero unless the macro was read in the previous cycle. The
    // macro output is then never used when it is undefined, and wrappers merge by OR.
    always @(posedge clk) begin
        if (read_done) begin
            read_data <= macro_data;
        end else begin
            read_data <= 128'd0;
        end
    end

    fakeram_256x128 macro (
        .rd_out(macro_data),
        .addr_in(address_q),
        .we_in(write_q),
        .wd_in(write_data_q),
        .clk(clk),
        .ce_in(enable_q)
    );

endmodule
