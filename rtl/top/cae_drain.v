// Drain request port

module cae_drain #(
    parameter CREDITS = 10
) (
    input  wire       clk,
    input  wire       rst,
    input  wire       drain_valid,
    input  wire [3:0] drain_tile,
    output wire       drain_ready,
    input  wire       group_ready,
    input  wire       beat_leave,
    output reg        request_valid,
    output reg  [3:0] request_tile,
    output reg        group_held,
    output reg        group_released
);

    reg        ready_q;
    reg [15:0] drained;
    reg [3:0]  credits;

    wire accept = drain_valid & drain_ready;

    // Find the last tile still to be drained from the registers alone
    wire [15:0] missing = ~drained;
    wire        one_missing = (missing != 16'd0) & ((missing & (missing - 16'd1)) == 16'd0);
    reg  [3:0]  missing_tile;

    integer index;

    always @* begin
        missing_tile = 4'd0;
        for (index = 0; index < 16; index = index + 1) begin
            if (missing[index]) begin
                missing_tile = index[3:0];
            end
        end
    end

    wire        complete = accept & group_held & one_missing & (drain_tile == missing_tile);
    wire [15:0] drained_now = drained | ({15'd0, accept} << drain_tile);
    wire        held_next = group_ready | (group_held & ~complete);

    // Count places left in the result path, with both handshakes only selecting
    wire [3:0] credits_next = credits - {3'd0, accept} + {3'd0, beat_leave};
    wire       credit_left = beat_leave ? (~accept | (credits != 4'd0)) : (accept ? (credits > 4'd1) : (credits != 4'd0));

    assign drain_ready = ready_q & ~rst;

    always @(posedge clk) begin
        if (rst) begin
            ready_q <= 1'b0;
            drained <= 16'd0;
            credits <= CREDITS;
            request_valid <= 1'b0;
            group_held <= 1'b0;
            group_released <= 1'b0;
        end else begin
            ready_q <= held_next & credit_left;
            drained <= complete ? 16'd0 : drained_now;
            credits <= credits_next;
            request_valid <= accept;
            group_held <= held_next;
            group_released <= complete;
        end
    end

    always @(posedge clk) begin
        request_tile <= drain_tile;
    end

endmodule
