// Outcome scenarios of the top-level testbench

    localparam int FIRST_TRIGGER_LINE_SHIFT = 5;
    localparam int LINK_RESET_LINE = 3;

    function automatic bit is_outcome_scenario(input string name);
        return name == "first_trigger_window" || name == "link_reset_rows" || name == "trigger_drop_middle" ||
               name == "trigger_drop_last" || name == "reports_with_fetch_spoil";
    endfunction

    // ------------------------------------------------------------------
    // Sequencer events, sampled at the falling core clock edge
    // ------------------------------------------------------------------

    longint outcome_clock = 0;

`ifdef RTL_HIERARCHY
    wire [7:0] outcome_merge_handed = dut.subsystem.sequencer.merge_handed;
    wire [1:0] outcome_handed = {&{outcome_merge_handed[7], outcome_merge_handed[5], outcome_merge_handed[3],
                                   outcome_merge_handed[1]},
                                 &{outcome_merge_handed[6], outcome_merge_handed[4], outcome_merge_handed[2],
                                   outcome_merge_handed[0]}};
    logic [1:0] outcome_handed_last = 2'b00;
    bit     outcome_watch = 1'b0;
    longint outcome_handed_at = -1;
    longint outcome_take_at = -1;
    longint outcome_trigger_at = -1;

    always @(negedge core_clk) begin
        outcome_clock++;
        if (outcome_watch) begin
            if (outcome_handed_at < 0 && |(outcome_handed & ~outcome_handed_last))
                outcome_handed_at = outcome_clock;
            if (outcome_take_at < 0 && dut.subsystem.sequencer.hand_over && dut.subsystem.sequencer.merge_found)
                outcome_take_at = outcome_clock;
            if (outcome_trigger_at < 0 && dut.subsystem.sequencer.trigger_take)
                outcome_trigger_at = outcome_clock;
        end
        outcome_handed_last = outcome_handed;
    end
`endif

    // Read LAST_PAGE and SPOIL_LINE after the next page-done frame
    task automatic outcome_page_done(input int done_before, output logic [31:0] last_page,
                                     output logic [31:0] spoil_line);
        realtime deadline = $realtime + 2.0e6;
        while (tb_page_done_events() == done_before && $realtime < deadline)
            #1000;
        if (tb_page_done_events() == done_before)
            fail_now("no page-done frame");
        reg_read(REG_LAST_PAGE, last_page);
        reg_read(REG_SPOIL_LINE, spoil_line);
        tb_check_last_page(int'(last_page), int'(spoil_line));
    endtask

    // ------------------------------------------------------------------
    // First trigger against the first band's take (RR2-5)
    // ------------------------------------------------------------------

    // The top-of-form comes as soon as the page is admitted, long before band 0 of
    // masked256_worst is merged, and the encoder's next trigger is moved five lines
    // on, so the page's first trigger is the one raised here. Inside the window it is
    // raised 4 clocks after the last merge unit hands band 0 over. Just after it, it is
    // raised so that the sequencer takes it in the clock after it takes the band,
    // timed from the first printing's trigger path and wait.
    task automatic outcome_first_trigger(input bit in_window, inout longint latency, inout longint settle);
