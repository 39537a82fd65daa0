// HyperRAM error scenarios of the top-level testbench

    function automatic bit is_memory_scenario(input string name);
        return name == "hyperram_read_error" || name == "ten_reports";
    endfunction

    // ------------------------------------------------------------------
    // A read of a page's fetch fails
    // ------------------------------------------------------------------

    // The short page's background is its first object, one tile row of 16 lines, and
    // the fetcher reads that tile row's header once for each band. The (band + 1)th
    // read at the object's base is therefore the first read of that band's fetch of
    // the object, and its failure must spoil the page with reason 3 from the band's
    // first line, the lines before it printed as merged.
    task automatic memory_error_print(input int kind, input int band, input int word);
        int address, bytes, number, admitted, lines, injected;
        logic [31:0] last_page, spoil_line, status;
        tb_page_info(0, address, bytes, number, admitted, lines);
        injected = hram.injected;
        hram.arm_error(kind, tb_object_base(0) / 2, band, word);
        tb_page_allow_spoil(8 * band, 8 * band, 3);
        $display("read error: %s armed on the background header read of band %0d", hram.inject_name(kind), band);

        queue_page(0);
        start_page(0, $realtime);

        // Check the read, the page's outcome and the controller
        if (hram.injected != injected + 1)
            fail_now($sformatf("read error: %0d reads injected, expected 1", hram.injected - injected));
        reg_read(REG_LAST_PAGE, last_page);
        reg_read(REG_SPOIL_LINE, spoil_line);
        reg_read(REG_HYPERRAM_STATUS, status);
        $display("read error: %s in band %0d, LAST_PAGE %08x, SPOIL_LINE %0d, HYPERRAM_STATUS %08x",
                 hram.inject_name(kind), band, last_page, spoil_line, status);
        if (last_page[15:0] != 16'(number) || !last_page[16] || last_page[23:20] != 4'd3 || spoil_line != 8 * band)
            fail_now($sformatf("LAST_PAGE %08x and SPOIL_LINE %0d, expected page %0d spoiled with reason 3 from line %0d",
                               last_page, spoil_line, number, 8 * band));
        if (!status[0])
            fail_now("read error: HyperRAM controller not ready after the failed read");
    endtask

    // Band 1 loses its strobe, then band 0 starts late, then the page prints clean
    task automatic scenario_hyperram_read_error();
        memory_error_print(hram.INJECT_MISSING, 1, 0);
        memory_error_print(hram.INJECT_LATE, 0, 0);
        page_extra_done = 2;
    endtask

    // ------------------------------------------------------------------
    // Ten reports for the spoil unit in one clock (IR-2)
    // ------------------------------------------------------------------

    // The spoil unit takes up to ten sources in one clock: eight lane reports, the
    // fetcher's spoil and the array-lost spoil. The last_band case raises the eight lane
    // reports in one clock on page 1's last band, with page 2 queued behind it, and the
    // model fails page 2's walker read of its band 0 entry, which the fetcher turns into
    // its spoil with reason 3. Every source raised in a clock is counted at the spoil
    // unit's inputs, and the run needs all ten in one clock.
    int     ten_most = 0;
    int     ten_lanes = 0;
    int     ten_fetch = 0;
    int     ten_lost = 0;
    longint ten_clock = -1;
    longint ten_fetch_clock = -1;
    longint ten_lanes_clock = -1;
    int     ten_waiting_most = 0;

`ifdef RTL_HIERARCHY
    always @(posedge core_clk)
        if (!dut.core_rst) begin
            int lanes, sources, waiting;
            lanes   = $countones(dut.subsystem.scheduler.spoil.corrupt_valid);
            sources = lanes + int'(dut.subsystem.scheduler.spoil.fetch_spoil_valid) +
                      int'(dut.subsystem.scheduler.spoil.array_lost);
            if (sources > ten_most) begin
                ten_most  = sources;
                ten_lanes = lanes;
                ten_fetch = int'(dut.subsystem.scheduler.spoil.fetch_spoil_valid);
                ten_lost  = int'(dut.subsystem.scheduler.spoil.array_lost);
                ten_clock = core_cycles;
            end
            if (lanes == 8 && ten_lanes_clock < 0)
                ten_lanes_clock = core_cycles;
            if (dut.subsystem.scheduler.spoil.fetch_spoil_valid && ten_fetch_clock < 0)
                ten_fetch_clock = core_cycles;
            waiting = int'(dut.subsystem.scheduler.spoil.fpend_valid) + int'(dut.subsystem.scheduler.spoil.lost_pending);
            for (int lane = 0; lane < 8; lane++)
                waiting += int'(dut.subsystem.scheduler.spoil.pend_valid[lane]);
            if (waiting > ten_waiting_most)
                ten_waiting_most = waiting;
        end
`endif

    task automatic scenario_ten_reports();
