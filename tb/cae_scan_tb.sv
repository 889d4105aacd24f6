// Scan shift testbench

`timescale 1ns / 1ps

module cae_scan_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 36;
`else
  localparam int CHAINS = 2;
`endif
  localparam int MARGIN = 64;
  localparam int WALKING = 0;
  localparam int RANDOM = 1;

  // Shift clock, 200 MHz
  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  always #2.5 clk = ~clk;

  // Chains from the netlist trace
  int length [CHAINS];
  bit inverting [CHAINS];
  bit listed [CHAINS];
  int longest;
  int errors;

  logic [CHAINS-1:0] sent [];
  logic [CHAINS-1:0] received [];
  logic [31:0] random_state [CHAINS];

`ifdef SCAN_TOP
  cae_top dut (
    .clk            (clk),
    .axi_clk        (clk),
    .rst_n          (1'b1),
    .axi_rst_n      (1'b1),
    .s_act_data     (128'd0),
    .s_act_valid    (1'b0),
    .s_act_ready    (),
    .s_wgt_data     (128'd0),
    .s_wgt_valid    (1'b0),
    .s_wgt_ready    (),
    .m_res_data     (),
    .m_res_valid    (),
    .m_res_ready    (1'b1),
    .drain_valid    (1'b0),
    .drain_ready    (),
    .drain_tile     (4'd0),
    .s_axi_awaddr   (12'd0),
    .s_axi_araddr   (12'd0),
    .s_axi_awvalid  (1'b0),
    .s_axi_awready  (),
    .s_axi_wvalid   (1'b0),
    .s_axi_wready   (),
    .s_axi_bvalid   (),
    .s_axi_bready   (1'b1),
    .s_axi_arvalid  (1'b0),
    .s_axi_arready  (),
    .s_axi_rvalid   (),
    .s_axi_rready   (1'b1),
    .s_axi_awprot   (3'd0),
    .s_axi_arprot   (3'd0),
    .s_axi_wdata    (32'd0),
    .s_axi_rdata    (),
    .s_axi_wstrb    (4'd0),
    .s_axi_bresp    (),
    .s_axi_rresp    (),
    .irq            (),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`else
  cae_tile dut (
    .clk             (clk),
    .rst             (1'b0),
    .tile_id         (4'd0),
    .bc_data         (128'd0),
    .bc_op           (60'd0),
    .bc_valid        (1'b0),
    .sc_data         (8'd0),
    .chain_in_data   (128'd0),
    .chain_in_valid  (1'b0),
    .chain_out_data  (),
    .chain_out_valid (),
    .col_data        (),
    .col_valid       (),
    .test_mode       (1'b1),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );
`endif

  // Read the chain lengths and inversions
  task automatic read_chains();
    string path;
    int file;
    int index;
    int flops;
    int parity;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("SCAN FAIL: no +chains=FILE");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN FAIL: cannot open %s", path);
      $finish;
    end
    longest = 0;
    while ($fscanf(file, "%d %d %d", index, flops, parity) == 3) begin
      if (index < 0 || index >= CHAINS) begin
        $display("SCAN FAIL: chain %0d in %s is out of range", index, path);
        $finish;
      end
      length[index] = flops;
      inverting[index] = parity[0];
      listed[index] = 1'b1;
      if (flops > longest) longest = flops;
    end
    $fclose(file);
    for (int c = 0; c < CHAINS; c++) begin
      if (!listed[c]) begin
        $display("SCAN FAIL: chain %0d is missing from %s", c, path);
        $finish;
      end
    end
  endtask

  // Next input bit of a chain
  function automatic logic next_bit(int kind, int chain, int cycle);
    logic [31:0] state;
    if (kind == WALKING) begin
      return cycle == chain + 1;
    end
    state = random_state[chain];
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    random_state[chain] = state;
    return state[0];
  endfunction

  // Find the length and inversion that the chain shows
  task automatic measure(int chain, int total);
    for (int offset = 0; offset < total; offset++) begin
      for (int parity = 0; parity < 2; parity++) begin
        bit agrees = 1'b1;
        for (int t = 0; t + offset < total; t++) begin
          if (received[t + offset][chain] !== (sent[t][chain] ^ parity[0])) begin
            agrees = 1'b0;
            break;
          end
        end
        if (agrees && total - offset > MARGIN) begin
          $display("scan:   chain %0d shifts as %0d flops, %0s", chain, offset,
                   parity ? "inverting" : "not inverting");
          return;
        end
      end
    end
    $display("scan:   chain %0d matches no length up to %0d", chain, total - MARGIN);
  endtask

  // Shift one pattern through every chain and compare what comes out
  task automatic shift_pattern(int kind, string name);
    int total;
    int mismatches;
    logic [CHAINS-1:0] next;
    total = 2 * longest + MARGIN;
    sent = new[total];
    received = new[total];
    for (int c = 0; c < CHAINS; c++) begin
      random_state[c] = 32'h9E3779B9 ^ (32'h85EBCA6B * (c + 1));
    end
    $display("scan: %0s pattern, %0d cycles", name, total);
    for (int t = 0; t < total; t++) begin
      @(negedge clk);
      received[t] = scan_out;
      for (int c = 0; c < CHAINS; c++) begin
        next[c] = next_bit(kind, c, t);
      end
      sent[t] = next;
      scan_in = next;
    end
    for (int c = 0; c < CHAINS; c++) begin
      mismatches = 0;
      for (int t = 0; t + length[c] < total; t++) begin
        if (received[t + length[c]][c] !== (sent[t][c] ^ inverting[c])) begin
          mismatches++;
        end
      end
      $display("scan: chain %0d length %0d %0s %0s %0s", c, length[c],
               inverting[c] ? "inverting" : "not-inverting", name, mismatches == 0 ? "PASS" : "FAIL");
      if (mismatches != 0) begin
        $display("scan:   chain %0d %0d of %0d bits differ", c, mismatches, total - length[c]);
        if (kind == RANDOM) measure(c, total);
        errors++;
      end
    end
  endtask

  initial begin
    errors = 0;
    read_chains();
    $display("scan: %0d chains, the longest %0d flops, test_mode and scan_en high", CHAINS, longest);
    shift_pattern(WALKING, "walking");
    shift_pattern(RANDOM, "random");
    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL: %0d chain checks failed", errors);
    end
    $finish;
  end

endmodule
