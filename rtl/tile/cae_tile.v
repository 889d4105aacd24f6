// Engine tile

module cae_tile (
  input  wire         clk,
  input  wire         rst,
  input  wire [3:0]   tile_id,
  input  wire [127:0] bc_data,
  input  wire [59:0]  bc_op,
  input  wire         bc_valid,
  input  wire [7:0]   sc_data,
  input  wire [127:0] chain_in_data,
  input  wire         chain_in_valid,
  output wire [127:0] chain_out_data,
  output wire         chain_out_valid,
  output wire [127:0] col_data,
  output wire         col_valid,
  input  wire         test_mode,
  input  wire         scan_en,
  input  wire [1:0]   scan_in,
  output wire [1:0]   scan_out
);

  // Input stage
  reg         reset;
  reg [3:0]   tile_number;
  reg [127:0] broadcast_data;
  reg [7:0]   scatter_data;

  reg         op_mac;
  reg         op_accumulate_clear;
  reg         op_select_chain;
  reg [1:0]   op_select_b;
  reg         op_snap;
  reg         op_to_regfile;
  reg         op_score;
  reg         op_tile_scale;
  reg [2:0]   op_write_address0;
  reg         op_scale_write;
  reg [15:0]  op_immediate;
  reg         op_chain_shift;
  reg         op_funnel;
  reg         op_softmax_clear;
  reg         op_softmax_finish;
  reg         op_probability;
  reg         op_collect;

  // Lane pipeline controls
  reg         mac_e1;
  reg         accumulate_clear_e1;
  reg         snap_e1;
  reg         mac_e2;
  reg         snap_e2;

  // Chain, output buffer and collection
  reg [127:0] chain_data;
  reg         chain_valid;
  reg [127:0] output_buffer;
  reg         output_load;
  reg [127:0] collect_data;
  reg         collect_valid;

  wire        operation_valid;
  wire [3:0]  funnel_offset_next;
  wire [127:0] read_data0;
  wire [127:0] read_data1;
  wire [7:0]   read_byte2;
  wire [127:0] funnel_data;
  wire [8:0]   scatter_extended;
  wire [8:0]   regfile_extended;
  wire [8:0]   biased_b;
  wire [8:0]   common_b;
  wire         lane_enable;
  wire [511:0] snapshots;
  wire [3:0]   scale_index;
  wire [15:0]  scale_value;
  wire [127:0] requant_result;
  wire         requant_write_request;
  wire [2:0]   requant_write_address;
  wire         buffer_request;
  wire         score_valid;
  wire         score_first;
  wire [7:0]   score_byte;
  wire         score_done;
  wire [127:0] probability_result;
  wire         probability_write_request;
  wire [2:0]   probability_write_address;

  genvar l;

  // Register the inputs at the south edge
  assign operation_valid = bc_valid & ~rst;

  always @(posedge clk) begin
    reset <= rst;
    tile_number <= tile_id;
    broadcast_data <= bc_data;
    scatter_data <= sc_data;
  end

  // Qualify the operation controls with the valid and the reset
  always @(posedge clk) begin
    op_mac <= operation_valid & bc_op[0];
    op_accumulate_clear <= operation_valid & bc_op[0] & bc_op[1];
    op_snap <= operation_valid & bc_op[18];
    op_scale_write <= operation_valid & bc_op[29] & ~bc_op[18];
    op_chain_shift <= operation_valid & bc_op[46];
    op_funnel <= operation_valid & bc_op[47];
    op_softmax_clear <= operation_valid & (bc_op[53:52] == 2'd1);
    op_softmax_finish <= operation_valid & (bc_op[53:52] == 2'd2);
    op_probability <= operation_valid & (bc_op[53:52] == 2'd3);
    op_collect <= operation_valid & bc_op[54] & (bc_op[58:55] == tile_number);
  end

  always @(posedge clk) begin
    op_select_chain <= bc_op[2];
    op_select_b <= bc_op[4:3];
    op_to_regfile <= bc_op[19];
    op_score <= bc_op[20];
    op_tile_scale <= bc_op[21];
    op_write_address0 <= bc_op[24:22];
    op_immediate <= bc_op[45:30];
  end

  assign funnel_offset_next = tile_number + bc_op[51:48];

  // Carry lane controls to E1 and E2, each lane keeps its own E2 clear and snap
  always @(posedge clk) begin
    if (reset) begin
      mac_e1 <= 1'b0;
      accumulate_clear_e1 <= 1'b0;
      snap_e1 <= 1'b0;
      mac_e2 <= 1'b0;
      snap_e2 <= 1'b0;
    end else begin
      mac_e1 <= op_mac;
      accumulate_clear_e1 <= op_accumulate_clear;
      snap_e1 <= op_snap;
      mac_e2 <= mac_e1;
      snap_e2 <= snap_e1;
    end
  end

  // Shift the chain
  always @(posedge clk) begin
    if (op_chain_shift) begin
      chain_data <= chain_in_data;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      chain_valid <= 1'b0;
    end else if (op_chain_shift) begin
      chain_valid <= chain_in_valid;
    end
  end

  assign chain_out_data = chain_data;
  assign chain_out_valid = chain_valid;

  // Register file
  cae_regfile regfile (
    .clk                 (clk),
    .rst                 (reset),
    .read_address0_next  (bc_op[7:5]),
    .read_address1_next  (bc_op[10:8]),
    .read_address2_next  (bc_op[13:11]),
    .read_byte2_next     (bc_op[17:14]),
    .write_enable1_next  (operation_valid & bc_op[25]),
    .write_address1_next (bc_op[28:26]),
    .write_data1         (broadcast_data),
    .requant_request     (requant_write_request),
    .requant_address     (requant_write_address),
    .requant_data        (requant_result),
    .probability_request (probability_write_request),
    .probability_address (probability_write_address),
    .probability_data    (probability_result),
    .read_data0          (read_data0),
    .read_data1          (read_data1),
    .read_byte2          (read_byte2)
  );

  // Funnel
  cae_funnel funnel (
    .clk         (clk),
    .offset_next (funnel_offset_next),
    .load        (op_funnel),
    .low         (read_data0),
    .high        (read_data1),
    .data        (funnel_data)
  );

  // Form the B operand shared by all lanes
  assign scatter_extended = {scatter_data[7], scatter_data};
  assign regfile_extended = {read_byte2[7], read_byte2};
  assign biased_b = regfile_extended + scatter_extended;
  assign common_b = op_select_b[1] ? {1'b0, read_byte2} : (op_select_b[0] ? biased_b : scatter_extended);

  // Lanes
  assign lane_enable = op_mac | mac_e1 | mac_e2 | snap_e2;

  generate
    for (l = 0; l < 16; l = l + 1) begin : lane
      cae_lane mac_lane (
        .clk                 (clk),
        .rst                 (reset),
        .scan_en             (scan_en),
        .clock_enable        (lane_enable),
        .broadcast_byte      (broadcast_data[8*l +: 8]),
        .chain_byte          (chain_data[8*l +: 8]),
        .select_chain        (op_select_chain),
        .chain_valid         (chain_valid),
        .common_b            (common_b),
        .select_broadcast_b  (op_select_b == 2'd3),
        .multiply            (op_mac),
        .accumulate_clear_e1 (accumulate_clear_e1),
        .snap_e1             (snap_e1),
        .snapshot            (snapshots[32*l +: 32])
      );
    end
  endgenerate

  // Scale register
  cae_scale_register scale_register (
    .clk        (clk),
    .rst        (reset),
    .write      (op_scale_write),
    .swap       (op_snap),
    .value      (op_immediate),
    .read_index (scale_index),
    .read_value (scale_value)
  );

  // Requantizer
  cae_requant requant (
    .clk             (clk),
    .rst             (reset),
    .start           (op_snap),
    .shift_next      (op_immediate[5:0]),
    .to_regfile_next (op_to_regfile),
    .score_next      (op_score),
    .tile_scale_next (op_tile_scale),
    .entry_next      (op_write_address0),
    .tile_id         (tile_number),
    .snapshots       (snapshots),
    .scale_index     (scale_index),
    .scale_value     (scale_value),
    .funnel_data     (funnel_data),
    .result          (requant_result),
    .write_request   (requant_write_request),
    .write_address   (requant_write_address),
    .buffer_request  (buffer_request),
    .score_valid     (score_valid),
    .score_first     (score_first),
    .score_byte      (score_byte),
    .score_done      (score_done)
  );

  // Softmax
  cae_softmax softmax (
    .clk           (clk),
    .rst           (reset),
    .clear         (op_softmax_clear),
    .finish        (op_softmax_finish),
    .probability   (op_probability),
    .entry_next    (op_write_address0),
    .read_data     (read_data0),
    .score_valid   (score_valid),
    .score_first   (score_first),
    .score_byte    (score_byte),
    .score_done    (score_done),
    .scores        (requant_result),
    .result        (probability_result),
    .write_request (probability_write_request),
    .write_address (probability_write_address)
  );

  // Load the output buffer at the end of cycle 24 of the snapshot
  always @(posedge clk) begin
    if (reset) begin
      output_load <= 1'b0;
    end else begin
      output_load <= buffer_request;
    end
  end

  always @(posedge clk) begin
    if (output_load) begin
      output_buffer <= requant_result;
    end
  end

  // Collect, zero unless this tile is addressed
  always @(posedge clk) begin
    if (reset) begin
      collect_data <= 128'd0;
      collect_valid <= 1'b0;
    end else begin
      collect_data <= op_collect ? output_buffer : 128'd0;
      collect_valid <= op_collect;
    end
  end

  assign col_data = collect_data;
  assign col_valid = collect_valid;

  // Scan chains are stitched after synthesis
  assign scan_out = 2'b00;

endmodule
