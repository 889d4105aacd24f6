// Siljan-CAE top-level testbench

`timescale 1ns / 1ps

module cae_tb;

  localparam int COMMAND_DEPTH = 1024;
  localparam int BEAT_DEPTH = 32768;
  localparam int RESULT_DEPTH = 8192;
  localparam int GROUP_DEPTH = RESULT_DEPTH / 16;
  localparam longint STALL_LIMIT = 20000;
  localparam longint CYCLE_LIMIT = 150000;
  localparam int POLL_INTERVAL = 32;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_IRQ = 12'h00C;
  localparam logic [11:0] ADDRESS_CMD0 = 12'h010;
  localparam logic [11:0] ADDRESS_CMD1 = 12'h014;
  localparam logic [11:0] ADDRESS_CMD2 = 12'h018;
  localparam logic [11:0] ADDRESS_DONE = 12'h01C;

  localparam logic [31:0] ID_VALUE = 32'h5CAE0001;
  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  localparam int OP_NOP = 0;
  localparam int OP_LOAD = 1;
  localparam int OP_PROJ = 2;
  localparam int OP_PROJK = 3;
  localparam int OP_POS = 4;
  localparam int OP_CONTENT = 5;
  localparam int OP_WSUM = 7;
  localparam int OP_CONV = 8;
  localparam int OP_HCOPY = 9;
  localparam int OP_RFLOAD = 10;
  localparam int OP_RING = 11;
  localparam int OP_CLEAR = 12;

  // Drain latency in stages, and its limit
  localparam int DRAIN_LATENCY = 11;
  localparam int DRAIN_LIMIT = 12;

  // A ready that rises at the fourth edge after a release is sampled high at the fifth
  localparam longint RELEASE_EDGES = 5;

  // A command pushed into an idle engine starts within two edges of its queue push, which
  // follows the write response by up to two edges. Its ready register rises at the next
  // edge, and the beat offered from the start is accepted at the one after.
  localparam longint COMMAND_START_EDGES = 8;

  // HCOPY issues 224 operations, one per cycle, and ends without the 48-cycle wait that follows a
  // command with a snap or sm operation. Its start and the done flag add less than 24 cycles.
  localparam longint HCOPY_LIMIT = 224 + 24;

  // LOAD of a transposed chunk, as the small case begins, and CMD1 bits that LOAD ignores
  localparam logic [31:0] LOAD_TRANSPOSED = {12'h0, 1'b1, 15'h0, 4'd1};
  localparam logic [31:0] IGNORED_BY_LOAD = 32'h0F3C_96A5;

  // An RFLOAD that waits for its weight beat enters the broadcast root at the ninth edge after the
  // edge that accepts the beat, and from there it reaches every tile. A core reset asserted after
  // that edge leaves its write in place, and one asserted before it leaves the old entry.
  localparam int RFLOAD_LAND_EDGES = 9;

  // Clocks and resets
  real period_ns = 0.941;
  real high_ns;
  real low_ns;
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b1;
  logic axi_rst_n = 1'b1;

  // Streams and drain
  logic [127:0] s_act_data = '0;
  logic s_act_valid = 1'b0;
  wire s_act_ready;
  logic [127:0] s_wgt_data = '0;
  logic s_wgt_valid = 1'b0;
  wire s_wgt_ready;
  wire [127:0] m_res_data;
  wire m_res_valid;
  logic m_res_ready = 1'b1;
  logic drain_valid = 1'b0;
  logic [3:0] drain_tile = '0;
  wire drain_ready;

  // AXI4-Lite
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  wire s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  wire irq;

  // Test
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [35:0] scan_in = '0;
  wire [35:0] scan_out;

  cae_top dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .s_act_data    (s_act_data),
    .s_act_valid   (s_act_valid),
    .s_act_ready   (s_act_ready),
    .s_wgt_data    (s_wgt_data),
    .s_wgt_valid   (s_wgt_valid),
    .s_wgt_ready   (s_wgt_ready),
    .m_res_data    (m_res_data),
    .m_res_valid   (m_res_valid),
    .m_res_ready   (m_res_ready),
    .drain_valid   (drain_valid),
    .drain_tile    (drain_tile),
    .drain_ready   (drain_ready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (3'b000),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (3'b000),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .irq           (irq),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Generate clk, and axi_clk rising with every second rising edge of clk
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.941;
    high_ns = $rtoi(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(high_ns);
      clk = 1'b0;
    end
  end

  // Count edges
  longint cycle = 0;
  longint axi_cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge axi_clk) axi_cycle <= axi_cycle + 1;

  // Tasks wake just after an edge and act on the handshakes that the monitors sampled at the
  // edge, because Verilator resumes a task only after the registers of that edge have updated.
  localparam real SETTLE_NS = 0.01;

  task automatic step_clk();
    @(posedge clk);
    #(SETTLE_NS);
  endtask

  task automatic step_axi();
    @(posedge axi_clk);
    #(SETTLE_NS);
  endtask

  // Errors
  int error_count = 0;
  string first_error = "";
  string test_name = "";

  function automatic void fail(input string message);
    if (error_count < 40) $display("ERROR cycle %0d: %s", cycle, message);
    if (error_count == 0) first_error = message;
    error_count++;
  endfunction

  task automatic finish_bench();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s, first: %s", error_count, test_name, first_error);
    end
    $finish;
  endtask

  // Random numbers
  int unsigned seed = 1;

  function automatic int unsigned random_step(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int random_below(inout int unsigned state, input int limit);
    int unsigned value;
    value = random_step(state);
    return int'(value % limit);
  endfunction

  // Case data
  logic [95:0] command_memory [COMMAND_DEPTH];
  logic [127:0] activation_memory [BEAT_DEPTH];
  logic [127:0] weight_memory [BEAT_DEPTH];
  logic [127:0] result_memory [RESULT_DEPTH];
  logic [31:0] size_memory [4];
  string case_name = "";
  int command_count = 0;
  int activation_count = 0;
  int weight_count = 0;
  int result_count = 0;
  int group_count = 0;

  // Case plan from the command table
  int command_weight_start [COMMAND_DEPTH];
  int command_weight_beats [COMMAND_DEPTH];
  int command_groups [COMMAND_DEPTH];
  longint command_push_cycle [COMMAND_DEPTH];
  int group_op [GROUP_DEPTH];
  int projection_command = -1;

  // Traffic state
  bit core_abort = 1'b0;
  bit axi_abandon = 1'b0;
  int traffic_running = 0;
  int activation_index = 0;
  int weight_index = 0;
  int weight_limit = 0;
  int commands_pushed = 0;
  int drain_group = 0;
  int drains_requested = 0;
  int results_received = 0;
  longint bench_progress_cycle = 0;
  longint monitor_progress_cycle = 0;
  logic [15:0] done_base = '0;

  // Run options
  bit workload_mode = 1'b0;
  bit weight_gaps = 1'b0;
  bit activation_gaps = 1'b0;
  bit result_stalls = 1'b0;
  bit drain_late = 1'b0;
  bit drain_measure = 1'b0;
  bit long_hold_request = 1'b0;
  bit reset_checks = 1'b0;
  bit reset_skewed = 1'b0;
  bit follow_writeback = 1'b0;
  int readers_queued = 0;

  // Leave the result beats to the trial that drains them, which sorts them by tile itself
  bit results_classified = 1'b0;

  // Projection window on the weight stream
  int projection_first_beat = -1;
  int projection_last_beat = -1;
  longint projection_first_cycle = -1;
  longint projection_last_cycle = -1;

  // Drain latencies
  int latency_max [16];
  int latency_min [16];
  int latency_samples [16];
  int early_drain_tile = -1;
  longint early_drain_offer_cycle = -1;
  longint early_drain_accept_cycle = -1;

  // Wrong vectors in each result group, and vectors checked
  int group_errors [GROUP_DEPTH];
  bit vector_checked [RESULT_DEPTH];

  // Last result beat of each tile
  logic [127:0] tile_result [16];

  // Drains waiting for their beat
  typedef struct packed {
    int group;
    int tile;
    longint accept_cycle;
  } drain_record_t;

  drain_record_t pending [$];

  // Monitor the core ports
  bit activation_taken = 1'b0;
  bit weight_taken = 1'b0;
  bit drain_taken = 1'b0;
  longint last_ready_low_cycle = -1;
  bit result_was_held = 1'b0;
  logic [127:0] held_result = '0;
  int stream_handshakes = 0;
  int drains_while_held = 0;
  int drain_ready_low_while_held = 0;
  int hold_left = 0;
  bit long_hold_taken = 1'b0;
  bit long_hold_active = 1'b0;
  int drains_in_hold = 0;
  bit credits_ran_out = 1'b0;
  int outstanding_at_stop = -1;
  int burst_left = 0;
  int unsigned ready_random = 32'h1234_5678;

  // Count the edges since rst_n was asserted. When the reset stages are given wire delays, a
  // port closes once its own stage sees the assertion, up to a fraction of a cycle after rst_n
  // falls, so the first edge after the assertion is not checked.
  int core_reset_edges = 0;

  always @(posedge clk) core_reset_edges <= rst_n ? 0 : core_reset_edges + 1;

  function automatic bit core_reset_reached();
    return !rst_n && (!reset_skewed || core_reset_edges > 0);
  endfunction

  always @(posedge clk) begin
    drain_record_t record;
    int latency;
    int index;

    // Check every port is closed while the core is in reset
    if (reset_checks && core_reset_reached()) begin
      if (s_act_ready) fail("s_act_ready high while rst_n is asserted");
      if (s_wgt_ready) fail("s_wgt_ready high while rst_n is asserted");
      if (drain_ready) fail("drain_ready high while rst_n is asserted");
      if (m_res_valid) fail("m_res_valid high while rst_n is asserted");
      if (s_act_valid && s_act_ready) fail("activation beat accepted while rst_n is asserted");
      if (s_wgt_valid && s_wgt_ready) fail("weight beat accepted while rst_n is asserted");
      if (drain_valid && drain_ready) fail("drain accepted while rst_n is asserted");
      if (m_res_valid && m_res_ready) fail("result beat transferred while rst_n is asserted");
    end

    // Record the handshakes of this edge
    activation_taken <= s_act_valid && s_act_ready;
    weight_taken <= s_wgt_valid && s_wgt_ready;
    drain_taken <= drain_valid && drain_ready;

    // Count stream beats
    if (s_act_valid && s_act_ready || s_wgt_valid && s_wgt_ready) begin
      stream_handshakes <= stream_handshakes + 1;
      monitor_progress_cycle <= cycle;
    end

    // Record accepted drains
    if (drain_valid && drain_ready) begin
      record.group = drain_group;
      record.tile = int'(drain_tile);
      record.accept_cycle = cycle;
      pending.push_back(record);
      monitor_progress_cycle <= cycle;
      if (!m_res_ready) drains_while_held <= drains_while_held + 1;
    end
    if (long_hold_active && !drain_ready) drain_ready_low_while_held <= drain_ready_low_while_held + 1;

    // Check drains against the credits in the long hold
    // No beat leaves while the hold lasts, so a drain accepted after drain_ready has fallen
    // with a drain offered would need room that the result FIFO does not have.
    if (long_hold_active && drain_valid && drain_ready) begin
      if (credits_ran_out) fail("drain accepted in the long hold after drain_ready fell, before any beat left");
      drains_in_hold <= drains_in_hold + 1;
    end
    if (long_hold_active && drain_valid && !drain_ready && !credits_ran_out) begin
      credits_ran_out <= 1'b1;
      outstanding_at_stop <= pending.size();
      $display("cycle %0d: drain_ready fell in the long hold with %0d beats outstanding", cycle, pending.size());
    end

    // Check result beats in request order
    if (m_res_valid && m_res_ready && rst_n) begin
      monitor_progress_cycle <= cycle;
      if (pending.size() == 0) begin
        fail($sformatf("result beat %h arrived with no drain outstanding", m_res_data));
      end else begin
        record = pending.pop_front();
        index = record.group * 16 + record.tile;
        tile_result[record.tile] = m_res_data;
        if (record.group >= group_count) begin
          fail($sformatf("result beat for group %0d, beyond the %0d groups of case %s", record.group, group_count, case_name));
        end else if (results_classified) begin
          vector_checked[index] = 1'b1;
        end else if (m_res_data !== result_memory[index]) begin
          vector_checked[index] = 1'b1;
          group_errors[record.group]++;
          fail($sformatf("case %s group %0d tile %0d: result %h, expected %h", case_name, record.group, record.tile, m_res_data, result_memory[index]));
        end else begin
          vector_checked[index] = 1'b1;
        end
        results_received <= results_received + 1;

        // Count the accepting edge as the first stage and the edge that loads m_res_data as
        // the last, as the stage table of the specification does
        latency = int'(cycle - record.accept_cycle);
        if (drain_measure && last_ready_low_cycle < record.accept_cycle) begin
          if (latency_samples[record.tile] == 0 || latency > latency_max[record.tile]) latency_max[record.tile] = latency;
          if (latency_samples[record.tile] == 0 || latency < latency_min[record.tile]) latency_min[record.tile] = latency;
          latency_samples[record.tile]++;
          if (latency != DRAIN_LATENCY) begin
            fail($sformatf("drain of tile %0d accepted at cycle %0d took %0d cycles, expected %0d", record.tile, record.accept_cycle, latency, DRAIN_LATENCY));
          end
        end
      end
    end

    // Check the result stream holds a beat that waits
    if (result_was_held && rst_n) begin
      if (!m_res_valid) fail("m_res_valid fell before the beat was accepted");
      else if (m_res_data !== held_result) fail("m_res_data changed while the beat waited for m_res_ready");
    end
    result_was_held <= m_res_valid && !m_res_ready && rst_n;
    held_result <= m_res_data;
    if (!m_res_ready) last_ready_low_cycle <= cycle;

    // Drive m_res_ready
    if (long_hold_request && !long_hold_taken) begin
      long_hold_taken <= 1'b1;
      long_hold_active <= 1'b1;
      hold_left <= 39;
      m_res_ready <= 1'b0;
      $display("cycle %0d: result port held low for 40 cycles", cycle);
    end else if (hold_left > 0) begin
      hold_left <= hold_left - 1;
      m_res_ready <= 1'b0;
    end else if (result_stalls && burst_left > 0) begin
      long_hold_active <= 1'b0;
      burst_left <= burst_left - 1;
      m_res_ready <= 1'b0;
    end else if (result_stalls && random_below(ready_random, 20) == 0) begin
      long_hold_active <= 1'b0;
      burst_left <= random_below(ready_random, 12);
      m_res_ready <= 1'b0;
    end else begin
      long_hold_active <= 1'b0;
      m_res_ready <= 1'b1;
    end
  end

  // Time each release of the core reset, and whether test mode bypassed its stages
  localparam int RELEASE_WATCH_EDGES = 16;
  longint core_release_cycle = -1;
  bit core_release_bypassed = 1'b0;
  int core_releases = 0;

  always @(posedge rst_n) begin
    core_release_cycle = cycle;
    core_release_bypassed = test_mode;
  end

  // Record the first edge after the release at which each core port is sampled high
  int release_weight_edge = 0;
  int release_activation_edge = 0;
  int release_drain_edge = 0;
  int release_result_edge = 0;

  function automatic string edge_text(input int edge_number);
    return edge_number == 0 ? $sformatf("not within %0d edges", RELEASE_WATCH_EDGES) : $sformatf("edge %0d", edge_number);
  endfunction

  always @(posedge clk) begin
    int edge_number;
    int expected;
    edge_number = int'(cycle + 1 - core_release_cycle);
    if (rst_n && core_release_cycle >= 0 && edge_number <= RELEASE_WATCH_EDGES) begin
      if (edge_number == 1) begin
        release_weight_edge = 0;
        release_activation_edge = 0;
        release_drain_edge = 0;
        release_result_edge = 0;
      end
      if (s_wgt_ready && release_weight_edge == 0) release_weight_edge = edge_number;
      if (s_act_ready && release_activation_edge == 0) release_activation_edge = edge_number;
      if (drain_ready && release_drain_edge == 0) release_drain_edge = edge_number;
      if (m_res_valid && release_result_edge == 0) release_result_edge = edge_number;

      // Check no core port opens before its unit leaves reset at the fourth edge
      if (!core_release_bypassed && edge_number < RELEASE_EDGES) begin
        if (s_wgt_ready) fail($sformatf("s_wgt_ready sampled high at edge %0d after the release of rst_n, before the units leave reset at the fourth edge", edge_number));
        if (s_act_ready) fail($sformatf("s_act_ready sampled high at edge %0d after the release of rst_n, before the units leave reset at the fourth edge", edge_number));
        if (drain_ready) fail($sformatf("drain_ready sampled high at edge %0d after the release of rst_n, before the units leave reset at the fourth edge", edge_number));
        if (m_res_valid) fail($sformatf("m_res_valid sampled high at edge %0d after the release of rst_n, before the units leave reset at the fourth edge", edge_number));
      end

      // Check the weight port opens on the first cycle its unit is out of reset, as the emptied
      // weight FIFO has room. With test mode the port drives the reset, so that is the first cycle.
      if (edge_number == RELEASE_WATCH_EDGES) begin
        core_releases++;
        expected = core_release_bypassed ? 1 : int'(RELEASE_EDGES);
        $display("cycle %0d: release %0d of rst_n%s: s_wgt_ready at %s, s_act_ready at %s, drain_ready at %s, m_res_valid at %s",
                 cycle, core_releases, core_release_bypassed ? " in test mode" : "", edge_text(release_weight_edge),
                 edge_text(release_activation_edge), edge_text(release_drain_edge), edge_text(release_result_edge));
        if (release_weight_edge != expected) begin
          fail($sformatf("s_wgt_ready first sampled high at %s after release %0d of rst_n, expected edge %0d", edge_text(release_weight_edge), core_releases, expected));
        end
      end
    end
  end

  // Monitor the AXI4-Lite ports
  bit write_response_held = 1'b0;
  bit read_response_held = 1'b0;
  logic [1:0] held_bresp = '0;
  logic [33:0] held_read = '0;
  bit write_address_taken = 1'b0;
  bit write_data_taken = 1'b0;
  bit write_response_taken = 1'b0;
  bit read_address_taken = 1'b0;
  bit read_data_taken = 1'b0;
  logic [1:0] taken_bresp = '0;
  logic [1:0] taken_rresp = '0;
  logic [31:0] taken_rdata = '0;

  always @(posedge axi_clk) begin
    // Record the handshakes of this edge
    write_address_taken <= s_axi_awvalid && s_axi_awready;
    write_data_taken <= s_axi_wvalid && s_axi_wready;
    write_response_taken <= s_axi_bvalid && s_axi_bready;
    read_address_taken <= s_axi_arvalid && s_axi_arready;
    read_data_taken <= s_axi_rvalid && s_axi_rready;
    taken_bresp <= s_axi_bresp;
    taken_rresp <= s_axi_rresp;
    taken_rdata <= s_axi_rdata;

    // Check no access is accepted while either reset is asserted
    if (reset_checks && (core_reset_reached() || !axi_rst_n)) begin
      if (s_axi_awready) fail($sformatf("s_axi_awready high while %s is asserted", rst_n ? "axi_rst_n" : "rst_n"));
      if (s_axi_wready) fail($sformatf("s_axi_wready high while %s is asserted", rst_n ? "axi_rst_n" : "rst_n"));
      if (s_axi_arready) fail($sformatf("s_axi_arready high while %s is asserted", rst_n ? "axi_rst_n" : "rst_n"));
    end

    // Check no response moves while the slave is in reset
    if (reset_checks && !axi_rst_n) begin
      if (s_axi_bvalid && s_axi_bready) fail("write response transferred while axi_rst_n is asserted");
      if (s_axi_rvalid && s_axi_rready) fail("read response transferred while axi_rst_n is asserted");
    end

    // Check responses hold until accepted
    if (write_response_held && axi_rst_n) begin
      if (!s_axi_bvalid) fail("s_axi_bvalid fell before the response was accepted");
      else if (s_axi_bresp !== held_bresp) fail("s_axi_bresp changed while the response waited");
    end
    if (read_response_held && axi_rst_n) begin
      if (!s_axi_rvalid) fail("s_axi_rvalid fell before the response was accepted");
      else if ({s_axi_rresp, s_axi_rdata} !== held_read) fail("s_axi_rdata changed while the response waited");
    end
    write_response_held <= s_axi_bvalid && !s_axi_bready && axi_rst_n;
    read_response_held <= s_axi_rvalid && !s_axi_rready && axi_rst_n;
    held_bresp <= s_axi_bresp;
    held_read <= {s_axi_rresp, s_axi_rdata};
  end

  // Check the responses and irq are low from the assertion of axi_rst_n. They are probed a few
  // ps after every change of axi_rst_n, because a register cleared only at the next axi_clk edge
  // would pass a check at the edges alone, and at every clk edge while it stays low.
  localparam real RESET_PROBE_NS = 0.005;

  function automatic void check_axi_outputs_low(input string moment);
    if (irq) fail($sformatf("irq high %s", moment));
    if (s_axi_rvalid) fail($sformatf("s_axi_rvalid high %s", moment));
    if (s_axi_bvalid) fail($sformatf("s_axi_bvalid high %s", moment));
  endfunction

  always @(axi_rst_n) begin
    #(RESET_PROBE_NS);
    if (reset_checks && axi_rst_n) check_axi_outputs_low($sformatf("%0.0f ps after the release of axi_rst_n", RESET_PROBE_NS * 1000.0));
    if (reset_checks && !axi_rst_n) check_axi_outputs_low($sformatf("%0.0f ps after the assertion of axi_rst_n", RESET_PROBE_NS * 1000.0));
  end

  always @(posedge clk) begin
    if (reset_checks && !axi_rst_n) check_axi_outputs_low("at a clk edge while axi_rst_n is asserted");
  end

  // Check the AXI4-Lite readies after a core reset release, counted in clk edges. The bench
  // releases between edges, where both synchronizers resolve the release alike, so no access
  // is accepted before the core units leave reset and an access offered across the release is
  // accepted at the first axi_clk edge after that.
  int release_write_address_edge = 0;
  int release_write_data_edge = 0;
  int release_read_address_edge = 0;
  bit release_axi_open = 1'b0;

  always @(posedge axi_clk) begin
    int edge_number;
    edge_number = int'(cycle + 1 - core_release_cycle);
    if (rst_n && core_release_cycle >= 0 && edge_number <= RELEASE_WATCH_EDGES) begin
      if (edge_number <= 2) begin
        release_write_address_edge = 0;
        release_write_data_edge = 0;
        release_read_address_edge = 0;
        release_axi_open = 1'b0;
      end
      if (s_axi_awready && release_write_address_edge == 0) release_write_address_edge = edge_number;
      if (s_axi_wready && release_write_data_edge == 0) release_write_data_edge = edge_number;
      if (s_axi_arready && release_read_address_edge == 0) release_read_address_edge = edge_number;

      // Check no access is accepted up to the fourth edge
      if (!core_release_bypassed && edge_number < RELEASE_EDGES) begin
        if (s_axi_awready) fail($sformatf("s_axi_awready sampled high at edge %0d after the release of rst_n, before the core units leave reset at the fourth edge", edge_number));
        if (s_axi_wready) fail($sformatf("s_axi_wready sampled high at edge %0d after the release of rst_n, before the core units leave reset at the fourth edge", edge_number));
        if (s_axi_arready) fail($sformatf("s_axi_arready sampled high at edge %0d after the release of rst_n, before the core units leave reset at the fourth edge", edge_number));
      end

      // Check an access offered across the release is taken at the first edge after
      if (!core_release_bypassed && edge_number >= RELEASE_EDGES && !release_axi_open) begin
        release_axi_open = 1'b1;
        if (s_axi_wvalid && !s_axi_wready) fail($sformatf("write data offered across the release of rst_n not accepted at edge %0d, the first axi_clk edge after the core units leave reset", edge_number));
        if (s_axi_arvalid && !s_axi_arready) fail($sformatf("read address offered across the release of rst_n not accepted at edge %0d, the first axi_clk edge after the core units leave reset", edge_number));
      end

      // Report the readies once they have had time to rise
      if (edge_number >= RELEASE_WATCH_EDGES - 1) begin
        $display("cycle %0d: AXI4-Lite readies after the release of rst_n%s: s_axi_awready at %s, s_axi_wready at %s, s_axi_arready at %s",
                 cycle, core_release_bypassed ? " in test mode" : "", edge_text(release_write_address_edge),
                 edge_text(release_write_data_edge), edge_text(release_read_address_edge));
      end
    end
  end

  // Watchdog
  always @(posedge clk) begin
    longint last;
    last = bench_progress_cycle > monitor_progress_cycle ? bench_progress_cycle : monitor_progress_cycle;
    if (cycle - last > STALL_LIMIT) begin
      fail($sformatf("watchdog: no progress for %0d cycles", STALL_LIMIT));
      report_state();
      finish_bench();
    end
    if (cycle > CYCLE_LIMIT) begin
      fail($sformatf("watchdog: run exceeded %0d cycles", CYCLE_LIMIT));
      report_state();
      finish_bench();
    end
  end

  function automatic void report_state();
    $display("state: case %s, commands pushed %0d of %0d, activation beats %0d of %0d, weight beats %0d of %0d",
             case_name, commands_pushed, command_count, activation_index, activation_count, weight_index, weight_count);
    $display("state: drains %0d, results %0d of %0d, drains waiting %0d, drain_ready %0d, s_act_ready %0d, s_wgt_ready %0d",
             drains_requested, results_received, result_count, pending.size(), drain_ready, s_act_ready, s_wgt_ready);
  endfunction

  function automatic void mark_progress();
    bench_progress_cycle = cycle;
  endfunction

  // AXI4-Lite write with separate address, data and response delays
  longint write_address_edge = 0;
  longint write_data_edge = 0;
  longint read_address_edge = 0;
  longint write_address_cycle = 0;
  longint write_data_cycle = 0;
  longint write_response_cycle = 0;

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, input int address_delay = 0, input int data_delay = 0,
                           input int response_delay = 0);
    response = 2'bxx;
    step_axi();
    s_axi_bready = response_delay == 0;
    fork
      begin
        repeat (address_delay) step_axi();
        s_axi_awaddr = address;
        s_axi_awvalid = 1'b1;
        forever begin
          step_axi();
          if (axi_abandon) break;
          if (write_address_taken) begin
            write_address_edge = axi_cycle;
            write_address_cycle = cycle;
            break;
          end
        end
        s_axi_awvalid = 1'b0;
      end
      begin
        repeat (data_delay) step_axi();
        s_axi_wdata = data;
        s_axi_wstrb = strobe;
        s_axi_wvalid = 1'b1;
        forever begin
          step_axi();
          if (axi_abandon) break;
          if (write_data_taken) begin
            write_data_edge = axi_cycle;
            write_data_cycle = cycle;
            break;
          end
        end
        s_axi_wvalid = 1'b0;
      end
    join

    // Take the response
    if (!axi_abandon) begin
      if (response_delay > 0) begin
        repeat (response_delay) step_axi();
        s_axi_bready = 1'b1;
      end
      forever begin
        step_axi();
        if (axi_abandon) break;
        if (write_response_taken) begin
          response = taken_bresp;
          write_response_cycle = cycle;
          break;
        end
      end
    end
    s_axi_bready = 1'b0;
    mark_progress();
  endtask

  // AXI4-Lite read, with the address offered at once when immediate is set
  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                          input int response_delay = 0, input bit immediate = 1'b0);
    data = 'x;
    response = 2'bxx;
    if (!immediate) step_axi();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = response_delay == 0;
    forever begin
      step_axi();
      if (axi_abandon) break;
      if (read_address_taken) begin
        read_address_edge = axi_cycle;
        break;
      end
    end
    s_axi_arvalid = 1'b0;

    // Take the data
    if (!axi_abandon) begin
      if (response_delay > 0) begin
        repeat (response_delay) step_axi();
        s_axi_rready = 1'b1;
      end
      forever begin
        step_axi();
        if (axi_abandon) break;
        if (read_data_taken) begin
          data = taken_rdata;
          response = taken_rresp;
          break;
        end
      end
    end
    s_axi_rready = 1'b0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    axi_write(address, data, strobe, response);
    if (response !== OKAY) fail($sformatf("write of %h to %h answered %b", data, address, response));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== OKAY) fail($sformatf("read of %h answered %b", address, response));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected,
                                 input logic [31:0] mask, input string label);
    logic [31:0] value;
    read_register(address, value);
    if ((value & mask) !== (expected & mask)) fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", label, address, value, expected, mask));
  endtask

  // Push one command through CMD0, CMD1 and CMD2
  task automatic push_command(input logic [95:0] command, output logic [1:0] response);
    write_register(ADDRESS_CMD0, command[31:0]);
    write_register(ADDRESS_CMD1, command[63:32]);
    axi_write(ADDRESS_CMD2, command[95:64], 4'hF, response);
  endtask

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  // Load one case from tests/cases, or from the folder given by +cases
  string case_root = "tests/cases";

  task automatic load_case(input string name);
    string folder;
    folder = {case_root, "/", name, "/"};
    case_name = name;
    foreach (group_errors[group]) group_errors[group] = 0;
    foreach (vector_checked[index]) vector_checked[index] = 1'b0;
    foreach (size_memory[index]) size_memory[index] = '0;
    if (!file_exists({folder, "sizes.hex"})) begin
      fail($sformatf("case %s not found under %s", name, case_root));
      finish_bench();
    end
    $readmemh({folder, "sizes.hex"}, size_memory);
    command_count = int'(size_memory[0]);
    activation_count = int'(size_memory[1]);
    weight_count = int'(size_memory[2]);
    result_count = int'(size_memory[3]);
    group_count = result_count / 16;
    if (command_count > COMMAND_DEPTH || activation_count > BEAT_DEPTH || weight_count > BEAT_DEPTH ||
        result_count > RESULT_DEPTH || result_count % 16 != 0) begin
      fail($sformatf("case %s has sizes beyond the bench: %0d %0d %0d %0d", name, command_count, activation_count, weight_count, result_count));
      finish_bench();
    end
    if (command_count > 0) $readmemh({folder, "commands.hex"}, command_memory, 0, command_count - 1);
    if (activation_count > 0) $readmemh({folder, "activation.hex"}, activation_memory, 0, activation_count - 1);
    if (weight_count > 0) $readmemh({folder, "weight.hex"}, weight_memory, 0, weight_count - 1);
    if (result_count > 0) $readmemh({folder, "results.hex"}, result_memory, 0, result_count - 1);
    $display("cycle %0d: case %s: %0d commands, %0d activation beats, %0d weight beats, %0d result groups",
             cycle, name, command_count, activation_count, weight_count, group_count);
    plan_case();
  endtask

  // Work out each command's beats and result groups from the interface tables
  function automatic bit key_block_valid(input int block, input int ring_frames);
    return 48 - 16 * block <= ring_frames;
  endfunction

  function automatic void plan_case();
    int ring_frames;
    int activation_total;
    int weight_total;
    int group_total;
    ring_frames = 0;
    activation_total = 0;
    weight_total = 0;
    group_total = 0;
    projection_command = -1;
    for (int index = 0; index < command_count; index++) begin
      logic [95:0] command;
      int op;
      int groups;
      int depth;
      int activations;
      int weights;
      int results;
      command = command_memory[index];
      op = int'(command[3:0]);
      groups = int'(command[11:8]) + 1;
      depth = 16 * (int'(command[67:64]) + 1);
      activations = 0;
      weights = 0;
      results = 0;
      case (op)
        OP_LOAD: activations = 256;
        OP_PROJ: begin
          weights = depth * groups;
          activations = 2 * groups;
          if (command[15:14] == 2'd0 || command[15:14] == 2'd3) results = groups;
          if (projection_command < 0) projection_command = index;
        end
        OP_PROJK: begin
          weights = depth * groups;
          activations = 2 * groups;
        end
        OP_POS: begin
          if (command[27:26] != 2'd3 && key_block_valid(int'(command[27:26]), ring_frames)) begin
            weights = 64;
            activations = 4;
          end
        end
        OP_CONTENT: begin
          if (command[7:4] < 4'd3 && key_block_valid(int'(command[7:4]), ring_frames)) activations = 4;
        end
        OP_WSUM: begin
          if (key_block_valid(2, ring_frames)) results = 1;
        end
        OP_CONV: begin
          weights = 15 * groups;
          activations = 2 * groups;
          results = groups;
        end
        OP_RFLOAD: weights = 1;
        OP_RING: ring_frames = ring_frames + 16 > 48 ? 48 : ring_frames + 16;
        OP_CLEAR: ring_frames = 0;
        default: ;
      endcase
      command_weight_start[index] = weight_total;
      command_weight_beats[index] = weights;
      command_groups[index] = results;
      for (int group = group_total; group < group_total + results && group < GROUP_DEPTH; group++) group_op[group] = op;
      activation_total += activations;
      weight_total += weights;
      group_total += results;
    end
    if (activation_total != activation_count || weight_total != weight_count || group_total != group_count) begin
      $display("note: case %s sizes differ from the interface tables: activation %0d/%0d, weight %0d/%0d, groups %0d/%0d",
               case_name, activation_total, activation_count, weight_total, weight_count, group_total, group_count);
    end
  endfunction

  // Feed the activation stream in order
  task automatic feed_activations();
    int unsigned state;
    int gap;
    bit offer;
    state = seed ^ 32'h0A5A_5A5A;
    gap = 0;
    activation_index = 0;
    s_act_valid = 1'b0;
    while (activation_index < activation_count) begin
      step_clk();
      if (core_abort) break;
      if (activation_taken) activation_index++;
      if (!s_act_valid || activation_taken) begin
        offer = activation_index < activation_count;
        if (activation_gaps) begin
          if (gap > 0) begin
            gap--;
            offer = 1'b0;
          end else if (random_below(state, 6) == 0) begin
            gap = random_below(state, 8);
            offer = 1'b0;
          end
        end
        s_act_valid = offer;
        if (offer) s_act_data = activation_memory[activation_index];
      end
    end
    s_act_valid = 1'b0;
  endtask

  // Feed the weight stream in order
  task automatic feed_weights();
    bit offer;
    int stalls_reported;
    stalls_reported = 0;
    weight_index = 0;
    s_wgt_valid = 1'b0;
    while (weight_index < weight_count) begin
      step_clk();
      if (core_abort) break;

      // Report where the measured projection waits for the engine
      if (s_wgt_valid && !weight_taken && weight_index >= projection_first_beat && weight_index <= projection_last_beat) begin
        if (stalls_reported < 8) $display("cycle %0d: projection weight beat %0d waits", cycle, weight_index - projection_first_beat);
        stalls_reported++;
      end

      if (weight_taken) begin
        if (weight_index == projection_first_beat) projection_first_cycle = cycle;
        if (weight_index == projection_last_beat) projection_last_cycle = cycle;
        weight_index++;
      end
      if (!s_wgt_valid || weight_taken) begin
        offer = weight_index < weight_count && weight_index < weight_limit;
        if (weight_gaps && cycle % 7 == 6) offer = 1'b0;
        s_wgt_valid = offer;
        if (offer) s_wgt_data = weight_memory[weight_index];
      end
    end
    s_wgt_valid = 1'b0;
  endtask

  // Request one drain and wait until it is accepted
  task automatic offer_drain(input int tile);
    drain_valid = 1'b1;
    drain_tile = 4'(tile);
    forever begin
      step_clk();
      if (core_abort) break;
      if (drain_taken) break;
    end
    if (!core_abort) drains_requested++;
  endtask

  // Shuffle the tiles of one group
  task automatic shuffle_tiles(inout int unsigned state, output int order [16]);
    int other;
    int swap;
    for (int tile = 0; tile < 16; tile++) order[tile] = tile;
    for (int tile = 15; tile > 0; tile--) begin
      other = random_below(state, tile + 1);
      swap = order[tile];
      order[tile] = order[other];
      order[other] = swap;
    end
  endtask

  // Drain every result group
  task automatic request_drains();
    int unsigned state;
    int order [16];
    int sequence_tiles [$];
    int waited;
    bit seen_low;
    state = seed ^ 32'h00C0_FFEE;
    for (int group = 0; group < group_count; group++) begin
      drain_group = group;
      sequence_tiles.delete();

      // Choose the order of tiles
      if (drain_late || drain_measure) begin
        shuffle_tiles(state, order);
      end else begin
        for (int tile = 0; tile < 16; tile++) order[tile] = tile;
      end
      for (int position = 0; position < 16; position++) sequence_tiles.push_back(order[position]);

      // Repeat one tile back to back
      if (drain_measure) begin
        int position;
        position = random_below(state, 16);
        sequence_tiles.insert(position, order[position]);
      end

      // Offer the first drain of the run before any result exists
      if (drain_measure && group == 0) begin
        early_drain_tile = sequence_tiles[0];
        early_drain_offer_cycle = cycle;
      end

      // Wait a while after the group is ready
      if (drain_late) begin
        while (!drain_ready && !core_abort) step_clk();
        repeat (random_below(state, 100)) step_clk();
        if (group < GROUP_DEPTH && group_op[group] == OP_CONV && !long_hold_request) long_hold_request = 1'b1;
        if (group == group_count - 1 && !long_hold_request) long_hold_request = 1'b1;
      end

      for (int position = 0; position < sequence_tiles.size(); position++) begin
        bit back_to_back;
        back_to_back = position > 0 && sequence_tiles[position] == sequence_tiles[position - 1];

        // Space the drains so that every beat finds the result FIFO empty
        if (drain_measure && !back_to_back && !(group == 0 && position == 0)) begin
          drain_valid = 1'b0;
          step_clk();
          while (pending.size() != 0 && !core_abort) step_clk();
          repeat (2) step_clk();
        end

        // Leave random gaps between late drains
        if (drain_late && !long_hold_active && random_below(state, 3) == 0) begin
          drain_valid = 1'b0;
          repeat (1 + random_below(state, 6)) step_clk();
        end

        offer_drain(sequence_tiles[position]);
        if (core_abort) break;
        if (drain_measure && group == 0 && position == 0) early_drain_accept_cycle = cycle;
      end
      drain_valid = 1'b0;
      if (core_abort) break;

      // Check drain_ready falls once every tile has been drained
      seen_low = 1'b0;
      waited = 0;
      while (!seen_low && waited < 4) begin
        step_clk();
        if (core_abort) break;
        if (!drain_ready) seen_low = 1'b1;
        waited++;
      end
      if (core_abort) break;
      if (!seen_low) fail($sformatf("drain_ready stayed high for 4 cycles after every tile of group %0d was drained", group));
      while (drain_ready && !core_abort) step_clk();
      if (group % 4 == 3 || group == group_count - 1) $display("cycle %0d: case %s: %0d of %0d result groups drained", cycle, case_name, group + 1, group_count);
    end
    drain_valid = 1'b0;
  endtask

  // Start the streams and the drains
  task automatic start_traffic();
    core_abort = 1'b0;
    traffic_running = 3;
    fork
      begin
        feed_activations();
        traffic_running--;
      end
      begin
        feed_weights();
        traffic_running--;
      end
      begin
        request_drains();
        traffic_running--;
      end
    join_none
  endtask

  task automatic read_done_base();
    logic [31:0] value;
    read_register(ADDRESS_DONE, value);
    done_base = value[15:0];
  endtask

  // Wait until the command queue has room for one more command
  int known_queued = 4;

  task automatic wait_queue_room();
    logic [31:0] status;
    while (known_queued >= 4 && !core_abort) begin
      read_register(ADDRESS_STATUS, status);
      known_queued = status[1] ? 4 : int'(status[4:2]);
      if (known_queued >= 4) repeat (8) step_clk();
    end
  endtask

  // Wait until a number of commands of this case have completed
  task automatic wait_done_count(input int count);
    logic [31:0] value;
    forever begin
      read_register(ADDRESS_DONE, value);
      if (16'(value[15:0] - done_base) >= 16'(count) || core_abort) break;
      repeat (8) step_clk();
    end
  endtask

  task automatic wait_command_taken();
    logic [31:0] status;
    forever begin
      read_register(ADDRESS_STATUS, status);
      if (status[0] && status[4:2] == 3'd0) break;
    end
  endtask

  // Poll STATUS until no command runs or waits
  task automatic wait_idle(input string label);
    logic [31:0] status;
    for (int poll = 0; poll < 200; poll++) begin
      read_register(ADDRESS_STATUS, status);
      if (!status[0]) return;
      repeat (8) step_clk();
    end
    fail($sformatf("%s: engine still busy (STATUS %h)", label, status));
  endtask

  function automatic bit writes_back(input logic [95:0] command);
    return command[3:0] == 4'(OP_PROJK) || command[3:0] == 4'(OP_PROJ) && command[15:14] == 2'd2;
  endfunction

  // Push every command of the case, polling STATUS so that none is pushed into a full queue
  task automatic push_commands(input int first = 0);
    logic [1:0] response;
    logic [31:0] done;
    known_queued = 4;
    commands_pushed = first;
    for (int index = first; index < command_count; index++) begin
      if (core_abort) break;

      // Start the measured projection from an idle engine
      if (workload_mode && index == projection_command) begin
        wait_done_count(index);
        known_queued = 0;
      end

      wait_queue_room();
      if (core_abort) break;
      push_command(command_memory[index], response);
      if (response !== OKAY) fail($sformatf("push of command %0d (%h) answered %b", index, command_memory[index], response));
      command_push_cycle[index] = cycle;
      commands_pushed = index + 1;
      known_queued++;

      // Check the command behind a write-back was queued before the write-back completed
      if (follow_writeback && index > 0 && writes_back(command_memory[index - 1])) begin
        read_register(ADDRESS_DONE, done);
        if (16'(done[15:0] - done_base) >= 16'(index)) begin
          fail($sformatf("case %s: command %0d was pushed after the write-back ahead of it had completed", case_name, index));
        end else begin
          readers_queued++;
          $display("cycle %0d: command %0d queued behind write-back command %0d, %0d commands done", cycle, index, index - 1, 16'(done[15:0] - done_base));
        end
      end

      // Open the weight stream once the sequencer has taken the projection, so that the
      // measured window holds the projection alone and not the start of the command
      if (workload_mode && index == projection_command) begin
        wait_command_taken();
        weight_limit = weight_count;
        $display("cycle %0d: projection command %0d running, weight stream opened", cycle, index);
      end
    end
  endtask

  // Poll until the engine is idle and, with use_done, until DONE has counted every command
  task automatic wait_commands_done(input bit use_done);
    logic [31:0] status;
    logic [31:0] done;
    logic [15:0] last_done;
    longint last_report;
    int idle_polls;
    idle_polls = 0;
    last_done = done_base;
    last_report = cycle;
    forever begin
      if (core_abort) break;
      read_register(ADDRESS_STATUS, status);
      read_register(ADDRESS_DONE, done);
      if (done[15:0] != last_done) begin
        last_done = done[15:0];
        mark_progress();
      end
      if (!status[0] && status[4:2] == 3'd0 && (!use_done || 16'(done[15:0] - done_base) == 16'(command_count))) break;
      if (use_done && !status[0] && status[4:2] == 3'd0 && commands_pushed == command_count && traffic_running == 0) idle_polls++;
      else idle_polls = 0;
      if (idle_polls == 4) begin
        fail($sformatf("case %s: engine idle with every beat taken, but DONE counted %0d of %0d commands", case_name, 16'(done[15:0] - done_base), command_count));
        break;
      end
      if (cycle - last_report >= 4096) begin
        last_report = cycle;
        $display("cycle %0d: case %s: %0d of %0d commands done, activation %0d of %0d, weight %0d of %0d, results %0d of %0d",
                 cycle, case_name, 16'(done[15:0] - done_base), command_count, activation_index, activation_count,
                 weight_index, weight_count, results_received, result_count);
      end
      repeat (POLL_INTERVAL) step_clk();
    end
    if (use_done && 16'(done[15:0] - done_base) != 16'(command_count)) begin
      fail($sformatf("DONE advanced by %0d, expected %0d", 16'(done[15:0] - done_base), command_count));
    end
  endtask

  // Wait for the streams and drains of the case to finish
  task automatic wait_traffic();
    while (traffic_running != 0) step_clk();
  endtask

  // Check that nothing is left over once the case is complete
  task automatic check_leftovers(input bit expect_done_irq);
    logic [31:0] status;
    logic [31:0] value;
    bit drain_ready_seen;
    drain_ready_seen = 1'b0;
    repeat (64) begin
      step_clk();
      if (drain_ready) drain_ready_seen = 1'b1;
    end
    if (drain_ready_seen) fail($sformatf("case %s: drain_ready high after every result group was drained", case_name));
    if (pending.size() != 0) fail($sformatf("case %s: %0d drains never returned a beat", case_name, pending.size()));
    if (results_received != drains_requested) fail($sformatf("case %s: %0d result beats for %0d drains", case_name, results_received, drains_requested));
    for (int index = 0; index < result_count; index++) begin
      if (!vector_checked[index]) begin
        fail($sformatf("case %s: result vector %0d (group %0d, tile %0d) never checked", case_name, index, index / 16, index % 16));
        break;
      end
    end
    if (activation_index != activation_count) fail($sformatf("case %s: %0d activation beats taken, expected %0d", case_name, activation_index, activation_count));
    if (weight_index != weight_count) fail($sformatf("case %s: %0d weight beats taken, expected %0d", case_name, weight_index, weight_count));
    for (int group = 0; group < group_count; group++) begin
      if (group_errors[group] != 0) $display("case %s: group %0d (op %0d): %0d of 16 vectors wrong", case_name, group, group_op[group], group_errors[group]);
    end
    read_register(ADDRESS_STATUS, status);
    if (status[5:0] != 6'd0) fail($sformatf("case %s: STATUS %h after the last command, expected busy, full, queued and result flags clear", case_name, status));
    read_register(ADDRESS_IRQ, value);
    if (expect_done_irq && !value[0]) fail($sformatf("case %s: IRQ done not set after the last command (IRQ %h)", case_name, value));
    write_register(ADDRESS_IRQ, 32'h3);
    $display("cycle %0d: case %s complete, %0d result beats checked against %0d vectors", cycle, case_name, results_received, result_count);
  endtask

  // Run one case from start to end
  task automatic run_case(input string name);
    load_case(name);
    results_received = 0;
    drains_requested = 0;
    weight_limit = weight_count;
    projection_first_beat = -1;
    projection_last_beat = -1;
    if (workload_mode) begin
      if (projection_command < 0) begin
        fail($sformatf("case %s has no PROJ command to measure", name));
        finish_bench();
      end
      weight_limit = command_weight_start[projection_command];
      projection_first_beat = command_weight_start[projection_command];
      projection_last_beat = projection_first_beat + command_weight_beats[projection_command] - 1;
    end
    read_done_base();
    write_register(ADDRESS_IRQ, 32'h3);
    start_traffic();
    push_commands();
    wait_commands_done(1'b1);
    wait_traffic();
    check_leftovers(1'b1);
  endtask

  // Assert one reset between clock edges, hold it, and release it between edges
  task automatic pulse_core_reset(input int cycles);
    step_clk();
    #(period_ns * 0.3);
    rst_n = 1'b0;
    repeat (cycles) step_clk();
    #(period_ns * 0.3);
    rst_n = 1'b1;
  endtask

  // Assert both resets just after time zero, so that the synchronizer flops see a falling edge
  task automatic power_on_reset();
    #(0.1);
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    reset_checks = 1'b1;
    repeat (16) step_clk();
    #(period_ns * 0.3);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (8) step_clk();
    mark_progress();
  endtask

  // Sustained projection
  task automatic test_workload();
    longint cycles;
    workload_mode = 1'b1;
    run_case("projection");
    cycles = projection_last_cycle - projection_first_cycle + 1;
    $display("projection: first weight beat accepted at cycle %0d, last at cycle %0d", projection_first_cycle, projection_last_cycle);
    $display("FIGURE projection_cycles %0d", cycles);
    if (projection_first_cycle < 0 || projection_last_cycle < 0) fail("projection weight beats were not seen");
    else if (cycles != longint'(command_weight_beats[projection_command])) fail($sformatf("projection took %0d cycles, expected %0d", cycles, command_weight_beats[projection_command]));
  endtask

  // Attention over three chunks, then the softmax corner cases
  task automatic test_attention();
    run_case("attention");
    run_case("softmax");
  endtask

  // Garbage in the memories, a core reset, then the first chunks
  task automatic test_first_chunks();
    run_case("garbage");
    $display("cycle %0d: rst_n asserted alone", cycle);
    pulse_core_reset(24);
    repeat (8) step_clk();
    mark_progress();
    run_case("first_chunks");
  endtask

  // Stream stalls, result port stalls and late drains
  task automatic test_stalls();
    weight_gaps = 1'b1;
    activation_gaps = 1'b1;
    result_stalls = 1'b1;
    drain_late = 1'b1;
    run_case("stalls");
    $display("stalls: %0d drains accepted while m_res_ready was low, drain_ready low for %0d cycles of the long hold",
             drains_while_held, drain_ready_low_while_held);
    if (!long_hold_taken) fail("the 40-cycle hold of the result port never happened");

    // Check the hold ran the result FIFO out of credits
    $display("stalls: %0d drains accepted in the long hold, %0d beats outstanding when drain_ready fell", drains_in_hold, outstanding_at_stop);
    if (drains_in_hold == 0) fail("no drain was accepted while the long hold kept m_res_ready low");
    if (!credits_ran_out) fail("drain_ready never fell on spent credits while the long hold kept m_res_ready low");
  endtask

  // Drain latency of every tile
  task automatic test_drain();
    int largest;
    int smallest;
    drain_measure = 1'b1;
    foreach (latency_samples[tile]) latency_samples[tile] = 0;
    run_case("small");

    // Check the early drain waited for a result group
    $display("drain: early drain of tile %0d offered at cycle %0d, accepted at cycle %0d", early_drain_tile, early_drain_offer_cycle, early_drain_accept_cycle);
    for (int index = 0; index < command_count; index++) begin
      if (command_groups[index] > 0) begin
        if (early_drain_accept_cycle <= command_push_cycle[index]) fail("a drain was accepted before the command that produces the results was pushed");
        break;
      end
    end

    // Report each tile
    largest = 0;
    smallest = 1000;
    for (int tile = 0; tile < 16; tile++) begin
      if (latency_samples[tile] == 0) begin
        fail($sformatf("no clean latency sample for tile %0d", tile));
      end else begin
        $display("drain latency tile %0d: %0d cycles (%0d drains, smallest %0d)", tile, latency_max[tile], latency_samples[tile], latency_min[tile]);
        if (latency_max[tile] > largest) largest = latency_max[tile];
        if (latency_max[tile] < smallest) smallest = latency_max[tile];
      end
    end
    $display("FIGURE drain_cycles %0d", largest);
    $display("FIGURE drain_spread_cycles %0d", largest - smallest);
    if (largest > DRAIN_LIMIT) fail($sformatf("drain latency %0d exceeds %0d cycles", largest, DRAIN_LIMIT));
    if (largest != smallest) fail($sformatf("drain latency differs between tiles: %0d to %0d", smallest, largest));
  endtask

  // Register file loads, then the requantizer's corners
  task automatic test_rfload();
    run_case("rfload");
    run_case("requant");
  endtask

  // Commands queued behind write-backs, reading the ring rows just written
  task automatic test_writeback();
    int followers;
    follow_writeback = 1'b1;
    readers_queued = 0;
    run_case("writeback");
    followers = 0;
    for (int index = 1; index < command_count; index++) begin
      if (writes_back(command_memory[index - 1])) followers++;
    end
    $display("writeback: %0d of %0d commands behind a write-back were queued before it completed", readers_queued, followers);
    if (followers == 0) fail("case writeback has no command behind a write-back");
    if (readers_queued != followers) fail($sformatf("%0d of %0d commands behind a write-back were queued in time", readers_queued, followers));
  endtask

  // Set irq, leave a read or write response waiting for its ready, and assert axi_rst_n in the
  // middle of an axi_clk cycle. The monitors check irq and the response valid from the assertion.
  localparam real AXI_RESET_OFFSET_NS = 0.3;

  task automatic axi_reset_with_response(input bit write);
    logic [1:0] response;
    bit address_done;
    bit data_done;
    string access;
    string valid_name;
    access = "read";
    valid_name = "s_axi_rvalid";
    if (write) begin
      access = "write";
      valid_name = "s_axi_bvalid";
    end

    // Raise irq with a NOP
    write_register(ADDRESS_CTRL, 32'h1);
    push_command({92'h0, 4'(OP_NOP)}, response);
    if (response !== OKAY) fail($sformatf("push of the NOP before axi_rst_n answered %b", response));
    wait_idle("NOP before axi_rst_n");
    repeat (4) step_axi();
    if (!irq) fail("irq low before axi_rst_n with irq_en and IRQ done set");

    // Start the access with its response ready held low
    step_axi();
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    if (write) begin
      s_axi_awaddr = ADDRESS_CMD0;
      s_axi_awvalid = 1'b1;
      s_axi_wdata = 32'h0D15_EA5E;
      s_axi_wstrb = 4'hF;
      s_axi_wvalid = 1'b1;
    end else begin
      s_axi_araddr = ADDRESS_ID;
      s_axi_arvalid = 1'b1;
    end
    address_done = 1'b0;
    data_done = !write;
    for (int edge_number = 0; edge_number < 16 && !(address_done && data_done); edge_number++) begin
      step_axi();
      if (write ? write_address_taken : read_address_taken) begin
        address_done = 1'b1;
        s_axi_awvalid = 1'b0;
        s_axi_arvalid = 1'b0;
      end
      if (write && write_data_taken) begin
        data_done = 1'b1;
        s_axi_wvalid = 1'b0;
      end
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    if (!address_done || !data_done) fail($sformatf("%s before axi_rst_n not accepted within 16 axi_clk edges", access));
    repeat (2) step_axi();
    if (!(write ? s_axi_bvalid : s_axi_rvalid)) fail($sformatf("%s low with the response waiting, before axi_rst_n", valid_name));

    // Assert axi_rst_n after the clk edge at which axi_clk falls
    @(posedge clk);
    #(AXI_RESET_OFFSET_NS);
    if (axi_clk) fail("axi_rst_n meant for the middle of an axi_clk cycle fell in its first half");
    axi_rst_n = 1'b0;
    #(RESET_PROBE_NS);
    $display("cycle %0d: axi: axi_rst_n asserted %0.0f ps after a clk edge with the %s response waiting: irq %0d, %s %0d",
             cycle, AXI_RESET_OFFSET_NS * 1000.0, access, irq, valid_name, write ? s_axi_bvalid : s_axi_rvalid);
    repeat (4) step_axi();
    step_clk();
    #(period_ns * 0.3);
    axi_rst_n = 1'b1;

    // Check the abandoned response does not come back
    for (int edge_number = 0; edge_number < 8; edge_number++) begin
      step_axi();
      if (write ? s_axi_bvalid : s_axi_rvalid) begin
        fail($sformatf("%s high at axi_clk edge %0d after the release of axi_rst_n, for an access it abandoned", valid_name, edge_number + 1));
        break;
      end
    end
    expect_register(ADDRESS_CTRL, 32'h0, '1, "CTRL after axi_rst_n with a response waiting");
    expect_register(ADDRESS_IRQ, 32'h0, '1, "IRQ after axi_rst_n with a response waiting");
    expect_register(ADDRESS_CMD0, 32'h0, '1, "CMD0 after axi_rst_n with a response waiting");
    if (irq) fail("irq high after axi_rst_n with a response waiting");
  endtask

  // AXI4-Lite registers
  task automatic test_axi();
    logic [31:0] value;
    logic [31:0] old_value;
    logic [1:0] response;
    logic [1:0] read_response;
    int accepted;
    longint push_cycle;

    // Check the reset values
    $display("cycle %0d: axi: reset values", cycle);
    expect_register(ADDRESS_ID, ID_VALUE, '1, "ID");
    expect_register(ADDRESS_CTRL, 32'h0, '1, "CTRL reset");
    expect_register(ADDRESS_STATUS, 32'h0, '1, "STATUS reset");
    expect_register(ADDRESS_IRQ, 32'h0, '1, "IRQ reset");
    expect_register(ADDRESS_CMD0, 32'h0, '1, "CMD0 reset");
    expect_register(ADDRESS_CMD1, 32'h0, '1, "CMD1 reset");
    expect_register(ADDRESS_CMD2, 32'h0, '1, "CMD2 reset");
    expect_register(ADDRESS_DONE, 32'h0, '1, "DONE reset");
    if (irq) fail("irq high after reset");

    // Check unmapped addresses and ignored address bits
    $display("cycle %0d: axi: unmapped addresses", cycle);
    expect_register(12'h020, 32'h0, '1, "unmapped 0x020");
    expect_register(12'h800, 32'h0, '1, "unmapped 0x800");
    expect_register(12'hFFC, 32'h0, '1, "unmapped 0xFFC");
    write_register(12'h020, 32'hFFFF_FFFF);
    write_register(12'hFFC, 32'hFFFF_FFFF);
    expect_register(12'h020, 32'h0, '1, "unmapped 0x020 after a write");
    write_register(ADDRESS_ID, 32'h0);
    expect_register(ADDRESS_ID, ID_VALUE, '1, "ID after a write");
    expect_register(12'h003, ID_VALUE, '1, "ID with address bits 1:0 set");
    expect_register(ADDRESS_CTRL, 32'h0, '1, "CTRL after unmapped writes");
    expect_register(ADDRESS_CMD0, 32'h0, '1, "CMD0 after unmapped writes");
    expect_register(ADDRESS_DONE, 32'h0, '1, "DONE after unmapped writes");

    // Check byte strobes on CMD0 and CMD1
    $display("cycle %0d: axi: byte strobes", cycle);
    write_register(ADDRESS_CMD0, 32'h1122_3344);
    expect_register(ADDRESS_CMD0, 32'h1122_3344, '1, "CMD0 full write");
    write_register(ADDRESS_CMD0, 32'hAABB_CCDD, 4'b0101);
    expect_register(ADDRESS_CMD0, 32'h11BB_33DD, '1, "CMD0 strobes 0101");
    write_register(ADDRESS_CMD0, 32'hEEFF_0099, 4'b1010);
    expect_register(ADDRESS_CMD0, 32'hEEBB_00DD, '1, "CMD0 strobes 1010");
    write_register(ADDRESS_CMD0, 32'h0000_0000, 4'b0000);
    expect_register(ADDRESS_CMD0, 32'hEEBB_00DD, '1, "CMD0 strobes 0000");
    write_register(ADDRESS_CMD1, 32'h5566_7788, 4'b1000);
    expect_register(ADDRESS_CMD1, 32'h5500_0000, '1, "CMD1 strobes 1000");
    write_register(ADDRESS_CMD1, 32'h0102_0304, 4'b0110);
    expect_register(ADDRESS_CMD1, 32'h5502_0300, '1, "CMD1 strobes 0110");

    // Check byte strobes on CTRL
    write_register(ADDRESS_CTRL, 32'h1, 4'b0000);
    expect_register(ADDRESS_CTRL, 32'h0, 32'h1, "CTRL strobes 0000");
    write_register(ADDRESS_CTRL, 32'hFFFF_FFFF, 4'b1110);
    expect_register(ADDRESS_CTRL, 32'h0, 32'h1, "CTRL strobes 1110");
    write_register(ADDRESS_CTRL, 32'h1, 4'b0001);
    expect_register(ADDRESS_CTRL, 32'h1, 32'h1, "CTRL strobes 0001");
    write_register(ADDRESS_CTRL, 32'h0, 4'b1110);
    expect_register(ADDRESS_CTRL, 32'h1, 32'h1, "CTRL strobes 1110 keep");
    write_register(ADDRESS_CTRL, 32'h0, 4'b0001);
    expect_register(ADDRESS_CTRL, 32'h0, 32'h1, "CTRL cleared");

    // Check address and data in both orders, and held responses
    $display("cycle %0d: axi: address and data order", cycle);
    axi_write(ADDRESS_CMD1, 32'hA1A1_0001, 4'hF, response, 0, 3);
    if (response !== OKAY) fail("address-first write not OKAY");
    $display("axi: address offered first, accepted at axi edge %0d, data at %0d", write_address_edge, write_data_edge);
    expect_register(ADDRESS_CMD1, 32'hA1A1_0001, '1, "address-first write");
    axi_write(ADDRESS_CMD1, 32'hB2B2_0002, 4'hF, response, 3, 0);
    if (response !== OKAY) fail("data-first write not OKAY");
    $display("axi: data offered first, accepted at axi edge %0d, address at %0d", write_data_edge, write_address_edge);
    expect_register(ADDRESS_CMD1, 32'hB2B2_0002, '1, "data-first write");
    axi_write(ADDRESS_CMD1, 32'hC3C3_0003, 4'hF, response, 0, 0, 4);
    if (response !== OKAY) fail("write with a late response not OKAY");
    axi_read(ADDRESS_CMD1, value, read_response, 4);
    if (value !== 32'hC3C3_0003 || read_response !== OKAY) fail($sformatf("read with a late response gave %h %b", value, read_response));

    // Check a write and a read of one register in the same cycle
    $display("cycle %0d: axi: write and read of CMD0 together", cycle);
    read_register(ADDRESS_CMD0, old_value);
    fork
      axi_write(ADDRESS_CMD0, 32'h600D_F00D, 4'hF, response);
      axi_read(ADDRESS_CMD0, value, read_response);
    join
    if (response !== OKAY || read_response !== OKAY) fail("concurrent write and read not OKAY");
    if (write_address_edge == read_address_edge && write_data_edge == read_address_edge) begin
      if (value !== old_value) fail($sformatf("read in the cycle of a write returned %h, expected the old value %h", value, old_value));
    end else begin
      $display("note: write accepted at axi edges %0d and %0d, read at %0d, not in one cycle", write_address_edge, write_data_edge, read_address_edge);
      if (value !== old_value && value !== 32'h600D_F00D) fail($sformatf("read beside a write returned %h", value));
    end
    expect_register(ADDRESS_CMD0, 32'h600D_F00D, '1, "CMD0 after the concurrent write");

    // Check IRQ done, the irq pin and W1C
    $display("cycle %0d: axi: IRQ done and irq", cycle);
    push_command({92'h0, 4'(OP_NOP)}, response);
    if (response !== OKAY) fail("push of a NOP not OKAY");
    wait_idle("NOP");
    expect_register(ADDRESS_DONE, 32'h1, '1, "DONE after one NOP");
    expect_register(ADDRESS_IRQ, 32'h1, '1, "IRQ after one NOP");
    expect_register(ADDRESS_STATUS, 32'h0, 32'h3F, "STATUS idle");
    if (irq) fail("irq high with irq_en clear");
    write_register(ADDRESS_CTRL, 32'h1);
    repeat (4) step_axi();
    if (!irq) fail("irq low with irq_en set and IRQ done set");
    write_register(ADDRESS_IRQ, 32'h0);
    expect_register(ADDRESS_IRQ, 32'h1, '1, "IRQ after writing 0");
    write_register(ADDRESS_IRQ, 32'h2);
    expect_register(ADDRESS_IRQ, 32'h1, '1, "IRQ after clearing bit 1 only");
    write_register(ADDRESS_IRQ, 32'h1, 4'b1110);
    expect_register(ADDRESS_IRQ, 32'h1, '1, "IRQ after a write with byte 0 not strobed");
    write_register(ADDRESS_IRQ, 32'h1);
    expect_register(ADDRESS_IRQ, 32'h0, '1, "IRQ after W1C of bit 0");
    repeat (4) step_axi();
    if (irq) fail("irq high after IRQ was cleared");

    // Check the ring and history fields of STATUS
    $display("cycle %0d: axi: STATUS ring and history fields", cycle);
    repeat (4) begin
      push_command({92'h0, 4'(OP_RING)}, response);
      if (response !== OKAY) fail("push of RING not OKAY");
    end
    push_command({92'h0, 4'(OP_HCOPY)}, response);
    if (response !== OKAY) fail("push of HCOPY not OKAY");
    wait_idle("RING and HCOPY");
    expect_register(ADDRESS_STATUS, {12'h0, 4'd14, 2'd1, 6'd48, 8'h00}, 32'h000F_FF3F, "STATUS after four RING and HCOPY");
    push_command({92'h0, 4'(OP_CLEAR)}, response);
    if (response !== OKAY) fail("push of CLEAR not OKAY");
    wait_idle("CLEAR");
    expect_register(ADDRESS_STATUS, 32'h0, 32'h000F_FF3F, "STATUS after CLEAR");
    expect_register(ADDRESS_DONE, 32'h7, '1, "DONE after seven commands");
    write_register(ADDRESS_IRQ, 32'h3);

    // Fill the queue behind a LOAD that waits for its activation beats
    $display("cycle %0d: axi: command queue full", cycle);
    push_command({92'h0, 4'(OP_LOAD)}, response);
    if (response !== OKAY) fail("push of LOAD not OKAY");
    accepted = 0;
    repeat (20) begin
      read_register(ADDRESS_STATUS, value);
      if (value[0] && value[4:2] == 3'd0) break;
      repeat (4) step_clk();
    end
    if (!value[0] || value[4:2] != 3'd0) fail($sformatf("STATUS %h while LOAD waits, expected busy with an empty queue", value));
    repeat (8) begin
      read_register(ADDRESS_STATUS, value);
      if (value[1]) break;
      push_command({92'h0, 4'(OP_NOP)}, response);
      if (response !== OKAY) fail($sformatf("push %0d into a queue with room answered %b", accepted + 1, response));
      accepted++;
    end
    if (accepted != 4) fail($sformatf("queue reported full after %0d commands, expected 4", accepted));
    expect_register(ADDRESS_STATUS, {27'h0, 3'd4, 1'b1, 1'b1}, 32'h1F, "STATUS with the queue full");
    expect_register(ADDRESS_IRQ, 32'h0, '1, "IRQ before the overflow");
    push_command({92'h0, 4'(OP_RING)}, response);
    if (response !== SLVERR) fail($sformatf("push into a full queue answered %b, expected SLVERR", response));
    expect_register(ADDRESS_IRQ, 32'h2, '1, "IRQ after the overflow");
    expect_register(ADDRESS_STATUS, {27'h0, 3'd4, 1'b1, 1'b1}, 32'h1F, "STATUS after the overflow");
    repeat (4) step_axi();
    if (!irq) fail("irq low after the overflow with irq_en set");
    write_register(ADDRESS_IRQ, 32'h2);
    expect_register(ADDRESS_IRQ, 32'h0, '1, "IRQ after W1C of bit 1");

    // Let the LOAD and the queued commands run
    for (int index = 0; index < 256; index++) activation_memory[index] = {4{32'(index * 32'h0101_0101)}};
    case_name = "axi";
    activation_count = 256;
    weight_count = 0;
    group_count = 0;
    result_count = 0;
    start_traffic();
    wait_traffic();
    wait_idle("LOAD and the queued commands");
    repeat (100) step_clk();
    expect_register(ADDRESS_DONE, 32'd12, '1, "DONE after the queue drained");
    expect_register(ADDRESS_STATUS, 32'h0, 32'h0000_FF3F, "STATUS after the queue drained, no RING from the dropped push");
    expect_register(ADDRESS_IRQ, 32'h1, '1, "IRQ done after the queue drained");
    write_register(ADDRESS_IRQ, 32'h3);
    write_register(ADDRESS_CTRL, 32'h0);
    expect_register(ADDRESS_CMD2, 32'h0, '1, "CMD2 holds the last value written");

    // Time an HCOPY from its write response to irq
    $display("cycle %0d: axi: HCOPY duration", cycle);
    write_register(ADDRESS_CTRL, 32'h1);
    push_command({92'h0, 4'(OP_HCOPY)}, response);
    if (response !== OKAY) fail("push of the timed HCOPY not OKAY");
    push_cycle = write_response_cycle;
    while (!irq && cycle - push_cycle < 1000) step_clk();
    $display("axi: irq rose %0d cycles after the HCOPY was pushed", cycle - push_cycle);
    if (cycle - push_cycle > HCOPY_LIMIT) fail($sformatf("HCOPY took %0d cycles from its push to irq, limit %0d", cycle - push_cycle, HCOPY_LIMIT));
    write_register(ADDRESS_IRQ, 32'h3);
    write_register(ADDRESS_CTRL, 32'h0);

    // Assert axi_rst_n with irq high and a response waiting
    $display("cycle %0d: axi: axi_rst_n with a read response waiting", cycle);
    axi_reset_with_response(1'b0);
    $display("cycle %0d: axi: axi_rst_n with a write response waiting", cycle);
    axi_reset_with_response(1'b1);
  endtask

  // Record the first stream beats accepted after a core reset is released
  longint release_cycle = -1;
  longint first_activation_cycle = -1;
  longint first_weight_cycle = -1;

  task automatic watch_stream_release();
    release_cycle = cycle;
    first_activation_cycle = -1;
    first_weight_cycle = -1;
    for (int edge_number = 1; edge_number <= 400; edge_number++) begin
      if (first_activation_cycle >= 0 && first_weight_cycle >= 0) break;
      step_clk();
      if (first_activation_cycle < 0 && activation_taken) first_activation_cycle = cycle;
      if (first_weight_cycle < 0 && weight_taken) first_weight_cycle = cycle;
    end
  endtask

  // Push the RFLOAD of the new beat of case reset_rfload, assert rst_n at an instant counted
  // from the edge that accepts the beat, and read the entry back through a WSUM once the reset
  // is over. With skewed set the reset stages may see the assertion up to a cycle late, so an
  // instant in the cycle before the landing edge may give either outcome.
  task automatic reset_rfload_trial(input int edges, input real offset_ns, input bit skewed, output string outcome);
    logic [1:0] response;
    real accept_ns;
    real instant_ns;
    real land_ns;
    int written_tiles;
    int kept_tiles;
    logic [15:0] written_mask;
    string instant;
    string expected;

    // Start the RFLOAD and let it wait for its beat
    push_command(command_memory[command_count - 3], response);
    if (response !== OKAY) fail($sformatf("push of the RFLOAD before rst_n answered %b", response));
    wait_command_taken();

    // Offer the beat, then assert rst_n at the chosen instant after the edge that accepts it
    s_wgt_data = weight_memory[weight_count - 2];
    s_wgt_valid = 1'b1;
    do step_clk(); while (!weight_taken);
    s_wgt_valid = 1'b0;
    accept_ns = $realtime - SETTLE_NS;
    instant_ns = edges * period_ns + offset_ns;
    if (accept_ns + instant_ns < $realtime) fail($sformatf("rst_n meant for %0.3f ns after the RFLOAD beat, which has passed", instant_ns));
    else #(accept_ns + instant_ns - $realtime);
    rst_n = 1'b0;
    repeat (8) step_clk();
    #(period_ns * 0.3);
    rst_n = 1'b1;
    repeat (8) step_clk();

    // Make the three key blocks valid again and sum over them
    repeat (3) begin
      push_command({92'h0, 4'(OP_RING)}, response);
      if (response !== OKAY) fail($sformatf("push of RING after rst_n answered %b", response));
    end
    push_command(command_memory[command_count - 2], response);
    if (response !== OKAY) fail($sformatf("push of the WSUM after rst_n answered %b", response));

    // Drain every tile and sort its sum into old and new
    results_classified = 1'b1;
    drain_group = 0;
    foreach (tile_result[tile]) tile_result[tile] = '0;
    for (int tile = 0; tile < 16; tile++) offer_drain(tile);
    drain_valid = 1'b0;
    while (pending.size() != 0) step_clk();
    results_classified = 1'b0;
    written_tiles = 0;
    kept_tiles = 0;
    written_mask = '0;
    for (int tile = 0; tile < 16; tile++) begin
      if (tile_result[tile] === result_memory[16 + tile]) begin
        written_tiles++;
        written_mask[tile] = 1'b1;
      end else if (tile_result[tile] === result_memory[tile]) begin
        kept_tiles++;
      end
    end
    if (written_tiles == 16) outcome = "written";
    else if (kept_tiles == 16) outcome = "kept";
    else outcome = $sformatf("neither kept nor written (%0d tiles written, %0d kept, written tiles %016b from tile 15 down)", written_tiles, kept_tiles, written_mask);

    // Check the outcome against the landing edge
    land_ns = RFLOAD_LAND_EDGES * period_ns;
    if (instant_ns > land_ns) expected = "written";
    else if (!skewed || instant_ns <= land_ns - period_ns) expected = "kept";
    else expected = "kept or written";
    if (offset_ns < 0.0) instant = $sformatf("%0.0f ps before edge %0d", -offset_ns * 1000.0, edges);
    else instant = $sformatf("%0.0f ps after edge %0d", offset_ns * 1000.0, edges);
    $display("cycle %0d: rst_n asserted %s from the RFLOAD beat: entry 5 %s, expected %s", cycle, instant, outcome, expected);
    if (outcome != expected && !(expected == "kept or written" && (outcome == "kept" || outcome == "written"))) begin
      fail($sformatf("rst_n asserted %s from the RFLOAD beat: entry 5 %s, expected %s", instant, outcome, expected));
    end

    // Restore the old entry
    push_command(command_memory[command_count - 1], response);
    if (response !== OKAY) fail($sformatf("push of the RFLOAD that restores entry 5 answered %b", response));
    s_wgt_data = weight_memory[weight_count - 1];
    s_wgt_valid = 1'b1;
    do step_clk(); while (!weight_taken);
    s_wgt_valid = 1'b0;
    wait_idle("RFLOAD of the old entry");
  endtask

  // Each reset alone in mid-traffic
  task automatic test_resets();
    logic [31:0] value;
    logic [31:0] saved_command [3];
    logic [31:0] kept_command2;
    logic [1:0] response;
    logic [1:0] kept_response;
    logic [1:0] write_response;
    logic [1:0] push_response;
    longint release_axi_cycle;
    longint ctrl_data_edge;
    longint kept_read_edge;
    longint push_accept_cycle;
    longint push_response_cycle;
    int handshakes_before;
    int load_beats;
    int first_activation_edge;
    string outcome;
    bit ready;

    // Start a projection
    $display("cycle %0d: resets: projection with rst_n asserted while it streams and drains", cycle);
    write_register(ADDRESS_CTRL, 32'h0);
    load_case("projection");
    results_received = 0;
    weight_limit = weight_count;
    read_done_base();
    start_traffic();
    push_commands();

    // Queue a RING that the reset must drop, with CMD2 bits that RING ignores
    push_command({32'h3C5A_0F96, 32'h0, 28'h0, 4'(OP_RING)}, response);
    if (response !== OKAY) fail($sformatf("push of RING behind the projection answered %b", response));

    // Leave CMD0 and CMD1 holding the LOAD that a write of CMD2 alone pushes after the reset
    write_register(ADDRESS_CMD0, LOAD_TRANSPOSED);
    write_register(ADDRESS_CMD1, IGNORED_BY_LOAD);
    read_register(ADDRESS_CMD0, saved_command[0]);
    read_register(ADDRESS_CMD1, saved_command[1]);
    read_register(ADDRESS_CMD2, saved_command[2]);
    read_register(ADDRESS_STATUS, value);
    $display("resets: STATUS %h before rst_n", value);
    if (value[4:2] == 3'd0) fail("no command was queued when rst_n was asserted");

    // Wait until a drain is in flight
    while (!(results_received >= 36 && pending.size() != 0 && weight_index < weight_count)) begin
      step_clk();
      if (results_received >= result_count) break;
    end

    // Start a write of CTRL and assert rst_n between its address and its data. The push of
    // the LOAD follows on the write channel as soon as the CTRL write is done, once the read of
    // CMD2 offered during the reset has been accepted, so that the read sees the kept value.
    read_address_edge = -1;
    fork
      begin
        axi_write(ADDRESS_CTRL, 32'h1, 4'hF, write_response, 0, 3);
        ctrl_data_edge = write_data_edge;
        while (read_address_edge < 0) step_axi();
        axi_write(ADDRESS_CMD2, command_memory[0][95:64], 4'hF, push_response);
        push_accept_cycle = write_address_cycle > write_data_cycle ? write_address_cycle : write_data_cycle;
        push_response_cycle = write_response_cycle;
        commands_pushed = 1;
        $display("cycle %0d: resets: LOAD pushed by CMD2 alone, write accepted at cycle %0d, response at cycle %0d", cycle, push_accept_cycle, push_response_cycle);
      end
      begin
        forever begin
          step_axi();
          if (write_address_taken) break;
        end
        #(period_ns * 0.3);
        rst_n = 1'b0;
        core_abort = 1'b1;
        $display("cycle %0d: rst_n asserted with %0d results checked, %0d drains in flight, weight beat %0d", cycle, results_received, pending.size(), weight_index);
        if (results_received >= result_count) fail("the projection ended before rst_n could be asserted in mid-traffic");
        while (traffic_running != 0) step_clk();
        pending.delete();

        // Offer the streams of the small case and a register read while the core is in reset
        load_case("small");
        if (command_memory[0][63:0] !== {32'h0, LOAD_TRANSPOSED}) fail("the small case no longer begins with a transposed LOAD");
        results_received = 0;
        drains_requested = 0;
        weight_limit = weight_count;
        start_traffic();
        fork
          begin
            axi_read(ADDRESS_CMD2, kept_command2, kept_response);
            kept_read_edge = read_address_edge;
          end
          begin
            repeat (20) step_clk();
            #(period_ns * 0.3);
            rst_n = 1'b1;
            release_axi_cycle = axi_cycle;
            $display("cycle %0d: rst_n released", cycle);
            fork
              watch_stream_release();
            join_none
          end
        join
      end
    join

    // Check both accesses offered during the reset completed after the release
    $display("resets: write data accepted at axi edge %0d and read address at axi edge %0d after the release",
             ctrl_data_edge - release_axi_cycle, kept_read_edge - release_axi_cycle);
    if (write_response !== OKAY) fail($sformatf("write whose address was accepted before rst_n answered %b", write_response));
    if (ctrl_data_edge - release_axi_cycle > RELEASE_EDGES) fail("write data offered during rst_n was not accepted within four edges of the release");
    if (kept_response !== OKAY) fail($sformatf("CMD2 read across the core reset answered %b", kept_response));
    if (kept_command2 !== saved_command[2]) fail($sformatf("CMD2 across rst_n: register 018 reads %h, expected %h", kept_command2, saved_command[2]));
    if (kept_read_edge - release_axi_cycle > RELEASE_EDGES) fail("register read offered during rst_n was not accepted within four edges of the release");
    if (push_response !== OKAY) fail($sformatf("push of the LOAD after the release answered %b", push_response));

    // Check the state the reset left, with only the new LOAD running
    read_register(ADDRESS_STATUS, value);
    $display("resets: STATUS %h after rst_n and the push of the LOAD", value);
    if (!value[0] || value[1] || value[4:2] > 3'd1 || value[5] || value[19:8] != 12'h0) begin
      fail($sformatf("STATUS after rst_n reads %h, expected busy with the LOAD alone, no result group and the ring and history cleared", value));
    end
    read_done_base();
    write_register(ADDRESS_IRQ, 32'h3);

    // Check the registers kept their values
    expect_register(ADDRESS_CMD0, saved_command[0], '1, "CMD0 across rst_n");
    expect_register(ADDRESS_CMD1, saved_command[1], '1, "CMD1 across rst_n");
    expect_register(ADDRESS_ID, ID_VALUE, '1, "ID after rst_n");
    expect_register(ADDRESS_CTRL, 32'h1, '1, "CTRL written across rst_n");

    // Run the small case to the end
    push_commands(1);
    while (first_activation_cycle < 0 && cycle - release_cycle < 400) step_clk();

    // Check the weight beat took the release bound and the activation beat waited for the LOAD
    $display("resets: first weight beat at edge %0d after the release, first activation beat %0d edges after the push's write response",
             first_weight_cycle - release_cycle, first_activation_cycle - push_response_cycle);
    if (first_weight_cycle < 0 || first_weight_cycle - release_cycle > RELEASE_EDGES) begin
      fail($sformatf("weight beat offered at the release of rst_n accepted at edge %0d, after s_wgt_ready should have risen", first_weight_cycle - release_cycle));
    end
    if (first_activation_cycle >= 0 && first_activation_cycle <= push_accept_cycle) begin
      fail($sformatf("activation beat accepted at cycle %0d, before the LOAD that owes it was pushed at cycle %0d", first_activation_cycle, push_accept_cycle));
    end
    if (first_activation_cycle < 0 || first_activation_cycle - push_response_cycle > COMMAND_START_EDGES) begin
      fail($sformatf("first activation beat of the LOAD accepted %0d edges after the push's write response, limit %0d", first_activation_cycle - push_response_cycle, COMMAND_START_EDGES));
    end
    wait_commands_done(1'b1);
    wait_traffic();
    check_leftovers(1'b1);

    // Start the projection again with commands queued behind the LOAD
    $display("cycle %0d: resets: axi_rst_n asserted while commands run", cycle);
    load_case("projection");
    results_received = 0;
    drains_requested = 0;
    weight_limit = weight_count;
    read_done_base();
    start_traffic();
    push_commands();
    read_register(ADDRESS_STATUS, value);
    $display("resets: STATUS %h before axi_rst_n", value);
    if (value[4:2] == 3'd0) fail("no command was queued when axi_rst_n was asserted");

    // Assert axi_rst_n while a read is in progress
    fork
      axi_read(ADDRESS_STATUS, value, response);
      begin
        forever begin
          step_axi();
          if (read_address_taken) break;
        end
        #(period_ns * 0.3);
        axi_rst_n = 1'b0;
        axi_abandon = 1'b1;
      end
    join
    handshakes_before = stream_handshakes;
    $display("cycle %0d: axi_rst_n asserted, activation beat %0d", cycle, activation_index);
    repeat (40) step_clk();
    if (stream_handshakes == handshakes_before) fail("the streams stopped while axi_rst_n was asserted");
    #(period_ns * 0.3);
    axi_rst_n = 1'b1;
    axi_abandon = 1'b0;
    release_axi_cycle = axi_cycle;
    $display("cycle %0d: axi_rst_n released, %0d stream beats moved during the reset", cycle, stream_handshakes - handshakes_before);

    // Read a register from the first cycle after the release
    axi_read(ADDRESS_ID, value, response, 0, 1'b1);
    if (value !== ID_VALUE || response !== OKAY) fail($sformatf("first read after axi_rst_n returned %h %b", value, response));
    $display("resets: register read accepted at axi edge %0d after the release", read_address_edge - release_axi_cycle);
    if (read_address_edge - release_axi_cycle > RELEASE_EDGES) fail("first read after axi_rst_n was not accepted within four edges");
    expect_register(ADDRESS_CTRL, 32'h0, '1, "CTRL after axi_rst_n");
    expect_register(ADDRESS_IRQ, 32'h0, '1, "IRQ after axi_rst_n");
    expect_register(ADDRESS_CMD0, 32'h0, '1, "CMD0 after axi_rst_n");
    expect_register(ADDRESS_CMD1, 32'h0, '1, "CMD1 after axi_rst_n");
    expect_register(ADDRESS_CMD2, 32'h0, '1, "CMD2 after axi_rst_n");
    if (irq) fail("irq high after axi_rst_n");

    // Check the queued commands complete
    wait_commands_done(1'b0);
    wait_traffic();
    check_leftovers(1'b1);
    read_register(ADDRESS_DONE, value);
    $display("resets: DONE reads %0d after the projection", value[15:0]);

    // Set the ring and history state that a core reset would clear
    $display("cycle %0d: resets: capture mode entered and left with both resets released", cycle);
    read_done_base();
    push_command({92'h0, 4'(OP_CLEAR)}, response);
    repeat (2) push_command({92'h0, 4'(OP_RING)}, response);
    push_command({92'h0, 4'(OP_HCOPY)}, response);
    wait_idle("RING and HCOPY before capture mode");
    expect_register(ADDRESS_STATUS, {12'h0, 4'd14, 2'd2, 6'd32, 8'h00}, 32'h000F_FF3F, "STATUS before capture mode");

    // Run a command in capture mode, where the reset synchronizers are bypassed
    step_clk();
    test_mode = 1'b1;
    repeat (16) step_clk();
    expect_register(ADDRESS_STATUS, {12'h0, 4'd14, 2'd2, 6'd32, 8'h00}, 32'h000F_FF3F, "STATUS on entering capture mode");
    push_command({92'h0, 4'(OP_RING)}, response);
    if (response !== OKAY) fail($sformatf("push of RING in capture mode answered %b", response));
    wait_idle("RING in capture mode");
    expect_register(ADDRESS_STATUS, {12'h0, 4'd14, 2'd0, 6'd48, 8'h00}, 32'h000F_FF3F, "STATUS after a RING in capture mode");

    // Start a LOAD in capture mode and stream part of its chunk
    push_command({92'h0, 4'(OP_LOAD)}, response);
    if (response !== OKAY) fail($sformatf("push of LOAD in capture mode answered %b", response));
    load_beats = 0;
    s_act_data = {8{16'hC35A}};
    s_act_valid = 1'b1;
    for (int edge_number = 0; edge_number < 2000 && load_beats < 96; edge_number++) begin
      step_clk();
      if (activation_taken) load_beats++;
    end
    if (load_beats < 96) fail($sformatf("LOAD in capture mode took %0d activation beats in 2000 cycles", load_beats));

    // Check leaving capture mode resets nothing. The reset stages behind the bypass go on
    // sampling the synchronizer, and a reset that they had captured would act at the switch back.
    // Offer weight beats from the first cycle after test_mode falls, into a weight FIFO that has
    // room for five, while the LOAD goes on taking its chunk.
    $display("cycle %0d: resets: test_mode lowered with the LOAD at activation beat %0d", cycle, load_beats);
    step_clk();
    if (activation_taken) load_beats++;
    test_mode = 1'b0;
    s_wgt_data = {4{32'h5A0F_C396}};
    s_wgt_valid = 1'b1;
    first_activation_edge = 0;
    for (int edge_number = 1; edge_number <= 4; edge_number++) begin
      step_clk();
      if (activation_taken) begin
        load_beats++;
        if (first_activation_edge == 0) first_activation_edge = edge_number;
      end
      if (!weight_taken) fail($sformatf("weight beat offered to an empty weight FIFO not accepted at edge %0d after test_mode fell", edge_number));
    end
    s_wgt_valid = 1'b0;
    for (int edge_number = 5; edge_number < 2000 && load_beats < 256; edge_number++) begin
      step_clk();
      if (activation_taken) begin
        load_beats++;
        if (first_activation_edge == 0) first_activation_edge = edge_number;
      end
    end
    s_act_valid = 1'b0;
    $display("resets: first activation beat after test_mode fell at %s, %0d of 256 LOAD beats taken",
             first_activation_edge == 0 ? "no edge" : $sformatf("edge %0d", first_activation_edge), load_beats);
    if (load_beats != 256) fail($sformatf("LOAD across the exit from capture mode took %0d of its 256 activation beats", load_beats));
    wait_idle("LOAD across the exit from capture mode");
    expect_register(ADDRESS_STATUS, {12'h0, 4'd14, 2'd0, 6'd48, 8'h00}, 32'h000F_FF3F, "STATUS after leaving capture mode");
    expect_register(ADDRESS_DONE, 32'(done_base + 16'd6), 32'h0000_FFFF, "DONE after the commands around capture mode");
    expect_register(ADDRESS_CTRL, 32'h0, '1, "CTRL after capture mode");

    // Check rst_n alone in capture mode clears the core state and the engine runs on
    $display("cycle %0d: resets: rst_n asserted in capture mode", cycle);
    step_clk();
    test_mode = 1'b1;
    repeat (4) step_clk();
    pulse_core_reset(8);
    repeat (8) step_clk();
    expect_register(ADDRESS_STATUS, 32'h0, 32'h000F_FF3F, "STATUS after rst_n in capture mode");
    push_command({92'h0, 4'(OP_RING)}, response);
    if (response !== OKAY) fail($sformatf("push of RING after rst_n in capture mode answered %b", response));
    wait_idle("RING after rst_n in capture mode");
    step_clk();
    test_mode = 1'b0;
    repeat (16) step_clk();
    expect_register(ADDRESS_STATUS, {12'h0, 4'd0, 2'd1, 6'd16, 8'h00}, 32'h000F_FF3F, "STATUS after rst_n and a RING in capture mode");
    mark_progress();

    // Check an RFLOAD's write lands only if the operation entered the broadcast root before rst_n
    $display("cycle %0d: resets: rst_n asserted behind the weight beat of an RFLOAD", cycle);
    start_reset_rfload(ready);
    if (ready) begin
      for (int edges = 0; edges <= RFLOAD_LAND_EDGES + 2; edges++) reset_rfload_trial(edges, period_ns * 0.3, 1'b0, outcome);
    end
  endtask

  // Check case reset_rfload ends as the trials expect, with sums that tell the old entry 5 from
  // the new one in every tile
  function automatic bit reset_rfload_ready();
    if (command_memory[command_count - 3][3:0] != 4'(OP_RFLOAD) || command_memory[command_count - 2][3:0] != 4'(OP_WSUM) ||
        command_memory[command_count - 1][3:0] != 4'(OP_RFLOAD) || group_count != 2) begin
      fail("case reset_rfload no longer ends with RFLOAD, WSUM and RFLOAD after two result groups");
      return 1'b0;
    end
    for (int tile = 0; tile < 16; tile++) begin
      if (result_memory[tile] === result_memory[16 + tile]) begin
        fail($sformatf("case reset_rfload gives tile %0d the same sum over the old entry 5 and the new one", tile));
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Run case reset_rfload, which leaves the old entry 5 in every tile
  task automatic start_reset_rfload(output bit ready);
    run_case("reset_rfload");
    ready = reset_rfload_ready();
  endtask

  // Core reset asserted a few ps apart around every edge that carries the RFLOAD's operation
  // from the sequencer through the broadcast network to the tiles. Run it with the reset stages
  // delayed (+reset_skew or +reset_skew_seed of the bench's reset flop model).
  localparam int SKEW_FIRST_EDGE = 6;
  localparam int SKEW_LAST_EDGE = 12;
  localparam int SKEW_SPAN_PS = 60;
  localparam int SKEW_STEP_PS = 5;

  task automatic test_reset_skew();
    string outcome;
    bit ready;
    int kept = 0;
    int written = 0;
    int neither = 0;
    int trials = 0;

    $display("cycle %0d: reset_skew: rst_n asserted from %0d ps before edge %0d to %0d ps after edge %0d, %0d ps apart",
             cycle, SKEW_SPAN_PS, SKEW_FIRST_EDGE, SKEW_SPAN_PS, SKEW_LAST_EDGE, SKEW_STEP_PS);
    reset_skewed = 1'b1;
    start_reset_rfload(ready);
    if (!ready) return;
    for (int edges = SKEW_FIRST_EDGE; edges <= SKEW_LAST_EDGE; edges++) begin
      for (int offset = -SKEW_SPAN_PS; offset <= SKEW_SPAN_PS; offset += SKEW_STEP_PS) begin
        reset_rfload_trial(edges, offset / 1000.0, 1'b1, outcome);
        trials++;
        if (outcome == "kept") begin
          kept++;
          if (written > 0) fail($sformatf("entry 5 kept with rst_n asserted %0d ps from edge %0d, later than a trial that wrote it", offset, edges));
        end else if (outcome == "written") begin
          written++;
        end else begin
          neither++;
        end
      end
    end

    // Check the sweep crossed the landing edge
    $display("reset_skew: %0d trials, entry 5 kept in %0d, written in %0d, neither in %0d", trials, kept, written, neither);
    if (kept == 0 || written == 0) fail("the sweep gave one outcome only, so it never crossed the edge at which the RFLOAD lands");
  endtask

  // Main sequence
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cases=%s", case_root)) case_root = "tests/cases";
    if (seed == 0) seed = 1;
    ready_random = ready_random ^ seed;
    $display("cae_tb: test %s, seed %0d", test_name, seed);
    power_on_reset();
    case (test_name)
      "workload": test_workload();
      "attention": test_attention();
      "convolution": run_case("convolution");
      "first_chunks": test_first_chunks();
      "stalls": test_stalls();
      "axi": test_axi();
      "resets": test_resets();
      "reset_skew": test_reset_skew();
      "drain": test_drain();
      "rfload": test_rfload();
      "writeback": test_writeback();
      "case": begin
        if (!$value$plusargs("case=%s", case_name)) case_name = "small";
        run_case(case_name);
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    repeat (16) step_clk();
    finish_bench();
  end

endmodule
