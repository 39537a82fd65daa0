// Capture phase drift scenarios of the top-level testbench

    // Tracking allowance of a band in HyperRAM clocks, from the specification
    localparam int DRIFT_HOP_CLOCKS       = 2400;
    localparam int DRIFT_KEEPALIVE_CLOCKS = 100;
    localparam int DRIFT_MOVE_CLOCKS      = 8;
    localparam int DRIFT_BAND_CLOCKS      = 2724;
    localparam int DRIFT_MOVE_SPACING     = 4096;
    localparam int DRIFT_WINDOW_CLOCKS    = 4;

    localparam logic [3:0] SEQUENCER_READY  = 4'd13;
    localparam logic [3:0] SEQUENCER_SETTLE = 4'd14;

    // Run settings
    int  drift_page = 4;
    int  drift_from_line = 0;
    int  drift_min_hops = 1;
    int  drift_max_hops = 1;
    bit  drift_hop_printing = 1'b0;
    int  drift_first_page = 1;
    int  drift_last_page = 1 << 30;
    bit  drift_on = 1'b0;
    bit  drift_printing = 1'b0;

    // Every scenario named drift_<run> prints through drift_print
    function automatic bit drift_scenario(input string name);
        return name.len() > 6 && name.substr(0, 5) == "drift_";
    endfunction

    // ------------------------------------------------------------------
    // Tracking events and holds, read from the sequencer
    // ------------------------------------------------------------------

    int     drift_moves = 0;
    int     drift_hops = 0;
    int     drift_hops_printing = 0;
    int     drift_hops_after = 0;
    int     drift_keepalives = 0;
    int     drift_longest_move = 0;
    int     drift_longest_keepalive = 0;
    int     drift_longest_hop = 0;
    int     drift_closest_moves = -1;
    longint drift_clock = 0;
    longint drift_last_move = -1;
    int     drift_closed = 0;

    // band window of the finish monitor, opened at its start and closed at its finish
    bit     window_open = 1'b0;
    int     window_band = -1;
    int     window_hold = 0;
    int     window_hops = 0;
    int     window_moves = 0;
    int     window_keepalives = 0;
    int     window_most_hold = 0;
    int     window_most_band = -1;
    int     windows_with_hop = 0;
    int     window_last_band = -1;
    realtime window_start_time = 0;
    realtime window_last_time = 0;
    int     hop_margin_least = 65536;

