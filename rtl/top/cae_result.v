// Result FIFO and output register

module cae_result (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         beat_valid,
    input  wire [127:0] beat_data,
    input  wire         m_res_ready,
    output reg  [127:0] m_res_data,
    output wire         m_res_valid,
    output wire         beat_leave
);

    reg         out_valid;
    reg         arrived_valid;
    reg [127:0] arrived_data;

    wire [127:0] head;
    wire         empty;

    // Load the output register when it is free or its beat leaves. The reset term of
    // m_res_valid is left out, so m_res_ready reaches the loads through one gate. out_valid
    // and the FIFO pointers are cleared in reset, so the extra loads in reset are never seen
    // at the port.
    wire load = ~out_valid | m_res_ready;

    // Register the beat at the east edge
    // The centre merge is 700 um away, and the hop alone fills a cycle, so
    // the FIFO's write selects and clock gates start from this register.
    always @(posedge clk) begin
        if (rst) begin
            arrived_valid <= 1'b0;
        end else begin
            arrived_valid <= beat_valid;
        end
        arrived_data <= beat_data;
    end

    assign m_res_valid = out_valid & ~rst;
    assign beat_leave = m_res_valid & m_res_ready;

    // Eleven entries and the output register cover the twelve-cycle credit loop
    // Every beat is written, and a beat that goes straight to the output
    // register is popped in the same cycle, so the entries' clock gates never
    // wait for m_res_ready.
    cae_result_fifo #(
        .WIDTH(128),
        .DEPTH(11),
        .INDEX_BITS(4)
    ) result_fifo (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .push(arrived_valid),
        .push_data(arrived_data),
        .pop(load & (~empty | arrived_valid)),
        .head(head),
        .empty(empty)
    );

    always @(posedge clk) begin
        if (rst) begin
            out_valid <= 1'b0;
        end else if (load) begin
            out_valid <= ~empty | arrived_valid;
        end
    end

    // Hold the output beat with a multiplexer, not a clock gate
    // m_res_ready arrives 380 ps into the cycle, and a gate's enable is due
    // before the early clock of its branch, which it missed by 243 ps.
    always @(posedge clk) begin
        if (load) begin
            m_res_data <= empty ? arrived_data : head;
        end
    end

endmodule
