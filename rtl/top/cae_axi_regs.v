// AXI4-Lite registers

module cae_axi_regs (
    input  wire        axi_clk,
    input  wire        axi_rst,
    input  wire        core_rst,

    input  wire [11:0] s_axi_awaddr,
    input  wire        s_axi_awvalid,
    output wire        s_axi_awready,
    input  wire [31:0] s_axi_wdata,
    input  wire [3:0]  s_axi_wstrb,
    input  wire        s_axi_wvalid,
    output wire        s_axi_wready,
    output reg  [1:0]  s_axi_bresp,
    output wire        s_axi_bvalid,
    input  wire        s_axi_bready,
    input  wire [11:0] s_axi_araddr,
    input  wire        s_axi_arvalid,
    output wire        s_axi_arready,
    output reg  [31:0] s_axi_rdata,
    output reg  [1:0]  s_axi_rresp,
    output wire        s_axi_rvalid,
    input  wire        s_axi_rready,
    output wire        irq,

    // Core side
    output reg         push_request,
    output wire [68:0] push_command,
    input  wire [2:0]  queue_count,
    input  wire        sequencer_active,
    input  wire        group_held,
    input  wire [5:0]  ring_frames,
    input  wire [1:0]  ring_slot,
    input  wire [3:0]  history_frames,
    input  wire [15:0] done_count,
    input  wire        idle_toggle
);

    localparam ADDRESS_ID = 3'd0;
    localparam ADDRESS_CTRL = 3'd1;
    localparam ADDRESS_STATUS = 3'd2;
    localparam ADDRESS_IRQ = 3'd3;
    localparam ADDRESS_CMD0 = 3'd4;
    localparam ADDRESS_CMD1 = 3'd5;
    localparam ADDRESS_CMD2 = 3'd6;
    localparam ADDRESS_DONE = 3'd7;
    localparam OKAY = 2'b00;
    localparam SLVERR = 2'b10;

    reg        write_address_held;
    reg [11:0] write_address;
    reg        write_data_held;
    reg [31:0] write_data;
    reg [3:0]  write_strobe;
    reg        read_address_held;
    reg [11:0] read_address;
    reg        awready_q;
    reg        wready_q;
    reg        arready_q;
    reg        bvalid_q;
    reg        rvalid_q;
    reg        irq_q;

    reg        irq_enable;
    reg [1:0]  irq_status;
    reg [31:0] command0;
    reg [31:0] command1;
    reg [31:0] command2;
    reg        idle_seen;

    // Readies are low while either domain is in reset
    wire running = ~axi_rst & ~core_rst;

    assign s_axi_awready = awready_q & running;
    assign s_axi_wready = wready_q & running;
    assign s_axi_arready = arready_q & running;

    // Responses and the interrupt are low from the assertion of the AXI4-Lite reset, which
    // abandons any access in progress. A core reset leaves them alone, as an access accepted
    // before it still completes.
    assign s_axi_bvalid = bvalid_q & ~axi_rst;
    assign s_axi_rvalid = rvalid_q & ~axi_rst;
    assign irq = irq_q & ~axi_rst;

    wire aw_accept = s_axi_awvalid & s_axi_awready;
    wire w_accept = s_axi_wvalid & s_axi_wready;
    wire ar_accept = s_axi_arvalid & s_axi_arready;

    // Perform a write once address and data are both held
    wire perform = write_address_held & write_data_held;
    wire in_map = (write_address[11:5] == 7'd0);
    wire write_ctrl = perform & in_map & (write_address[4:2] == ADDRESS_CTRL);
    wire write_irq = perform & in_map & (write_address[4:2] == ADDRESS_IRQ);
    wire write_command0 = perform & in_map & (write_address[4:2] == ADDRESS_CMD0);
    wire write_command1 = perform & in_map & (write_address[4:2] == ADDRESS_CMD1);
    wire write_command2 = perform & in_map & (write_address[4:2] == ADDRESS_CMD2);
    wire queue_full = (queue_count == 3'd4);
    wire overflow = write_command2 & queue_full;
    wire done_event = ~core_rst & (idle_seen != idle_toggle);

    wire [31:0] strobe_mask = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};

    wire write_address_next = (write_address_held | aw_accept) & ~perform;
    wire write_data_next = (write_data_held | w_accept) & ~perform;
    wire bvalid_next = perform | (bvalid_q & ~s_axi_bready);
    wire rvalid_next = read_address_held | (rvalid_q & ~s_axi_rready);
    wire read_address_next = ar_accept;

    // Write channel
    always @(posedge axi_clk) begin
        if (axi_rst) begin
            write_address_held <= 1'b0;
            write_data_held <= 1'b0;
            bvalid_q <= 1'b0;
            s_axi_bresp <= OKAY;
            awready_q <= 1'b0;
            wready_q <= 1'b0;
            push_request <= 1'b0;
        end else begin
            write_address_held <= write_address_next;
            write_data_held <= write_data_next;
            bvalid_q <= bvalid_next;
            if (perform) begin
                s_axi_bresp <= overflow ? SLVERR : OKAY;
            end
            awready_q <= ~write_address_next & ~bvalid_next;
            wready_q <= ~write_data_next & ~bvalid_next;
            push_request <= write_command2 & ~queue_full;
        end
    end

    always @(posedge axi_clk) begin
        if (aw_accept) begin
            write_address <= s_axi_awaddr;
        end
        if (w_accept) begin
            write_data <= s_axi_wdata;
            write_strobe <= s_axi_wstrb;
        end
    end

    // Registers
    always @(posedge axi_clk) begin
        if (axi_rst) begin
            irq_enable <= 1'b0;
            irq_status <= 2'd0;
            command0 <= 32'd0;
            command1 <= 32'd0;
            command2 <= 32'd0;
            idle_seen <= idle_toggle;
            irq_q <= 1'b0;
        end else begin
            if (write_ctrl & write_strobe[0]) begin
                irq_enable <= write_data[0];
            end
            if (write_irq & write_strobe[0]) begin
                irq_status <= (irq_status & ~write_data[1:0]) | {overflow, done_event};
            end else begin
                irq_status <= irq_status | {overflow, done_event};
            end
            if (write_command0) begin
                command0 <= (command0 & ~strobe_mask) | (write_data & strobe_mask);
            end
            if (write_command1) begin
                command1 <= (command1 & ~strobe_mask) | (write_data & strobe_mask);
            end
            if (write_command2) begin
                command2 <= (command2 & ~strobe_mask) | (write_data & strobe_mask);
            end
            idle_seen <= idle_toggle;
            irq_q <= irq_enable & (irq_status != 2'd0);
        end
    end

    assign push_command = {command2[11:0], command1[27:0], command0[28:0]};

    // Read channel, one cycle after the address
    wire [31:0] status = {12'd0, history_frames, ring_slot, ring_frames, 2'd0, group_held,
                          queue_count, queue_full, sequencer_active | (queue_count != 3'd0)};

    reg [31:0] read_value;

    always @* begin
        case (read_address[4:2])
            ADDRESS_ID: read_value = 32'h5CAE0001;
            ADDRESS_CTRL: read_value = {31'd0, irq_enable};
            ADDRESS_STATUS: read_value = status;
            ADDRESS_IRQ: read_value = {30'd0, irq_status};
            ADDRESS_CMD0: read_value = command0;
            ADDRESS_CMD1: read_value = command1;
            ADDRESS_CMD2: read_value = command2;
            ADDRESS_DONE: read_value = {16'd0, done_count};
            default: read_value = 32'd0;
        endcase
        if (read_address[11:5] != 7'd0) begin
            read_value = 32'd0;
        end
    end

    always @(posedge axi_clk) begin
        if (axi_rst) begin
            read_address_held <= 1'b0;
            rvalid_q <= 1'b0;
            s_axi_rresp <= OKAY;
            arready_q <= 1'b0;
        end else begin
            read_address_held <= read_address_next;
            rvalid_q <= rvalid_next;
            arready_q <= ~read_address_next & ~rvalid_next;
        end
    end

    always @(posedge axi_clk) begin
        if (ar_accept) begin
            read_address <= s_axi_araddr;
        end
        if (read_address_held) begin
            s_axi_rdata <= read_value;
        end
    end

endmodule
