// Spoil scenarios of the top-level testbench

    function automatic bit is_spoil_scenario(input string name);
        return name == "mask_read_error";
    endfunction

    function automatic logic [31:0] image_word(input int address);
        return {hram.memory[address / 2], hram.memory[address / 2 + 1]};
    endfunction

    // ------------------------------------------------------------------
    // A failed read of a mask chunk
    // ------------------------------------------------------------------

    // The short page's masked placement crosses bands 0 and 1. Its band 1 chunk comes
    // back with the strobe one clock late, so every word of that read fails. The failed
    // read must spoil the page with reason 3 from line 8 and give no corrupt report,
    // although the lanes then merge a void mask. The page then prints clean.
    task automatic scenario_mask_read_error();
        int address, bytes, number, admitted, lines, injected, list, count, chunk;
        logic [31:0] word0, word3, last_page, spoil_line, events, corrupt_code;
        tb_page_info(0, address, bytes, number, admitted, lines);

        // Find the band 1 chunk from the masked record
        list  = int'(image_word(address + 16));
        count = int'(image_word(address + 8) & 32'hFFFF);
        chunk = -1;
        for (int record = 0; record < count && chunk < 0; record++) begin
            word0 = image_word(address + list + 24 * record);
            word3 = image_word(address + list + 24 * record + 12);
            if (word0[17])
                chunk = address + int'(image_word(address + list + 24 * record + 16)) + 4 * int'(word3[31:16]);
        end
        if (chunk < 0)
            fail_now("mask read error: the page has no masked placement");

        // Clear the events, then arm the late strobe on that chunk's read
        reg_write(REG_EVENTS, 32'h7F);
        injected = hram.injected;
        hram.arm_error(hram.INJECT_LATE, chunk / 2);
        tb_page_allow_spoil(8, 8, 3);
        $display("mask read error: late RWDS armed on the band 1 mask chunk at byte %06x", chunk);

        queue_page(0);
        start_page(0, $realtime);

        // Check the read, the page's outcome and the events
        if (hram.injected != injected + 1)
            fail_now($sformatf("mask read error: %0d reads injected, expected 1", hram.injected - injected));
        reg_read(REG_LAST_PAGE, last_page);
        reg_read(REG_SPOIL_LINE, spoil_line);
        reg_read(REG_EVENTS, events);
        reg_read(REG_CORRUPT_CODE, corrupt_code);
        $display("mask read error: LAST_PAGE %08x, SPOIL_LINE %0d, EVENTS %08x, CORRUPT_CODE %08x",
                 last_page, spoil_line, events, corrupt_code);
        if (last_page[15:0] != 16'(number) || !last_page[16] || last_page[23:20] != 4'd3 || spoil_line != 8)
            tb_fail($sformatf("LAST_PAGE %08x and SPOIL_LINE %0d, expected page %0d spoiled with reason 3 from line 8",
                              last_page, spoil_line, number));
        if (events[3])
            tb_fail($sformatf("EVENTS %08x: a corrupt report after a failed read, bit 3 must stay clear", events));
        page_extra_done = 1;
    endtask

    task automatic run_spoil_scenario(input string name);
        case (name)
            "mask_read_error": scenario_mask_read_error();
            default: fail_now({"unknown spoil scenario ", name});
        endcase
    endtask
