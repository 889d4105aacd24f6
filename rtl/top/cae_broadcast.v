// Broadcast network

module cae_broadcast (
    input  wire         clk,
    input  wire         rst,

    // Sequencer operation at the end of the delay line
    input  wire         op_valid,
    input  wire [59:0]  op,
    input  wire         bc_weight,
    input  wire         bc_sram,
    input  wire         sc_chunk,
    input  wire         sc_weight,
    input  wire         sc_bias,
    input  wire [7:0]   bias,

    // Operand sources
    input  wire [127:0] weight_data,
    input  wire [127:0] chunk_data,
    input  wire [127:0] ring_data,

    // Collect requests
    input  wire         drain_valid,
    input  wire [3:0]   drain_tile,
    input  wire         writeback_valid,
    input  wire [3:0]   writeback_tile,

    // Quarter banks
    output reg  [3:0]   quarter_valid,
    output reg  [239:0] quarter_op,
    output reg  [511:0] quarter_data,
    output reg  [127:0] quarter_sc,
    output reg  [3:0]   quarter_rst
);

    localparam COLLECT = 54;

    reg         root_valid;
    reg [59:0]  root_op;
    reg [127:0] root_data;
    reg [127:0] root_sc;
    reg         root_rst;

    reg [1:0]   half_valid;
    reg [119:0] half_op;
    reg [255:0] half_data;
    reg [127:0] half_sc;
    reg [1:0]   half_rst;

    // Drains are never accepted while a write-back group is held, so the two never meet
    wire        collect = drain_valid | writeback_valid;
    wire [3:0]  collect_tile = drain_valid ? drain_tile : writeback_tile;
    wire [59:0] sequencer_op = op_valid ? op : 60'd0;
    wire [59:0] merged_op = {sequencer_op[59], collect ? collect_tile : sequencer_op[58:55],
                             sequencer_op[COLLECT] | collect, sequencer_op[53:0]};

    // Select the broadcast vector and the scattered bytes
    wire [127:0] bc_select = bc_weight ? weight_data : (bc_sram ? (chunk_data | ring_data) : 128'd0);
    wire [127:0] sc_select = sc_chunk ? chunk_data : (sc_weight ? weight_data : (sc_bias ? {16{bias}} : 128'd0));

    // Root register at the spine centre
    always @(posedge clk) begin
        if (rst) begin
            root_valid <= 1'b0;
        end else begin
            root_valid <= op_valid | collect;
        end
        root_op <= merged_op;
        root_data <= bc_select;
        root_sc <= sc_select;
        root_rst <= rst;
    end

    // Half banks, each between the two quarter banks that it feeds
    // The root reached the far quarter banks 490 um away in one cycle and
    // missed by 377 ps after routing, so a half bank splits that hop.
    // The quarter banks clear their valid bits from the reset that travels
    // with the operations, not from a reset stage of their own, so the root's
    // flops decide for the whole row whether an operation is dropped. The half
    // banks copy the root alone, which keeps a gate off the long hop.
    genvar half;
    generate
        for (half = 0; half < 2; half = half + 1) begin : halves
            always @(posedge clk) begin
                half_valid[half] <= root_valid;
                half_op[60 * half +: 60] <= root_op;
                half_data[128 * half +: 128] <= root_data;
                half_sc[64 * half +: 64] <= root_sc[64 * half +: 64];
                half_rst[half] <= root_rst;
            end
        end
    endgenerate

    // Quarter banks, each under the middle of its four tiles
    genvar quarter;
    generate
        for (quarter = 0; quarter < 4; quarter = quarter + 1) begin : quarters
            always @(posedge clk) begin
                if (half_rst[quarter / 2]) begin
                    quarter_valid[quarter] <= 1'b0;
                end else begin
                    quarter_valid[quarter] <= half_valid[quarter / 2];
                end
                quarter_op[60 * quarter +: 60] <= half_op[60 * (quarter / 2) +: 60];
                quarter_data[128 * quarter +: 128] <= half_data[128 * (quarter / 2) +: 128];
                quarter_sc[32 * quarter +: 32] <= half_sc[32 * quarter +: 32];
                quarter_rst[quarter] <= half_rst[quarter / 2];
            end
        end
    endgenerate

endmodule