`ifdef RTL_HIERARCHY
        int address, bytes, number, admitted, lines, done_before;
        longint launch_at, launched;
        logic [31:0] last_page, spoil_line, status;
        realtime deadline;
        string placement;
        tb_page_info(0, address, bytes, number, admitted, lines);
        if (in_window)
            tb_page_allow_spoil(0, 0, 8);

        // Let the page before finish its release, which keeps STATUS showing it admitted
        deadline = $realtime + 2.0e6;
        status = 32'hFFFF_FFFF;
        while ((status[STATUS_ADMITTED] || status[5]) && $realtime < deadline) begin
            reg_read(REG_STATUS, status);
            if (status[STATUS_ADMITTED] || status[5])
                #(5000.0);
        end
        queue_page(0);
        wait_admitted($realtime + 2.0e6);
        outcome_handed_at  = -1;
        outcome_take_at    = -1;
        outcome_trigger_at = -1;
        outcome_watch      = 1'b1;
        done_before = tb_page_done_events();

        // Start the page and hold the encoder's triggers back
        form_page = 0;
        encoder.form_request = 1'b1;
        @(posedge top_of_form);
        encoder.next_time = encoder.next_time + FIRST_TRIGGER_LINE_SHIFT * LINE_NS;
        $display("first trigger: top-of-form at %.1f us, next encoder trigger moved to %.1f us", $realtime / 1000.0,
                 encoder.next_time / 1000.0);
        #(200.0);
        $display("first trigger: 200 ns after the top-of-form the sequencer holds %0d pages, page started %0d, a page to start %0d",
                 dut.subsystem.sequencer.queue_count, dut.subsystem.sequencer.trigger_page_valid,
                 dut.subsystem.sequencer.start_found);

        // Raise the page's first trigger against band 0's hand-over
        wait (outcome_handed_at >= 0);
        if (!dut.subsystem.sequencer.trigger_page_valid || outcome_take_at >= 0)
            fail_now($sformatf("first trigger: band 0 was handed over before the page started (page started %0d, taken at clock %0d, hand-over seen at %0d, flags %b)",
                               dut.subsystem.sequencer.trigger_page_valid, outcome_take_at, outcome_handed_at,
                               outcome_handed));
        launch_at = in_window ? outcome_handed_at + 4 : outcome_handed_at + settle + 1 - latency;
        #(1.0);
        while (outcome_clock < launch_at) begin
            @(negedge core_clk);
            #(1.0);
        end
        launched = outcome_clock;
        encoder.extra_request = 1'b1;
        wait (outcome_trigger_at >= 0 && outcome_take_at >= 0);
        $display("first trigger: band 0 handed over at clock %0d, taken at %0d, trigger raised at %0d and taken at %0d",
                 outcome_handed_at, outcome_take_at, launched, outcome_trigger_at);
        if (outcome_trigger_at < launched)
            fail_now("first trigger: another trigger was taken before the one raised");
        else if (in_window) begin
            latency = outcome_trigger_at - launched;
            settle  = outcome_take_at - outcome_handed_at;
            if (outcome_trigger_at < outcome_handed_at || outcome_trigger_at > outcome_take_at)
                fail_now("first trigger: not placed between band 0's hand-over and its take");
            else
                $display("first trigger: taken %0d clocks after the hand-over, %0d before the take",
                         outcome_trigger_at - outcome_handed_at, outcome_take_at - outcome_trigger_at);
        end else if (outcome_trigger_at != outcome_take_at + 1) begin
            fail_now($sformatf("first trigger: taken %0d clocks after band 0's take, not in the clock after it",
                               outcome_trigger_at - outcome_take_at));
        end
        outcome_watch = 1'b0;

        // Every line, then the page-done and its registers
        deadline = $realtime + (lines + FIRST_TRIGGER_LINE_SHIFT + 4) * LINE_NS;
        while (tb_instances_done() == 0 && $realtime < deadline)
            #1000;
        if (tb_instances_done() == 0)
            fail_now($sformatf("time-out printing page %0d", number));
        outcome_page_done(done_before, last_page, spoil_line);
        placement = in_window ? "inside" : "after";
        $display("first trigger %s the window: LAST_PAGE %08x, SPOIL_LINE %0d", placement, last_page, spoil_line);
        if (in_window && (!last_page[16] || last_page[23:20] != 4'd8 || spoil_line != 0))
            fail_now($sformatf("LAST_PAGE %08x and SPOIL_LINE %0d, expected spoiled with reason 8 from line 0",
                               last_page, spoil_line));
        if (!in_window && (last_page[16] || last_page[23:20] != 4'd0))
            fail_now($sformatf("LAST_PAGE %08x, expected page %0d printed clean", last_page, number));
`else
        fail_now("first_trigger_window reads the RTL hierarchy");
