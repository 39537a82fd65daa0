// Event counter with late-resolving synchronizers
`timescale 1ns/1ps

module rme_eth_event_counter_skew_tb;

    integer resets = 150;

    initial
        void'($value$plusargs("resets=%d", resets));

    // Clocks
    // ref at 25 MHz, eth_rx at 125 MHz and core at 50 MHz, each with its own phase
    reg ref_clk    = 1'b0;
    reg eth_rx_clk = 1'b0;
    reg core_clk   = 1'b0;

    initial begin
        #(2.0 * $urandom_range(1, 10000) / 1000.0);
        forever #20.0 ref_clk = ~ref_clk;
    end

    initial begin
        #(2.0 * $urandom_range(1, 2000) / 1000.0);
        forever #4.0 eth_rx_clk = ~eth_rx_clk;
    end

    initial begin
        #(2.0 * $urandom_range(1, 5000) / 1000.0);
        forever #10.0 core_clk = ~core_clk;
    end

    task automatic fail(input string reason);
        $display("FAIL rme_eth_event_counter_skew_tb: %s (t=%0.3f ns)", reason, $realtime);
        $fatal(1);
    endtask

    // Reset controller of the source domain
    // The closing request rises four ref clocks ahead of the hold and falls a
    // few ref clocks after it.
    reg  eth_rx_hold    = 1'b1;
    reg  eth_rx_closing = 1'b1;
    reg  core_hold      = 1'b1;
    wire eth_rx_rst;
    wire core_rst;

    rme_reset_sync eth_rx_reset_sync (
        .clk     (eth_rx_clk),
        .rst_in  (eth_rx_hold),
        .rst_out (eth_rx_rst)
    );

    rme_reset_sync core_reset_sync (
        .clk     (core_clk),
        .rst_in  (core_hold),
        .rst_out (core_rst)
    );

    reg         event_pulse = 1'b0;
    wire [31:0] count;

    rme_eth_event_counter dut (
        .src_clk     (eth_rx_clk),
        .src_rst     (eth_rx_rst),
        .src_closing (eth_rx_closing),
        .event_pulse (event_pulse),
        .dst_clk     (core_clk),
        .dst_rst     (core_rst),
        .count       (count)
    );

    // The core-side count may change only at a core clock edge
    integer edge_faults;
    integer edge_changes;

    tb_edge_check #(.NAME("core count"), .WIDTH(32), .INPUT_WIDTH(1)) count_edges (
        .clk     (core_clk),
        .rst     (core_rst),
        .watched (count),
        .inputs  (1'b0),
        .faults  (edge_faults),
        .changes (edge_changes)
    );

    always @(edge_faults)
        if (edge_faults != 0)
            fail("core count changed between core clock edges");

    // Source values
    // Every value the source counter holds is kept in order. The core may show
    // only a value held at or after the one it showed last, which also means
    // that it never shows a value of the count before the last reset once it
    // has shown one of the count after it.
    longint held[$];
    longint first_index = 0;
    longint shown_index = 0;
    longint source_count = 0;
    integer source_resets = 0;

    initial
        held.push_back(0);

    always @(posedge eth_rx_rst) begin
        source_count = 0;
        held.push_back(0);
        source_resets = source_resets + 1;
    end

    always @(posedge eth_rx_clk)
        if (event_pulse && !eth_rx_rst) begin
            source_count = source_count + 1;
            held.push_back(source_count);
        end

    // Match each new core value to the source values held since the last one
    integer core_changes = 0;

    always @(count) begin : match
        longint index;
        bit     found;
        if (!core_rst) begin
            found = 1'b0;
            for (index = shown_index; index < first_index + held.size() && !found; index = index + 1)
                if (held[index - first_index] == {32'd0, count}) begin
                    found = 1'b1;
                    shown_index = index;
                end
            if (!found)
                fail($sformatf("core count %0d is no value the source held since it showed %0d (source at %0d)",
                               count, held[shown_index - first_index], source_count));
            core_changes = core_changes + 1;

            // Forget the values the core can no longer show
            while (first_index < shown_index) begin
                void'(held.pop_front());
                first_index = first_index + 1;
            end
        end
    end

    // Events
    // Frames are at least ten eth_rx clocks apart, so a Gray bit changes at
    // most once in two core clocks.
    reg     events_on = 1'b0;
    integer gap = 0;

    always @(posedge eth_rx_clk) begin
        if (events_on && !eth_rx_rst && gap == 0) begin
            event_pulse <= 1'b1;
            gap = $urandom_range(10, 60);
        end else begin
            event_pulse <= 1'b0;
            if (gap > 0)
                gap = gap - 1;
        end
    end

    // Wait for the core to show the source count with no event in flight
    task automatic settle(input string when);
        integer wait_clocks;
        events_on = 1'b0;
        repeat (70) @(posedge eth_rx_clk);
        wait_clocks = 0;
        while ({32'd0, count} != source_count) begin
            @(posedge core_clk);
            wait_clocks = wait_clocks + 1;
            if (wait_clocks > 20)
                fail($sformatf("core count %0d not at the source count %0d %s", count, source_count, when));
        end
    endtask

    integer round;
    integer quiet_resets = 0;
    integer hold_clocks;
    integer lead_clocks;

    initial begin
        $display("rme_eth_event_counter_skew_tb: %0d eth_rx resets", resets);
        repeat (8) @(posedge ref_clk);
        eth_rx_hold    <= 1'b0;
        core_hold      <= 1'b0;
        repeat (3) @(posedge ref_clk);
        eth_rx_closing <= 1'b0;
        wait (!eth_rx_rst && !core_rst);
        events_on = 1'b1;

        for (round = 0; round < resets; round = round + 1) begin
            repeat ($urandom_range(10, 80)) @(posedge ref_clk);

            // Half the resets come with no event near them, and the core must
            // then show 0 before the events start again
            if (round % 2 == 0) begin
                settle("before the reset");
                quiet_resets = quiet_resets + 1;
            end

            // Close, hold for 4 to 40 ref clocks and release as the reset controller does
            @(posedge ref_clk);
            eth_rx_closing <= 1'b1;
            repeat (4) @(posedge ref_clk);
            eth_rx_hold <= 1'b1;
            hold_clocks = $urandom_range(4, 40);
            repeat (hold_clocks) @(posedge ref_clk);
            eth_rx_hold <= 1'b0;
            lead_clocks = $urandom_range(1, 3);
            repeat (lead_clocks) @(posedge ref_clk);
            eth_rx_closing <= 1'b0;

            if (round % 2 == 0) begin
                settle("after the reset");
                if (count != 32'd0)
                    fail($sformatf("core count %0d after a reset with no event", count));
            end
            events_on = 1'b1;

            if (round % 50 == 49)
                $display("rme_eth_event_counter_skew_tb: %0d resets, source at %0d, core at %0d",
                         round + 1, source_count, count);
        end

        settle("at the end");
        $display("rme_eth_event_counter_skew_tb: %0d source resets (%0d with no event near), %0d core count changes, last count %0d",
                 source_resets, quiet_resets, core_changes, count);
        if (edge_changes == 0 || core_changes < resets)
            fail("too few core count changes");
        $display("PASS rme_eth_event_counter_skew_tb");
        $finish;
    end

endmodule
