// Status register scenarios of the top-level testbench

    import "DPI-C" function void tb_expect_array_lost();
    import "DPI-C" function int  tb_array_lost_events();
    import "DPI-C" function int  tb_counted_band(output int band, output int reads, output int bytes,
                                                 output int lane_cycles);
    import "DPI-C" function int  tb_summary_figures(input string label, output int reads, output int bytes,
                                                    output int lane_cycles);

    localparam logic [15:0] REG_CONTROL = 16'h0004;
    localparam int HYPERRAM_DOUBLED = 2;

    function automatic bit is_status_scenario(input string name);
        return name == "lost_array_merged" || name == "budget_spoil_registers" || name == "budget_places_registers" ||
               name == "doubled_latency_status" || name == "enable_form_high";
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

    task automatic run_status_scenario(input string name);
        case (name)
            "lost_array_merged":      scenario_lost_array_merged();
            "budget_spoil_registers": scenario_budget_spoil_registers();
            "budget_places_registers": scenario_budget_places_registers();
            "doubled_latency_status": scenario_doubled_latency_status();
            "enable_form_high":       scenario_enable_form_high();
            default: fail_now({"unknown status scenario ", name});
        endcase
    endtask