`ifdef RTL_HIERARCHY
    logic [7:0] drift_phase_seen = 8'd0;
    bit         drift_watch = 1'b0;
    int         drift_settle = 0;
    bit         drift_settle_hop = 1'b0;
    int         drift_move_hold = -1;
    realtime    drift_due_time = 0;
    bit         drift_due_seen = 1'b0;

    always @(posedge hyperram_clk) begin
        drift_clock++;
        drift_closed = dut.subsystem.hr_other_open ? 0 : drift_closed + 1;
        if ((dut.subsystem.hyperram.sequencer.beyond_top || dut.subsystem.hyperram.sequencer.beyond_bottom) &&
            !drift_due_seen)
            drift_due_time = $realtime;
        drift_due_seen = dut.subsystem.hyperram.sequencer.beyond_top || dut.subsystem.hyperram.sequencer.beyond_bottom;
        if (drift_watch && (dut.subsystem.hyperram.sequencer.state == SEQUENCER_READY ||
                            dut.subsystem.hyperram.sequencer.state == SEQUENCER_SETTLE)) begin

            // count each move and hop of the capture phase
            if (hyperram_phy_capture_phase != drift_phase_seen) begin
                if (hyperram_phy_capture_phase[7] != drift_phase_seen[7]) begin
                    drift_hops++;
                    drift_settle_hop = 1'b1;
                    if (window_open)
                        window_hops++;
                    if (drift_printing)
                        drift_hops_printing++;
                    if (drift_on)
                        drift_hops_after++;
                    $display("drift: hop %0d at %.1f us (due from %.1f us), phase %02x to %02x, read latency %0d, delay %0d ps, %0s",
                             drift_hops, $realtime / 1000.0, drift_due_time / 1000.0, drift_phase_seen,
                             hyperram_phy_capture_phase,
                             dut.subsystem.hyperram.sequencer.read_latency, hram.delay_now_ps,
                             window_open ? $sformatf("inside the window of band %0d, %.1f us after its start",
                                                     window_band, ($realtime - window_start_time) / 1000.0)
                                         : $sformatf("outside the band windows, %.1f us after band %0d finished",
                                                     ($realtime - window_last_time) / 1000.0, window_last_band));
                    if (drift_closed > DRIFT_WINDOW_CLOCKS)
                        fail_now($sformatf("hop at %.1f us, %0d clocks after other_open fell", $realtime / 1000.0,
                                           drift_closed));
                end else begin
                    drift_moves++;
                    if (window_open)
                        window_moves++;
                end
            end

            // time the settling reads of a hop or a keep-alive
            if (dut.subsystem.hyperram.sequencer.state == SEQUENCER_SETTLE) begin
                if (drift_settle == 0 && !drift_settle_hop && drift_closed > DRIFT_WINDOW_CLOCKS)
                    fail_now($sformatf("keep-alive at %.1f us, %0d clocks after other_open fell",
                                       $realtime / 1000.0, drift_closed));
                drift_settle++;
                if (window_open)
                    window_hold++;
            end else if (drift_settle != 0) begin
                if (drift_settle_hop) begin
                    if (drift_settle > drift_longest_hop)
                        drift_longest_hop = drift_settle;
                    $display("drift: hop %0d held requests for %0d clocks and settled at phase %02x", drift_hops,
                             drift_settle, hyperram_phy_capture_phase);
                    if (drift_settle > DRIFT_HOP_CLOCKS)
                        fail_now($sformatf("hop held requests for %0d clocks, the allowance counts %0d",
                                           drift_settle, DRIFT_HOP_CLOCKS));
                end else begin
                    drift_keepalives++;
                    if (window_open)
                        window_keepalives++;
                    if (drift_settle > drift_longest_keepalive)
                        drift_longest_keepalive = drift_settle;
                    if (drift_settle > DRIFT_KEEPALIVE_CLOCKS)
                        fail_now($sformatf("keep-alive held requests for %0d clocks, the allowance counts %0d",
                                           drift_settle, DRIFT_KEEPALIVE_CLOCKS));
                end
                drift_settle = 0;
                drift_settle_hop = 1'b0;
            end

            // time each tap move made while requests are served, and their spacing
            if (dut.subsystem.hyperram.sequencer.track_move &&
                dut.subsystem.hyperram.sequencer.state == SEQUENCER_READY) begin
                if (drift_last_move >= 0 &&
                    (drift_closest_moves < 0 || drift_clock - drift_last_move < drift_closest_moves))
                    drift_closest_moves = int'(drift_clock - drift_last_move);
                if (drift_last_move >= 0 && drift_clock - drift_last_move < DRIFT_MOVE_SPACING)
                    fail_now($sformatf("tap moves %0d clocks apart while requests are served",
                                       drift_clock - drift_last_move));
                drift_last_move = drift_clock;
                drift_move_hold = 0;
            end else if (drift_move_hold >= 0 && (dut.subsystem.hyperram.sequencer.track_open ||
                                                  dut.subsystem.hyperram.sequencer.state != SEQUENCER_READY)) begin
                drift_move_hold = -1;
            end else if (drift_move_hold >= 0) begin
                drift_move_hold++;
                if (window_open)
                    window_hold++;
                if (drift_move_hold > drift_longest_move)
                    drift_longest_move = drift_move_hold;
                if (drift_move_hold > DRIFT_MOVE_CLOCKS)
                    fail_now($sformatf("tap move held requests for %0d clocks, the allowance counts %0d",
                                       drift_move_hold, DRIFT_MOVE_CLOCKS));
            end
        end
        drift_phase_seen <= hyperram_phy_capture_phase;
    end

    // Open a window at each band start and check its holds at its finish
    always @(posedge core_clk) begin
        if (dut.core_rst) begin
            window_open = 1'b0;
        end else begin
            if (dut.subsystem.finish_valid && window_open) begin
                int margin;
                margin = int'(dut.subsystem.finish_figure) - int'(dut.subsystem.finish_cycles);
                if (window_hold > window_most_hold) begin
                    window_most_hold = window_hold;
                    window_most_band = window_band;
                end
                if (window_hops != 0) begin
                    windows_with_hop++;
                    if (margin < hop_margin_least)
                        hop_margin_least = margin;
                end
                if (drift_watch && (window_hold != 0 || window_hops != 0))
                    $display("drift: band %0d from %.1f us held %0d clocks (%0d hops, %0d keep-alives, %0d tap moves), finished in %0d cycles of its figure of %0d",
                             dut.subsystem.finish_band, window_start_time / 1000.0, window_hold, window_hops,
                             window_keepalives, window_moves, dut.subsystem.finish_cycles,
                             dut.subsystem.finish_figure);
                if (window_hold > DRIFT_BAND_CLOCKS)
                    fail_now($sformatf("band %0d: tracking held requests for %0d clocks, the allowance counts %0d",
                                       dut.subsystem.finish_band, window_hold, DRIFT_BAND_CLOCKS));
                if (window_hops > 1)
                    fail_now($sformatf("band %0d: %0d slot hops, the finish figure counts one",
                                       dut.subsystem.finish_band, window_hops));
                window_open = 1'b0;
                window_last_band = int'(dut.subsystem.finish_band);
                window_last_time = $realtime;
            end
            if (dut.subsystem.scheduler.finish.start_now) begin
                window_open = 1'b1;
                window_start_time = $realtime;
                window_band = int'(dut.subsystem.scheduler.finish.head_band);
                window_hold = 0;
                window_hops = 0;
                window_moves = 0;
                window_keepalives = 0;
            end
        end
    end
`endif

    // ------------------------------------------------------------------
    // Print the queue with the delay drifting across one page
    // ------------------------------------------------------------------

    // The drift starts at the top-of-form of the chosen page, or some lines later,
    // and ramps over that page's lines unless +drift_cycles is given
    task automatic drift_start_on(input int index);
        int address, bytes, number, admitted, lines;
        tb_page_info(index, address, bytes, number, admitted, lines);
        wait_line(drift_from_line);
        if (!$test$plusargs("drift_cycles"))
            hram.drift_cycles = int'(real'(lines - drift_from_line) * LINE_NS / 10.0);
        hram.drift_start = hram.cycle;
        drift_on = 1'b1;
        $display("drift: %0d ps over %0d HyperRAM clocks from page %0d line %0d at %.1f us%0s, delay %0d ps, phase %02x",
                 hram.drift_ps, hram.drift_cycles, number, drift_from_line, $realtime / 1000.0,
                 hram.drift_back ? $sformatf(", then %0d ps back", hram.drift_back_ps) : "", hram.delay_now_ps,
                 hyperram_phy_capture_phase);
    endtask

    task automatic drift_print();
        logic [31:0] data;
        void'($value$plusargs("drift_page=%d", drift_page));
        void'($value$plusargs("drift_from_line=%d", drift_from_line));
        void'($value$plusargs("drift_min_hops=%d", drift_min_hops));
        void'($value$plusargs("drift_max_hops=%d", drift_max_hops));
        drift_hop_printing = $test$plusargs("drift_hop_printing");
        void'($value$plusargs("drift_first_page=%d", drift_first_page));
        void'($value$plusargs("drift_last_page=%d", drift_last_page));
        reg_read(REG_HYPERRAM_STATUS, data);
        $display("drift: tap %0d ps, delay %0d ps, start-up phase %02x, HYPERRAM_STATUS %08x", hram.tap_ps,
                 hram.delay_ps, hyperram_phy_capture_phase, data);
