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

    task automatic run_memory_scenario(input string name);
        case (name)
            "hyperram_read_error": scenario_hyperram_read_error();
            default: fail_now({"unknown memory scenario ", name});
        endcase
    endtask
