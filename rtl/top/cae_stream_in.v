// Stream input stage

module cae_stream_in #(
    parameter CREDITS = 5,
    parameter LIMITED = 0
) (
    input  wire         clk,
    input  wire         rst,
    input  wire [127:0] s_data,
    input  wire         s_valid,
    output wire         s_ready,
    input  wire         credit_return,
    input  wire         start,
    input  wire [8:0]   start_count,
    input  wire         start_direct,
    output reg  [127:0] data,
    output reg          valid,
    output reg          direct
);

    reg       ready_q;
    reg [3:0] credits;
    reg [8:0] remaining;
    reg       beat_counted;
    reg       direct_mode;
    reg       credit_back;

    wire accept = s_valid & s_ready;
    wire takes_credit = accept & ~direct_mode;

    // Count free places in the buffer behind the hop. A credit is returned when the sequencer
    // reserves a beat, and the return register delays it until the place is free.
    // The count takes a credit one cycle after its handshake, from the beat register, so that
    // the port drives no adder.
    wire       credit_taken = valid & ~direct;
    wire [3:0] credits_returned = credits + {3'd0, credit_back} - {3'd0, credit_taken};

    // Count the beats still owed to the running command, one cycle late as the credits are
    wire [8:0] remaining_owed = remaining - {8'd0, beat_counted};
    wire [8:0] remaining_next = start ? start_count : remaining_owed;
    wire       direct_next = start ? start_direct : direct_mode;

    // Work out both outcomes of the handshake from registers, so the port only selects
    wire credit_left = takes_credit ? (credits_returned > 4'd1) : (credits_returned != 4'd0);
    wire beat_left = accept ? (remaining_owed > 9'd1) : (remaining_owed != 9'd0);
    wire owed = (LIMITED == 0) | (start ? (start_count != 9'd0) : beat_left);

    assign s_ready = ready_q & ~rst;

    // An unlimited stream resets its ready register high, since its buffer is empty and every
    // credit is free after reset. Its ready then rises on the edge that releases the reset,
    // which keeps the release bound at the port behind two levels of reset distribution.
    always @(posedge clk) begin
        if (rst) begin
            ready_q <= (LIMITED == 0);
            credits <= CREDITS;
            credit_back <= 1'b0;
            remaining <= 9'd0;
            beat_counted <= 1'b0;
            direct_mode <= 1'b0;
            valid <= 1'b0;
            direct <= 1'b0;
        end else begin
            ready_q <= owed & (direct_next | credit_left);
            credits <= credits_returned;
            credit_back <= credit_return;
            remaining <= remaining_next;
            beat_counted <= accept & ~start;
            direct_mode <= direct_next;
            valid <= accept;
            direct <= direct_mode;
        end
    end

    // Load the data register every cycle, valid marks a beat
    always @(posedge clk) begin
        data <= s_data;
    end

endmodule
