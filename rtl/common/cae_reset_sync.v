// Reset synchronizer

module cae_reset_sync (
    input  wire clk,
    input  wire rst_n,
    input  wire test_mode,
    output wire rst
);

    wire first_qn;
    wire second_qn;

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

    // Bypass from the port in test mode
    assign rst = test_mode ? ~rst_n : second_qn;

endmodule
