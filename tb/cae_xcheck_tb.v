// Control outputs after reset

`timescale 1ns/1ps

module cae_xcheck_tb;

    reg clk = 1'b0;
    reg axi_clk = 1'b0;
    reg rst_n = 1'b0;
    reg axi_rst_n = 1'b0;
    integer cycle;
    integer errors;

    wire         s_act_ready;
    wire         s_wgt_ready;
    wire [127:0] m_res_data;
    wire         m_res_valid;
    wire         drain_ready;
    wire         s_axi_awready;
    wire         s_axi_wready;
    wire         s_axi_bvalid;
    wire         s_axi_arready;
    wire         s_axi_rvalid;
    wire [31:0]  s_axi_rdata;
    wire [1:0]   s_axi_bresp;
    wire [1:0]   s_axi_rresp;
    wire         irq;
    wire [35:0]  scan_out;

    cae_top dut (
        .clk(clk),
        .axi_clk(axi_clk),
        .rst_n(rst_n),
        .axi_rst_n(axi_rst_n),
        .s_act_data(128'd0),
        .s_act_valid(1'b0),
        .s_act_ready(s_act_ready),
        .s_wgt_data(128'd0),
        .s_wgt_valid(1'b0),
        .s_wgt_ready(s_wgt_ready),
        .m_res_data(m_res_data),
        .m_res_valid(m_res_valid),
        .m_res_ready(1'b1),
        .drain_valid(1'b0),
        .drain_ready(drain_ready),
        .drain_tile(4'd0),
        .s_axi_awaddr(12'd0),
        .s_axi_araddr(12'd0),
        .s_axi_awvalid(1'b0),
        .s_axi_awready(s_axi_awready),
        .s_axi_wvalid(1'b0),
        .s_axi_wready(s_axi_wready),
        .s_axi_bvalid(s_axi_bvalid),
        .s_axi_bready(1'b1),
        .s_axi_arvalid(1'b0),
        .s_axi_arready(s_axi_arready),
        .s_axi_rvalid(s_axi_rvalid),
        .s_axi_rready(1'b1),
        .s_axi_awprot(3'd0),
        .s_axi_arprot(3'd0),
        .s_axi_wdata(32'd0),
        .s_axi_rdata(s_axi_rdata),
        .s_axi_wstrb(4'd0),
        .s_axi_bresp(s_axi_bresp),
        .s_axi_rresp(s_axi_rresp),
        .irq(irq),
        .test_mode(1'b0),
        .scan_en(1'b0),
        .scan_in(36'd0),
        .scan_out(scan_out)
    );

    // Generate the clocks, axi_clk rising with every second clk edge
    always #0.4705 clk = ~clk;

    always @(posedge clk) begin
        axi_clk <= ~axi_clk;
    end

    // Check one control output
    task check;
        input [8*16-1:0] name;
        input value;
        begin
            if (value !== 1'b0 && value !== 1'b1) begin
                $display("xcheck: %0s is unknown at cycle %0d", name, cycle);
                errors = errors + 1;
            end
        end
    endtask

    initial begin
        errors = 0;
        $display("xcheck: both resets asserted for 8 cycles");
        for (cycle = 0; cycle < 8; cycle = cycle + 1) begin
            @(posedge clk);
        end
        rst_n = 1'b1;
        axi_rst_n = 1'b1;
        $display("xcheck: resets released, checking for 64 cycles");
        for (cycle = 8; cycle < 72; cycle = cycle + 1) begin
            @(negedge clk);
            if (cycle >= 16) begin
                check("s_act_ready", s_act_ready);
                check("s_wgt_ready", s_wgt_ready);
                check("m_res_valid", m_res_valid);
                check("drain_ready", drain_ready);
                check("s_axi_awready", s_axi_awready);
                check("s_axi_wready", s_axi_wready);
                check("s_axi_bvalid", s_axi_bvalid);
                check("s_axi_arready", s_axi_arready);
                check("s_axi_rvalid", s_axi_rvalid);
                check("irq", irq);
            end
        end
        if (errors == 0) begin
            $display("XCHECK PASS");
        end else begin
            $display("XCHECK FAIL: %0d unknown control values", errors);
        end
        $finish;
    end

endmodule
