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
    reg push_pending;

    wire empty;

    // The request is high for one axi_clk cycle, which clk samples twice, so take its rising edge
    // Register the edge beside the queue before it pushes. The request leaves
    // the latest branch of the tree, and the entries' clock gates are reached
    // early, so the direct path missed by 777 ps after routing.
    always @(posedge clk) begin
        request_seen <= push_request;
        if (rst) begin
            push_pending <= 1'b0;
        end else begin
            push_pending <= push_request & ~request_seen;
        end
    end

    wire push = push_pending & (count != 3'd4);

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