`ifdef RTL_HIERARCHY
        int address, bytes, number, admitted, lines, injected, table_offset;
        longint form_triggers;
        logic [31:0] last_page, spoil_line, corrupt_code, corrupt_where;
        realtime deadline;

        // Fail page 2's second read at its budget table, the walker's read of band 0
        // (admission reads the whole table from the same address first)
        tb_page_info(1, address, bytes, number, admitted, lines);
        table_offset = {hram.memory[(address + 12) / 2], hram.memory[(address + 12) / 2 + 1]};
        injected = hram.injected;
        hram.arm_error(hram.INJECT_MISSING, (address + table_offset) / 2, 1);
        $display("ten reports: missing RWDS armed on page %0d's walker read of band 0 at byte %06x", number,
                 address + table_offset);

        // Page 1 with its eight lane reports, page 2 behind it as in last_band
        tb_page_info(0, address, bytes, number, admitted, lines);
        queue_page(0);
        queue_page(1);
        wait_admitted($realtime + 2.0e6);
        while ($realtime < admitted_time + form_lead_lines * LINE_NS)
            #1000;
        form_page = 0;
        encoder.form_request = 1'b1;
        wait (!encoder.form_request);
        form_triggers = encoder.triggers;
        wait (encoder.triggers >= form_triggers + lines);
        tb_page_allow_spoil(0, 0, 3);
        form_page = 1;
        encoder.form_request = 1'b1;
        wait (!encoder.form_request);

        // Page 1's registers, then page 2's
        deadline = $realtime + 4 * LINE_NS + 2.0e6;
        while (tb_page_done_events() < 1 && $realtime < deadline)
            #1000;
        if (tb_page_done_events() < 1)
            fail_now("no page-done frame for page 1");
        reg_read(REG_LAST_PAGE, last_page);
        reg_read(REG_SPOIL_LINE, spoil_line);
        reg_read(REG_CORRUPT_CODE, corrupt_code);
        reg_read(REG_CORRUPT_WHERE, corrupt_where);
        tb_check_page_registers(0, int'(last_page), int'(spoil_line), int'(corrupt_code), int'(corrupt_where));
        deadline = $realtime + 20 * LINE_NS + 2.0e6;
        while ((tb_instances_done() == 0 || tb_page_done_events() < 2) && $realtime < deadline)
            #1000;
        if (tb_instances_done() == 0 || tb_page_done_events() < 2)
            fail_now("time-out printing the two pages");
        reg_read(REG_LAST_PAGE, last_page);
        reg_read(REG_SPOIL_LINE, spoil_line);
        tb_check_last_page(int'(last_page), int'(spoil_line));
        if (!last_page[16] || last_page[23:20] != 4'd3 || spoil_line != 0)
            fail_now($sformatf("LAST_PAGE %08x and SPOIL_LINE %0d after page 2, expected spoiled with reason 3 from line 0",
                               last_page, spoil_line));
        if (hram.injected != injected + 1)
            fail_now($sformatf("ten reports: %0d reads injected, expected 1", hram.injected - injected));

        // Every source in one clock
        $display("ten reports: eight lane reports first at core cycle %0d, the fetcher's spoil first at %0d",
                 ten_lanes_clock, ten_fetch_clock);
        $display("ten reports: at most %0d sources raised in one clock (%0d lanes, fetcher %0d, array lost %0d) at core cycle %0d, at most %0d waiting at once",
                 ten_most, ten_lanes, ten_fetch, ten_lost, ten_clock, ten_waiting_most);
        if (ten_most < 10)
            fail_now($sformatf("ten reports: at most %0d of the ten sources raised in one clock (%0d lanes, fetcher %0d, array lost %0d)",
                               ten_most, ten_lanes, ten_fetch, ten_lost));
`else
        fail_now("ten_reports reads the RTL hierarchy");
`endif
    endtask

    task automatic run_memory_scenario(input string name);
        case (name)
            "hyperram_read_error": scenario_hyperram_read_error();
            "ten_reports":         scenario_ten_reports();
            default: fail_now({"unknown memory scenario ", name});
        endcase
    endtask
