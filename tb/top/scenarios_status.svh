// Status register scenarios of the top-level testbench

    import "DPI-C" function void tb_expect_array_lost();
    import "DPI-C" function int  tb_array_lost_events();
    import "DPI-C" function void tb_count_array_lost();
    import "DPI-C" function int  tb_case_session(input int objects, input int page_index);
    import "DPI-C" function int  tb_counted_band(output int band, output int reads, output int bytes,
                                                 output int lane_cycles);
    import "DPI-C" function int  tb_summary_figures(input string label, output int reads, output int bytes,
                                                    output int lane_cycles);

    localparam logic [15:0] REG_CONTROL = 16'h0004;
    localparam int HYPERRAM_DOUBLED = 2;

    function automatic bit is_status_scenario(input string name);
        return name == "lost_array_merged" || name == "budget_spoil_registers" || name == "budget_places_registers" ||
               name == "doubled_latency_status" || name == "enable_form_high" || name == "lost_array_core_reset";
    endfunction

    // Wait for the page-done frame after done_before, then check LAST_PAGE and SPOIL_LINE
    task automatic status_page_done(input int index, input int done_before, input int reason, input int line);
        int address, bytes, number, admitted, lines;
        logic [31:0] last_page, spoil_line;
        realtime deadline;
        tb_page_info(index, address, bytes, number, admitted, lines);
        deadline = $realtime + (lines + 4) * LINE_NS;
        while (tb_instances_done() == 0 && $realtime < deadline)
            #1000;
        if (tb_instances_done() == 0)
            fail_now($sformatf("time-out printing page %0d", number));
        deadline = $realtime + 2.0e6;
        while (tb_page_done_events() == done_before && $realtime < deadline)
            #1000;
        if (tb_page_done_events() == done_before)
            fail_now($sformatf("page %0d: no page-done frame", number));
        reg_read(REG_LAST_PAGE, last_page);
        reg_read(REG_SPOIL_LINE, spoil_line);
        tb_check_last_page(int'(last_page), int'(spoil_line));
        $display("status: page %0d done, LAST_PAGE %08x, SPOIL_LINE %0d", number, last_page, spoil_line);
        if (last_page[15:0] != 16'(number) || !last_page[16] || int'(last_page[23:20]) != reason ||
            int'(spoil_line[15:0]) != line)
            fail_now($sformatf("LAST_PAGE %08x and SPOIL_LINE %0d, expected page %0d spoiled with reason %0d from line %0d",
                               last_page, spoil_line, number, reason, line));
    endtask

    // ------------------------------------------------------------------
    // Array lost behind pages that have left the lanes
    // ------------------------------------------------------------------

    // Both one-band pages are admitted and merged, the first waiting for its
    // top-of-form. The device then loses its array, and the start-up of a hyperram
    // reset finds the fixed-latency bit. Each page must end spoiled with reason 3 from
    // line 0, because neither had started (Resets of one domain, hyperram).
    task automatic scenario_lost_array_merged();
        logic [31:0] queue_status, status;
        realtime deadline;
        int done_before;

        // Queue both pages and let them merge
        queue_page(0);
        queue_page(1);
        wait_admitted($realtime + admit_ms * 1.0e6);
        deadline = $realtime + admit_ms * 1.0e6;
        queue_status = 32'd1;
        while (queue_status[1:0] != 2'd0 && $realtime < deadline) begin
            #(5000.0);
            reg_read(REG_QUEUE_STATUS, queue_status);
        end
        if (queue_status[1:0] != 2'd0)
            fail_now($sformatf("lost array: page 2 still waits for admission (QUEUE_STATUS %08x)", queue_status));
        #(2 * LINE_NS);
        reg_read(REG_STATUS, status);
        $display("status: both pages admitted by %.1f us, STATUS %08x", $realtime / 1000.0, status);

        // Lose the array and run the start-up
        tb_expect_array_lost();
        hram.device_reset();
        request_reset(1);
        deadline = $realtime + 2.0e6;
        status = 32'd0;
        while ((!status[4] || status[2] || tb_array_lost_events() == 0) && $realtime < deadline) begin
            #(5000.0);
            reg_read(REG_STATUS, status);
        end
        $display("status: start-up after the loss ended by %.1f us, STATUS %08x, %0d array-lost frames",
                 $realtime / 1000.0, status, tb_array_lost_events());
        if (!status[4] || status[2] || tb_array_lost_events() == 0)
            fail_now("lost array: no start-up with an array-lost status frame within 2 ms");

        // Start each page in turn
        for (int index = 0; index < 2; index++) begin
            tb_page_allow_spoil(0, 0, 3);
            done_before = tb_page_done_events();
            form_page = index;
            encoder.form_request = 1'b1;
            wait (!encoder.form_request);
            status_page_done(index, done_before, 3, 0);
        end
    endtask

    // ------------------------------------------------------------------
    // Band registers after a budget difference
    // ------------------------------------------------------------------

    // Band 1's budget entry claims one read more than is counted, so the page is
    // spoiled with reason 4 from line 8 and band 2 is never fetched. BAND_READS,
    // BAND_BYTES and BAND_LANE_CYCLES must then hold the figures counted in band 1.
    task automatic scenario_budget_spoil_registers();
        int band, reads, bytes, lane_cycles;
        logic [31:0] band_reads, band_bytes, band_lane, last_page;
        if (tb_counted_band(band, reads, bytes, lane_cycles) != 0)
            return;
        queue_page(0);
        start_page(0, $realtime);

        // Read the registers after the page-done
        reg_read(REG_LAST_PAGE, last_page);
        reg_read(REG_BAND_READS, band_reads);
        reg_read(REG_BAND_BYTES, band_bytes);
        reg_read(REG_BAND_LANE_CYCLES, band_lane);
        $display("status: after the spoil LAST_PAGE %08x, BAND_READS %0d, BAND_BYTES %0d, BAND_LANE_CYCLES %0d; counted in band %0d: %0d, %0d, %0d",
                 last_page, band_reads, band_bytes, band_lane, band, reads, bytes, lane_cycles);
        if (!last_page[16] || last_page[23:20] != 4'd4)
            fail_now($sformatf("LAST_PAGE %08x, expected spoiled with reason 4", last_page));
        if (band_reads != 32'(reads) || band_bytes != 32'(bytes) || band_lane != 32'(lane_cycles))
            fail_now($sformatf("band registers %0d, %0d and %0d after the reason 4 spoil, expected the %0d, %0d and %0d counted in band %0d",
                               band_reads, band_bytes, band_lane, reads, bytes, lane_cycles, band));
    endtask

    // Band 1's budget entry gives one placement more or one fewer than cross the band,
    // so the page is spoiled with reason 4 from line 8. With one more, the walker reads
    // the first record of band 2 among band 1's and finds the difference before band 1
    // is fetched. The band registers must then hold band 1's figures counted up to the
    // difference, which the case's summary gives, and never band 0's.
    task automatic scenario_budget_places_registers();
        int reads, bytes, lane_cycles, before_reads, before_bytes, before_lane;
        logic [31:0] band_reads, band_bytes, band_lane, last_page, spoil_line;
        if (tb_summary_figures("counted band 1", reads, bytes, lane_cycles) != 0 ||
            tb_summary_figures("band 0 read in full", before_reads, before_bytes, before_lane) != 0)
            return;
        queue_page(0);
        start_page(0, $realtime);

        // Read the outcome and the registers after the page-done
        reg_read(REG_LAST_PAGE, last_page);
        reg_read(REG_SPOIL_LINE, spoil_line);
        reg_read(REG_BAND_READS, band_reads);
        reg_read(REG_BAND_BYTES, band_bytes);
        reg_read(REG_BAND_LANE_CYCLES, band_lane);
        $display("status: after the spoil LAST_PAGE %08x, SPOIL_LINE %0d, BAND_READS %0d, BAND_BYTES %0d, BAND_LANE_CYCLES %0d; counted in band 1: %0d, %0d, %0d; band 0: %0d, %0d, %0d",
                 last_page, spoil_line, band_reads, band_bytes, band_lane, reads, bytes, lane_cycles,
                 before_reads, before_bytes, before_lane);
        if (!last_page[16] || last_page[23:20] != 4'd4 || spoil_line[15:0] != 16'd8)
            fail_now($sformatf("LAST_PAGE %08x and SPOIL_LINE %0d, expected spoiled with reason 4 from line 8",
                               last_page, spoil_line));
        if (band_reads == 32'(before_reads) && band_bytes == 32'(before_bytes) && band_lane == 32'(before_lane))
            fail_now($sformatf("band registers %0d, %0d and %0d after the reason 4 spoil are band 0's figures",
                               band_reads, band_bytes, band_lane));
        if (band_reads != 32'(reads) || band_bytes != 32'(bytes) || band_lane != 32'(lane_cycles))
            fail_now($sformatf("band registers %0d, %0d and %0d after the reason 4 spoil, expected the %0d, %0d and %0d counted in band 1",
                               band_reads, band_bytes, band_lane, reads, bytes, lane_cycles));
    endtask

    // ------------------------------------------------------------------
    // Doubled latency in HYPERRAM_STATUS
    // ------------------------------------------------------------------

    // The device doubles every burst from power-up (+collision_percent=100), the
    // download's writes included, and stops after the download. HYPERRAM_STATUS bit 2
    // must be set in every read from then on, until a core reset clears it. The page
    // then prints with single latency and the bit stays clear.
    task automatic status_doubled_read(input string when, input bit expected);
        logic [31:0] data;
        reg_read(REG_HYPERRAM_STATUS, data);
        $display("status: HYPERRAM_STATUS %08x %s, %0d doubled bursts so far", data, when, hram.collisions);
        if (data[HYPERRAM_DOUBLED] != expected)
            fail_now($sformatf("HYPERRAM_STATUS %08x %s, bit 2 expected %0d", data, when, expected));
        if (!data[0])
            fail_now($sformatf("HYPERRAM_STATUS %08x %s, controller not ready", data, when));
    endtask

    task automatic scenario_doubled_latency_status();
        realtime reset_at;
        int doubled;
        if (hram.collisions == 0)
            fail_now("doubled latency: the download had no doubled burst");
        status_doubled_read("after the download", 1'b1);

        // Stop doubling, then reset the core
        hram.collision_percent = 0;
        doubled = hram.collisions;
        #(100000.0);
        status_doubled_read("100 us after doubling stopped", 1'b1);
        request_reset(0);
        reset_at = $realtime;
        wait (!domain_rst[0]);
        #(5000.0);
        status_doubled_read("after the core reset", 1'b0);
        while (!tb_host_restarted() && $realtime < reset_at + 30.0e6)
            #1000;
        wait_download(20000.0);

        // Print the page with single latency
        print_all("");
        status_doubled_read("after the page", 1'b0);
        if (hram.collisions != doubled)
            fail_now($sformatf("doubled latency: %0d bursts doubled after doubling stopped", hram.collisions - doubled));
    endtask

    // ------------------------------------------------------------------
    // Print enable written while top-of-form is high
    // ------------------------------------------------------------------

    // With print enable 0 the press raises top-of-form and holds it. Print enable is
    // written to 1 while the pin is still high and a trigger follows. The page must wait
    // for the next rising edge, so nothing is sent and STATUS bit 5 stays clear. The pin
    // is driven here between two grid triggers, because the encoder model lowers it at
    // the end of every trigger pulse.
    task automatic scenario_enable_form_high();
        logic [31:0] status;
        realtime queued, raised;
        reg_write(REG_CONTROL, 32'd0);
        queue_page(0);
        queued = $realtime;
        wait_admitted(queued + admit_ms * 1.0e6);
        #(4 * LINE_NS);

        // Hold top-of-form high from just after a grid trigger
        @(negedge encoder_trigger);
        #(2000.0);
        if (encoder.next_time - $realtime < 60000.0)
            fail_now("print enable: the next grid trigger comes too soon for the held top-of-form");
        form_page = 0;
        encoder.top_of_form = 1'b1;
        raised = $realtime;
        #(1.0);
        tb_page_form_ignored();
        #(5000.0);
        reg_write(REG_CONTROL, 32'd1);
        $display("status: print enable written to 1 %.1f us after top-of-form rose", ($realtime - raised) / 1000.0);
        #(3000.0);
        encoder.extra_request = 1'b1;
        wait (!encoder.extra_request);
        #(20000.0);
        reg_read(REG_STATUS, status);
        $display("status: STATUS %08x with top-of-form held for %.1f us and a trigger after the write", status,
                 ($realtime - raised) / 1000.0);
        if (status[STATUS_PRINTING] || !status[STATUS_ADMITTED])
            fail_now($sformatf("STATUS %08x after print enable was written with top-of-form high, expected the page admitted and not started",
                               status));
        encoder.top_of_form = 1'b0;

        // The next rising edge starts the page
        start_page(0, queued);
    endtask

    // ------------------------------------------------------------------
    // Core reset across the lost-array report
    // ------------------------------------------------------------------

    // Offsets are taken from the core edge that takes device_reset_detected, the third
    // core edge after the hyperram side raises its level and one core clock after the
    // pulse rises. Counted from that edge, the directory writes the mark of its clear at
    // 60 ns, the core raises its acknowledge at 80 ns and the hyperram side has taken it
    // by 100 ns (Clocks and resets, Crossings).
    localparam real LOST_ACK_NS       = 80.0;
    localparam real LOST_TAKEN_NS     = 100.0;
    localparam real LOST_FIRST_NS     = -20.0;
    localparam int  LOST_BINS         = 8;
    localparam int  LOST_WINDOW_LEAST = 4;
    localparam int  LOST_ROUNDS_LEAST = 12;
    localparam int  LOST_ROUNDS_MOST  = 16;
    localparam int  LOST_ANCHOR_CODE  = 252;
    localparam int  LOST_CALIBRATION_WRITES = 5;
    localparam real LOST_SECOND_FRAME_NS    = 10000.0;

    // Start-up and reset path times, taken by hierarchical reference for timing only
    realtime lost_anchor_time = 0;
    int      lost_anchors = 0;
    realtime lost_level_time = 0;
    realtime lost_span = 0;
    realtime lost_take_time = 0;
    realtime lost_take_rise = 0;
    int      lost_takes = 0;
    realtime lost_pulse_time = 0;
    int      lost_pulses = 0;
    realtime lost_soft_time [2];
    realtime lost_rise_time [2];
    int      lost_rises [2];

    // Push edge to the request pulse at the host port, and the reset path from that
    // pulse, known only to lie between low and high before its ref edge
    real     lost_usb_path = -1.0;
    real     lost_path_low = -1.0e9;
    real     lost_path_high = 1.0e9;

`ifdef RTL_HIERARCHY
    // Anchor on the sweep's step to code 252, a fixed count of hyperram clocks (about
    // 2.9 us) before the level rises, which leaves time for the core reset's write
    always @(posedge hyperram_clk)
        if (dut.subsystem.hyperram.sequencer.state == 4'd1 &&
            dut.subsystem.hyperram.sequencer.code == 8'(LOST_ANCHOR_CODE)) begin
            lost_anchor_time = $realtime;
            lost_anchors++;
        end

    always @(posedge dut.subsystem.hyperram.array_lost) begin
        lost_level_time = $realtime;
        lost_span = lost_level_time - lost_anchor_time;
        repeat (3) @(posedge core_clk);
        lost_take_time = $realtime;
        lost_take_rise = lost_pulse_time;
        lost_takes++;
    end

    always @(posedge dut.subsystem.hr_array_lost) begin
        lost_pulse_time = $realtime;
        lost_pulses++;
    end

    always @(posedge dut.soft_reset[0])
        lost_soft_time[0] = $realtime;
    always @(posedge dut.soft_reset[1])
        lost_soft_time[1] = $realtime;

    always @(posedge dut.core_rst) begin
        lost_rise_time[0] = $realtime;
        lost_rises[0]++;
    end
    always @(posedge hyperram_rst) begin
        lost_rise_time[1] = $realtime;
        lost_rises[1]++;
    end
`endif

    function automatic real lost_ref_period();
        return (ref_source.last_rise - ref_source.first_rise) / real'(ref_source.rises - 1);
    endfunction

    function automatic real lost_core_period();
        return (core_source.last_rise - core_source.first_rise) / real'(core_source.rises - 1);
    endfunction

    // First edge strictly after a time, from a clock's last rise and period
    function automatic realtime lost_edge_after(input realtime last, input real period, input realtime at);
        return last + ($floor((at - last) / period) + 1.0) * period;
    endfunction

    function automatic int lost_bin(input real offset);
        return int'($floor((offset - LOST_FIRST_NS) / 20.0));
    endfunction

    // Write a reset request to the local reset register, pushed on the first usb edge
    // from half a clock before push_at, with the bus already held. The FT232H model
    // stalls neither flag meanwhile, because the request leaves the host port only
    // after its response and a stall would move it by whole usb clocks.
    task automatic lost_reset_write(input int domain, input realtime push_at, output realtime pushed);
        byte unsigned frame [$];
        byte unsigned status;
        bit answered;
        logic [31:0] data;
        real half_usb;
        int rxf_stalls, txe_stalls;
        half_usb = usb.half_period;
        usb_command(8'h03, 16'h0004, 32'(1) << domain, frame);
        rxf_stalls = usb.rxf_stall_percent;
        txe_stalls = usb.txe_stall_percent;
        usb.rxf_stall_percent = 0;
        usb.txe_stall_percent = 0;
        if (push_at - half_usb > $realtime)
            #(push_at - half_usb - $realtime);
        @(posedge usb_clk);
        pushed = $realtime;
        #(1.0);
        usb_send(frame);
        usb_response(200000.0, answered, status, data);
        usb.rxf_stall_percent = rxf_stalls;
        usb.txe_stall_percent = txe_stalls;
        if (!answered || status != 0)
            fail_now($sformatf("lost clear: reset write for domain %0d answered %0d with status %0d", domain,
                               answered, status));
    endtask

    // Take one write's path times: the usb part, and the bounds of the ref part
    task automatic lost_path_sample(input int domain, input realtime pushed, input bit show);
        real usb_path, low, high;
        usb_path = lost_soft_time[domain] - pushed;
        low = lost_rise_time[domain] - lost_soft_time[domain] - lost_ref_period();
        high = lost_rise_time[domain] - lost_soft_time[domain];
        if (lost_usb_path >= 0.0 && (usb_path > lost_usb_path + 1.0 || usb_path < lost_usb_path - 1.0))
            $display("lost clear: host port path %.3f ns, %.3f ns before", usb_path, lost_usb_path);
        lost_usb_path = usb_path;
        if (low > lost_path_low)
            lost_path_low = low;
        if (high < lost_path_high)
            lost_path_high = high;
        if (lost_path_low >= lost_path_high) begin
            $display("lost clear: reset path bounds disagree, taking %.3f to %.3f ns", low, high);
            lost_path_low = low;
            lost_path_high = high;
        end
        if (show)
            $display("lost clear: reset write for domain %0d, %.3f ns to the port's pulse, %.3f ns on to the reset, path %.3f to %.3f ns",
                     domain, usb_path, high, lost_path_low, lost_path_high);
    endtask

    // Count the directory entries that are not free, and those resident
    task automatic lost_directory(output int taken, output int resident);
`ifdef RTL_HIERARCHY
        logic [71:0] entry;
        taken = 0;
        resident = 0;
        for (int index = 0; index < 2048; index++) begin
            entry = dut.subsystem.directory.entries.memory[index];
            if (entry[22:21] != 2'd0)
                taken++;
            if (entry[22:21] == 2'd2)
                resident++;
        end
`else
        taken = -1;
        resident = -1;
`endif
    endtask

    // One round: make the objects resident, lose the array, restart the hyperram domain
    // and time the core reset to land on the ref edge nearest the bin wanted, or nearest
    // late ns after the edge that takes the pulse when late is not zero
    task automatic lost_round(input int round, input int wanted [$], input real late, output real offset,
                              output int reachable);
        logic [31:0] status, events;
        realtime pushed, push_at, level_guess, take_guess, edge_time, chosen_edge, limit;
        real ref_period, core_period, choice, best, center;
        int taken, resident, anchors, takes, rises, pulses, frames, frames_before, pulses_after, frames_after;
        int chosen_bin;
        bit found;

        // Download both objects again after the first round
        if (round > 0) begin
            void'(tb_case_session(1, -1));
            wait_download(2000.0);
        end
        lost_directory(taken, resident);
        if (resident == 0)
            fail_now($sformatf("lost clear round %0d: no object resident before the loss", round));

        // Lose the array and restart the hyperram domain, in the first round several
        // times so that the reset path is seen at five phases of the ref clock
        hram.device_reset();
        frames_before = tb_array_lost_events();
        usb_acquire();
        push_at = $realtime;
        for (int write = 0; write < (round == 0 ? LOST_CALIBRATION_WRITES : 1); write++) begin
            rises = lost_rises[1];
            lost_reset_write(1, push_at, pushed);
            limit = $realtime + 5000.0;
            while (lost_rises[1] == rises && $realtime < limit)
                #(10.0);
            if (lost_rises[1] == rises)
                fail_now("lost clear: no hyperram reset after its write");
            lost_path_sample(1, pushed, round == 0);

            // 145 usb clocks on, the ref phase moves by about 16.7 ns
            push_at = pushed + 145.0 * 2.0 * usb.half_period;
        end
        anchors = lost_anchors;
        takes = lost_takes;
        wait (lost_anchors != anchors);

        // Predict the edge that takes the pulse from the last start-up's span
        core_period = lost_core_period();
        ref_period = lost_ref_period();
        level_guess = lost_anchor_time + lost_span;
        take_guess = lost_edge_after(core_source.last_rise, core_period, level_guess) + 2.0 * core_period;

        // Choose a ref edge in the first bin wanted that has one
        reachable = 0;
        edge_time = lost_edge_after(ref_source.last_rise, ref_period, take_guess + LOST_FIRST_NS - ref_period);
        while (edge_time < take_guess + 160.0 + ref_period) begin
            choice = edge_time - take_guess;
            if (choice >= LOST_FIRST_NS && lost_bin(choice) < LOST_BINS)
                reachable |= 1 << lost_bin(choice);
            edge_time += ref_period;
        end
        found = 1'b0;
        chosen_edge = 0;
        foreach (wanted[index]) begin
            if (found)
                break;
            center = LOST_FIRST_NS + 20.0 * wanted[index] + 10.0;
            best = 1.0e9;
            edge_time = lost_edge_after(ref_source.last_rise, ref_period, take_guess + LOST_FIRST_NS - ref_period);
            while (edge_time < take_guess + 160.0 + ref_period) begin
                choice = edge_time - take_guess;
                if (lost_bin(choice) == wanted[index] && (choice - center) * (choice - center) < best) begin
                    best = (choice - center) * (choice - center);
                    chosen_edge = edge_time;
                    chosen_bin = wanted[index];
                    found = 1'b1;
                end
                edge_time += ref_period;
            end
        end
        if (late > 0.0) begin
            chosen_edge = lost_edge_after(ref_source.last_rise, ref_period, take_guess + late - ref_period / 2.0);
            found = 1'b1;
        end
        if (!found)
            fail_now($sformatf("lost clear round %0d: no ref edge in any bin wanted", round));

        // Push the core reset write so that its pulse sits mid-way in the range that
        // reaches the chosen ref edge
        push_at = chosen_edge - (ref_period + lost_path_low + lost_path_high) / 2.0 - lost_usb_path;
        if (push_at < $realtime + usb.half_period)
            fail_now($sformatf("lost clear round %0d: the anchor came %.1f ns too late to time the core reset",
                               round, $realtime + usb.half_period - push_at));
        rises = lost_rises[0];
        pulses = lost_pulses;
        lost_reset_write(0, push_at, pushed);
        limit = $realtime + 5000.0;
        while (lost_rises[0] == rises && $realtime < limit)
            #(10.0);
        usb_busy = 1'b0;
        if (lost_rises[0] == rises) begin
            fail_now("lost clear: no core reset after its write");
            offset = 1.0e9;
            return;
        end
        lost_path_sample(0, pushed, round == 0);
        wait (lost_takes != takes);
        offset = lost_rise_time[0] - lost_take_time;

        // Let the core restart and the directory end its walk
        wait (!dut.core_rst);
        frames = tb_array_lost_events();
        pulses_after = lost_pulses;
        #(5000.0);
        limit = $realtime + 500000.0;
        status = 32'h4;
        while (status[2] && $realtime < limit) begin
            reg_read(REG_STATUS, status);
            if (status[2])
                #(5000.0);
        end
        if (status[2])
            fail_now($sformatf("lost clear round %0d: directory still busy 500 us after the core reset", round));
        pulses_after = lost_pulses - pulses_after;
        reg_read(REG_EVENTS, events);

        // Wait for the array-lost frame, then long enough for a second one to show
        limit = $realtime + 40000.0;
        while (tb_array_lost_events() == frames && $realtime < limit)
            #(1000.0);
        #(LOST_SECOND_FRAME_NS);
        lost_directory(taken, resident);
        frames_after = tb_array_lost_events() - frames;
        $display("lost clear round %0d: core reset %.1f ns after the edge that takes the pulse (%.1f ns after its rise, bin %0d of bins %08b reachable, predicted edge off by %.1f ns), %0d pulse(s) before and %0d after the release, EVENTS %08x, array-lost frames %0d before and %0d after the release, %0d entries not free (%0d resident)",
                 round, offset, lost_rise_time[0] - lost_take_rise, lost_bin(offset), reachable,
                 take_guess - lost_take_time, lost_pulses - pulses - pulses_after, pulses_after, events,
                 frames - frames_before, frames_after, taken, resident);

        // Offsets hold only if the pulse rose one core clock before the edge taken
        if (lost_take_time - lost_take_rise < core_period - 0.5 || lost_take_time - lost_take_rise > core_period + 0.5)
            fail_now($sformatf("lost clear round %0d: the pulse rose %.1f ns before the edge that takes it, expected one core clock",
                               round, lost_take_time - lost_take_rise));
        if (late > 0.0 && (offset < late - ref_period || offset > late + ref_period))
            fail_now($sformatf("lost clear round %0d: core reset %.1f ns after the pulse's edge, wanted %.1f ns",
                               round, offset, late));

        // Every entry free, whatever the offset
        if (taken != 0)
            fail_now($sformatf("lost clear round %0d: core reset %.1f ns after the pulse's edge left %0d directory entries not free (%0d resident) after the walk",
                               round, offset, taken, resident));

        // Before the acknowledge has reached the hyperram side, the report and its
        // effects come once more after the release, and never after that
        if (offset < LOST_ACK_NS) begin
            if (pulses_after != 1)
                fail_now($sformatf("lost clear round %0d: core reset %.1f ns after the pulse's edge, %0d pulses after the release, expected 1",
                                   round, offset, pulses_after));
            if (pulses_after == 1 && lost_pulse_time - release_time[0] > 3.0 * core_period)
                fail_now($sformatf("lost clear round %0d: pulse %.1f ns after the release, expected two core clocks",
                                   round, lost_pulse_time - release_time[0]));
        end else if (offset > LOST_TAKEN_NS && pulses_after != 0) begin
            fail_now($sformatf("lost clear round %0d: core reset %.1f ns after the pulse's edge, %0d pulses after the release, expected none",
                               round, offset, pulses_after));
        end else if (pulses_after > 1) begin
            fail_now($sformatf("lost clear round %0d: %0d pulses after the release", round, pulses_after));
        end

        // Whether the pulse came again, the sweep found the mark or both, the loss is
        // reported exactly once after the release
        if (!events[4])
            fail_now($sformatf("lost clear round %0d: core reset %.1f ns after the pulse's edge, EVENTS %08x once the directory was idle, bit 4 clear",
                               round, offset, events));
        if (frames_after != 1)
            fail_now($sformatf("lost clear round %0d: core reset %.1f ns after the pulse's edge, %0d array-lost frames after the release, expected 1",
                               round, offset, frames_after));

        // Wait for the host's new session after the reset
        limit = $realtime + 100000.0;
        while (!tb_host_restarted() && $realtime < limit)
            #(1000.0);
        wait_download(2000.0);
    endtask

    // The device loses its supply with two objects resident and a hyperram reset finds
    // the array lost. The core reset is then written so that it asserts from just
    // before the edge that takes the report to past the acknowledge, and in three more
    // rounds 1, 20 and 40 us after that edge, each round with the objects downloaded
    // again. The directory must end every round with every entry free, and EVENTS bit 4
    // and one status frame with event 4 must follow every release. A page placing a
    // lost object, written after the loss, must then wait for it and be admitted once
    // the objects are downloaded again.
    task automatic scenario_lost_array_core_reset();
        real offsets [$];
        real offset;
        int bin_hits [LOST_BINS];
        int window_hits, rounds, missed;
        int order [$] = '{1, 2, 3, 0, 4, 5, 6, 7};
        int window [$] = '{2, 1, 3};
        real late [$] = '{1000.0, 20000.0, 40000.0};
        int wanted [$];
        int reachable, reachable_any;
        logic [31:0] queue_status, status, events;
        string list;
`ifndef RTL_HIERARCHY
        fail_now("lost clear: the scenario needs the RTL hierarchy");
        return;
`endif
        tb_count_array_lost();
        phy.allow_bad_tx = 1'b1;
        page_extra_done = -2;
        if (lost_span <= 0.0)
            fail_now("lost clear: the power-up start-up gave no span from the anchor to the level");
        $display("lost clear: anchor to level %.3f ns at power-up", lost_span);

        // Each round takes the first bin in this order that it can reach and that has no
        // core reset yet, or else the window bin with the fewest. The core reset asserts
        // on a ref edge and the start-up runs a fixed count of hyperram clocks from one,
        // so in a run the ref edges keep to about half of the core clock's period against
        // the pulse's edge. Each span of one ref clock can be reached in every round, but
        // a bin of one core clock only as the clock phases allow. The rounds stop once
        // each span and each bin reached so far has a core reset, enough have landed in
        // the window and the last round did.
        window_hits = 0;
        rounds = 0;
        reachable_any = 0;
        offset = 1.0e9;
        foreach (bin_hits[index])
            bin_hits[index] = 0;
        while (rounds < LOST_ROUNDS_MOST) begin
            missed = 0;
            foreach (bin_hits[index])
                missed += bin_hits[index] == 0 && (reachable_any[index] || rounds < LOST_ROUNDS_LEAST);
            for (int span = 0; span < LOST_BINS; span += 2)
                missed += bin_hits[span] + bin_hits[span + 1] == 0;
            if (missed == 0 && window_hits >= LOST_WINDOW_LEAST && offset > 0.0 && offset < 60.0)
                break;
            wanted.delete();
            foreach (order[index])
                if (bin_hits[order[index]] == 0)
                    wanted.push_back(order[index]);
            for (int least = 1; least <= rounds; least++)
                foreach (window[index])
                    if (bin_hits[window[index]] == least)
                        wanted.push_back(window[index]);
            lost_round(rounds, wanted, 0.0, offset, reachable);
            reachable_any |= reachable;
            rounds++;
            offsets.push_back(offset);
            if (offset >= LOST_FIRST_NS && offset < LOST_FIRST_NS + 20.0 * LOST_BINS)
                bin_hits[lost_bin(offset)]++;
            if (offset > 0.0 && offset < 60.0)
                window_hits++;
        end

        // Offsets covered
        offsets.sort();
        list = "";
        foreach (offsets[index])
            list = {list, $sformatf(" %.1f", offsets[index])};
        $display("lost clear: %0d rounds, core reset offsets (ns):%s", rounds, list);
        $display("lost clear: %0d core resets between the pulse's edge and the directory's mark (0 to 60 ns), at least %0d needed",
                 window_hits, LOST_WINDOW_LEAST);
        if (window_hits < LOST_WINDOW_LEAST)
            fail_now($sformatf("lost clear: %0d core resets landed 0 to 60 ns after the pulse's edge, at least %0d needed",
                               window_hits, LOST_WINDOW_LEAST));
        for (int span = 0; span < LOST_BINS; span += 2)
            if (bin_hits[span] + bin_hits[span + 1] == 0)
                fail_now($sformatf("lost clear: no core reset landed %.0f to %.0f ns after the pulse's edge",
                                   LOST_FIRST_NS + 20.0 * span, LOST_FIRST_NS + 20.0 * (span + 2)));

        // Require a core reset between the mark and the acknowledge, because only there
        // are the repeated pulse and the found mark both certain to come
        if (bin_hits[lost_bin(LOST_ACK_NS - 1.0)] == 0)
            fail_now($sformatf("lost clear: no core reset landed %.0f to %.0f ns after the pulse's edge, between the mark and the acknowledge",
                               LOST_ACK_NS - 20.0, LOST_ACK_NS));
        foreach (bin_hits[index])
            if (bin_hits[index] == 0) begin
                list = "no round had a ref edge there";
                if (reachable_any[index])
                    list = "its rounds went to other clocks";
                $display("lost clear: no core reset %.0f to %.0f ns after the pulse's edge (%s)",
                         LOST_FIRST_NS + 20.0 * index, LOST_FIRST_NS + 20.0 * (index + 1), list);
            end

        // Core resets well after the acknowledge, the last about 50 core clocks before
        // the clear ends (2,052 core clocks after the pulse rose)
        wanted.delete();
        list = "";
        foreach (late[index]) begin
            lost_round(rounds, wanted, late[index], offset, reachable);
            rounds++;
            list = {list, $sformatf(" %.1f", offset)};
        end
        $display("lost clear: core resets inside the clear after the acknowledge, offsets (ns):%s", list);

        // A page written after the loss that places a lost object must wait for it
        void'(tb_case_session(0, 0));
        wait_download(2000.0);
        queue_page(0);
        #(200000.0);
        reg_read(REG_QUEUE_STATUS, queue_status);
        reg_read(REG_STATUS, status);
        reg_read(REG_EVENTS, events);
        $display("lost clear: page queued after the loss, 200 us later QUEUE_STATUS %08x, STATUS %08x, EVENTS %08x",
                 queue_status, status, events);
        if (queue_status[1:0] != 2'd1 || status[STATUS_ADMITTED]) begin
            fail_now($sformatf("lost clear: the page placing a lost object was admitted (QUEUE_STATUS %08x, STATUS %08x)",
                               queue_status, status));
            return;
        end
        if (events[0] || events[3])
            fail_now($sformatf("lost clear: EVENTS %08x with the page waiting for its object", events));

        // Downloading the objects again admits it
        void'(tb_case_session(1, -1));
        wait_download(2000.0);
        wait_admitted($realtime + 2.0e6);
        reg_read(REG_EVENTS, events);
        $display("lost clear: page admitted once its objects were downloaded again, EVENTS %08x", events);
        if (events[3])
            fail_now($sformatf("lost clear: EVENTS %08x, a corrupt report after the objects were downloaded again",
                               events));
    endtask

    task automatic run_status_scenario(input string name);
        case (name)
            "lost_array_merged":      scenario_lost_array_merged();
            "budget_spoil_registers": scenario_budget_spoil_registers();
            "budget_places_registers": scenario_budget_places_registers();
            "doubled_latency_status": scenario_doubled_latency_status();
            "enable_form_high":       scenario_enable_form_high();
            "lost_array_core_reset":  scenario_lost_array_core_reset();
            default: fail_now({"unknown status scenario ", name});
        endcase
    endtask