`ifdef RTL_HIERARCHY
        drift_watch = 1'b1;
`endif

        // Print the chosen pages of the queue, starting the drift on one of them
        for (int index = 0; index < tb_page_count(); index++) begin
            int address, bytes, number, admitted, lines;
            realtime queued;
            longint forms_before;
            tb_page_info(index, address, bytes, number, admitted, lines);
            if (number < drift_first_page || number > drift_last_page) begin
                page_extra_done -= admitted;
                continue;
            end
            queue_page(index);
            queued = $realtime;
            if (!admitted) begin
                int refused = tb_refused_events();
                while (tb_refused_events() == refused && $realtime < queued + 2.0e6)
                    #1000;
                continue;
            end
            forms_before = encoder.forms;
            fork
                start_page(index, queued);
                if (number == drift_page) begin
                    wait (encoder.forms > forms_before);
                    drift_printing = 1'b1;
                    drift_start_on(index);
                end
            join
            drift_printing = 1'b0;
            $display("drift: page %0d printed, %0d hops while page %0d printed, %0d since the drift started, delay now %0d ps, phase %02x",
                     number, drift_hops_printing, drift_page, drift_hops_after, hram.delay_now_ps,
                     hyperram_phy_capture_phase);
        end
`ifdef RTL_HIERARCHY
        drift_watch = 1'b0;
        $display("drift: %0d tap moves (closest %0d clocks apart while serving), %0d slot hops (%0d while page %0d printed), %0d keep-alives",
                 drift_moves, drift_closest_moves, drift_hops, drift_hops_printing, drift_page, drift_keepalives);
        $display("drift: longest hold %0d clocks for a tap move, %0d for a keep-alive, %0d for a hop",
                 drift_longest_move, drift_longest_keepalive, drift_longest_hop);
        $display("drift: most held in one band %0d clocks (band %0d, allowance %0d), %0d bands with a hop, least margin of those %0d cycles",
                 window_most_hold, window_most_band, DRIFT_BAND_CLOCKS, windows_with_hop,
                 windows_with_hop != 0 ? hop_margin_least : -1);
        if (!drift_on)
            fail_now($sformatf("drift: page %0d was not printed, so nothing drifted", drift_page));
        if (drift_hops_after < drift_min_hops)
            fail_now($sformatf("drift: %0d slot hops after the drift started, at least %0d needed for the scenario",
                               drift_hops_after, drift_min_hops));
        if (drift_hop_printing && drift_hops_printing == 0)
            fail_now($sformatf("drift: no slot hop while page %0d printed", drift_page));
        if (drift_hops > drift_max_hops)
            fail_now($sformatf("drift: %0d slot hops, at most %0d allowed", drift_hops, drift_max_hops));
`else
        fail_now("drift: the scenario reads the sequencer in the RTL hierarchy");
`endif
    endtask
