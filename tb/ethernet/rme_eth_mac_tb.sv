// RGMII MAC testbench
`timescale 1ps/1ps

module rme_eth_mac_tb;
    import rme_eth_tb_pkg::*;

    localparam int RX_DEPTH     = 2048;
    localparam int RX_HIGH_MARK = 896;
    localparam int RX_LOW_MARK  = 576;

    // Words that can arrive after the pause decision, from the sizing in the user guide
    localparam int IN_FLIGHT_BOUND = 904;

    // Core at 20.001 ns, eth_tx at 8 ns, eth_rx from the PHY model
    logic core_clk   = 1'b0;
    logic eth_tx_clk = 1'b0;

    always begin
        #10000;
        core_clk = ~core_clk;
        #10001;
        core_clk = ~core_clk;
    end

    always #4000 eth_tx_clk = ~eth_tx_clk;

    logic core_rst   = 1'b1;
    logic eth_tx_rst = 1'b1;
    logic eth_rx_rst = 1'b1;

    // Closing requests ahead of each reset, as the reset controller raises them
    // four ref clocks (160 ns) before the hold
    logic core_closing   = 1'b1;
    logic eth_tx_closing = 1'b1;
    logic eth_rx_closing = 1'b1;

    // Device under test
    wire        eth_rx_clk;
    wire        rx_valid;
    logic       rx_ready = 1'b0;
    wire [31:0] rx_data;
    wire        rx_first;
    wire        rx_last;
    wire [1:0]  rx_last_bytes;
    wire        rx_flush;
    logic       tx_valid = 1'b0;
    wire        tx_ready;
    logic [31:0] tx_data = 32'd0;
    logic       tx_first = 1'b0;
    logic       tx_last  = 1'b0;
    logic [1:0] tx_last_bytes = 2'd0;
    wire [11:0] rx_fifo_level;
    wire        link_up;
    wire [15:0] phy_status;
    wire [31:0] count_rx_frames;
    wire [31:0] count_rx_fcs_errors;
    wire [31:0] count_rx_length_errors;
    wire [31:0] count_rx_filtered;
    wire [31:0] count_rx_dropped;
    wire [31:0] count_tx_frames;
    wire [31:0] count_tx_pause;
    wire [31:0] count_tx_underruns;
    wire [31:0] count_tx_dropped;
    wire [7:0]  phy_rx_data;
    wire        phy_rx_dv;
    wire        phy_rx_er;
    wire [7:0]  phy_tx_data;
    wire        phy_tx_en;
    wire        phy_tx_er;
    wire        mdc;
    wire        mdio_out;
    wire        mdio_oe;
    wire        mdio_in;

    rme_eth_mac dut (
        .core_clk               (core_clk),
        .core_rst               (core_rst),
        .core_closing           (core_closing),
        .eth_rx_clk             (eth_rx_clk),
        .eth_rx_rst             (eth_rx_rst),
        .eth_rx_closing         (eth_rx_closing),
        .eth_tx_clk             (eth_tx_clk),
        .eth_tx_rst             (eth_tx_rst),
        .eth_tx_closing         (eth_tx_closing),
        .rx_valid               (rx_valid),
        .rx_ready               (rx_ready),
        .rx_data                (rx_data),
        .rx_first               (rx_first),
        .rx_last                (rx_last),
        .rx_last_bytes          (rx_last_bytes),
        .rx_flush               (rx_flush),
        .tx_valid               (tx_valid),
        .tx_ready               (tx_ready),
        .tx_data                (tx_data),
        .tx_first               (tx_first),
        .tx_last                (tx_last),
        .tx_last_bytes          (tx_last_bytes),
        .rx_fifo_level          (rx_fifo_level),
        .link_up                (link_up),
        .phy_status             (phy_status),
        .count_rx_frames        (count_rx_frames),
        .count_rx_fcs_errors    (count_rx_fcs_errors),
        .count_rx_length_errors (count_rx_length_errors),
        .count_rx_filtered      (count_rx_filtered),
        .count_rx_dropped       (count_rx_dropped),
        .count_tx_frames        (count_tx_frames),
        .count_tx_pause         (count_tx_pause),
        .count_tx_underruns     (count_tx_underruns),
        .count_tx_dropped       (count_tx_dropped),
        .phy_rx_data            (phy_rx_data),
        .phy_rx_dv              (phy_rx_dv),
        .phy_rx_er              (phy_rx_er),
        .phy_tx_data            (phy_tx_data),
        .phy_tx_en              (phy_tx_en),
        .phy_tx_er              (phy_tx_er),
        .mdc                    (mdc),
        .mdio_out               (mdio_out),
        .mdio_oe                (mdio_oe),
        .mdio_in                (mdio_in)
    );

    rme_eth_phy_model phy (
        .rx_clk   (eth_rx_clk),
        .rx_data  (phy_rx_data),
        .rx_dv    (phy_rx_dv),
        .rx_er    (phy_rx_er),
        .lossy    (eth_rx_rst | core_rst | eth_rx_closing | core_closing),
        .tx_clk   (eth_tx_clk),
        .tx_data  (phy_tx_data),
        .tx_en    (phy_tx_en),
        .tx_er    (phy_tx_er),
        .mdc      (mdc),
        .mdio_out (mdio_out),
        .mdio_oe  (mdio_oe),
        .mdio_in  (mdio_in)
    );

    int errors = 0;

    task automatic fail(string message);
        $display("ERROR %0t ns: %s", $realtime / 1000.0, message);
        errors++;
    endtask

    // Port rules while a domain is in reset, checked away from the edges
    always @(negedge core_clk) begin
        #1;
        if ((core_rst || eth_tx_rst) && tx_ready)
            fail($sformatf("tx_ready high while its logic is in reset (core_rst %0b, eth_tx_rst %0b)",
                           core_rst, eth_tx_rst));
        if ((core_rst || eth_rx_rst) && rx_valid)
            fail("rx_valid high while its logic is in reset");
    end

    // Check that a reset of one domain changes no output of another between that
    // domain's own clock edges, at the core ports and at both FIFOs' Ethernet sides
    localparam int CORE_WATCHED = $bits({tx_ready, rx_valid, rx_data, rx_first, rx_last, rx_last_bytes,
                                         rx_flush, rx_fifo_level, count_rx_frames, count_rx_fcs_errors,
                                         count_rx_length_errors, count_rx_filtered, count_rx_dropped,
                                         count_tx_frames, count_tx_pause, count_tx_underruns,
                                         count_tx_dropped});
    localparam int CORE_INPUTS  = $bits({tx_valid, tx_data, tx_first, tx_last, tx_last_bytes, rx_ready});

    wire [13:0] rx_fifo_eth_side = {dut.rx_fifo.wr_open, dut.rx_fifo.wr_ready, dut.rx_fifo.wr_level};
    wire [47:0] tx_fifo_eth_side = {dut.tx_fifo.rd_valid, dut.tx_fifo.rd_data, dut.tx_fifo.rd_level,
                                    dut.tx_fifo.rd_flush};

    integer core_edge_faults;
    integer core_edge_changes;
    integer eth_rx_edge_faults;
    integer eth_rx_edge_changes;
    integer eth_tx_edge_faults;
    integer eth_tx_edge_changes;

    tb_edge_check #(.NAME("core side"), .WIDTH(CORE_WATCHED), .INPUT_WIDTH(CORE_INPUTS)) core_edges (
        .clk     (core_clk),
        .rst     (core_rst),
        .watched ({tx_ready, rx_valid, rx_data, rx_first, rx_last, rx_last_bytes,
                   rx_flush, rx_fifo_level, count_rx_frames, count_rx_fcs_errors,
                   count_rx_length_errors, count_rx_filtered, count_rx_dropped,
                   count_tx_frames, count_tx_pause, count_tx_underruns,
                   count_tx_dropped}),
        .inputs  ({tx_valid, tx_data, tx_first, tx_last, tx_last_bytes, rx_ready}),
        .faults  (core_edge_faults),
        .changes (core_edge_changes)
    );

    tb_edge_check #(.NAME("eth_rx side"), .WIDTH(14), .INPUT_WIDTH(1)) eth_rx_edges (
        .clk     (eth_rx_clk),
        .rst     (eth_rx_rst),
        .watched (rx_fifo_eth_side),
        .inputs  (1'b0),
        .faults  (eth_rx_edge_faults),
        .changes (eth_rx_edge_changes)
    );

    tb_edge_check #(.NAME("eth_tx side"), .WIDTH(48), .INPUT_WIDTH(1)) eth_tx_edges (
        .clk     (eth_tx_clk),
        .rst     (eth_tx_rst),
        .watched (tx_fifo_eth_side),
        .inputs  (1'b0),
        .faults  (eth_tx_edge_faults),
        .changes (eth_tx_edge_changes)
    );

    always @(core_edge_faults)
        if (core_edge_faults != 0)
            fail("core-side output changed between core clock edges");

    always @(eth_rx_edge_faults)
        if (eth_rx_edge_faults != 0)
            fail("receive FIFO's eth_rx side changed between eth_rx clock edges");

    always @(eth_tx_edge_faults)
        if (eth_tx_edge_faults != 0)
            fail("transmit FIFO's eth_tx side changed between eth_tx clock edges");

    // What the MAC sees on RGMII at the first eth_rx clock after a release
    bit rx_released = 1'b0;
    bit rx_dv_first_cycle = 1'b0;

    always @(negedge eth_rx_rst)
        rx_released = 1'b1;

    always @(posedge eth_rx_clk)
        if (rx_released) begin
            rx_released = 1'b0;
            rx_dv_first_cycle = phy_rx_dv;
        end

    task automatic check_rx_first_cycle(string label);
        rx_dv_first_cycle = 1'b0;
        @(posedge eth_rx_clk);
        #2;
        if (!rx_dv_first_cycle)
            fail($sformatf("%s: no frame on the wire in the first eth_rx clock after the release", label));
    endtask

    // Receive FIFO level watch
    int rx_peak_level = 0;

    always @(posedge eth_rx_clk) begin
        if (int'(dut.rx_fifo.wr_level) > rx_peak_level)
            rx_peak_level = int'(dut.rx_fifo.wr_level);
        if (int'(dut.rx_fifo.wr_level) > RX_DEPTH)
            fail("receive FIFO level above its depth");
    end

    // Core-side consumer and receive scoreboard
    bit           rx_stall         = 1'b0;
    int           rx_ready_percent = 100;
    bit           rx_in_frame      = 1'b0;
    byte unsigned rx_bytes[$];
    int           rx_delivered     = 0;
    int           rx_lost          = 0;
    int           rx_flushes       = 0;
    int           rx_partial_drops = 0;

    function automatic bit same_bytes(byte_q a, byte_q b);
        if (a.size() != b.size())
            return 1'b0;
        foreach (a[i])
            if (a[i] != b[i])
                return 1'b0;
        return 1'b1;
    endfunction

    task automatic check_rx_frame();
        byte unsigned data[$];
        eth_frame     expected;
        if (rx_bytes.size() < 2 || rx_bytes[0] != 8'h00 || rx_bytes[1] != 8'h00) begin
            fail("received frame without its two zero pad bytes");
            return;
        end
        for (int i = 2; i < rx_bytes.size(); i++)
            data.push_back(rx_bytes[i]);
        while (phy.expected_rx.size() > 0) begin
            expected = phy.expected_rx.pop_front();
            if (same_bytes(expected.data, data)) begin
                rx_delivered++;
                return;
            end
            if (!expected.may_lose) begin
                fail($sformatf("received frame %0d (%0d bytes) where frame %0d (%0d bytes) was due",
                               seq_of(data, 0), data.size(), expected.seq, expected.data.size()));
                return;
            end
            rx_lost++;
        end
        fail($sformatf("unexpected frame %0d of %0d bytes", seq_of(data, 0), data.size()));
    endtask

    always @(posedge core_clk) begin
        if (core_rst) begin
            if (rx_in_frame)
                rx_partial_drops++;
            rx_in_frame = 1'b0;
            rx_bytes.delete();
        end else begin
            if (rx_flush) begin
                rx_flushes++;
                if (rx_in_frame)
                    rx_partial_drops++;
                rx_in_frame = 1'b0;
                rx_bytes.delete();
            end
            if (rx_valid && rx_ready) begin
                int count;
                if (!rx_in_frame && !rx_first)
                    fail("receive word outside a frame without rx_first");
                if (rx_in_frame && rx_first)
                    fail("rx_first inside a frame without a flush");
                if (rx_first) begin
                    rx_in_frame = 1'b1;
                    rx_bytes.delete();
                end
                count = (rx_last && rx_last_bytes != 2'd0) ? int'(rx_last_bytes) : 4;
                for (int i = 0; i < count; i++)
                    rx_bytes.push_back(rx_data[31 - 8 * i -: 8]);
                if (rx_last) begin
                    if (rx_in_frame)
                        check_rx_frame();
                    rx_in_frame = 1'b0;
                end
            end
        end
        rx_ready <= !rx_stall && (($urandom % 100) < rx_ready_percent);
    end

    // Core-side producer and transmit scoreboard
    eth_frame tx_q[$];
    eth_frame tx_expected[$];
    int       tx_gap_percent  = 0;
    int       tx_delivered    = 0;
    int       tx_lost         = 0;
    int       tx_expect_drops = 0;
    bit       tx_busy         = 1'b0;

    task automatic send_tx(eth_frame frame);
        byte unsigned bytes[$];
        int           words;
        bytes.push_back(8'h00);
        bytes.push_back(8'h00);
        foreach (frame.data[i])
            bytes.push_back(frame.data[i]);
        words = (bytes.size() + 3) / 4;
        if (frame.expect_accept)
            tx_expected.push_back(frame);
        for (int w = 0; w < words; w++) begin
            bit taken;
            if (w == frame.abandon_after)
                break;
            while ((tx_gap_percent > 0) && (($urandom % 100) < tx_gap_percent)) begin
                tx_valid = 1'b0;
                @(posedge core_clk);
                #1;
            end
            tx_valid      = 1'b1;
            tx_first      = (w == 0);
            tx_last       = (w == words - 1);
            tx_last_bytes = 2'(bytes.size() % 4);
            for (int b = 0; b < 4; b++)
                tx_data[31 - 8 * b -: 8] = (4 * w + b < bytes.size()) ? bytes[4 * w + b] : 8'h00;

            // Sample ready and reset between edges, where they hold the value the next edge uses
            do begin
                taken = tx_ready && !core_rst;
                @(posedge core_clk);
                #1;
            end while (!taken && !(core_rst && w > 0));

            // Give up the frame when the core logic itself is reset
            if (!taken)
                break;
        end
        tx_valid = 1'b0;
        tx_first = 1'b0;
        tx_last  = 1'b0;
    endtask

    bit tx_offer_in_reset = 1'b0;

    initial begin
        forever begin
            @(posedge core_clk);
            #1;
            if ((!core_rst || tx_offer_in_reset) && tx_q.size() > 0) begin
                tx_busy = 1'b1;
                send_tx(tx_q.pop_front());
                tx_busy = 1'b0;
            end
        end
    end

    function automatic byte_q pad_frame(byte_q data);
        byte_q padded;
        padded = data;
        while (padded.size() < 60)
            padded.push_back(8'h00);
        return padded;
    endfunction

    always @(posedge eth_tx_clk) begin
        eth_frame     seen;
        eth_frame     expected;
        byte unsigned padded[$];
        bit           matched;
        while (phy.tx_seen.size() > 0) begin
            seen    = phy.tx_seen.pop_front();
            matched = 1'b0;
            while (tx_expected.size() > 0 && !matched) begin
                expected = tx_expected.pop_front();
                padded = pad_frame(expected.data);
                if (same_bytes(padded, seen.data)) begin
                    tx_delivered++;
                    matched = 1'b1;
                end else if (!expected.may_lose) begin
                    fail($sformatf("transmitted frame of %0d bytes where one of %0d bytes was due",
                                   seen.data.size(), padded.size()));
                    matched = 1'b1;
                end else
                    tx_lost++;
            end
            if (!matched)
                fail($sformatf("unexpected transmitted frame of %0d bytes", seen.data.size()));
        end
    end

    // Marks and waits
    task automatic mark_rx_in_flight();
        foreach (phy.expected_rx[i])
            phy.expected_rx[i].may_lose = 1'b1;
    endtask

    task automatic mark_tx_in_flight();
        foreach (tx_expected[i])
            tx_expected[i].may_lose = 1'b1;
    endtask

    task automatic core_cycles(int n);
        repeat (n) @(posedge core_clk);
    endtask

    task automatic wait_us(real us);
        #(us * 1.0e6);
    endtask

    function automatic eth_frame host_frame(int seq, int payload);
        eth_frame frame;
        frame = make_frame(STATION_MAC, HOST_MAC, 16'h88B5, seq, payload);
        frame.expect_accept = 1'b1;
        return frame;
    endfunction

    function automatic eth_frame status_frame(int seq, int payload);
        eth_frame frame;
        frame = make_frame(HOST_MAC, STATION_MAC, 16'h88B5, seq, payload);
        frame.expect_accept = 1'b1;
        return frame;
    endfunction

    task automatic wait_rx_quiet(real limit_us);
        realtime deadline;
        deadline = $realtime + limit_us * 1.0e6;
        while ((phy.sending || phy.send_q.size() > 0 || rx_in_frame || rx_valid ||
                rx_fifo_level != 0 || phy.expected_rx.size() > 0) && $realtime < deadline)
            core_cycles(16);
        core_cycles(64);
    endtask

    task automatic wait_tx_quiet(real limit_us);
        realtime deadline;
        deadline = $realtime + limit_us * 1.0e6;
        while ((tx_busy || tx_q.size() > 0 || tx_expected.size() > 0) && $realtime < deadline)
            core_cycles(16);
        core_cycles(200);
    endtask

    task automatic expect_equal(string name, int actual, int expected);
        if (actual != expected)
            fail($sformatf("%s is %0d, expected %0d", name, actual, expected));
        else
            $display("  %-28s %0d", name, actual);
    endtask

    task automatic release_core();
        @(posedge core_clk);
        #1;
        core_rst = 1'b0;
        core_closing = 1'b0;
    endtask

    task automatic release_eth_tx();
        @(posedge eth_tx_clk);
        #1;
        eth_tx_rst = 1'b0;
        eth_tx_closing = 1'b0;
    endtask

    task automatic release_eth_rx();
        @(posedge eth_rx_clk);
        #1;
        eth_rx_rst = 1'b0;
        eth_rx_closing = 1'b0;
    endtask

    // Raise a domain's closing request and wait out the lead before its reset
    task automatic close_core();
        core_closing = 1'b1;
        #170000;
    endtask

    task automatic close_eth_tx();
        eth_tx_closing = 1'b1;
        #170000;
    endtask

    task automatic close_eth_rx();
        eth_rx_closing = 1'b1;
        #170000;
    endtask

    task automatic clear_rx_expectations();
        exp_rx_good     = 0;
        exp_rx_fcs      = 0;
        exp_rx_length   = 0;
        exp_rx_filtered = 0;
    endtask

    // Expected receive counters since the last eth_rx reset
    int exp_rx_good     = 0;
    int exp_rx_fcs      = 0;
    int exp_rx_length   = 0;
    int exp_rx_filtered = 0;

    task automatic queue_rx(eth_frame frame, int kind);
        phy.send_q.push_back(frame);
        if (frame.skip)
            return;
        case (kind)
            0: exp_rx_good++;
            1: exp_rx_fcs++;
            2: exp_rx_length++;
            default: exp_rx_filtered++;
        endcase
    endtask

    // Mixed receive frames: good, errors, runts, long, filtered, dropped
    int next_seq = 1;

    task automatic queue_mixed_rx();
        eth_frame frame;
        int sizes[] = '{46, 47, 48, 49, 1040, 1500};
        foreach (sizes[i])
            queue_rx(host_frame(next_seq++, sizes[i]), 0);
        frame = make_frame(48'hFFFF_FFFF_FFFF, HOST_MAC, 16'h88B5, next_seq++, 200);
        frame.expect_accept = 1'b1;
        queue_rx(frame, 0);
        frame = host_frame(next_seq++, 300);
        frame.preamble_bytes = 1;
        queue_rx(frame, 0);
        frame = host_frame(next_seq++, 1040);
        frame.bad_fcs = 1'b1;
        frame.expect_accept = 1'b0;
        queue_rx(frame, 1);
        frame = host_frame(next_seq++, 500);
        frame.error_at = 100;
        frame.expect_accept = 1'b0;
        queue_rx(frame, 1);
        frame = host_frame(next_seq++, 45);
        frame.expect_accept = 1'b0;
        queue_rx(frame, 2);
        frame = host_frame(next_seq++, 1501);
        frame.expect_accept = 1'b0;
        queue_rx(frame, 2);
        frame = host_frame(next_seq++, 1040);
        frame.cut_at = 500;
        frame.expect_accept = 1'b0;
        queue_rx(frame, 1);
        frame = make_frame(48'h02_52_4D_45_00_02, HOST_MAC, 16'h88B5, next_seq++, 100);
        queue_rx(frame, 3);
        frame = make_frame(STATION_MAC, HOST_MAC, 16'h0800, next_seq++, 100);
        queue_rx(frame, 3);
        frame = make_frame(PAUSE_MAC, HOST_MAC, 16'h8808, next_seq++, 46);
        queue_rx(frame, 3);
        frame = host_frame(next_seq++, 1040);
        frame.skip = 1'b1;
        queue_rx(frame, 0);
        frame = host_frame(next_seq++, 200);
        frame.error_at = -3;
        frame.expect_accept = 1'b0;
        phy.send_q.push_back(frame);
        queue_rx(host_frame(next_seq++, 1040), 0);
    endtask

    // Mixed transmit frames: short, padded, maximum, too long, abandoned
    task automatic queue_mixed_tx();
        eth_frame frame;
        int sizes[] = '{0, 6, 45, 46, 47, 48, 49, 86, 1500};
        foreach (sizes[i])
            tx_q.push_back(status_frame(next_seq++, sizes[i]));
        frame = status_frame(next_seq++, 1501);
        frame.expect_accept = 1'b0;
        tx_q.push_back(frame);
        tx_expect_drops++;
        frame = status_frame(next_seq++, 400);
        frame.expect_accept = 1'b0;
        frame.abandon_after = 10;
        tx_q.push_back(frame);
        tx_expect_drops++;
        tx_q.push_back(status_frame(next_seq++, 100));
    endtask

    // Test sequence
    int   xoff_before;
    int   xon_before;
    int   bad_before;
    int   flush_before;
    int   rx_frames_before;
    int   peak_backpressure;
    int   dropped_base;
    int   worst_in_flight = 0;
    int   expected_underruns = 0;

    initial begin
        $display("rme_eth_mac_tb: start");
        phy.ppm = 100.0;

        // Power-up, with an access in the first cycle after each release
        wait_us(0.2);
        release_eth_tx();
        wait_us(0.1);
        tx_offer_in_reset = 1'b1;
        tx_q.push_back(status_frame(next_seq++, 100));
        core_cycles(4);
        release_core();
        tx_offer_in_reset = 1'b0;
        wait_us(0.1);
        @(negedge eth_rx_clk);
        phy.send_q.push_back(host_frame(next_seq++, 100));
        exp_rx_good++;
        release_eth_rx();
        check_rx_first_cycle("power-up");
        $display("phase power-up: resets released, first-cycle accesses queued");

        // Management poll
        begin
            realtime deadline;
            deadline = $realtime + 200.0e6;
            while (!link_up && $realtime < deadline)
                core_cycles(64);
            if (!link_up)
                fail("link_up not raised from the PHY status register");
            else if (phy_status != phy.bmsr)
                fail($sformatf("phy_status %04x, PHY holds %04x", phy_status, phy.bmsr));
            phy.bmsr[2] = 1'b0;
            wait_us(150.0);
            if (link_up)
                fail("link_up still high after the PHY lost its link");
            phy.bmsr[2] = 1'b1;
            wait_us(150.0);
            if (!link_up)
                fail("link_up not restored");
            $display("phase mdio: link_up follows BMSR bit 2 (%0d reads served)", phy.reads_served);
        end

        // Back-to-back frames with errors, at +100 ppm
        queue_mixed_rx();
        queue_mixed_rx();
        tx_gap_percent = 30;
        queue_mixed_tx();
        wait_rx_quiet(500.0);
        wait_tx_quiet(500.0);
        tx_gap_percent = 0;
        $display("phase back-to-back: %0d delivered, %0d transmitted", rx_delivered, tx_delivered);
        expect_equal("count_rx_frames", count_rx_frames, exp_rx_good);
        expect_equal("count_rx_fcs_errors", count_rx_fcs_errors, exp_rx_fcs);
        expect_equal("count_rx_length_errors", count_rx_length_errors, exp_rx_length);
        expect_equal("count_rx_filtered", count_rx_filtered, exp_rx_filtered);
        expect_equal("count_rx_dropped", count_rx_dropped, 0);
        expect_equal("count_tx_frames", count_tx_frames, tx_delivered);
        expect_equal("count_tx_dropped", count_tx_dropped, tx_expect_drops);
        expect_equal("count_tx_pause", count_tx_pause, phy.xoff_seen + phy.xon_seen);
        expect_equal("minimum transmit gap", phy.min_ifg, 12);

        // Back-pressure at 40 percent, about 80 MB/s, against a streaming host
        xoff_before = phy.xoff_seen;
        xon_before  = phy.xon_seen;
        rx_peak_level = 0;
        rx_ready_percent = 40;
        phy.stream_enable = 1'b1;
        for (int i = 0; i < 20; i++) begin
            tx_q.push_back(status_frame(next_seq++, 1500));
            wait_us(20.0);
        end
        phy.stream_enable = 1'b0;
        wait_rx_quiet(500.0);
        wait_tx_quiet(200.0);
        peak_backpressure = rx_peak_level;
        $display("phase back-pressure: %0d XOFF, %0d XON, peak level %0d words, host paused %0.1f us",
                 phy.xoff_seen - xoff_before, phy.xon_seen - xon_before, peak_backpressure,
                 phy.paused_time / 1.0e6);
        if (phy.xoff_seen == xoff_before || phy.xon_seen == xon_before)
            fail("no pause cycle under back-pressure");
        if (peak_backpressure >= RX_DEPTH - 3)
            fail("receive FIFO filled under back-pressure");
        expect_equal("count_rx_dropped", count_rx_dropped, 0);
        expect_equal("host pause expiries", phy.expiry_count, 0);

        // Full stall past the refresh interval
        xoff_before = phy.xoff_seen;
        rx_stall = 1'b1;
        phy.stream_enable = 1'b1;
        wait_us(2600.0);
        $display("phase stall: %0d XOFF in 2.6 ms, level %0d words, longest XOFF gap %0.1f us",
                 phy.xoff_seen - xoff_before, rx_fifo_level, phy.longest_xoff_gap / 1.0e6);
        if (phy.xoff_seen - xoff_before < 2)
            fail("pause not refreshed during a stall");
        xon_before = phy.xon_seen;
        rx_stall = 1'b0;
        rx_ready_percent = 100;
        wait_us(100.0);
        if (phy.xon_seen == xon_before)
            fail("no XON after the stall ended");
        phy.stream_enable = 1'b0;
        wait_rx_quiet(500.0);
        expect_equal("count_rx_dropped", count_rx_dropped, 0);
        expect_equal("host pause expiries", phy.expiry_count, 0);

        // Worst-case pause reaction: stalled core, our transmitter starting a
        // maximum frame close to the high-mark crossing, swept over the offset
        for (int ahead = 230; ahead <= 290; ahead += 10) begin
            int in_flight;
            rx_stall = 1'b1;
            phy.stream_enable = 1'b1;
            while (int'(dut.rx_fifo.wr_level) < RX_HIGH_MARK - ahead)
                @(posedge eth_rx_clk);
            tx_q.push_back(status_frame(next_seq++, 1500));
            rx_peak_level = 0;
            wait_us(60.0);
            in_flight = rx_peak_level - RX_HIGH_MARK;
            $display("  %0d words ahead of the mark: %0d words above it", ahead, in_flight);
            if (in_flight > worst_in_flight)
                worst_in_flight = in_flight;
            rx_stall = 1'b0;
            phy.stream_enable = 1'b0;
            wait_rx_quiet(500.0);
            wait_tx_quiet(100.0);
        end
        $display("phase worst-case reaction: at most %0d words stored above the high mark (bound %0d)",
                 worst_in_flight, IN_FLIGHT_BOUND);
        if (worst_in_flight > IN_FLIGHT_BOUND)
            fail("more words in flight after the pause decision than the FIFO sizing allows");
        expect_equal("count_rx_dropped", count_rx_dropped, 0);
        expect_equal("host pause expiries", phy.expiry_count, 0);

        // eth_rx reset alone, mid-frame, with a backlog and a partial read
        rx_ready_percent = 20;
        phy.stream_enable = 1'b1;
        while (!(rx_fifo_level > 400 && phy.sending && phy.send_index > 300 && rx_in_frame))
            core_cycles(1);
        flush_before = rx_flushes;
        xon_before = phy.xon_seen;
        #3217;
        close_eth_rx();
        eth_rx_rst = 1'b1;
        mark_rx_in_flight();
        wait_us(1.0);
        release_eth_rx();
        clear_rx_expectations();
        wait_us(60.0);
        phy.stream_enable = 1'b0;
        rx_ready_percent = 100;
        wait_rx_quiet(500.0);
        $display("phase eth_rx reset: %0d flushes, %0d partial reads dropped, %0d frames lost",
                 rx_flushes - flush_before, rx_partial_drops, rx_lost);
        if (rx_flushes == flush_before)
            fail("no rx_flush after an eth_rx reset");
        if (phy.xon_seen == xon_before)
            fail("no XON after an eth_rx reset");

        // RXC stops mid-frame with a backlog and a partial read; the clock monitor
        // holds eth_rx in reset until RXC has run again
        rx_ready_percent = 20;
        phy.stream_enable = 1'b1;
        flush_before = rx_flushes;
        while (!(rx_fifo_level > 300 && rx_in_frame && phy.sending && phy.send_index > 400))
            @(posedge eth_rx_clk);
        phy.stream_enable = 1'b0;
        phy.clock_running = 1'b0;
        phy.abort_current = 1'b1;
        wait_us(1.0);
        close_eth_rx();
        eth_rx_rst = 1'b1;
        mark_rx_in_flight();
        clear_rx_expectations();
        wait_us(3.0);
        phy.clock_running = 1'b1;
        wait_us(2.0);
        rx_ready_percent = 100;
        @(negedge eth_rx_clk);
        phy.send_q.push_back(host_frame(next_seq++, 600));
        release_eth_rx();
        check_rx_first_cycle("RXC stop");
        exp_rx_good = 1;
        queue_mixed_rx();
        wait_rx_quiet(500.0);
        $display("phase RXC stop: %0d aborted on the wire, %0d flushes, %0d lost in all",
                 phy.frames_aborted, rx_flushes - flush_before, rx_lost);
        if (phy.frames_aborted != 1)
            fail("RXC stop did not cut a frame");
        if (rx_flushes == flush_before)
            fail("no rx_flush after RXC stopped");
        expect_equal("count_rx_frames", count_rx_frames, exp_rx_good);
        expect_equal("count_rx_fcs_errors", count_rx_fcs_errors, exp_rx_fcs);
        expect_equal("count_rx_length_errors", count_rx_length_errors, exp_rx_length);
        expect_equal("count_rx_filtered", count_rx_filtered, exp_rx_filtered);
        expect_equal("count_rx_dropped", count_rx_dropped, 0);

        // eth_tx reset alone during a transmission and a partial write
        bad_before = phy.tx_bad_frames;
        xon_before = phy.xon_seen;
        tx_q.push_back(status_frame(next_seq++, 1500));
        tx_q.push_back(status_frame(next_seq++, 1500));
        tx_q.push_back(status_frame(next_seq++, 1500));
        while (!(phy_tx_en && tx_busy && phy.captured.size() > 300))
            @(posedge eth_tx_clk);
        phy.allow_bad_tx = 1'b1;
        #1731;
        close_eth_tx();
        eth_tx_rst = 1'b1;
        mark_tx_in_flight();
        wait_us(1.0);
        release_eth_tx();
        wait_us(2.0);
        phy.allow_bad_tx = 1'b0;
        wait_tx_quiet(200.0);
        $display("phase eth_tx reset: %0d cut frames, %0d frames lost", phy.tx_bad_frames - bad_before, tx_lost);
        if (phy.tx_bad_frames - bad_before != 1)
            fail("eth_tx reset did not cut exactly one frame");
        if (phy.xon_seen == xon_before)
            fail("no XON after an eth_tx reset");

        // eth_tx reset alone with the core offering a frame through it, so the
        // offer stands in the first cycle after release
        close_eth_tx();
        eth_tx_rst = 1'b1;
        wait_us(0.2);
        tx_q.push_back(status_frame(next_seq++, 200));
        wait_us(0.3);
        if (!tx_valid)
            fail("frame not offered during the eth_tx reset");
        release_eth_tx();
        wait_tx_quiet(100.0);
        expect_equal("count_tx_frames", count_tx_frames, 1);

        // eth_tx reset while the host is held, then XOFF again
        rx_stall = 1'b1;
        phy.stream_enable = 1'b1;
        wait_us(200.0);
        xoff_before = phy.xoff_seen;
        close_eth_tx();
        eth_tx_rst = 1'b1;
        wait_us(0.5);
        release_eth_tx();
        wait_us(20.0);
        if (phy.xoff_seen == xoff_before)
            fail("no XOFF within 20 us of an eth_tx reset while paused");
        rx_stall = 1'b0;
        wait_us(50.0);
        phy.stream_enable = 1'b0;
        wait_rx_quiet(500.0);
        $display("phase eth_tx reset while paused: XOFF again after release");

        // core reset alone, mid-traffic, with first-cycle accesses after it
        rx_ready_percent = 30;
        phy.stream_enable = 1'b1;
        tx_q.push_back(status_frame(next_seq++, 1500));
        tx_q.push_back(status_frame(next_seq++, 1500));
        wait_us(30.0);
        rx_frames_before = count_rx_frames;
        bad_before = phy.tx_bad_frames;
        phy.allow_bad_tx = 1'b1;
        #5311;
        close_core();
        core_rst = 1'b1;
        mark_rx_in_flight();
        mark_tx_in_flight();
        tx_q.delete();
        wait_us(2.0);
        tx_offer_in_reset = 1'b1;
        tx_q.push_back(status_frame(next_seq++, 300));
        core_cycles(4);
        release_core();
        tx_offer_in_reset = 1'b0;
        wait_us(2.0);
        phy.allow_bad_tx = 1'b0;
        expected_underruns = phy.tx_bad_frames - bad_before;
        wait_us(58.0);
        phy.stream_enable = 1'b0;
        rx_ready_percent = 100;
        wait_rx_quiet(500.0);
        wait_tx_quiet(200.0);
        $display("phase core reset: %0d frames delivered, %0d lost in all", rx_delivered, rx_lost);
        if (count_rx_frames < rx_frames_before)
            fail("eth_rx counters cleared by a core reset");
        dropped_base = count_rx_dropped;
        wait_us(150.0);
        if (!link_up)
            fail("link_up not restored after a core reset");

        // Drift the other way and repeat traffic with back-pressure
        phy.ppm = -100.0;
        xoff_before = phy.xoff_seen;
        rx_peak_level = 0;
        queue_mixed_rx();
        queue_mixed_tx();
        rx_ready_percent = 35;
        phy.stream_enable = 1'b1;
        wait_us(300.0);
        phy.stream_enable = 1'b0;
        rx_ready_percent = 100;
        wait_rx_quiet(500.0);
        wait_tx_quiet(500.0);
        $display("phase -100 ppm: %0d XOFF, peak level %0d words", phy.xoff_seen - xoff_before, rx_peak_level);
        expect_equal("frames dropped after the core reset", count_rx_dropped - dropped_base, 0);

        // A PHY that does not answer
        phy.phy_address = 5'd7;
        wait_us(150.0);
        if (link_up)
            fail("link_up high with no PHY answering");

        // Final accounting
        foreach (phy.expected_rx[i])
            if (!phy.expected_rx[i].may_lose)
                fail($sformatf("frame %0d never delivered", phy.expected_rx[i].seq));
        foreach (tx_expected[i])
            if (!tx_expected[i].may_lose)
                fail("transmit frame never sent");
        expect_equal("count_tx_underruns", count_tx_underruns, expected_underruns);
        expect_equal("host pause expiries", phy.expiry_count, 0);
        errors += phy.errors;
        $display("summary: %0d frames delivered, %0d lost to resets, %0d transmitted, %0d lost to resets",
                 rx_delivered, rx_lost, tx_delivered, tx_lost);
        $display("summary: %0d XOFF, %0d XON, peak level %0d words under back-pressure (high mark %0d)",
                 phy.xoff_seen, phy.xon_seen, peak_backpressure, RX_HIGH_MARK);
        if (errors != 0) begin
            $display("FAIL rme_eth_mac_tb: %0d errors", errors);
            $fatal(1, "testbench failed");
        end
        $display("PASS rme_eth_mac_tb");
        $finish;
    end

    // Time-out
    initial begin
        #20.0e9;
        $display("FAIL rme_eth_mac_tb: time-out");
        $fatal(1, "testbench timed out");
    end

endmodule
