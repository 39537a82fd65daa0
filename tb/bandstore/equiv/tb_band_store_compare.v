// Cycle-for-cycle comparison of the band store with a reference copy of an earlier
// commit's band store, both driven by the same random requests. The reference is
// taken from git by the Makefile target and renamed rme_band_store_ref.
`timescale 1ns / 1ps
`default_nettype none

module tb_band_store_compare;

    localparam COLORS = 4;
    localparam LINES  = 8 * COLORS;

    reg clk = 1'b0;
    always #5 clk = ~clk;

    reg  [LINES-1:0]       merge_rd_en, merge_rd_buffer;
    reg  [9*LINES-1:0]     merge_rd_addr;
    reg  [LINES-1:0]       merge_wr_en, merge_wr_buffer;
    reg  [9*LINES-1:0]     merge_wr_addr;
    reg  [32*LINES-1:0]    merge_wr_data0, merge_wr_data1;
    reg                    seq_rd_en, seq_rd_buffer;
    reg  [2:0]             seq_rd_line;
    reg  [8:0]             seq_rd_addr;
    reg                    seq_wr_en, seq_wr_buffer, seq_wr_all;
    reg  [2:0]             seq_wr_line;
    reg  [8:0]             seq_wr_addr;

    wire [32*LINES-1:0]    dut_merge_rd_data, ref_merge_rd_data;
    wire [32*COLORS-1:0]   dut_seq_rd_data, ref_seq_rd_data;

    rme_band_store #(.COLORS(COLORS)) dut (
        .clk (clk),
        .merge_rd_en (merge_rd_en), .merge_rd_buffer (merge_rd_buffer),
        .merge_rd_addr (merge_rd_addr), .merge_rd_data (dut_merge_rd_data),
        .merge_wr_en (merge_wr_en), .merge_wr_buffer (merge_wr_buffer),
        .merge_wr_addr (merge_wr_addr), .merge_wr_data0 (merge_wr_data0),
        .merge_wr_data1 (merge_wr_data1),
        .seq_rd_en (seq_rd_en), .seq_rd_buffer (seq_rd_buffer), .seq_rd_line (seq_rd_line),
        .seq_rd_addr ({COLORS{seq_rd_addr}}), .seq_rd_data (dut_seq_rd_data),
        .seq_wr_en (seq_wr_en), .seq_wr_buffer (seq_wr_buffer), .seq_wr_all (seq_wr_all),
        .seq_wr_line (seq_wr_line), .seq_wr_addr ({COLORS{seq_wr_addr}})
    );

    rme_band_store_ref #(.COLORS(COLORS)) reference (
        .clk (clk),
        .merge_rd_en (merge_rd_en), .merge_rd_buffer (merge_rd_buffer),
        .merge_rd_addr (merge_rd_addr), .merge_rd_data (ref_merge_rd_data),
        .merge_wr_en (merge_wr_en), .merge_wr_buffer (merge_wr_buffer),
        .merge_wr_addr (merge_wr_addr), .merge_wr_data0 (merge_wr_data0),
        .merge_wr_data1 (merge_wr_data1),
        .seq_rd_en (seq_rd_en), .seq_rd_buffer (seq_rd_buffer), .seq_rd_line (seq_rd_line),
        .seq_rd_addr (seq_rd_addr), .seq_rd_data (ref_seq_rd_data),
        .seq_wr_en (seq_wr_en), .seq_wr_buffer (seq_wr_buffer), .seq_wr_all (seq_wr_all),
        .seq_wr_line (seq_wr_line), .seq_wr_addr (seq_wr_addr)
    );

    integer seed, first_seed;

    // Addresses mostly in the first eight words, so that reads return written data
    function [8:0] address;
        input integer dummy;
        begin
            address = ($random(seed) & 3) == 0 ? $random(seed) : ($random(seed) & 7);
        end
    endfunction

    integer cycle, i, errors, seq_reads, merge_reads, cycles;

    initial begin
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        first_seed = seed;
        if (!$value$plusargs("cycles=%d", cycles)) cycles = 50000;
        errors = 0; seq_reads = 0; merge_reads = 0;

        // Fill the first eight words of every RAM through both write paths
        merge_rd_en = 0; merge_rd_buffer = 0; merge_rd_addr = 0;
        seq_rd_en = 0; seq_rd_buffer = 0; seq_rd_line = 0; seq_rd_addr = 0;
        seq_wr_en = 0; seq_wr_buffer = 0; seq_wr_all = 0; seq_wr_line = 0; seq_wr_addr = 0;
        for (cycle = 0; cycle < 16; cycle = cycle + 1) begin
            merge_wr_en = {LINES{1'b1}};
            merge_wr_buffer = {LINES{cycle[3]}};
            for (i = 0; i < LINES; i = i + 1) merge_wr_addr[9*i +: 9] = cycle[2:0];
            for (i = 0; i < LINES; i = i + 1) begin
                merge_wr_data0[32*i +: 32] = $random(seed);
                merge_wr_data1[32*i +: 32] = $random(seed);
            end
            @(posedge clk); #1;
        end

        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            for (i = 0; i < LINES; i = i + 1) begin
                merge_rd_en[i]      = ($random(seed) & 1);
                merge_rd_buffer[i]  = $random(seed);
                merge_rd_addr[9*i +: 9] = address(0);
                merge_wr_en[i]      = ($random(seed) & 3) == 0;
                merge_wr_buffer[i]  = $random(seed);
                merge_wr_addr[9*i +: 9] = address(0);
                merge_wr_data0[32*i +: 32] = $random(seed);
                merge_wr_data1[32*i +: 32] = $random(seed);
            end
            seq_rd_en     = ($random(seed) & 1);
            seq_rd_buffer = $random(seed);
            seq_rd_line   = $random(seed);
            seq_rd_addr   = address(0);
            seq_wr_en     = ($random(seed) & 3) == 0;
            seq_wr_buffer = $random(seed);
            seq_wr_all    = ($random(seed) & 7) == 0;
            seq_wr_line   = $random(seed);
            seq_wr_addr   = address(0);
            if (seq_rd_en) seq_reads = seq_reads + 1;
            merge_reads = merge_reads + (merge_rd_en != 0);

            @(posedge clk); #1;
            if (dut_merge_rd_data !== ref_merge_rd_data || dut_seq_rd_data !== ref_seq_rd_data) begin
                errors = errors + 1;
                if (errors <= 5)
                    $display("MISMATCH cycle %0d: merge %0s, sequencer %0s", cycle,
                             dut_merge_rd_data !== ref_merge_rd_data ? "differs" : "same",
                             dut_seq_rd_data !== ref_seq_rd_data ? "differs" : "same");
            end
        end

        if (errors == 0 && seq_reads > 0 && merge_reads > 0)
            $display("PASS band store compare: %0d cycles, %0d sequencer reads, seed %0d", cycles, seq_reads, first_seed);
        else
            $display("FAIL band store compare: %0d of %0d cycles differ, seed %0d", errors, cycles, first_seed);
        $finish;
    end

endmodule

`default_nettype wire
