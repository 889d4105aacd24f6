// Key and value rings

module cae_rings (
    input  wire         clk,
    input  wire         rst,
    input  wire         enable,
    input  wire         write,
    input  wire         value,
    input  wire [1:0]   slot,
    input  wire [7:0]   address,
    input  wire [127:0] write_data,
    output wire [127:0] read_data
);

    wire [767:0] slot_data;

    genvar kind;
    genvar index;
    generate
        for (kind = 0; kind < 2; kind = kind + 1) begin : kinds
            for (index = 0; index < 3; index = index + 1) begin : slots
                cae_sram ring_memory (
                    .clk(clk),
                    .rst(rst),
                    .enable(enable & (value == kind) & (slot == index)),
                    .write(write),
                    .address(address),
                    .write_data(write_data),
                    .read_data(slot_data[128 * (3 * kind + index) +: 128])
                );
            end
        end
    endgenerate

    // Merge the read registers, which are zero unless read
    assign read_data = slot_data[127:0] | slot_data[255:128] | slot_data[383:256]
                     | slot_data[511:384] | slot_data[639:512] | slot_data[767:640];

endmodule
