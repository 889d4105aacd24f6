// Reset synchronizer

module cae_reset_sync (
    input  wire clk,
    input  wire rst_n,
    input  wire test_mode,
    output wire rst
);

    wire first_qn;
    wire second_qn;
    wire second_held;

    // QN is high while the port reset is low, so the second stage drives an active-high reset
    DFFASRHQNx1_ASAP7_75t_R first_stage (
        .QN(first_qn),
        .D(1'b1),
        .RESETN(rst_n),
        .SETN(1'b1),
        .CLK(clk)
    );

    DFFASRHQNx1_ASAP7_75t_R second_stage (
        .QN(second_qn),
        .D(~first_qn),
        .RESETN(rst_n),
        .SETN(1'b1),
        .CLK(clk)
    );

    // Pass the second stage while test mode is off
    NOR2xp33_ASAP7_75t_R second_gate (
        .Y(second_held),
        .A(test_mode),
        .B(second_qn)
    );

    // Bypass from the port in test mode
    // The gate is a cell of this synchronizer on the port's net, so synthesis
    // cannot share one bypass term with the reset stages.
    AOI21xp5_ASAP7_75t_R bypass (
        .Y(rst),
        .A1(rst_n),
        .A2(test_mode),
        .B(second_held)
    );

endmodule
