// Collection network

module cae_collect (
    input  wire          clk,
    input  wire          rst,
    input  wire [2047:0] tile_data,
    input  wire [15:0]   tile_valid,
    output reg  [127:0]  data,
    output reg           valid
);

    reg [2047:0] bank_data;
    reg [15:0]   bank_valid;
    reg [511:0]  quarter_data;
    reg [3:0]    quarter_valid;

    // Bank registers under the tiles
    always @(posedge clk) begin
        bank_data <= tile_data;
        if (rst) begin
            bank_valid <= 16'd0;
        end else begin
            bank_valid <= tile_valid;
        end
    end

    // Merge each quarter
    genvar quarter;
    generate
        for (quarter = 0; quarter < 4; quarter = quarter + 1) begin : quarters
            always @(posedge clk) begin
                quarter_data[128 * quarter +: 128] <= bank_data[512 * quarter +: 128]
                                                    | bank_data[512 * quarter + 128 +: 128]
                                                    | bank_data[512 * quarter + 256 +: 128]
                                                    | bank_data[512 * quarter + 384 +: 128];
                if (rst) begin
                    quarter_valid[quarter] <= 1'b0;
                end else begin
                    quarter_valid[quarter] <= |bank_valid[4 * quarter +: 4];
                end
            end
        end
    endgenerate

    // Merge at the centre
    always @(posedge clk) begin
        data <= quarter_data[127:0] | quarter_data[255:128] | quarter_data[383:256] | quarter_data[511:384];
        if (rst) begin
            valid <= 1'b0;
        end else begin
            valid <= |quarter_valid;
        end
    end

endmodule
