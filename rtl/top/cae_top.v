// Siljan-CAE top

module cae_top (
    input  wire         clk,
    input  wire         axi_clk,
    input  wire         rst_n,
    input  wire         axi_rst_n,

    input  wire [127:0] s_act_data,
    input  wire         s_act_valid,
    output wire         s_act_ready,
    input  wire [127:0] s_wgt_data,
    input  wire         s_wgt_valid,
    output wire         s_wgt_ready,
    output wire [127:0] m_res_data,
    output wire         m_res_valid,
    input  wire         m_res_ready,
    input  wire         drain_valid,
    output wire         drain_ready,
    input  wire [3:0]   drain_tile,

    input  wire [11:0]  s_axi_awaddr,
    input  wire [11:0]  s_axi_araddr,
    input  wire         s_axi_awvalid,
    output wire         s_axi_awready,
    input  wire         s_axi_wvalid,
    output wire         s_axi_wready,
    output wire         s_axi_bvalid,
    input  wire         s_axi_bready,
    input  wire         s_axi_arvalid,
    output wire         s_axi_arready,
    output wire         s_axi_rvalid,
    input  wire         s_axi_rready,
    input  wire [2:0]   s_axi_awprot,
    input  wire [2:0]   s_axi_arprot,
    input  wire [31:0]  s_axi_wdata,
    output wire [31:0]  s_axi_rdata,
    input  wire [3:0]   s_axi_wstrb,
    output wire [1:0]   s_axi_bresp,
    output wire [1:0]   s_axi_rresp,
    output wire         irq,

    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [35:0]  scan_in,
    output wire [35:0]  scan_out
);

    // Resets
    wire core_rst;
    wire axi_rst;
    wire axi_core_rst;

    cae_reset_sync core_reset (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .rst(core_rst)
    );

    cae_reset_sync axi_reset (
        .clk(axi_clk),
        .rst_n(axi_rst_n),
        .test_mode(test_mode),
        .rst(axi_rst)
    );

    // The AXI readies follow the core reset through a synchronizer of their own clock, which
    // asserts with rst_n and releases no earlier than the core's.
    cae_reset_sync axi_core_reset (
        .clk(axi_clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .rst(axi_core_rst)
    );

    // Core reset distribution
    // The release goes through two levels of stages, so no stage-to-stage hop is longer than
    // about half the distance from the spine centre to an end. A branch stage serves each of
    // the west half, the centre and the east half, and every unit has its own stage behind
    // its branch. Every unit leaves reset on the same edge, two cycles after the synchronizer.
    wire west_branch_rst;
    wire centre_branch_rst;
    wire east_branch_rst;

    cae_reset_stage west_branch_reset (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .rst_in(core_rst),
        .rst(west_branch_rst)
    );

    cae_reset_stage centre_branch_reset (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .rst_in(core_rst),
        .rst(centre_branch_rst)
    );

    cae_reset_stage east_branch_reset (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .rst_in(core_rst),
        .rst(east_branch_rst)
    );

    // Unit stages
    wire command_queue_rst;
    wire sequencer_rst;
    wire weight_input_rst;
    wire weight_fifo_rst;
    wire activation_input_rst;
    wire activation_buffer_rst;
    wire chunk_load_rst;
    wire input_memory_rst;
    wire writeback_rst;
    wire rings_rst;
    wire drain_rst;
    wire result_rst;
    wire broadcast_rst;
    wire collect_rst;

    cae_reset_stage command_queue_reset (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .rst_in(centre_branch_rst),
        .rst(command_queue_rst)
    );

    cae_reset_stage sequencer_reset (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .rst_in(centre_branch_rst),
        .rst(sequencer_rst)
    );

    cae_reset_stage weight_input_reset (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .rst_in(west_branch_rst),
        .rst(weight_input_rst)
    );

    cae_reset_stage weight_fifo_reset (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .rst_in(centre_branch_rst),
        .rst(weight_fifo_rst)
    );

    cae_reset_stage activation_input_reset (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .rst_in(west_branch_rst),
        .rst(activation_input_rst)
    );

    cae_reset_stage activation_buffer_reset (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .rst_in(centre_branch_rst),
        .rst(activation_buffer_rst)
    );

    cae_reset_stage chunk_load_reset (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .rst_in(west_branch_rst),
        .rst(chunk_load_rst)
    );

    cae_reset_stage input_memory_reset (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .rst_in(west_branch_rst),
        .rst(input_memory_rst)
    );

    cae_reset_stage writeback_reset (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .rst_in(east_branch_rst),
        .rst(writeback_rst)
    );

    cae_reset_stage rings_reset (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .rst_in(east_branch_rst),
        .rst(rings_rst)
    );

    cae_reset_stage drain_reset (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .rst_in(east_branch_rst),
        .rst(drain_rst)
    );

    cae_reset_stage result_reset (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .rst_in(east_branch_rst),
        .rst(result_rst)
    );

    cae_reset_stage broadcast_reset (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .rst_in(centre_branch_rst),
        .rst(broadcast_rst)
    );

    cae_reset_stage collect_reset (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .rst_in(centre_branch_rst),
        .rst(collect_rst)
    );

    // Registers and command queue
    wire        push_request;
    wire [68:0] push_command;
    wire [2:0]  queue_count;
    wire        command_valid;
    wire [68:0] command;
    wire        command_pop;
    wire        sequencer_active;
    wire        group_held;
    wire [5:0]  ring_frames;
    wire [1:0]  ring_slot_status;
    wire [3:0]  history_frames;
    wire [15:0] done_count;
    wire        idle_toggle;

    cae_axi_regs registers (
        .axi_clk(axi_clk),
        .axi_rst(axi_rst),
        .core_rst(axi_core_rst),
        .s_axi_awaddr(s_axi_awaddr),
        .s_axi_awvalid(s_axi_awvalid),
        .s_axi_awready(s_axi_awready),
        .s_axi_wdata(s_axi_wdata),
        .s_axi_wstrb(s_axi_wstrb),
        .s_axi_wvalid(s_axi_wvalid),
        .s_axi_wready(s_axi_wready),
        .s_axi_bresp(s_axi_bresp),
        .s_axi_bvalid(s_axi_bvalid),
        .s_axi_bready(s_axi_bready),
        .s_axi_araddr(s_axi_araddr),
        .s_axi_arvalid(s_axi_arvalid),
        .s_axi_arready(s_axi_arready),
        .s_axi_rdata(s_axi_rdata),
        .s_axi_rresp(s_axi_rresp),
        .s_axi_rvalid(s_axi_rvalid),
        .s_axi_rready(s_axi_rready),
        .irq(irq),
        .push_request(push_request),
        .push_command(push_command),
        .queue_count(queue_count),
        .sequencer_active(sequencer_active),
        .group_held(group_held),
        .ring_frames(ring_frames),
        .ring_slot(ring_slot_status),
        .history_frames(history_frames),
        .done_count(done_count),
        .idle_toggle(idle_toggle)
    );

    cae_command_queue command_queue (
        .clk(clk),
        .rst(command_queue_rst),
        .scan_en(scan_en),
        .push_request(push_request),
        .push_command(push_command),
        .pop(command_pop),
        .valid(command_valid),
        .head(command),
        .count(queue_count)
    );

    // Sequencer
    wire         weight_arrive;
    wire         activation_held;
    wire [127:0] activation_head;
    wire         activation_pop;
    wire         group_released;
    wire         writeback_idle_next;
    wire         load_done;
    wire         issue_activation;
    wire         chunk_read;
    wire         ring_read;
    wire         ring_value;
    wire [1:0]   ring_slot;
    wire [7:0]   chunk_address;
    wire [7:0]   ring_address;
    wire         snap_start;
    wire         snap_drain;
    wire         snap_value;
    wire [1:0]   snap_slot;
    wire [3:0]   snap_group;
    wire         op_valid;
    wire [59:0]  op;
    wire         bc_weight;
    wire         bc_sram;
    wire         sc_chunk;
    wire         sc_weight;
    wire         sc_bias;
    wire [7:0]   bias;
    wire         row_chunk;
    wire         row_history;
    wire         row_valid;
    wire [7:0]   row_address;
    wire         history_write;
    wire [7:0]   history_address;
    wire         weight_credit;
    wire         activation_start;
    wire [8:0]   activation_count;
    wire         activation_direct;
    wire         load_start;
    wire         load_transposed;

    cae_sequencer sequencer (
        .clk(clk),
        .rst(sequencer_rst),
        .command_valid(command_valid),
        .command(command),
        .command_pop(command_pop),
        .weight_arrive(weight_arrive),
        .activation_held(activation_held),
        .activation_head(activation_head),
        .activation_pop(activation_pop),
        .group_released(group_released),
        .writeback_idle_next(writeback_idle_next),
        .load_done(load_done),
        .issue_activation(issue_activation),
        .chunk_read(chunk_read),
        .ring_read(ring_read),
        .ring_value(ring_value),
        .ring_slot(ring_slot),
        .chunk_address(chunk_address),
        .ring_address(ring_address),
        .snap_start(snap_start),
        .snap_drain(snap_drain),
        .snap_value(snap_value),
        .snap_slot(snap_slot),
        .snap_group(snap_group),
        .op_valid(op_valid),
        .op(op),
        .bc_weight(bc_weight),
        .bc_sram(bc_sram),
        .sc_chunk(sc_chunk),
        .sc_weight(sc_weight),
        .sc_bias(sc_bias),
        .bias(bias),
        .row_chunk(row_chunk),
        .row_history(row_history),
        .row_valid(row_valid),
        .row_address(row_address),
        .history_write(history_write),
        .history_address(history_address),
        .weight_credit(weight_credit),
        .activation_start(activation_start),
        .activation_count(activation_count),
        .activation_direct(activation_direct),
        .load_start(load_start),
        .load_transposed(load_transposed),
        .active(sequencer_active),
        .ring_frames(ring_frames),
        .slot_status(ring_slot_status),
        .history_frames(history_frames),
        .done_count(done_count),
        .idle_toggle(idle_toggle)
    );

    // Weight stream and FIFO
    wire [127:0] weight_data;
    wire         weight_valid;
    wire [127:0] weight_head;

    cae_stream_in #(
        .CREDITS(7),
        .LIMITED(0)
    ) weight_input (
        .clk(clk),
        .rst(weight_input_rst),
        .s_data(s_wgt_data),
        .s_valid(s_wgt_valid),
        .s_ready(s_wgt_ready),
        .credit_return(weight_credit),
        .start(1'b0),
        .start_count(9'd0),
        .start_direct(1'b0),
        .data(weight_data),
        .valid(weight_valid),
        .direct()
    );

    // Push stage, half-way between the west end and the FIFO
    wire [127:0] weight_push_data;
    wire         weight_push;

    cae_hop #(
        .WIDTH(129)
    ) weight_hop (
        .clk(clk),
        .data_in({weight_valid, weight_data}),
        .data({weight_push, weight_push_data})
    );

    // Seven entries cover the loop from a reservation at issue to the next beat's arrival
    cae_fifo #(
        .WIDTH(128),
        .DEPTH(7),
        .INDEX_BITS(3)
    ) weight_fifo (
        .clk(clk),
        .rst(weight_fifo_rst),
        .scan_en(scan_en),
        .push(weight_push),
        .push_data(weight_push_data),
        .pop(bc_weight | sc_weight),
        .head(weight_head),
        .empty(),
        .count()
    );

    assign weight_arrive = weight_push;

    // Activation stream, activation buffer and chunk load
    wire [127:0] activation_data;
    wire         activation_valid;
    wire         activation_to_load;
    wire         activation_empty;
    wire         load_write;
    wire [7:0]   load_address;
    wire [127:0] load_data;

    cae_stream_in #(
        .CREDITS(2),
        .LIMITED(1)
    ) activation_input (
        .clk(clk),
        .rst(activation_input_rst),
        .s_data(s_act_data),
        .s_valid(s_act_valid),
        .s_ready(s_act_ready),
        .credit_return(issue_activation),
        .start(activation_start),
        .start_count(activation_count),
        .start_direct(activation_direct),
        .data(activation_data),
        .valid(activation_valid),
        .direct(activation_to_load)
    );

    cae_fifo #(
        .WIDTH(128),
        .DEPTH(2),
        .INDEX_BITS(1)
    ) activation_buffer (
        .clk(clk),
        .rst(activation_buffer_rst),
        .scan_en(scan_en),
        .push(activation_valid & ~activation_to_load),
        .push_data(activation_data),
        .pop(activation_pop),
        .head(activation_head),
        .empty(activation_empty),
        .count()
    );

    assign activation_held = ~activation_empty;

    cae_load chunk_load (
        .clk(clk),
        .rst(chunk_load_rst),
        .scan_en(scan_en),
        .start(load_start),
        .transposed(load_transposed),
        .beat_data(activation_data),
        .beat_valid(activation_valid & activation_to_load),
        .write(load_write),
        .address(load_address),
        .write_data(load_data),
        .done(load_done)
    );

    // West request stage, half-way between the sequencer and the west end
    wire       west_chunk_read;
    wire [7:0] west_chunk_address;
    wire       west_row_chunk;
    wire       west_row_history;
    wire       west_row_valid;
    wire [7:0] west_row_address;
    wire       west_history_write;
    wire [7:0] west_history_address;

    cae_hop #(
        .WIDTH(29)
    ) west_request (
        .clk(clk),
        .data_in({chunk_read, chunk_address, row_chunk, row_history, row_valid, row_address,
                  history_write, history_address}),
        .data({west_chunk_read, west_chunk_address, west_row_chunk, west_row_history, west_row_valid,
               west_row_address, west_history_write, west_history_address})
    );

    // West memories and the chain feed
    wire [127:0] operand_data;
    wire [127:0] chain_feed_data;
    wire         chain_feed_valid;

    cae_input_memory input_memory (
        .clk(clk),
        .rst(input_memory_rst),
        .load_write(load_write),
        .load_address(load_address),
        .load_data(load_data),
        .chunk_read(west_chunk_read),
        .read_address(west_chunk_address),
        .row_chunk(west_row_chunk),
        .row_history(west_row_history),
        .row_valid(west_row_valid),
        .row_address(west_row_address),
        .history_write(west_history_write),
        .history_address(west_history_address),
        .operand_data(operand_data),
        .chain_data(chain_feed_data),
        .chain_valid(chain_feed_valid)
    );

    // Write-back and output buffer timing
    wire       writeback_col;
    wire [3:0] writeback_tile;
    wire       ring_write;
    wire       ring_write_value;
    wire [1:0] ring_write_slot;
    wire [7:0] ring_write_address;
    wire       group_ready;

    cae_writeback writeback (
        .clk(clk),
        .rst(writeback_rst),
        .start(snap_start),
        .start_drain(snap_drain),
        .start_value(snap_value),
        .start_slot(snap_slot),
        .start_group(snap_group),
        .col_valid(writeback_col),
        .col_tile(writeback_tile),
        .ring_write(ring_write),
        .ring_value(ring_write_value),
        .ring_slot(ring_write_slot),
        .ring_address(ring_write_address),
        .group_ready(group_ready),
        .idle_next(writeback_idle_next)
    );

    // East request stage, half-way between the sequencer and the rings
    wire       east_ring_read;
    wire       east_ring_value;
    wire [1:0] east_ring_slot;
    wire [7:0] east_ring_address;

    cae_hop #(
        .WIDTH(12)
    ) east_request (
        .clk(clk),
        .data_in({ring_read, ring_value, ring_slot, ring_address}),
        .data({east_ring_read, east_ring_value, east_ring_slot, east_ring_address})
    );

    // East rings
    wire [127:0] collected_data;
    wire         collected_valid;
    wire [127:0] ring_data;

    cae_rings rings (
        .clk(clk),
        .rst(rings_rst),
        .enable(east_ring_read | ring_write),
        .write(ring_write),
        .value(ring_write ? ring_write_value : east_ring_value),
        .slot(ring_write ? ring_write_slot : east_ring_slot),
        .address(ring_write ? ring_write_address : east_ring_address),
        .write_data(collected_data),
        .read_data(ring_data)
    );

    // Drain port and result stream
    wire       request_valid;
    wire [3:0] request_tile;
    wire       beat_leave;

    cae_drain #(
        .CREDITS(12)
    ) drain (
        .clk(clk),
        .rst(drain_rst),
        .drain_valid(drain_valid),
        .drain_tile(drain_tile),
        .drain_ready(drain_ready),
        .group_ready(group_ready),
        .beat_leave(beat_leave),
        .request_valid(request_valid),
        .request_tile(request_tile),
        .group_held(group_held),
        .group_released(group_released)
    );

    cae_result result (
        .clk(clk),
        .rst(result_rst),
        .scan_en(scan_en),
        .beat_valid(collected_valid & ~ring_write),
        .beat_data(collected_data),
        .m_res_ready(m_res_ready),
        .m_res_data(m_res_data),
        .m_res_valid(m_res_valid),
        .beat_leave(beat_leave)
    );

    // Return stages, half-way between each end and the root
    wire [127:0] chunk_return_data;
    wire [127:0] ring_return_data;

    cae_hop #(
        .WIDTH(128)
    ) chunk_return (
        .clk(clk),
        .data_in(operand_data),
        .data(chunk_return_data)
    );

    cae_hop #(
        .WIDTH(128)
    ) ring_return (
        .clk(clk),
        .data_in(ring_data),
        .data(ring_return_data)
    );

    // Broadcast network
    wire [3:0]   quarter_valid;
    wire [239:0] quarter_op;
    wire [511:0] quarter_data;
    wire [127:0] quarter_sc;
    wire [3:0]   quarter_rst;

    cae_broadcast broadcast (
        .clk(clk),
        .rst(broadcast_rst),
        .op_valid(op_valid),
        .op(op),
        .bc_weight(bc_weight),
        .bc_sram(bc_sram),
        .sc_chunk(sc_chunk),
        .sc_weight(sc_weight),
        .sc_bias(sc_bias),
        .bias(bias),
        .weight_data(weight_head),
        .chunk_data(chunk_return_data),
        .ring_data(ring_return_data),
        .drain_valid(request_valid),
        .drain_tile(request_tile),
        .writeback_valid(writeback_col),
        .writeback_tile(writeback_tile),
        .quarter_valid(quarter_valid),
        .quarter_op(quarter_op),
        .quarter_data(quarter_data),
        .quarter_sc(quarter_sc),
        .quarter_rst(quarter_rst)
    );

    // Tile row
    wire [2175:0] chain_data;
    wire [16:0]   chain_valid;
    wire [2047:0] col_data;
    wire [15:0]   col_valid;

    assign chain_data[127:0] = chain_feed_data;
    assign chain_valid[0] = chain_feed_valid;

    genvar tile;
    generate
        for (tile = 0; tile < 16; tile = tile + 1) begin : tiles
            localparam [3:0] TILE_ID = tile;

            cae_tile row_tile (
                .clk(clk),
                .rst(quarter_rst[tile / 4]),
                .tile_id(TILE_ID),
                .bc_data(quarter_data[128 * (tile / 4) +: 128]),
                .bc_op(quarter_op[60 * (tile / 4) +: 60]),
                .bc_valid(quarter_valid[tile / 4]),
                .sc_data(quarter_sc[8 * tile +: 8]),
                .chain_in_data(chain_data[128 * tile +: 128]),
                .chain_in_valid(chain_valid[tile]),
                .chain_out_data(chain_data[128 * (tile + 1) +: 128]),
                .chain_out_valid(chain_valid[tile + 1]),
                .col_data(col_data[128 * tile +: 128]),
                .col_valid(col_valid[tile]),
                .test_mode(test_mode),
                .scan_en(scan_en),
                // Chain inputs held low outside shift, as after scan insertion
                .scan_in(scan_in[2 * tile +: 2] & {2{scan_en}}),
                .scan_out(scan_out[2 * tile +: 2])
            );
        end
    endgenerate

    // Collection network
    cae_collect collect (
        .clk(clk),
        .rst(collect_rst),
        .tile_data(col_data),
        .tile_valid(col_valid),
        .data(collected_data),
        .valid(collected_valid)
    );

    // The top's own chains are connected when scan is inserted
    assign scan_out[35:32] = 4'd0;

endmodule
