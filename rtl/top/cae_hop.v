// Spine register stage

module cae_hop #(
    parameter WIDTH = 8
) (
    input  wire             clk,
    input  wire [WIDTH-1:0] data_in,
    output reg  [WIDTH-1:0] data
);

    always @(posedge clk) begin
        data <= data_in;
    end

endmodule