`endif
    endtask

    task automatic scenario_first_trigger_window();
        longint latency = 0, settle = 0;
        outcome_first_trigger(1'b1, latency, settle);
        $display("first trigger path %0d clocks, band 0 taken %0d clocks after its hand-over", latency, settle);
        outcome_first_trigger(1'b0, latency, settle);
        page_extra_done = 2;
    endtask

    // ------------------------------------------------------------------
    // Link reset with a whole line in the side's FIFO
    // ------------------------------------------------------------------

`ifdef RTL_HIERARCHY
    // Request the link_left reset through the host port's reset register. Every byte
    // of the command but its CRC is queued in the FT232H first, with its random stalls
    // off, and the CRC byte is queued just after a usb clock edge when the request is
    // due, so the request takes the same time in every printing. The transmit stalls
    // are off too, because the host port sends the write's response before it issues
    // the request.
    int outcome_stall_percent = 0;
    int outcome_txe_stall_percent = 0;

    task automatic outcome_link_reset_command(output byte unsigned crc);
        byte unsigned frame [$];
        usb_acquire();
        outcome_stall_percent = usb.rxf_stall_percent;
        outcome_txe_stall_percent = usb.txe_stall_percent;
        usb.rxf_stall_percent = 0;
        usb.txe_stall_percent = 0;
        usb_command(8'h03, 16'h0004, 32'(1) << 4, frame);
        crc = 0;
        foreach (frame[i]) begin
            usb.to_device.push_back(frame[i]);
            crc = crc8_step(crc, frame[i]);
        end
    endtask

    task automatic outcome_link_reset(input byte unsigned crc, output realtime issued, output realtime closed,
                                      output realtime reset);
        byte unsigned status;
        bit answered;
        logic [31:0] data;
        @(posedge usb_clk);
        #(1.0);
        usb.to_device.push_back(crc);
        issued = $realtime;
        wait (dut.link_left_closed);
        closed = $realtime;
        wait (dut.link_left_rst);
        reset = $realtime;
        usb_response(200000.0, answered, status, data);
        usb.rxf_stall_percent = outcome_stall_percent;
        usb.txe_stall_percent = outcome_txe_stall_percent;
        usb_busy = 1'b0;
        if (!answered || status != 0)
            fail_now("link reset: the reset register write was not answered");
    endtask

    // Data transfers of one line taken by the left side, counted from its descriptor
    int     outcome_left_line = -1;
    int     outcome_left_taken = 0;
    realtime outcome_slot_start = 0;

    always @(posedge core_clk) begin
        if (`LEFT_SIDE.line_valid && `LEFT_SIDE.line_ready && !`LEFT_SIDE.line_abort) begin
            outcome_left_line  = int'(`LEFT_SIDE.line_number);
            outcome_left_taken = 0;
        end
        if (`LEFT_SIDE.data_valid && `LEFT_SIDE.data_ready)
            outcome_left_taken++;
    end

    // The link reset clears the framer at once, so its state is kept from the last
    // link clock edge before it
    bit outcome_left_framing = 1'b0;

    always @(posedge link_left_clk) begin
        if (`LEFT_SIDE.framer.framing && `LEFT_SIDE.framer.slot_end)
            outcome_slot_start = $realtime;
        if (!dut.link_left_rst)
            outcome_left_framing = `LEFT_SIDE.framer.framing;
    end
`endif

    // Line 3 has all 256 transfers in the left side's FIFO when the close arrives. The
    // first printing completes the request 200 ns after the last transfer, so the
    // frame is cut on the wire. The second times the request from the first's delay,
    // so that the link reset asserts 50 ns after the frame's last CRC slot and about
    // 110 ns after the ports close. The frame then leaves whole and counts in
    // LINES_SENT.
    task automatic outcome_link_reset_print(input bit whole, inout realtime reset_delay);
`ifdef RTL_HIERARCHY
        int address, bytes, number, admitted, lines;
        longint forms_before;
        realtime queued, issued, closed, reset, frame_end;
        byte unsigned crc;
        int slot_now;
        string state;
        logic [31:0] lines_before, lines_after, last_page, spoil_line;
        bit framing;
        tb_page_info(0, address, bytes, number, admitted, lines);
        reg_read(REG_LINES_SENT, lines_before);
        queue_page(0);
        queued = $realtime;
        forms_before = encoder.forms;
        fork
            start_page(0, queued);
            begin
                wait (encoder.forms > forms_before);
                wait_line(LINK_RESET_LINE);
                outcome_link_reset_command(crc);
                wait (outcome_left_line == LINK_RESET_LINE && outcome_left_taken == 256);
                $display("link reset: line %0d's 256 transfers taken by the left side at %.3f us", LINK_RESET_LINE,
                         $realtime / 1000.0);
                if (!whole) begin
                    #(200.0);
                end else begin
                    // Aim the reset 50 ns after the end of slot 345
                    $display("link reset: left framer in slot %0d", `LEFT_SIDE.framer.slot);
                    for (int clock = 0; !(`LEFT_SIDE.framer.framing && `LEFT_SIDE.framer.slot >= 9'd280); clock++) begin
                        @(posedge link_left_clk);
                        #(1.0);
                        if (clock > 2000) begin
                            fail_now("link reset: the left frame never reached slot 280");
                            break;
                        end
                    end
                    slot_now = int'(`LEFT_SIDE.framer.slot);
                    frame_end = outcome_slot_start + real'(346 - slot_now) * 40.0;
                    if (frame_end + 50.0 - reset_delay > $realtime)
                        #(frame_end + 50.0 - reset_delay - $realtime);
                end
                outcome_link_reset(crc, issued, closed, reset);
                framing = outcome_left_framing;
                state = framing ? "still on the wire" : "already ended";
                $display("link reset of line %0d: requested at %.3f us, ports closed %.0f ns and link reset %.0f ns later, frame %s",
                         LINK_RESET_LINE, issued / 1000.0, closed - issued, reset - issued, state);
                if (whole)
                    $display("link reset: ports closed %.0f ns before the frame's end, link reset %.0f ns after it",
                             frame_end - closed, reset - frame_end);
                reset_delay = reset - issued;
                if (whole && framing)
                    fail_now("link reset: the frame was still on the wire, the reset was meant to follow its end");
                if (!whole && !framing)
                    fail_now("link reset: the frame had already ended, the reset was meant to cut it");
                if (whole && closed > frame_end)
                    fail_now($sformatf("link reset: ports closed %.0f ns after the frame ended, not before",
                                       closed - frame_end));
            end
        join
        reg_read(REG_LAST_PAGE, last_page);
        reg_read(REG_SPOIL_LINE, spoil_line);
        reg_read(REG_LINES_SENT, lines_after);
        state = whole ? "whole" : "cut";
        $display("link reset, frame %s: LAST_PAGE %08x, SPOIL_LINE %0d, LINES_SENT rose by %0d", state, last_page,
                 spoil_line, lines_after - lines_before);
        if (!last_page[16] || last_page[23:20] != 4'd7 || spoil_line != LINK_RESET_LINE + 1)
            fail_now($sformatf("LAST_PAGE %08x, SPOIL_LINE %0d, expected spoiled with reason 7 from line %0d",
                               last_page, spoil_line, LINK_RESET_LINE + 1));

        // Lines that left both sides, the whole frame included
        if (lines_after - lines_before != (whole ? lines : lines - 1))
            fail_now($sformatf("LINES_SENT rose by %0d, expected %0d", lines_after - lines_before,
                               whole ? lines : lines - 1));
`else
        fail_now("link_reset_rows reads the RTL hierarchy");
`endif
    endtask

    task automatic scenario_link_reset_rows();
        realtime reset_delay = 0;
        outcome_link_reset_print(1'b0, reset_delay);
        outcome_link_reset_print(1'b1, reset_delay);
        page_extra_done = 2;
    endtask


    // ------------------------------------------------------------------
    // Dropped triggers
    // ------------------------------------------------------------------

    // Extra triggers after the grid trigger of line "from" while it is sent, at the
    // given microseconds after it. The third extra trigger finds four lines held, so
    // the fourth is dropped. The page is spoiled with reason 6 from the first held
    // line, which the second held trigger already named.
    task automatic outcome_trigger_drop(input int from, input real gaps_us [4]);
        int address, bytes, number, admitted, lines, dropped_line;
        logic [31:0] lines_before, lines_after;
        longint forms_before = encoder.forms;
        longint encoder_base = 0, register_base = -1;
        int dropped_before = 0, dropped_after = 0;
        realtime grid;
        tb_page_info(0, address, bytes, number, admitted, lines);
        dropped_line = from + 4;
        tb_page_allow_spoil(from + 1, from + 1, 6);
        if (dropped_line != lines - 1)
            tb_page_allow_missing(dropped_line);
        tb_page_allow_late(1);
        reg_read(REG_LINES_SENT, lines_before);
        fork
            print_all("trigger_drop");
            begin
                wait (encoder.forms > forms_before);
                wait_line(from);
                check_triggers($sformatf("to line %0d's trigger", from - 1), encoder_base, register_base);
`ifdef RTL_HIERARCHY
                dropped_before = int'(dut.subsystem.sequencer.status_triggers_dropped);
`endif
                wait_line(1);
                grid = encoder.trigger_times[$];
                for (int extra = 0; extra < 4; extra++) begin
                    if (grid + gaps_us[extra] * 1000.0 > $realtime)
                        #(grid + gaps_us[extra] * 1000.0 - $realtime);
                    encoder.extra_request = 1'b1;
                    wait (!encoder.extra_request);
                end
                $display("four extra triggers after line %0d's, the last for line %0d at %.1f us", from,
                         dropped_line, $realtime / 1000.0);
                check_triggers($sformatf("across line %0d's trigger, four extra and the next", from), encoder_base,
                               register_base);
`ifdef RTL_HIERARCHY
                dropped_after = int'(dut.subsystem.sequencer.status_triggers_dropped);
                $display("sequencer's dropped trigger count rose by %0d", dropped_after - dropped_before);
                if (dropped_after - dropped_before != 1)
                    fail_now($sformatf("sequencer dropped %0d triggers, expected 1", dropped_after - dropped_before));
`endif
            end
        join
        tb_page_allow_late(0);

        // Stop here if the page never sent its last line, because every later frame
        // would be taken for that line
        if (tb_instances_done() == 0) begin
            fail_now($sformatf("page %0d ended without a frame for its last line", number));
            finish(1'b1);
        end

        // Every frame that left both sides, an owed last line included
        reg_read(REG_LINES_SENT, lines_after);
        $display("LINES_SENT rose by %0d", lines_after - lines_before);
        if (lines_after - lines_before != (dropped_line == lines - 1 ? lines : lines - 1))
            fail_now($sformatf("LINES_SENT rose by %0d, expected %0d", lines_after - lines_before,
                               dropped_line == lines - 1 ? lines : lines - 1));
    endtask

    // Line 8, the first of band 1, dropped behind lines 4 to 7
    task automatic scenario_trigger_drop_middle();
        real gaps_us [4] = '{2.5, 5.0, 7.5, 10.0};
        outcome_trigger_drop(4, gaps_us);
    endtask

    // The page's last line dropped behind lines 12 to 14. The owed frame leaves about
    // 14 us after line 11's, which the drop comes just before, so its latency counted
    // from the drop stays within the 2 us by which MAX_LATENCY is compared.
    task automatic scenario_trigger_drop_last();
        real gaps_us [4] = '{1.5, 3.0, 4.5, 13.0};
        outcome_trigger_drop(11, gaps_us);
    endtask


    // ------------------------------------------------------------------
    // Lane reports and the fetcher's spoil in one clock (IR-2, IR-5)
    // ------------------------------------------------------------------

    // The last_band case raises all eight lane reports in one clock on page 1's last
    // band. When page 1 prints alone the second time, the fetcher's spoil of that band,
    // with the reason a HyperRAM read error gives and no corrupt report, is written
    // into the fetcher's output registers in the clock of the lane reports, because no
    // read can be made to fail in exactly that clock. The fetcher clears its request
    // at the next edge, so the spoil lasts one clock. Nine reports then wait at once, 3 clocks
    // ahead of the nearest end marker, and the spoil must reach the sequencer's input
    // within 22 clocks of them, the bound for a report one clock ahead. The page
    // keeps the fetcher's reason 3, because the spoil unit applies it ahead of the
    // lane reports.
    int outcome_reports_latency = -1;

    task automatic scenario_reports_with_fetch_spoil();
`ifdef RTL_HIERARCHY
        int fetch_spoils = 0;
        bit watched = 1'b0;
        fork
            begin
                // Let the first printing of page 1 report alone
                while (dut.subsystem.corrupt_valid !== 8'hFF)
                    @(negedge core_clk);
                @(negedge core_clk);
                while (dut.subsystem.corrupt_valid !== 8'hFF)
                    @(negedge core_clk);
                if (dut.subsystem.scheduler.fetcher.spoil_page_slot != dut.subsystem.scheduler.spoil.merge_slot)
                    fail_now("nine reports: the fetcher is on another page than the one merging");
                dut.subsystem.scheduler.fetcher.spoil_request = 1'b1;
                dut.subsystem.scheduler.fetcher.spoil_request_band = 13'd2;
                dut.subsystem.scheduler.fetcher.spoil_request_reason = 4'd3;
                dut.subsystem.scheduler.fetcher.report_request = 1'b0;
                $display("nine reports: eight lane reports and the fetcher's spoil of band 2 with reason 3 at %.3f us",
                         $realtime / 1000.0);
                tb_page_given_reason(0, 3);
                @(negedge core_clk);

                // Count the fetcher's spoils seen and the clocks to the sequencer's input
                for (int clock = 1; clock <= 40; clock++) begin
                    fetch_spoils += int'(dut.subsystem.scheduler.spoil.fetch_spoil_valid);
                    if (outcome_reports_latency < 0 && dut.subsystem.sequencer.spoil_valid_q)
                        outcome_reports_latency = clock;
                    @(negedge core_clk);
                end
                if (fetch_spoils != 0)
                    fail_now($sformatf("nine reports: the fetcher's spoil lasted %0d clocks more than one",
                                       fetch_spoils));
                $display("nine reports: spoil at the sequencer's input %0d clocks after the reports (n + 3 gives 12, the bound is 22)",
                         outcome_reports_latency);
                if (outcome_reports_latency < 0 || outcome_reports_latency > 22)
                    fail_now($sformatf("nine reports reached the sequencer %0d clocks after they were raised, bound 22",
                                       outcome_reports_latency));
                watched = 1'b1;
            end
        join_none

        // Print both pages together, then each alone
        scenario_last_band();
        print_all("");
        page_extra_done = 2;
        if (!watched)
            fail_now("nine reports: the second printing of page 1 raised no eight lane reports in one clock");
`else
        fail_now("reports_with_fetch_spoil reads the RTL hierarchy");
`endif
    endtask

    task automatic run_outcome_scenario(input string name);
        case (name)
            "first_trigger_window": scenario_first_trigger_window();
            "link_reset_rows":      scenario_link_reset_rows();
            "trigger_drop_middle":  scenario_trigger_drop_middle();
            "trigger_drop_last":    scenario_trigger_drop_last();
            "reports_with_fetch_spoil": scenario_reports_with_fetch_spoil();
            default: fail_now({"unknown outcome scenario ", name});
        endcase
    endtask
