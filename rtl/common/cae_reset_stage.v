// Reset distribution stage

module cae_reset_stage (
    input  wire clk,
    input  wire rst_n,
    input  wire test_mode,
    input  wire rst_in,
    output wire rst
);

    wire stage_qn;
    wire stage_held;

    // QN is high while the port reset is low or the reset input is high
    DFFASRHQNx1_ASAP7_75t_R stage (
        .QN(stage_qn),
        .D(~rst_in),
        .RESETN(rst_n),
        .SETN(1'b1),
        .CLK(clk)
    );

    // Pass the stage output while test mode is off
    NOR2xp33_ASAP7_75t_R stage_gate (
        .Y(stage_held),
        .A(test_mode),
        .B(stage_qn)
    );

    // Bypass from the port in test mode
    // The gate is a cell of this stage on the port's net, so the bypass
    // follows the same buffer tree as RESETN and synthesis cannot share one
    // bypass term among the stages.
    AOI21xp5_ASAP7_75t_R bypass (
        .Y(rst),
        .A1(rst_n),
        .A2(test_mode),
        .B(stage_held)
    );

endmodule
