// Command queue

module cae_command_queue (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        push_request,
    input  wire [68:0] push_command,
    input  wire        pop,
    output wire        valid,
    output wire [68:0] head,
    output wire [2:0]  count
);

    reg request_seen;

    wire empty;

    // The request is high for one axi_clk cycle, which clk samples twice, so take its rising edge
    wire push = push_request & ~request_seen & (count != 3'd4);

    always @(posedge clk) begin
        request_seen <= push_request;
    end

    cae_fifo #(
        .WIDTH(69),
        .DEPTH(4),
        .INDEX_BITS(2)
    ) queue (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .push(push),
        .push_data(push_command),
        .pop(pop),
        .head(head),
        .empty(empty),
        .count(count)
    );

    assign valid = ~empty;

endmodule
