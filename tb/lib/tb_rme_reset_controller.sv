// Reset controller and clock-activity monitor testbench
`timescale 1ns/1ps

module tb_rme_reset_controller;

    localparam real REF_PERIOD = 40.0;

    // Clocks: ref 25 MHz, domains near their own rates
    reg ref_clk = 1'b0;
    reg core_clk = 1'b0;
    reg hyperram_clk = 1'b0;
    reg eth_tx_clk = 1'b0;
    reg eth_rx_clk = 1'b0;
    reg link_left_clk = 1'b0;
    reg link_right_clk = 1'b0;
    reg usb_clk = 1'b0;
    reg rxc_enable = 1'b1;
    reg left_enable = 1'b1;
    reg right_enable = 1'b1;

    always #(REF_PERIOD / 2) ref_clk = ~ref_clk;
    always #(10.003) core_clk = ~core_clk;
    always #(5.001) hyperram_clk = ~hyperram_clk;
    always #(4.0) eth_tx_clk = ~eth_tx_clk;
    always begin
        #(5.0);
        if (left_enable)
            link_left_clk = ~link_left_clk;
    end

    always begin
        #(4.999);
        if (right_enable)
            link_right_clk = ~link_right_clk;
    end
    always #(8.333) usb_clk = ~usb_clk;

    always begin
        #(3.9998);
        if (rxc_enable)
            eth_rx_clk = ~eth_rx_clk;
    end

    reg  [3:0] pll_locked = 4'b0000;
    reg        board_rst_n = 1'b1;
    reg  [6:0] soft_reset = 7'd0;
    wire       ref_rst;
    wire       rxc_present, rxc_running;
    wire       usb_present, usb_running;
    wire       core_rst, hyperram_rst, eth_tx_rst, eth_rx_rst;
    wire [3:0] core_rst_merge;
    wire       core_rst_sequencer;
    wire       link_left_rst, link_right_rst, usb_rst;
    wire       left_stop, left_ddr_rst, right_stop, right_ddr_rst;
    wire       hyperram_divider_rst;
    wire [6:0] domain_hold;
    wire [3:0] locked_stable;
    wire [1:0] closing;
    wire [1:0] closed;

    rme_clock_monitor rxc_monitor (
        .monitored_clk (eth_rx_clk),
        .ref_clk       (ref_clk),
        .ref_rst       (ref_rst),
        .present       (rxc_present),
        .running       (rxc_running)
    );

    rme_clock_monitor usb_monitor (
        .monitored_clk (usb_clk),
        .ref_clk       (ref_clk),
        .ref_rst       (ref_rst),
        .present       (usb_present),
        .running       (usb_running)
    );

    rme_reset_controller dut (
        .ref_clk              (ref_clk),
        .ref_rst              (ref_rst),
        .board_rst_n          (board_rst_n),
        .pll_locked           (pll_locked),
        .rxc_running          (rxc_running),
        .usb_clk_running      (usb_running),
        .usb_clk              (usb_clk),
        .usb_rst              (usb_rst),
        .soft_reset           (soft_reset),
        .core_clk             (core_clk),
        .core_rst             (core_rst),
        .core_rst_merge       (core_rst_merge),
        .core_rst_sequencer   (core_rst_sequencer),
        .hyperram_clk         (hyperram_clk),
        .hyperram_rst         (hyperram_rst),
        .eth_tx_clk           (eth_tx_clk),
        .eth_tx_rst           (eth_tx_rst),
        .eth_rx_clk           (eth_rx_clk),
        .eth_rx_rst           (eth_rx_rst),
        .link_left_clk        (link_left_clk),
        .link_left_rst        (link_left_rst),
        .link_right_clk       (link_right_clk),
        .link_right_rst       (link_right_rst),
        .core_closing         (domain_closing[0]),
        .hyperram_closing     (domain_closing[1]),
        .eth_tx_closing       (domain_closing[2]),
        .eth_rx_closing       (domain_closing[3]),
        .usb_closing          (domain_closing[4]),
        .link_left_closing    (closing[0]),
        .link_left_closed     (closed[0]),
        .link_right_closing   (closing[1]),
        .link_right_closed    (closed[1]),
        .link_left_eclk_stop  (left_stop),
        .link_left_ddr_rst    (left_ddr_rst),
        .link_right_eclk_stop (right_stop),
        .link_right_ddr_rst   (right_ddr_rst),
        .hyperram_divider_rst (hyperram_divider_rst),
        .domain_hold          (domain_hold),
        .pll_locked_stable    (locked_stable)
    );

    wire [6:0] resets = {usb_rst, link_right_rst, link_left_rst, eth_rx_rst,
                         eth_tx_rst, hyperram_rst, core_rst};

    // Closing requests of core, hyperram, eth_tx, eth_rx and usb, each of which
    // must lead its domain's reset by four ref clocks after configuration
    wire [4:0] domain_closing;
    wire [4:0] closed_resets = {usb_rst, eth_rx_rst, eth_tx_rst, hyperram_rst, core_rst};
    realtime   closing_rise [0:4];
    integer    closing_checks = 0;

    genvar lead_domain;
    generate
        for (lead_domain = 0; lead_domain < 5; lead_domain = lead_domain + 1) begin : closing_lead
            initial closing_rise[lead_domain] = 0;
            always @(posedge domain_closing[lead_domain])
                closing_rise[lead_domain] = $realtime;
            always @(posedge closed_resets[lead_domain]) begin
                if (!ref_rst) begin
                    if (!domain_closing[lead_domain] || $realtime - closing_rise[lead_domain] < 4 * REF_PERIOD)
                        fail($sformatf("domain %0d reset without 160 ns of closing ahead of it", lead_domain));
                    closing_checks = closing_checks + 1;
                end
            end
        end
    endgenerate

    task automatic fail(input string reason);
        $display("FAIL tb_rme_reset_controller: %s (t=%0t)", reason, $time);
        $fatal(1);
    endtask

    // Check every copy of the core reset against core_rst on both clock edges
    // and on each change of any of them, so that a copy asserted or released
    // in another cycle, or at another time within one, fails
    integer core_copy_checks = 0;

    always @(core_clk or core_rst or core_rst_merge or core_rst_sequencer) begin
        #0;
        if (core_rst_merge !== {4{core_rst}} || core_rst_sequencer !== core_rst)
            fail($sformatf("core reset copies merge %b sequencer %b differ from core_rst %b",
                           core_rst_merge, core_rst_sequencer, core_rst));
        core_copy_checks = core_copy_checks + 1;
    end

    // Record when each reset last rose and fell
    realtime rise_time [0:6];
    realtime fall_time [0:6];
    realtime reset_n_rise = 0;  // HyperRAM divider release
    integer  rises [0:6];

    genvar domain;
    generate
        for (domain = 0; domain < 7; domain = domain + 1) begin : watch
            initial rises[domain] = 0;
            always @(posedge resets[domain]) begin
                rise_time[domain] = $realtime;
                rises[domain] = rises[domain] + 1;
            end
            always @(negedge resets[domain])
                fall_time[domain] = $realtime;
        end
    endgenerate

    always @(negedge hyperram_divider_rst)
        reset_n_rise = $realtime;

    // Core side of each link side as rme_link_side builds it, with its
    // acknowledge held back a set number of core clocks
    integer   ack_delay [0:1];
    realtime  closed_at [0:1];
    integer   sequenced [0:1];
    integer   with_core [0:1];

    genvar side;
    generate
        for (side = 0; side < 2; side = side + 1) begin : link_core
            reg [1:0]  closing_sync = 2'b00;
            reg [63:0] closing_late = 64'd0;
            reg        closed_reg;
            wire       link_rst = side ? link_right_rst : link_left_rst;

            initial begin
                ack_delay[side] = 0;
                sequenced[side] = 0;
                with_core[side] = 0;
            end

            always @(posedge core_clk) begin
                closing_sync <= {closing_sync[0], closing[side]};
                closing_late <= {closing_late[62:0], closing_sync[1]};
            end

            wire closing_core = ack_delay[side] == 0 ? closing_sync[1] : closing_late[ack_delay[side] - 1];

            always @(posedge core_clk or posedge core_rst) begin
                if (core_rst)
                    closed_reg <= 1'b1;
                else
                    closed_reg <= closing_core;
            end

            assign closed[side] = closed_reg;

            always @(posedge closed_reg)
                closed_at[side] = $realtime;

            // Check that the ports closed a core clock before the link reset
            always @(posedge link_rst) begin
                if (core_rst) begin
                    with_core[side] = with_core[side] + 1;
                end else if (!closing[side] || !closed_reg) begin
                    fail($sformatf("link side %0d reset without its closing handshake", side));
                end else if ($realtime - closed_at[side] < 20.0) begin
                    fail($sformatf("link side %0d reset %0.1f ns after its ports closed", side,
                                   $realtime - closed_at[side]));
                end else begin
                    sequenced[side] = sequenced[side] + 1;
                end
            end

            // Check the four-phase order of the request
            always @(posedge closing[side]) begin
                if (!ref_rst && closed_reg && !core_rst)
                    fail($sformatf("link side %0d closing raised while its last acknowledge is high", side));
            end
        end
    endgenerate

    // Report how each link reset was applied since the last call
    integer sequenced_before [0:1];
    integer with_core_before [0:1];

    task automatic mark_links;
        sequenced_before[0] = sequenced[0];
        sequenced_before[1] = sequenced[1];
        with_core_before[0] = with_core[0];
        with_core_before[1] = with_core[1];
    endtask

    task automatic expect_links(input integer left_sequenced, input integer right_sequenced,
                                input integer left_core, input integer right_core);
        integer counts [0:3];
        counts[0] = sequenced[0] - sequenced_before[0];
        counts[1] = sequenced[1] - sequenced_before[1];
        counts[2] = with_core[0] - with_core_before[0];
        counts[3] = with_core[1] - with_core_before[1];
        $display("  link resets after closing: left %0d, right %0d; with the core held: left %0d, right %0d",
                 counts[0], counts[1], counts[2], counts[3]);
        if (counts[0] != left_sequenced || counts[1] != right_sequenced ||
            counts[2] != left_core || counts[3] != right_core)
            fail($sformatf("expected link resets after closing %0d/%0d, with the core %0d/%0d",
                           left_sequenced, right_sequenced, left_core, right_core));
    endtask

    // Check the edge clock start-up order of each side
    reg left_stop_seen = 1'b0;

    always @(negedge left_ddr_rst) begin
        if (!left_stop)
            fail("left divider released while its edge clock runs");
        left_stop_seen = 1'b1;
    end

    always @(negedge link_left_rst) begin
        if (left_stop || left_ddr_rst)
            fail("link_left released before its edge clock restarted");
    end

    always @(negedge right_ddr_rst) begin
        if (!right_stop)
            fail("right divider released while its edge clock runs");
    end

    task automatic wait_ref(input integer cycles);
        repeat (cycles) @(posedge ref_clk);
    endtask

    // Pulse one register reset bit and check that only its domain resets
    task automatic soft_reset_alone(input integer index);
        integer rises_before [0:6];
        integer i;
        for (i = 0; i < 7; i = i + 1)
            rises_before[i] = rises[i];
        @(posedge usb_clk);
        soft_reset <= 7'd1 << index;
        @(posedge usb_clk);
        soft_reset <= 7'd0;
        wait_ref(80);
        for (i = 0; i < 7; i = i + 1) begin
            if (i == index && rises[i] != rises_before[i] + 1)
                fail($sformatf("register bit %0d did not reset its domain once", index));
            if (i != index && rises[i] != rises_before[i])
                fail($sformatf("register bit %0d also reset domain %0d", index, i));
        end
        if (resets[index])
            fail($sformatf("domain %0d not released after its register reset", index));
        $display("  register bit %0d: domain %0d held %0.2f us", index, index,
                 (fall_time[index] - rise_time[index]) / 1000.0);
    endtask

    realtime lost_at;
    realtime back_at;
    integer  i;

    initial begin
        $display("power-on reset");
        wait_ref(100);
        pll_locked = 4'b1111;

        // All held until the power-on count ends
        wait_ref(1900);
        if (resets != 7'h7f)
            fail("a domain left reset during the power-on count");
        if (!hyperram_divider_rst)
            fail("HyperRAM divider released during the power-on count");
        wait_ref(2300);
        if (resets != 7'h00)
            fail($sformatf("domains still in reset after power-on: %b", resets));
        if (fall_time[1] < reset_n_rise)
            fail("hyperram domain released before its divider");
        if (!left_stop_seen)
            fail("no edge clock start-up sequence");
        $display("  HyperRAM divider released at %0.1f us, core released at %0.1f us",
                 reset_n_rise / 1000.0, fall_time[0] / 1000.0);

        $display("register resets, one domain each");
        mark_links;
        for (i = 0; i < 7; i = i + 1)
            soft_reset_alone(i);
        expect_links(1, 1, 0, 0);

        // An acknowledge slower than the register reset's stretch
        $display("link_left register reset, acknowledge 40 core clocks late");
        mark_links;
        ack_delay[0] = 40;
        soft_reset_alone(4);
        ack_delay[0] = 0;
        expect_links(1, 0, 0, 0);

        // A second request while the last acknowledge is still high
        $display("link_left register reset again as soon as closing falls, acknowledge 20 core clocks late");
        mark_links;
        ack_delay[0] = 20;
        @(posedge usb_clk);
        soft_reset <= 7'b0010000;
        @(posedge usb_clk);
        soft_reset <= 7'd0;
        @(negedge closing[0]);
        @(posedge usb_clk);
        soft_reset <= 7'b0010000;
        @(posedge usb_clk);
        soft_reset <= 7'd0;
        wait_ref(120);
        ack_delay[0] = 0;
        if (link_left_rst)
            fail("link_left not released after two register resets");
        expect_links(2, 0, 0, 0);

        // RXC lost: eth_rx held, nothing else
        $display("RXC lost and back");
        wait_ref(20);
        rxc_enable = 1'b0;
        lost_at = $realtime;
        wait (eth_rx_rst);
        if ($realtime - lost_at > 3500.0)
            fail($sformatf("eth_rx held only %0.2f us after RXC stopped", ($realtime - lost_at) / 1000.0));
        $display("  eth_rx held %0.2f us after RXC stopped", ($realtime - lost_at) / 1000.0);
        wait_ref(5000);
        if (!eth_rx_rst || resets != 7'b0001000)
            fail("eth_rx not held alone while RXC is absent");
        rxc_enable = 1'b1;
        back_at = $realtime;
        wait (!eth_rx_rst);
        if ($realtime - back_at < 100000.0 || $realtime - back_at > 104000.0)
            fail($sformatf("eth_rx released %0.2f us after RXC returned", ($realtime - back_at) / 1000.0));
        $display("  eth_rx released %0.2f us after RXC returned", ($realtime - back_at) / 1000.0);

        // Lock lost on the lower-left PLL: link_left alone, its clock stopped
        $display("lower-left PLL loses lock and its clock stops");
        mark_links;
        pll_locked[2] = 1'b0;
        left_enable = 1'b0;
        wait_ref(40);
        if (resets != 7'b0010000)
            fail($sformatf("lock loss held %b", resets));
        left_enable = 1'b1;
        pll_locked[2] = 1'b1;
        wait_ref(400);
        if (resets != 7'h00)
            fail("link_left not released after lock returned");
        expect_links(1, 0, 0, 0);

        // Lock lost on the lower-right PLL with a slow acknowledge
        $display("lower-right PLL loses lock and its clock stops, acknowledge 20 core clocks late");
        mark_links;
        ack_delay[1] = 20;
        pll_locked[3] = 1'b0;
        right_enable = 1'b0;
        wait_ref(40);
        if (resets != 7'b0100000)
            fail($sformatf("lock loss held %b", resets));
        right_enable = 1'b1;
        pll_locked[3] = 1'b1;
        wait_ref(400);
        ack_delay[1] = 0;
        if (resets != 7'h00)
            fail("link_right not released after lock returned");
        expect_links(0, 1, 0, 0);

        // The core PLL and the lower-left PLL lose lock together
        $display("core and lower-left PLLs lose lock together");
        mark_links;
        pll_locked[0] = 1'b0;
        pll_locked[2] = 1'b0;
        wait_ref(40);
        if (resets != 7'b0010011)
            fail($sformatf("lock loss held %b", resets));
        pll_locked[0] = 1'b1;
        pll_locked[2] = 1'b1;
        wait_ref(400);
        if (resets != 7'h00)
            fail("domains not released after lock returned");
        expect_links(0, 0, 1, 0);

        // Board reset holds everything
        $display("board reset");
        mark_links;
        board_rst_n = 1'b0;
        wait_ref(20);
        if (resets != 7'h7f)
            fail("board reset did not hold every domain");
        if (!hyperram_divider_rst)
            fail("board reset did not hold the HyperRAM divider");
        board_rst_n = 1'b1;
        wait_ref(80);
        if (resets != 7'h00)
            fail("domains not released after board reset");
        expect_links(0, 0, 1, 1);

        if (rises[0] < 3)
            fail($sformatf("core reset rose only %0d times, too few to check its copies", rises[0]));
        $display("core reset copies equal core_rst at %0d checks over %0d core resets",
                 core_copy_checks, rises[0]);
        if (closing_checks < 10)
            fail($sformatf("only %0d domain resets checked against their closing lead", closing_checks));
        $display("%0d domain resets each followed their closing request by at least 160 ns", closing_checks);
        $display("PASS tb_rme_reset_controller");
        $finish;
    end

    initial begin
        #(2.0e6);
        $display("FAIL tb_rme_reset_controller: time-out");
        $fatal(1);
    end

endmodule
