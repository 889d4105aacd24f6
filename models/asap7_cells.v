// Kit cell models for the RTL testbench

`timescale 1ns / 1ps

// Reset flop
// The kit's model builds this flop from a primitive table, and Verilator then
// passes a new value through a chain of them in one edge. This model updates
// QN with a non-blocking assignment, as a register does.
// Each reset stage sees the port's assertion at its own wire delay. To model
// it, +reset_skew=NAME:PS,... delays the assertion of RESETN by PS in every
// instance whose path contains NAME, and +reset_skew_seed=N with
// +reset_skew_max=PS gives each instance a delay hashed from the seed and its
// path. The release is not delayed, and without these plusargs no delay is added.
module DFFASRHQNx1_ASAP7_75t_R (
    output reg QN,
    input  wire D,
    input  wire RESETN,
    input  wire SETN,
    input  wire CLK
);

    int assert_delay_ps = 0;
    reg resetn_seen = 1'b1;

    function automatic bit path_contains(input string path, input string name);
        for (int start = 0; start + name.len() <= path.len(); start++) begin
            if (path.substr(start, start + name.len() - 1) == name) return 1'b1;
        end
        return 1'b0;
    endfunction

    // Take the delay of the first entry of the list that names this instance
    function automatic int listed_delay(input string path, input string list);
        string entry;
        int start;
        int colon;
        start = 0;
        for (int index = 0; index <= list.len(); index++) begin
            if (index == list.len() || list.getc(index) == ",") begin
                entry = list.substr(start, index - 1);
                colon = -1;
                for (int position = 0; position < entry.len(); position++) begin
                    if (entry.getc(position) == ":") colon = position;
                end
                if (colon < 1 || colon == entry.len() - 1) $fatal(1, "reset skew: entry '%s' is not NAME:PS", entry);
                if (path_contains(path, entry.substr(0, colon - 1))) return entry.substr(colon + 1, entry.len() - 1).atoi();
                start = index + 1;
            end
        end
        return 0;
    endfunction

    // Hash the path with the seed (FNV-1a)
    function automatic int hashed_delay(input string path, input int unsigned seed, input int limit);
        int unsigned hash;
        hash = 32'h811C_9DC5 ^ seed;
        for (int index = 0; index < path.len(); index++) begin
            hash = (hash ^ 32'(path.getc(index))) * 32'h0100_0193;
        end
        return int'(hash % (limit + 1));
    endfunction

    // Choose this instance's delay
    string path;
    string list;
    int unsigned seed;
    int limit;

    initial begin
        path = $sformatf("%m");
        if ($value$plusargs("reset_skew=%s", list)) begin
            assert_delay_ps = listed_delay(path, list);
        end else if ($value$plusargs("reset_skew_seed=%d", seed)) begin
            if (!$value$plusargs("reset_skew_max=%d", limit) || limit < 0) $fatal(1, "reset skew: +reset_skew_seed needs +reset_skew_max=PS");
            assert_delay_ps = hashed_delay(path, seed, limit);
        end
        if (assert_delay_ps > 0) $display("reset skew: %s asserts %0d ps after RESETN falls", path, assert_delay_ps);
    end

    // Follow RESETN, late on its assertion
    always @(RESETN) begin
        if (!RESETN && assert_delay_ps > 0) #(assert_delay_ps / 1000.0);
        resetn_seen = RESETN;
    end

    always @(posedge CLK or negedge resetn_seen or negedge SETN) begin
        if (!SETN) begin
            QN <= 1'b0;
        end else if (!resetn_seen) begin
            QN <= 1'b1;
        end else begin
            QN <= ~D;
        end
    end

endmodule

// Clock gate
module ICGx1_ASAP7_75t_R (
    output wire GCLK,
    input  wire ENA,
    input  wire SE,
    input  wire CLK
);

    reg enable_latch;

    // Latch the enable while the clock is low
    always @* begin
        if (!CLK) begin
            enable_latch = ENA | SE;
        end
    end

    assign GCLK = CLK & enable_latch;

endmodule

// Reset bypass gates
module NOR2xp33_ASAP7_75t_R (
    output wire Y,
    input  wire A,
    input  wire B
);

    assign Y = ~(A | B);

endmodule

module AOI21xp5_ASAP7_75t_R (
    output wire Y,
    input  wire A1,
    input  wire A2,
    input  wire B
);

    assign Y = ~((A1 & A2) | B);

endmodule
