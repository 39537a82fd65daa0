// Board reset and loss of lock during HyperRAM bursts
`timescale 1ns/1ps

module tb_board_reset;

    // ------------------------------------------------------------------
    // Clocks of the upper-left PLL and the reference
    // ------------------------------------------------------------------

    logic ref_clk = 1'b0;
    logic hyperram_clk2x = 1'b0;
    logic core_clk = 1'b0;
    logic usb_clk = 1'b0;

    // Offset the reference from the PLL outputs to avoid coincident edges
    initial begin
        #1.3;
        forever #20.0 ref_clk = ~ref_clk;
    end
    always #2.5 hyperram_clk2x = ~hyperram_clk2x;
    always #10.0 core_clk = ~core_clk;
    always #8.333 usb_clk = ~usb_clk;

    logic       board_rst_n = 1'b1;
    logic [3:0] pll_locked = 4'hf;
    logic [6:0] soft_reset = 7'd0;

    // ------------------------------------------------------------------
    // Reset controller, PHY, controller and device model
    // ------------------------------------------------------------------

    wire       ref_rst;
    wire       usb_rst;
    wire       core_rst;
    wire       hyperram_clk;
    wire       hyperram_rst;
    wire       core_closing;
    wire       hyperram_closing;
    wire       hyperram_eclk_stop;
    wire       hyperram_divider_rst;
    wire       hyperram_device_restart;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [3:0] core_rst_merge;
    wire       core_rst_sequencer;
    wire       unused_rst [0:3];
    wire       unused_closing [0:6];
    wire       unused_ddr [0:3];
    wire [6:0] domain_hold;
    wire [3:0] pll_locked_stable;
    /* verilator lint_on UNUSEDSIGNAL */

    rme_reset_controller reset_controller (
        .ref_clk              (ref_clk),
        .ref_rst              (ref_rst),
        .board_rst_n          (board_rst_n),
        .pll_locked           (pll_locked),
        .rxc_running          (1'b1),
        .usb_clk_running      (1'b1),
        .usb_clk              (usb_clk),
        .usb_rst              (usb_rst),
        .soft_reset           (soft_reset),
        .core_clk             (core_clk),
        .core_rst             (core_rst),
        .core_rst_merge       (core_rst_merge),
        .core_rst_sequencer   (core_rst_sequencer),
        .hyperram_clk         (hyperram_clk),
        .hyperram_rst         (hyperram_rst),
        .eth_tx_clk           (ref_clk),
        .eth_tx_rst           (unused_rst[0]),
        .eth_rx_clk           (ref_clk),
        .eth_rx_rst           (unused_rst[1]),
        .link_left_clk        (ref_clk),
        .link_left_rst        (unused_rst[2]),
        .link_right_clk       (ref_clk),
        .link_right_rst       (unused_rst[3]),
        .core_closing         (core_closing),
        .hyperram_closing     (hyperram_closing),
        .eth_tx_closing       (unused_closing[0]),
        .eth_rx_closing       (unused_closing[1]),
        .usb_closing          (unused_closing[2]),
        .link_left_closing    (unused_closing[3]),
        .link_left_closed     (unused_closing[3]),
        .link_right_closing   (unused_closing[4]),
        .link_right_closed    (unused_closing[4]),
        .link_left_eclk_stop  (unused_ddr[0]),
        .link_left_ddr_rst    (unused_ddr[1]),
        .link_right_eclk_stop (unused_ddr[2]),
        .link_right_ddr_rst   (unused_ddr[3]),
        .hyperram_eclk_stop   (hyperram_eclk_stop),
        .hyperram_divider_rst (hyperram_divider_rst),
        .hyperram_device_restart (hyperram_device_restart),
        .domain_hold          (domain_hold),
        .pll_locked_stable    (pll_locked_stable)
    );

    logic [2:0]  req_valid = 3'b000;
    wire  [2:0]  req_ready;
    logic [20:0] req_addr = 21'd0;
    logic [7:0]  req_words = 8'd0;
    logic        req_write = 1'b0;
    logic        wr_valid = 1'b0;
    wire  [2:0]  wr_ready;
    logic [31:0] wr_data = 32'd0;
    wire  [2:0]  rd_valid;
    logic        rd_ready = 1'b0;
    wire  [95:0] rd_data;
    wire  [2:0]  rd_last;
    wire  [2:0]  rd_error;
    wire  [2:0]  done_valid;
    wire  [2:0]  done_error;

    wire         status_ready;
    wire         device_reset_detected;
    // Stand-in for the directory: its clear walk writes the mark three core clocks
    // after the report and says so in the next clock
    logic [3:0]  clear_walk;
    wire         device_reset_kept = clear_walk[3];

    always @(posedge core_clk or posedge core_rst)
        if (core_rst)
            clear_walk <= 4'd0;
        else
            clear_walk <= {clear_walk[2:0], device_reset_detected};

    wire         status_init_failed;
    /* verilator lint_off UNUSEDSIGNAL */
    wire  [7:0]  status_capture_phase;
    wire  [3:0]  status_capture_latency;
    wire  [7:0]  status_eye_width;
    wire         status_double_latency;
    wire         status_response_dropped;
    wire  [15:0] phy_dq_in;
    wire  [1:0]  phy_rwds_in;
    wire  [1:0]  phy_rwds_edge;
    wire         phy_phase_ready;
    /* verilator lint_on UNUSEDSIGNAL */

    wire  [1:0]  phy_cs_n;
    wire         phy_ck_enable;
    wire  [15:0] phy_dq_out;
    wire         phy_dq_oe;
    wire  [1:0]  phy_rwds_out;
    wire         phy_rwds_oe;
    wire  [7:0]  phy_capture_phase;
    wire  [15:0] model_dq_in;
    wire  [1:0]  model_rwds_in;
    wire  [1:0]  model_rwds_edge;
    wire         model_phase_ready;
    wire         model_device_ready;
    wire         phy_device_ready;

    // Ports 1 and 2 stay idle and the window stays shut, so that every burst
    // after the start-up is one of port 0's
    rme_hyperram dut (
        .core_clk                (core_clk),
        .core_rst                (core_rst),
        .core_closing            (core_closing),
        .hyperram_clk            (hyperram_clk),
        .hyperram_rst            (hyperram_rst),
        .hyperram_closing        (hyperram_closing),
        .req_valid               (req_valid),
        .req_ready               (req_ready),
        .req_write               ({2'b00, req_write}),
        .req_addr                ({42'd0, req_addr}),
        .req_words               ({16'd0, req_words}),
        .wr_valid                ({2'b00, wr_valid}),
        .wr_ready                (wr_ready),
        .wr_data                 ({64'd0, wr_data}),
        .rd_valid                (rd_valid),
        .rd_ready                ({2'b00, rd_ready}),
        .rd_data                 (rd_data),
        .rd_last                 (rd_last),
        .rd_error                (rd_error),
        .done_valid              (done_valid),
        .done_error              (done_error),
        .other_open              (1'b0),
        .port1_own               (1'b0),
        .other_hold              (1'b0),
        .status_ready            (status_ready),
        .device_reset_detected   (device_reset_detected),
        .device_reset_kept       (device_reset_kept),
        .status_init_failed      (status_init_failed),
        .status_capture_phase    (status_capture_phase),
        .status_capture_latency  (status_capture_latency),
        .status_eye_width        (status_eye_width),
        .status_double_latency   (status_double_latency),
        .status_response_dropped (status_response_dropped),
        .phy_cs_n                (phy_cs_n),
        .phy_ck_enable           (phy_ck_enable),
        .phy_dq_out              (phy_dq_out),
        .phy_dq_oe               (phy_dq_oe),
        .phy_rwds_out            (phy_rwds_out),
        .phy_rwds_oe             (phy_rwds_oe),
        .phy_dq_in               (model_dq_in),
        .phy_rwds_in             (model_rwds_in),
        .phy_rwds_edge_in        (model_rwds_edge),
        .phy_capture_phase       (phy_capture_phase),
        .phy_phase_ready         (model_phase_ready),
        .phy_device_ready        (phy_device_ready & model_device_ready)
    );

    wire       hyperram_ck;
    wire       hyperram_cs_n;
    wire       hyperram_reset_n;
    wire [7:0] hyperram_dq;
    wire       hyperram_rwds;

    rme_hyperram_phy phy (
        .hyperram_clk2x   (hyperram_clk2x),
        .eclk_stop        (hyperram_eclk_stop),
        .divider_rst      (hyperram_divider_rst),
        .device_restart   (hyperram_device_restart),
        .hyperram_clk     (hyperram_clk),
        .hyperram_rst     (hyperram_rst),
        .cs_n             (phy_cs_n),
        .ck_enable        (phy_ck_enable),
        .dq_out           (phy_dq_out),
        .dq_oe            (phy_dq_oe),
        .rwds_out         (phy_rwds_out),
        .rwds_oe          (phy_rwds_oe),
        .dq_in            (phy_dq_in),
        .rwds_in          (phy_rwds_in),
        .rwds_edge        (phy_rwds_edge),
        .capture_phase    (phy_capture_phase),
        .phase_ready      (phy_phase_ready),
        .device_ready     (phy_device_ready),
        .hyperram_ck      (hyperram_ck),
        .hyperram_cs_n    (hyperram_cs_n),
        .hyperram_reset_n (hyperram_reset_n),
        .hyperram_dq      (hyperram_dq),
        .hyperram_rwds    (hyperram_rwds)
    );

    // The model decodes the parallel side and returns the read data, while
    // the pins of the PHY are watched below. A RESET# pulse loses its array.
    hyperram_model model (
        .clk           (hyperram_clk),
        .cs_n          (phy_cs_n),
        .ck_enable     (phy_ck_enable),
        .dq_out        (phy_dq_out),
        .dq_oe         (phy_dq_oe),
        .rwds_out      (phy_rwds_out),
        .rwds_oe       (phy_rwds_oe),
        .dq_in         (model_dq_in),
        .rwds_in       (model_rwds_in),
        .rwds_edge     (model_rwds_edge),
        .capture_phase (phy_capture_phase),
        .phase_ready   (model_phase_ready),
        .device_ready  (model_device_ready)
    );

    // ------------------------------------------------------------------
    // Failure reporting
    // ------------------------------------------------------------------

    int failures = 0;
    bit verbose  = 0;

    initial verbose = $test$plusargs("verbose");

    task automatic check(bit condition, string text);
        if (!condition) begin
            failures++;
            if (failures <= 40)
                $display("check failed at %0t: %s", $time, text);
        end
    endtask

    // ------------------------------------------------------------------
    // Pin checks
    // ------------------------------------------------------------------

    localparam realtime TCSM = 4000.0;

    realtime cs_fall_time = 0;
    realtime cs_rise_time = 0;
    realtime longest_cs_low = 0;
    bit      cs_low_flagged = 0;
    int      cs_falls = 0;
    event    cs_fell;

    // Measure every CS# low time at the pin
    always @(negedge hyperram_cs_n) begin
        cs_fall_time = $realtime;
        cs_low_flagged = 0;
        cs_falls++;
        -> cs_fell;
    end

    always @(posedge hyperram_cs_n) begin
        cs_rise_time = $realtime;
        if ($realtime - cs_fall_time > longest_cs_low)
            longest_cs_low = $realtime - cs_fall_time;
        if (!cs_low_flagged)
            check($realtime - cs_fall_time <= TCSM,
                  $sformatf("CS# low for %0.1f ns, limit 4000 ns", $realtime - cs_fall_time));
    end

    // Flag a CS# low that has not ended within the limit
    always #100 begin
        if (hyperram_cs_n === 1'b0 && !cs_low_flagged && $realtime - cs_fall_time > TCSM) begin
            cs_low_flagged = 1;
            check(0, $sformatf("CS# low since %0.1f ns, beyond 4000 ns", cs_fall_time));
        end
        if (hyperram_cs_n === 1'b0 && $realtime - cs_fall_time > longest_cs_low)
            longest_cs_low = $realtime - cs_fall_time;
    end

    // Find each stop of hyperram_clk and check the pins it leaves. The last
    // word the gearing sends before the stop must carry CS# high and no CK pulse.
    realtime clk_edge_time = 0;
    realtime ck_rise_time = 0;
    bit      clk_running = 0;
    bit      watch_stops = 0;
    int      clock_stops = 0;
    realtime last_stop_edge = 0;

    always @(posedge hyperram_clk)
        clk_edge_time = $realtime;

    always @(posedge hyperram_ck)
        ck_rise_time = $realtime;

    always #2.5 begin
        clk_running = ($realtime - clk_edge_time < 12.0);
        if (watch_stops && !clk_running && clk_edge_time > last_stop_edge) begin
            last_stop_edge = clk_edge_time;
            clock_stops++;
            $display("clock stop %0d at %0.1f ns: CS# %b, CK %b, CS# rose at %0.1f ns, last CK rise at %0.1f ns",
                     clock_stops, clk_edge_time, hyperram_cs_n, hyperram_ck, cs_rise_time, ck_rise_time);
            if (hyperram_cs_n !== 1'b1 || hyperram_ck !== 1'b0 || ck_rise_time >= clk_edge_time)
                check(0, $sformatf("hyperram_clk stopped with CS# %b and CK %b%s", hyperram_cs_n, hyperram_ck,
                                   ck_rise_time >= clk_edge_time ? " after a CK pulse in the last clock" : ""));
        end
    end

    // Count RESET# pulses after power-up, each of which loses the array
    int  reset_pulses = 0;
    bit  powered = 0;

    always @(posedge hyperram_reset_n)
        powered = 1;

    always @(negedge hyperram_reset_n) begin
        if (powered) begin
            reset_pulses++;
            $display("RESET# pulse %0d at %0t", reset_pulses, $time);
            model.device_reset();
        end
    end

    // Count device resets reported at the port, sampled away from the core edges
    int device_resets = 0;

    always @(negedge core_clk)
        if (!core_rst && device_reset_detected)
            device_resets++;

    // ------------------------------------------------------------------
    // Port 0 driver
    // ------------------------------------------------------------------

    logic [31:0] shadow [0:4095];
    bit          known  [0:4095];
    logic [31:0] seed = 32'h5EED_0B0D;

    function automatic logic [31:0] random_word();
        seed = seed ^ (seed << 13);
        seed = seed ^ (seed >> 17);
        seed = seed ^ (seed << 5);
        return seed;
    endfunction

    // Issue one request and finish it, or give up at a core reset
    // Inputs change 1 ns after a core edge and outputs are sampled at the
    // falling edge, so each handshake is the one the next rising edge takes.
    task automatic burst(bit write, int address, int words, output bit finished, output int wrong);
        logic [31:0] data [0:127];
        int  sent;
        int  got;
        bit  taken;
        finished = 0;
        wrong = 0;
        for (int i = 0; i < words; i++)
            data[i] = random_word();
        @(posedge core_clk);
        #1;
        if (core_rst)
            return;
        req_write = write;
        req_addr  = 21'(address);
        req_words = 8'(words);
        req_valid = 3'b001;
        do begin
            @(negedge core_clk);
            taken = req_ready[0];
            @(posedge core_clk);
            #1;
        end while (!core_rst && !taken);
        req_valid = 3'b000;
        if (core_rst)
            return;
        if (verbose)
            $display("%0t: %0s of %0d words at %05h accepted", $time, write ? "write" : "read", words, address);
        sent = 0;
        got = 0;
        if (write) begin
            for (int i = 0; i < words; i++)
                known[address + i] = 0;
            while (!core_rst && sent < words) begin
                wr_data  = data[sent];
                wr_valid = 1'b1;
                @(negedge core_clk);
                taken = wr_ready[0];
                @(posedge core_clk);
                #1;
                if (taken)
                    sent++;
            end
            wr_valid = 1'b0;
            taken = 0;
            while (!core_rst && !taken) begin
                @(negedge core_clk);
                taken = done_valid[0] && !core_rst;
                if (taken)
                    check(!done_error[0], $sformatf("write of %0d words at %05h failed", words, address));
                if (taken && !done_error[0]) begin
                    finished = 1;
                    for (int i = 0; i < words; i++) begin
                        shadow[address + i] = data[i];
                        known[address + i]  = 1;
                    end
                end
                @(posedge core_clk);
                #1;
            end
        end else begin
            rd_ready = 1'b1;
            while (!core_rst && got < words) begin
                @(negedge core_clk);
                if (rd_valid[0] && !core_rst) begin
                    if (rd_error[0] || (known[address + got] && rd_data[31:0] != shadow[address + got]))
                        wrong++;
                    got++;
                end
                @(posedge core_clk);
                #1;
            end
            rd_ready = 1'b0;
            finished = (got == words);
        end
    endtask

    // Read back every word known to have been written
    task automatic read_back(string label);
        bit finished;
        int wrong;
        int total;
        int words;
        total = 0;
        words = 0;
        for (int address = 0; address < 4096; address += 128) begin
            burst(0, address, 128, finished, wrong);
            check(finished, $sformatf("%s: read at %05h not finished", label, address));
            total += wrong;
        end
        for (int i = 0; i < 4096; i++)
            words += known[i];
        $display("%s: %0d known words read back, %0d wrong", label, words, total);
        check(total == 0, $sformatf("%s: %0d words read back wrong", label, total));
    endtask

    task automatic wait_ready(string label);
        int limit;
        limit = 0;
        while (!(status_ready && !core_rst) && limit < 50000) begin
            @(posedge core_clk);
            limit++;
        end
        check(status_ready && !core_rst, {label, ": controller not ready"});
        check(!status_init_failed, {label, ": start-up failed"});
        $display("%s: ready %0d core clocks later", label, limit);
    endtask

    // ------------------------------------------------------------------
    // Presses
    // ------------------------------------------------------------------

    // Start a long burst of port 0 and cut it after the given delay from the
    // CS# fall, by pressing the board reset or by dropping the PLL lock
    bit      cut_finished;
    int      cut_wrong;
    realtime cut_at;

    task automatic cut_burst(bit write, int address, realtime offset, bit lose_lock, realtime length);
        fork
            burst(write, address, 128, cut_finished, cut_wrong);
            begin
                @(cs_fell);
                #(offset);
                cut_at = $realtime;
                if (lose_lock)
                    pll_locked[0] = 1'b0;
                else
                    board_rst_n = 1'b0;
                #(length);
                pll_locked[0] = 1'b1;
                board_rst_n = 1'b1;
            end
        join
    endtask

    int offsets [7] = '{0, 100, 200, 300, 400, 500, 600};

    initial begin
        bit finished;
        int wrong;
        int stops_before;
        int resets_before;
        int pulses_before;
        int falls_before;

        for (int i = 0; i < 4096; i++)
            known[i] = 0;
        $display("tb_board_reset: board reset and loss of lock in HyperRAM bursts");

        // Power up and fill the first half of the region
        wait_ready("power-up");
        watch_stops = 1;
        repeat (20) @(posedge core_clk);
        check(device_resets == 1, $sformatf("power-up: %0d device resets reported, expected 1", device_resets));
        for (int address = 0; address < 2048; address += 64) begin
            burst(1, address, 64, finished, wrong);
            check(finished, $sformatf("power-up: write at %05h not finished", address));
        end
        read_back("power-up");

        // Press the board reset in write and read bursts
        foreach (offsets[i]) begin
            bit write;
            string label;
            write = (i % 2 == 0);
            label = $sformatf("board reset %0d ns into a %0s burst", offsets[i], write ? "write" : "read");
            stops_before  = clock_stops;
            resets_before = device_resets;
            pulses_before = reset_pulses;
            falls_before  = cs_falls;
            burst(1, 2048 + 128 * i, 64, finished, wrong);
            check(finished, {label, ": write ahead of the press not finished"});
            cut_burst(write, write ? 3072 + 128 * i : 128 * i, offsets[i], 0, 100000.0);
            $display("%s: pressed at %0.1f ns, %0d ns after CS# fell", label, cut_at, offsets[i]);
            check(cs_falls > falls_before, {label, ": no burst started"});
            check(!cut_finished, {label, ": burst finished before the press"});
            wait_ready(label);
            repeat (50) @(posedge core_clk);
            check(clock_stops > stops_before, {label, ": hyperram_clk never stopped"});
            check(reset_pulses == pulses_before, {label, ": RESET# pulsed"});
            check(device_resets == resets_before,
                  $sformatf("%s: %0d device resets reported", label, device_resets - resets_before));
            read_back(label);
        end

        // Reset the hyperram and core domains from their register bits
        stops_before  = clock_stops;
        resets_before = device_resets;
        pulses_before = reset_pulses;
        @(posedge usb_clk);
        #1 soft_reset = 7'b0000011;
        @(posedge usb_clk);
        #1 soft_reset = 7'd0;
        $display("soft reset: core and hyperram requested at %0t", $time);
        repeat (200) @(posedge core_clk);
        wait_ready("soft reset");
        repeat (50) @(posedge core_clk);
        check(clock_stops == stops_before, "soft reset: hyperram_clk stopped");
        check(reset_pulses == pulses_before, "soft reset: RESET# pulsed");
        check(device_resets == resets_before,
              $sformatf("soft reset: %0d device resets reported", device_resets - resets_before));
        read_back("soft reset");

        // Drop the lock of the upper-left PLL in a write burst
        stops_before  = clock_stops;
        resets_before = device_resets;
        pulses_before = reset_pulses;
        falls_before  = cs_falls;
        cut_burst(1, 3968, 250.0, 1, 5000.0);
        $display("loss of lock: lock dropped at %0.1f ns for 5 us", cut_at);
        check(cs_falls > falls_before, "loss of lock: no burst started");
        wait_ready("loss of lock");
        repeat (50) @(posedge core_clk);
        check(clock_stops > stops_before, "loss of lock: hyperram_clk never stopped");
        check(reset_pulses > pulses_before, "loss of lock: RESET# not pulsed before the start-up");
        check(device_resets == resets_before + 1,
              $sformatf("loss of lock: %0d device resets reported, expected 1", device_resets - resets_before));

        // Write and read after the lost array
        for (int i = 0; i < 4096; i++)
            known[i] = 0;
        burst(1, 0, 128, finished, wrong);
        check(finished, "loss of lock: write afterwards not finished");
        read_back("loss of lock");

        $display("longest CS# low %0.1f ns, %0d clock stops, %0d RESET# pulses after power-up, %0d device resets, %0d model errors",
                 longest_cs_low, clock_stops, reset_pulses, device_resets, model.errors);
        check(model.errors == 0, $sformatf("%0d protocol errors in the model", model.errors));
        if (failures == 0) begin
            $display("PASS tb_board_reset");
            $finish;
        end else begin
            $display("FAIL tb_board_reset: %0d checks failed", failures);
            $fatal(1);
        end
    end

    // Watchdog
    initial begin
        #6ms;
        $display("FAIL tb_board_reset: time-out");
        $fatal(1);
    end

endmodule
