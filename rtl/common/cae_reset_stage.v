// Reset distribution stage
//
// One stage sits beside each unit of the core domain. It asserts with the
// port reset, asynchronously like the synchronizer, and releases one clock
// after the synchronizer output, so that every unit leaves reset on the same
// edge while the release path of each unit is one short local hop.

module cae_reset_stage (
    input  wire clk,
    input  wire rst_n,
    input  wire test_mode,
    input  wire rst_in,
    output wire rst
);

    wire stage_qn;

    // QN is high while the port reset is low or the synchronizer output is high
    DFFASRHQNx1_ASAP7_75t_R stage (
        .QN(stage_qn),
        .D(~rst_in),
        .RESETN(rst_n),
        .SETN(1'b1),
        .CLK(clk)
    );

    // Bypass from the port in test mode
    assign rst = test_mode ? ~rst_n : stage_qn;

endmodule
