// HyperRAM controller testbench
`timescale 1ns/1ps

module tb_hyperram #(
    parameter int TRACKING = 1,
    parameter int KEEPALIVE_CLOCKS = 8192,
    parameter int HOP_MOVES = 8,
    parameter int OTHER_SETTLE = 16
);

    // ------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------

    logic core_clk = 1'b0;
    logic hyperram_clk = 1'b0;
    logic core_rst = 1'b1;
    logic hyperram_rst = 1'b1;

    // Closing requests ahead of each reset, as the reset controller raises them
    // four ref clocks (160 ns) before the hold
    logic core_closing = 1'b1;
    logic hyperram_closing = 1'b1;
    localparam real CLOSING_LEAD = 170.0;

    always #10.003 core_clk = ~core_clk;
    always #5.0 hyperram_clk = ~hyperram_clk;

    // ------------------------------------------------------------------
    // Device under test and device model
    // ------------------------------------------------------------------

    logic [2:0]  req_valid = 3'b000;
    logic [2:0]  req_ready;
    logic [2:0]  req_write = 3'b000;
    logic [62:0] req_addr = 63'd0;
    logic [23:0] req_words = 24'd0;
    logic [2:0]  wr_valid = 3'b000;
    logic [2:0]  wr_ready;
    logic [95:0] wr_data = 96'd0;
    logic [2:0]  rd_valid;
    logic [2:0]  rd_ready = 3'b000;
    logic [95:0] rd_data;
    logic [2:0]  rd_last;
    logic [2:0]  rd_error;
    logic [2:0]  done_valid;
    logic [2:0]  done_error;

    logic        status_ready;
    logic        device_reset_detected;
    // Stand-in for the directory: its clear walk writes the mark three core clocks
    // after the report and says so in the next clock
    logic [3:0]  clear_walk;
    wire         device_reset_kept = clear_walk[3];

    always @(posedge core_clk or posedge core_rst)
        if (core_rst)
            clear_walk <= 4'd0;
        else
            clear_walk <= {clear_walk[2:0], device_reset_detected};

    logic        status_init_failed;
    logic [7:0]  status_capture_phase;
    logic [3:0]  status_capture_latency;
    logic [7:0]  status_eye_width;
    logic        status_double_latency;
    logic        status_response_dropped;

    logic [1:0]  phy_cs_n;
    logic        phy_ck_enable;
    logic [15:0] phy_dq_out;
    logic        phy_dq_oe;
    logic [1:0]  phy_rwds_out;
    logic        phy_rwds_oe;
    logic [15:0] phy_dq_in;
    logic [1:0]  phy_rwds_in;
    logic [1:0]  phy_rwds_edge;
    logic [7:0]  phy_capture_phase;
    logic        phy_phase_ready;
    logic        phy_device_ready;

    logic        other_open = 1'b1;

    // The keep-alive interval is scaled to the drift runs, which drift about a
    // thousand times faster than the assumed rate
    rme_hyperram #(
        .TRACKING         (TRACKING),
        .KEEPALIVE_CLOCKS (KEEPALIVE_CLOCKS),
        .HOP_MOVES        (HOP_MOVES),
        .OTHER_SETTLE     (5'(OTHER_SETTLE))
    ) dut (
        .core_clk                (core_clk),
        .core_rst                (core_rst),
        .core_closing            (core_closing),
        .hyperram_clk            (hyperram_clk),
        .hyperram_rst            (hyperram_rst),
        .hyperram_closing        (hyperram_closing),
        .req_valid               (req_valid),
        .req_ready               (req_ready),
        .req_write               (req_write),
        .req_addr                (req_addr),
        .req_words               (req_words),
        .wr_valid                (wr_valid),
        .wr_ready                (wr_ready),
        .wr_data                 (wr_data),
        .rd_valid                (rd_valid),
        .rd_ready                (rd_ready),
        .rd_data                 (rd_data),
        .rd_last                 (rd_last),
        .rd_error                (rd_error),
        .done_valid              (done_valid),
        .done_error              (done_error),
        .other_open              (other_open),
        .port1_own               (1'b1),
        .other_hold              (other_hold),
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
        .phy_dq_in               (phy_dq_in),
        .phy_rwds_in             (phy_rwds_in),
        .phy_rwds_edge_in        (phy_rwds_edge),
        .phy_capture_phase       (phy_capture_phase),
        .phy_phase_ready         (phy_phase_ready),
        .phy_device_ready        (phy_device_ready)
    );

    hyperram_model model (
        .clk           (hyperram_clk),
        .cs_n          (phy_cs_n),
        .ck_enable     (phy_ck_enable),
        .dq_out        (phy_dq_out),
        .dq_oe         (phy_dq_oe),
        .rwds_out      (phy_rwds_out),
        .rwds_oe       (phy_rwds_oe),
        .dq_in         (phy_dq_in),
        .rwds_in       (phy_rwds_in),
        .rwds_edge     (phy_rwds_edge),
        .capture_phase (phy_capture_phase),
        .phase_ready   (phy_phase_ready),
        .device_ready  (phy_device_ready)
    );

    // ------------------------------------------------------------------
    // Random numbers and failure reporting
    // ------------------------------------------------------------------

    logic [31:0] seed = 32'h0BAD_5EED;

    function automatic int unsigned random_below(int unsigned limit);
        seed = seed ^ (seed << 13);
        seed = seed ^ (seed >> 17);
        seed = seed ^ (seed << 5);
        return seed % limit;
    endfunction

    int failures = 0;
    bit verbose  = 0;

    task automatic check(bit condition, string text);
        if (!condition) begin
            failures++;
            if (failures <= 20)
                $display("check failed at %0t: %s", $time, text);
        end
    endtask

    // ------------------------------------------------------------------
    // Expected memory contents, one 32-bit word per controller address
    // ------------------------------------------------------------------

    logic [31:0] shadow [0:(1<<21)-1];
    bit          known  [0:(1<<21)-1];

    task automatic forget_all();
        for (int i = 0; i < (1 << 21); i++)
            known[i] = 0;
    endtask

    // ------------------------------------------------------------------
    // Requesters
    // ------------------------------------------------------------------

    // Traffic control from the test sequence
    bit          traffic_on      = 0;
    logic        other_hold      = 1'b1;
    int          traffic_target  = 0;
    int          issued          = 0;
    int          completed       = 0;
    int          error_words     = 0;
    int          error_writes    = 0;
    int          wrong_words     = 0;
    int          global_seq      = 0;
    bit          tolerate_errors = 0;
    int          read_percent    = 50;
    int          fixed_words     = 0;
    int          fixed_port      = -1;
    int          stall_percent   = 30;

    // Request being presented on each port
    bit          presenting [3];
    bit          present_write [3];
    logic [20:0] present_addr [3];
    int          present_words [3];
    logic [31:0] present_data [3][128];

    // Write data being sent after acceptance
    bit          sending [3];
    int          send_index [3];
    int          send_words [3];
    logic [31:0] send_data [3][128];

    // Requests in flight, oldest first, in the order they were accepted
    int          pend_seq [$];
    int          pend_port [$];
    bit          pend_write [$];
    int          pend_words [$];
    bit          pend_allow [$];
    logic [20:0] pend_addr [$];
    logic [32:0] expect_words [$];
    int          got_words;
    int          read_words      = 0;
    int          reads_done      = 0;
    int          reads_clean     = 0;
    bit          got_error;

    // Where the errors of the last completed read began, and the words of a read
    // from unflagged_from on that came wrong without an error
    int          first_error      = -1;
    int          last_read_words  = 0;
    int          last_first_error = -1;
    bit          last_error_last  = 0;
    int          unflagged_from   = 1 << 30;
    int          unflagged_wrong  = 0;

    // First-cycle access after a reset
    bit          first_cycle_request = 0;
    int          first_cycle_port    = 0;
    int          first_cycle_seq     = -1;
    bit          first_cycle_done    = 0;
    bit          force_present [3];

    // Request presented while the hyperram domain is held
    bit          held_request = 0;
    int          held_port    = 2;
    int          held_seq     = -1;
    bit          held_done    = 0;
    longint      held_accept_cycle = -1;
    longint      release_cycle = 0;
    longint      core_cycle = 0;

    task automatic new_request(int port);
        int words;
        int region;
        presenting[port]    = 1;
        present_write[port] = (random_below(100) >= read_percent);
        if (fixed_words != 0) begin
            words = fixed_words;
        end else begin
            case (random_below(3))
                0: words = 1 + random_below(4);
                1: words = 5 + random_below(28);
                default: words = 33 + random_below(96);
            endcase
        end
        present_words[port] = words;
        region = random_below(5);
        if (region == 4)
            present_addr[port] = 21'(random_below((1 << 21) - 128));
        else
            present_addr[port] = 21'((region << 19) + random_below(4096));
        for (int i = 0; i < words; i++)
            present_data[port][i] = {random_below(65536)[15:0], random_below(65536)[15:0]};
    endtask

    task automatic clear_ports();
        for (int p = 0; p < 3; p++) begin
            presenting[p] = 0;
            sending[p]    = 0;
            force_present[p] = 0;
        end
        got_words = 0;
        got_error = 0;
        pend_seq.delete();
        pend_port.delete();
        pend_write.delete();
        pend_words.delete();
        pend_allow.delete();
        pend_addr.delete();
        expect_words.delete();
        req_valid <= 3'b000;
        wr_valid  <= 3'b000;
        rd_ready  <= 3'b000;
    endtask

    // Allow errors on everything in flight and forget what its writes did
    task automatic mark_in_flight();
        for (int i = 0; i < pend_seq.size(); i++) begin
            pend_allow[i] = 1;
            if (pend_write[i])
                for (int w = 0; w < pend_words[i]; w++)
                    known[pend_addr[i] + 21'(w)] = 0;
        end
        for (int p = 0; p < 3; p++) begin
            if (presenting[p] && present_write[p])
                for (int w = 0; w < present_words[p]; w++)
                    known[present_addr[p] + 21'(w)] = 0;
        end
    endtask

    function automatic int total_in_flight();
        return pend_seq.size();
    endfunction

    task automatic retire();
        void'(pend_seq.pop_front());
        void'(pend_port.pop_front());
        void'(pend_write.pop_front());
        void'(pend_words.pop_front());
        void'(pend_allow.pop_front());
        void'(pend_addr.pop_front());
        got_words = 0;
        got_error = 0;
        first_error = -1;
        completed++;
    endtask

    function automatic bit ports_quiet();
        for (int p = 0; p < 3; p++)
            if (presenting[p] || sending[p])
                return 0;
        return 1;
    endfunction

    always @(posedge core_clk) begin
        logic [2:0]  next_req_valid;
        logic [2:0]  next_wr_valid;
        logic [2:0]  next_rd_ready;

        next_req_valid = req_valid;
        next_wr_valid  = wr_valid;
        next_rd_ready  = rd_ready;

        if (!core_rst) begin
            for (int p = 0; p < 3; p++) begin
                // Accepted request
                if (req_valid[p] && req_ready[p]) begin
                    check(!sending[p], "request accepted while write data is owed");
                    for (int q = 0; q < p; q++)
                        check(!req_valid[q], $sformatf("port %0d accepted ahead of port %0d", p, q));
                    if (verbose)
                        $display("%0t accept port %0d seq %0d %s addr %h words %0d", $time, p,
                                 global_seq, present_write[p] ? "write" : "read",
                                 present_addr[p], present_words[p]);
                    pend_seq.push_back(global_seq);
                    pend_port.push_back(p);
                    pend_write.push_back(present_write[p]);
                    pend_words.push_back(present_words[p]);
                    pend_allow.push_back(tolerate_errors);
                    pend_addr.push_back(present_addr[p]);
                    if (p == first_cycle_port && first_cycle_request && first_cycle_seq < 0)
                        first_cycle_seq = global_seq;
                    if (p == held_port && held_request && held_seq < 0) begin
                        held_seq = global_seq;
                        held_accept_cycle = core_cycle;
                    end
                    global_seq++;
                    issued++;
                    for (int w = 0; w < present_words[p]; w++) begin
                        logic [20:0] a;
                        a = present_addr[p] + 21'(w);
                        if (present_write[p]) begin
                            shadow[a] = present_data[p][w];
                            known[a]  = !tolerate_errors;
                        end else begin
                            expect_words.push_back({known[a], shadow[a]});
                        end
                    end
                    if (present_write[p]) begin
                        sending[p]    = 1;
                        send_index[p] = 0;
                        send_words[p] = present_words[p];
                        for (int w = 0; w < present_words[p]; w++)
                            send_data[p][w] = present_data[p][w];
                    end
                    presenting[p] = 0;
                    next_req_valid[p] = 1'b0;
                end

                // Write data taken
                if (wr_valid[p] && wr_ready[p]) begin
                    send_index[p]++;
                    if (send_index[p] == send_words[p])
                        sending[p] = 0;
                end

                // Read data, always for the oldest request in flight
                if (rd_valid[p] && rd_ready[p]) begin
                    if (verbose)
                        $display("%0t read word port %0d last %b error %b", $time, p, rd_last[p], rd_error[p]);
                    if (pend_seq.size() == 0 || pend_write[0] || pend_port[0] != p) begin
                        check(0, $sformatf("port %0d read data out of order", p));
                    end else begin
                        logic [32:0] want;
                        want = expect_words.pop_front();
                        got_words++;
                        read_words++;
                        if (rd_error[p]) begin
                            if (!got_error)
                                first_error = got_words - 1;
                            got_error = 1;
                            error_words++;
                        end else begin
                            check(!got_error, "good word after an error in one read");
                            if (want[32] && rd_data[32*p +: 32] != want[31:0] && got_words > unflagged_from)
                                unflagged_wrong++;
                            else if (want[32] && rd_data[32*p +: 32] != want[31:0])
                                wrong_words++;
                            if (want[32] && got_words <= unflagged_from)
                                check(rd_data[32*p +: 32] == want[31:0],
                                      $sformatf("port %0d read data %h, expected %h",
                                                p, rd_data[32*p +: 32], want[31:0]));
                        end
                        check(rd_last[p] == (got_words == pend_words[0]),
                              $sformatf("port %0d rd_last wrong at word %0d of %0d",
                                        p, got_words, pend_words[0]));
                        if (got_words == pend_words[0]) begin
                            last_read_words  = got_words;
                            last_first_error = first_error;
                            last_error_last  = rd_error[p];
                            reads_done++;
                            if (!got_error)
                                reads_clean++;
                            check(!got_error || pend_allow[0],
                                  $sformatf("port %0d read failed outside a reset", p));
                            if (pend_seq[0] == first_cycle_seq) begin
                                check(!got_error, "first-cycle read failed");
                                first_cycle_done = 1;
                            end
                            if (pend_seq[0] == held_seq) begin
                                check(!got_error, "read held across the reset failed");
                                held_done = 1;
                            end
                            retire();
                        end
                    end
                end

                // Write confirmation
                if (done_valid[p]) begin
                    if (verbose)
                        $display("%0t done port %0d error %b", $time, p, done_error[p]);
                    if (pend_seq.size() == 0 || !pend_write[0] || pend_port[0] != p) begin
                        check(0, $sformatf("port %0d write confirmed out of order", p));
                    end else begin
                        check(!sending[p] || pend_seq.size() > 1 || done_error[p],
                              "write confirmed before its data was sent");
                        if (done_error[p]) begin
                            error_writes++;
                            check(pend_allow[0], $sformatf("port %0d write failed outside a reset", p));
                            for (int w = 0; w < pend_words[0]; w++)
                                known[pend_addr[0] + 21'(w)] = 0;
                        end
                        if (pend_seq[0] == first_cycle_seq) begin
                            check(!done_error[p], "first-cycle write failed");
                            first_cycle_done = 1;
                        end
                        if (pend_seq[0] == held_seq) begin
                            check(!done_error[p], "write held across the reset failed");
                            held_done = 1;
                        end
                        retire();
                    end
                end

                // Present new requests and data, with stalls
                if (!presenting[p] && !sending[p] && traffic_on && issued < traffic_target &&
                    (fixed_port < 0 || fixed_port == p) &&
                    random_below(100) >= stall_percent) begin
                    new_request(p);
                end
                next_req_valid[p] = presenting[p] &&
                                    (req_valid[p] || force_present[p] ||
                                     random_below(100) >= stall_percent);
                force_present[p] = 0;
                next_wr_valid[p]  = sending[p] && random_below(100) >= stall_percent;
                next_rd_ready[p]  = random_below(100) >= stall_percent;
            end

            // Hold a presented request stable while it waits
            req_valid <= next_req_valid;
            wr_valid  <= next_wr_valid;
            rd_ready  <= next_rd_ready;
            for (int p = 0; p < 3; p++) begin
                req_write[p]          <= present_write[p];
                req_addr[21*p +: 21]  <= present_addr[p];
                req_words[8*p +: 8]   <= 8'(present_words[p]);
                wr_data[32*p +: 32]   <= send_data[p][sending[p] ? send_index[p] : 0];
            end
        end
    end

    // ------------------------------------------------------------------
    // Checks on the status outputs
    // ------------------------------------------------------------------

    int device_resets = 0;

    // Print the training sweep with +verbose, one line per slot
    string sweep_map = "";

    always @(posedge hyperram_clk)
        if (verbose && dut.sequencer.state == 4'd3 && dut.sequencer.capture_done) begin
            sweep_map = {sweep_map, dut.sequencer.capture_pass ? "1" : "."};
            if (dut.sequencer.code[6:0] == 7'd127) begin
                $display("sweep select %0d first %0d: %s", dut.sequencer.code[7],
                         dut.sequencer.capture_first, sweep_map);
                sweep_map = "";
            end
        end

    always @(posedge core_clk)
        if (!core_rst && device_reset_detected)
            device_resets++;

    always @(posedge core_clk)
        core_cycle <= core_cycle + 1;

    // Check the port rule away from the edges: no request is taken while
    // either domain behind the ports is in reset
    always @(negedge core_clk)
        check(!((core_rst || hyperram_rst) && req_ready != 3'b000),
              $sformatf("req_ready %b while in reset (core_rst %0b, hyperram_rst %0b)", req_ready, core_rst,
                        hyperram_rst));

    // Check that a reset of one domain changes no output of the other between
    // that domain's own clock edges, at the ports and at both FIFOs' sides
    wire [59:0] core_fifo_sides = {dut.command_fifo.wr_ready, dut.command_fifo.wr_level,
                                   dut.command_fifo.wr_flush, dut.response_fifo.rd_valid,
                                   dut.response_fifo.rd_data, dut.response_fifo.rd_first,
                                   dut.response_fifo.rd_level, dut.response_fifo.rd_flush};
    wire [59:0] hyperram_fifo_sides = {dut.command_fifo.rd_valid, dut.command_fifo.rd_data,
                                       dut.command_fifo.rd_first, dut.command_fifo.rd_level,
                                       dut.command_fifo.rd_flush, dut.response_fifo.wr_ready,
                                       dut.response_fifo.wr_level, dut.response_fifo.wr_flush};

    localparam int CORE_WATCHED = $bits({req_ready, wr_ready, rd_valid, rd_data, rd_last, rd_error,
                                         done_valid, done_error, status_ready, device_reset_detected,
                                         status_init_failed, status_capture_phase, status_capture_latency,
                                         status_eye_width, status_double_latency, status_response_dropped,
                                         core_fifo_sides});
    localparam int CORE_INPUTS  = $bits({req_valid, req_write, req_addr, req_words, wr_valid, wr_data,
                                         rd_ready, other_open, other_hold});

    integer core_edge_faults;
    integer core_edge_changes;
    integer hyperram_edge_faults;
    integer hyperram_edge_changes;

    tb_edge_check #(.NAME("core side"), .WIDTH(CORE_WATCHED), .INPUT_WIDTH(CORE_INPUTS)) core_edges (
        .clk     (core_clk),
        .rst     (core_rst),
        .watched ({req_ready, wr_ready, rd_valid, rd_data, rd_last, rd_error,
                   done_valid, done_error, status_ready, device_reset_detected,
                   status_init_failed, status_capture_phase, status_capture_latency,
                   status_eye_width, status_double_latency, status_response_dropped,
                   core_fifo_sides}),
        .inputs  ({req_valid, req_write, req_addr, req_words, wr_valid, wr_data,
                   rd_ready, other_open, other_hold}),
        .faults  (core_edge_faults),
        .changes (core_edge_changes)
    );

    tb_edge_check #(.NAME("hyperram side"), .WIDTH(60), .INPUT_WIDTH(1)) hyperram_edges (
        .clk     (hyperram_clk),
        .rst     (hyperram_rst),
        .watched (hyperram_fifo_sides),
        .inputs  (1'b0),
        .faults  (hyperram_edge_faults),
        .changes (hyperram_edge_changes)
    );

    always @(core_edge_faults)
        check(core_edge_faults == 0, "core-side output changed between core clock edges");

    always @(hyperram_edge_faults)
        check(hyperram_edge_faults == 0, "hyperram-side FIFO output changed between hyperram clock edges");

    // ------------------------------------------------------------------
    // Read end: beats taken before CS# rises, and the hold after the data
    // ------------------------------------------------------------------

    // Register the model's release flags as the capture registers its samples
    logic released_first       = 1'b1;
    logic released_second      = 1'b1;
    logic released_prev_second = 1'b1;
    bit   train_late           = 0;
    int   beats_taken          = 0;
    int   beats_late           = 0;
    int   trainings_passed     = 0;
    int   trainings_late       = 0;

    always @(posedge hyperram_clk) begin
        bit         use_prev;
        bit         use_first;
        bit         use_second;
        bit         late_first;
        bit         late_second;
        logic [11:0] scan;

        // Take in the samples that the model flagged a clock late
        late_first  = released_first || model.late_released[1];
        late_second = released_second || model.late_released[0];

        // Find the beats that a read word takes
        use_prev   = 0;
        use_first  = 0;
        use_second = 0;
        if (dut.sequencer.capture.word_due) begin
            use_prev   = dut.sequencer.capture.odd_start;
            use_first  = 1;
            use_second = !dut.sequencer.capture.odd_start;
        end
        beats_taken += int'(use_prev) + int'(use_first) + int'(use_second);
        if ((use_prev && released_prev_second) || (use_first && late_first) ||
            (use_second && late_second)) begin
            beats_late++;
            if (beats_late <= 3)
                $display("read end: read word taken from a beat sampled after CS# rose, clock %0d", model.cycle);
        end

        // Find the beats of the pattern that a training read passes on
        // The scan is {found, mismatch, quiet[3:0], left[4:0], expected}.
        scan = dut.sequencer.capture.scan;
        if (dut.sequencer.capture.train_start) begin
            train_late = 0;
        end else if (dut.sequencer.capture.training) begin
            if (!scan[11] && dut.sequencer.capture.found_now)
                train_late |= (dut.sequencer.capture.found_first && late_first) || late_second;
            else if (scan[11] && scan[5:1] == 5'd1)
                train_late |= late_first;
            else if (scan[11] && scan[5:1] != 5'd0)
                train_late |= late_first || late_second;
            if (dut.sequencer.capture.sample_cycle == 10'd40 && dut.sequencer.capture.scan_pass) begin
                trainings_passed++;
                if (train_late)
                    trainings_late++;
                if (train_late && trainings_late <= 3)
                    $display("read end: training read passed on a beat sampled after CS# rose, clock %0d", model.cycle);
            end
        end

        released_first       <= model.released_in[1];
        released_second      <= model.released_in[0];
        released_prev_second <= late_second;
    end

    // Check CS# held low after the last data clock of every read
    // The hold is ceil(R / 2) + 1 clocks for the round trip R measured at
    // start-up, and that of R = 11 (7 clocks) for the training reads and
    // while R is unmeasured. Writes keep no hold. A burst that a hyperram
    // reset cuts short is left out. After a slot hop has moved the read
    // latency by a beat, the hold of the round trip in use is accepted as
    // well and counted apart, because either hold takes the last beat before
    // CS# rises (checked above) and neither is longer than that of R = 11.
    localparam int HOLD_UNMEASURED = 7;

    bit burst_training  = 0;
    int burst_latency   = 0;
    int burst_in_use    = 0;
    int holds_in_use    = 0;
    int holds_checked   = 0;
    int holds_cut       = 0;
    int reads_cut       = 0;
    int holds_wrong     = 0;
    int hold_counts [0:15];

    initial
        foreach (hold_counts[i])
            hold_counts[i] = 0;

    function automatic int hold_expected(bit read, bit training, int latency);
        if (!read)
            return 0;
        if (training || latency == 0)
            return HOLD_UNMEASURED;
        return (latency + 1) / 2 + 1;
    endfunction

    always @(posedge model.selected) begin
        burst_training = (dut.sequencer.kind == 3'd4);
        burst_latency  = int'(dut.sequencer.capture_latency);
        burst_in_use   = int'(dut.sequencer.read_latency);
    end

    always @(negedge model.selected) begin
        int expected;
        if (hyperram_rst) begin
            holds_cut++;
            if (model.last_burst_read && model.last_burst_words != 0) begin
                reads_cut++;
                $display("read end: read of %0d words cut by a hyperram reset %0d clocks after its last data clock",
                         model.last_burst_words, model.last_hold_clocks);
            end
        end else begin
            expected = hold_expected(model.last_burst_read, burst_training, burst_latency);
            holds_checked++;
            if (model.last_burst_read && model.last_hold_clocks >= 0 && model.last_hold_clocks < 16)
                hold_counts[model.last_hold_clocks]++;
            if (model.last_hold_clocks != expected && !burst_training && burst_latency != 0 &&
                model.last_hold_clocks == hold_expected(model.last_burst_read, 0, burst_in_use))
                holds_in_use++;
            else if (model.last_hold_clocks != expected) begin
                holds_wrong++;
                if (holds_wrong <= 3)
                    $display("read end: %0s%0s held CS# low %0d clocks after its last data clock, expected %0d (round trip %0d), clock %0d",
                             burst_training ? "training " : "", model.last_burst_read ? "read" : "write",
                             model.last_hold_clocks, expected, burst_latency, model.cycle);
            end
        end
    end

    task automatic read_end_report(bit training);
        string holds;
        holds = "";
        foreach (hold_counts[i])
            if (hold_counts[i] != 0)
                holds = {holds, $sformatf(", %0d of %0d clocks", hold_counts[i], i)};
        $display("read end: %0d beats taken by read words, %0d of them sampled after CS# rose; %0d passing training reads, %0d of them late",
                 beats_taken, beats_late, trainings_passed, trainings_late);
        $display("read end: %0d bursts checked for their hold, %0d wrong, %0d cut by a reset, %0d at the round trip in use after a hop; read holds%0s",
                 holds_checked, holds_wrong, holds_cut, holds_in_use, holds);
        check(beats_taken > 0 && holds_checked > 0 && (trainings_passed > 0 || !training),
              "read end: nothing checked");
        check(beats_late == 0, $sformatf("read end: %0d beats taken after CS# rose", beats_late));
        check(trainings_late == 0, $sformatf("read end: %0d training reads passed on beats after CS# rose", trainings_late));
        check(holds_wrong == 0, $sformatf("read end: %0d bursts with a wrong hold after the data", holds_wrong));
    endtask

    // ------------------------------------------------------------------
    // Test sequence
    // ------------------------------------------------------------------

    task automatic wait_core(int cycles);
        repeat (cycles) @(posedge core_clk);
    endtask

    // Hold a run to the read round trip it was set up for, with +expect_latency=N
    int expect_latency = 0;

    task automatic wait_ready(string label);
        int limit;
        limit = 0;
        while (!status_ready && limit < 200000) begin
            @(posedge core_clk);
            limit++;
        end
        check(status_ready, {label, ": controller not ready"});
        check(!status_init_failed, {label, ": start-up failed"});
        $display("%s: ready after %0d core cycles, phase %h (select %0d tap %0d), latency %0d beats, eye %0d taps, margin %0d ps",
                 label, limit, status_capture_phase, status_capture_phase[7],
                 status_capture_phase[6:0], status_capture_latency, status_eye_width,
                 model.phase_margin(status_capture_phase));
        check(model.phase_margin(status_capture_phase) >= 1500, {label, ": capture margin below 1500 ps"});
        if (expect_latency != 0)
            check(status_capture_latency == 4'(expect_latency),
                  $sformatf("%s: latency %0d beats, expected %0d", label, status_capture_latency, expect_latency));
        check(model.cr0 == 16'h8F17, {label, ": CR0 not rewritten"});
    endtask

    task automatic run_traffic(int count, string label);
        int limit;
        traffic_target = issued + count;
        traffic_on = 1;
        limit = 0;
        while ((issued < traffic_target || total_in_flight() != 0) && limit < 2000000) begin
            @(posedge core_clk);
            limit++;
        end
        traffic_on = 0;
        check(limit < 2000000, {label, ": traffic did not finish"});
        $display("%s: %0d requests done, %0d bursts, %0d with doubled latency",
                 label, completed, model.bursts, model.collisions);
    endtask

    // Fill the queue, stop presenting, and wait for a data burst with
    // requests still in flight behind it
    task automatic wait_in_flight(int minimum);
        int tries;
        for (tries = 0; tries < 50; tries++) begin
            traffic_target = issued + 1000;
            traffic_on = 1;
            while (total_in_flight() < minimum + 6)
                @(posedge core_clk);
            traffic_on = 0;
            while (!ports_quiet())
                @(posedge core_clk);
            while (!model.in_data)
                @(posedge hyperram_clk);
            if (total_in_flight() >= minimum)
                break;
        end
        check(tries < 50, "no burst found with requests in flight");
    endtask

    // Reset the hyperram domain alone in the middle of a burst, or with in_hold
    // in the hold after the last data clock of a memory read
    task automatic hyperram_reset_run(string label, bit in_hold);
        int resets_before;
        if (in_hold) begin
            wait_read_hold(label);
            #1.3;
        end else begin
            wait_in_flight(4);
            hyperram_closing = 1'b1;
            #(CLOSING_LEAD + random_below(40));
        end
        tolerate_errors = 1;
        mark_in_flight();
        hyperram_rst = 1'b1;
        $display("%s: asserted with %0d requests in flight", label, total_in_flight());
        traffic_on = 0;
        repeat (6) @(posedge hyperram_clk);
        for (int wait_cycles = 0; wait_cycles < 200 && sending[2]; wait_cycles++)
            @(posedge core_clk);
        check(!sending[2], {label, ": port 2 still sending write data in the reset"});
        @(posedge core_clk);
        #0.1;
        held_access(2, label);
        repeat (14) @(posedge hyperram_clk);
        resets_before = device_resets;
        @(posedge hyperram_clk) begin
            hyperram_rst <= 1'b0;
            hyperram_closing <= 1'b0;
        end
        #0.1;
        release_cycle = core_cycle;
        first_cycle_access(0, label);
        wait_core(20);
        tolerate_errors = 0;
        check_first_cycle(label);
        check_held(label);
        wait_ready(label);
        check(error_words + error_writes != 0, {label, ": nothing failed"});
        $display("%s: %0d read words and %0d writes completed with an error",
                 label, error_words, error_writes);
        run_traffic(300, {"after ", label});
        check(device_resets == resets_before, {label, ": device reset reported"});
    endtask

    // Run traffic until a memory read is in its hold with more requests behind it
    // The closing request is raised during a read's data clocks, and the hold
    // taken is the first one at least the closing lead later
    task automatic wait_read_hold(string label);
        int clocks;
        realtime closing_at;
        traffic_target = issued + 1000;
        traffic_on = 1;
        for (clocks = 0; clocks < 100000; clocks++) begin
            @(posedge hyperram_clk);
            if (!hyperram_closing && model.selected && model.is_read && !model.is_register &&
                model.in_data && total_in_flight() >= 4) begin
                hyperram_closing = 1'b1;
                closing_at = $realtime;
            end
            if (hyperram_closing && $realtime - closing_at >= CLOSING_LEAD &&
                model.selected && model.is_read && !model.is_register && model.ca_done &&
                model.pulses >= model.first_pulse && model.last_pulse_cycle < model.cycle - 1 &&
                total_in_flight() >= 3)
                break;
        end
        check(clocks < 100000, {label, ": no memory read held CS# low after its last data clock"});
        if (clocks < 100000)
            $display("%s: memory read in its hold at clock %0d, %0d clocks after its last data clock",
                     label, model.cycle, model.cycle - 1 - model.last_pulse_cycle);
    endtask

    // Present a request in the first core cycle after a reset ends
    task automatic first_cycle_access(int port, string label);
        first_cycle_request = 1;
        first_cycle_port    = port;
        first_cycle_seq     = -1;
        first_cycle_done    = 0;
        new_request(port);
        force_present[port] = 1;
        req_valid[port] <= 1'b1;
        req_write[port] <= present_write[port];
        req_addr[21*port +: 21] <= present_addr[port];
        req_words[8*port +: 8] <= 8'(present_words[port]);
        $display("%s: %s of %0d words presented in the first cycle", label,
                 present_write[port] ? "write" : "read", present_words[port]);
    endtask

    // Present a request while the hyperram domain is held, or take the one that
    // the port already presents; it must wait through the start-up and then
    // complete without an error
    task automatic held_access(int port, string label);
        held_request = 1;
        held_port    = port;
        held_seq     = -1;
        held_done    = 0;
        held_accept_cycle = -1;
        if (!presenting[port]) begin
            new_request(port);
            force_present[port] = 1;
            req_valid[port] <= 1'b1;
            req_write[port] <= present_write[port];
            req_addr[21*port +: 21] <= present_addr[port];
            req_words[8*port +: 8] <= 8'(present_words[port]);
        end
        $display("%s: %s of %0d words presented on port %0d during the reset", label,
                 present_write[port] ? "write" : "read", present_words[port], port);
    endtask

    task automatic check_held(string label);
        int limit;
        limit = 0;
        while (!held_done && limit < 300000) begin
            @(posedge core_clk);
            limit++;
        end
        check(held_done, {label, ": request held across the reset did not complete"});
        check(held_accept_cycle > release_cycle, {label, ": request held across the reset taken before the release"});
        $display("%s: request held across the reset taken %0d core cycles after the release", label,
                 held_accept_cycle - release_cycle);
        held_request = 0;
    endtask

    task automatic check_first_cycle(string label);
        int limit;
        limit = 0;
        while (!first_cycle_done && limit < 300000) begin
            @(posedge core_clk);
            limit++;
        end
        check(first_cycle_done, {label, ": first-cycle access did not complete"});
        first_cycle_request = 0;
    endtask

    // Measure the clocks between back-to-back bursts
    int gap_single_read;
    int gap_double_read;
    int gap_single_write;
    int gap_full_write;
    int gap_idle_write;
    int gap_longest;
    real gap_mean;

    task automatic measure(int write_percent, int collision, int words, output int overhead);
        int gaps [$];
        int seen;
        model.collision_percent = collision;
        read_percent  = 100 - write_percent;
        fixed_words   = words;
        fixed_port    = 2;
        stall_percent = 0;
        traffic_target = issued + 60;
        traffic_on = 1;
        seen = model.bursts;
        while (gaps.size() < 30) begin
            @(posedge hyperram_clk);
            if (model.bursts != seen) begin
                seen = model.bursts;
                if (seen > 8)
                    gaps.push_back(model.fall_gap);
            end
        end
        run_traffic(0, "measure");
        gaps.sort();
        overhead = gaps[0] - 2 * words;
        gap_longest = gaps[gaps.size() - 1];
        gap_mean = 0.0;
        foreach (gaps[i])
            gap_mean += real'(gaps[i]) / real'(gaps.size());
        $display("measure: %0s of %0d words, collisions %0d%%: burst every %0d to %0d clocks, overhead %0d clocks",
                 write_percent != 0 ? "writes" : "reads", words, collision, gaps[0],
                 gaps[gaps.size() - 1], overhead);
        read_percent  = 50;
        fixed_words   = 0;
        fixed_port    = -1;
        stall_percent = 30;
        model.collision_percent = 20;
    endtask

    // Wait of a port 0 read behind downloads under the hold
    // The finish figure lets a read of the band wait for one burst of another port
    // and that burst's write data beyond its own path to the device. The stream here
    // is 128-word writes only, whose burst is not lengthened by the read hold, so the
    // bound is 2 x 128 + 19 + 256 = 531 clocks. The finish figure's 538 covers a read
    // let in behind one in flight, which this stream does not make.
    // A wait that a tracking move, hop or keep-alive lengthened is counted apart,
    // because the figure holds those separately.
    localparam int PROBE_ALLOWANCE = 531;
    localparam int PROBE_SLACK     = 8;

    bit      probe_waiting = 0;
    bit      probe_tracked = 0;
    realtime probe_presented = 0;
    int      probe_clocks = 0;

    always @(posedge hyperram_clk)
        if (probe_waiting) begin
            if (dut.sequencer.track_move || dut.sequencer.hop_go || dut.sequencer.keepalive_go ||
                dut.sequencer.state == 4'd14)
                probe_tracked = 1;
            if (dut.sequencer.start && dut.sequencer.start_kind == 3'd0) begin
                probe_clocks  = int'(($realtime - probe_presented) / 10.0);
                probe_waiting = 0;
            end
        end

    function automatic bit probe_busy();
        foreach (pend_port[i])
            if (pend_port[i] == 0)
                return 1;
        return presenting[0];
    endfunction

    task automatic probe_read(output int clocks, output bit tracked);
        for (int cycle = 0; cycle < 5000 && probe_busy(); cycle++)
            @(posedge core_clk);
        check(!probe_busy(), "hold wait: port 0 still busy after 5,000 cycles");
        new_request(0);
        present_write[0] = 0;
        present_words[0] = 8;
        force_present[0] = 1;
        @(posedge core_clk);
        probe_presented = $realtime;
        probe_tracked   = 0;
        probe_waiting   = 1;
        for (int clock = 0; clock < 5000 && probe_waiting; clock++)
            @(posedge hyperram_clk);
        check(!probe_waiting, "hold wait: a read did not start within 5,000 clocks");
        probe_waiting = 0;
        clocks  = probe_clocks;
        tracked = probe_tracked;
    endtask

    task automatic hold_wait_run();
        int idle_clocks, worst, worst_at, clocks, probes, tracked_probes, overlapped;
        bit tracked, behind;

        // read path alone
        idle_clocks = 0;
        for (int i = 0; i < 8; i++) begin
            probe_read(clocks, tracked);
            if (!tracked && clocks > idle_clocks)
                idle_clocks = clocks;
            wait_core(20 + random_below(20));
        end

        // reads at every point of a stream of 128-word writes on port 2, counted from
        // a write's acceptance, then right after the second write of a stream that
        // starts from idle, which is taken while the first has just begun
        model.collision_percent = 100;
        read_percent  = 0;
        fixed_words   = 128;
        fixed_port    = 2;
        stall_percent = 0;
        other_hold    = 1'b1;
        worst = 0;
        worst_at = 0;
        probes = 0;
        tracked_probes = 0;
        overlapped = 0;
        for (int i = 0; i < 240; i++) begin
            if (i < 180) begin
                traffic_target = issued + 100000;
                traffic_on     = 1;
                while (probe_busy())
                    @(posedge core_clk);
                @(posedge core_clk iff (req_valid[2] && req_ready[2]));
                wait_core(i % 150);
            end else begin
                traffic_on = 0;
                while (!ports_quiet() || total_in_flight() != 0)
                    @(posedge core_clk);
                wait_core(20);
                traffic_target = issued + 100000;
                traffic_on     = 1;
                behind = 0;
                for (int cycle = 0; cycle < 2000 && !behind; cycle++) begin
                    @(posedge core_clk);
                    behind = req_valid[2] && req_ready[2] && dut.arbiter.other_count == 1;
                end
                if (!behind) begin
                    check(0, "hold wait: no write taken behind the one in flight");
                    break;
                end
                wait_core(i % 4);
            end
            if (dut.arbiter.other_count > 1)
                overlapped++;
            probe_read(clocks, tracked);
            if (tracked) begin
                tracked_probes++;
            end else begin
                probes++;
                if (clocks > worst) begin
                    worst = clocks;
                    worst_at = i;
                end
            end
        end
        run_traffic(0, "hold wait");
        read_percent  = 50;
        fixed_words   = 0;
        fixed_port    = -1;
        stall_percent = 30;
        model.collision_percent = 20;

        $display("hold wait: %0d reads behind downloads, the longest %0d clocks to its burst (read %0d) against %0d alone, %0d with a tracking hold left out, two writes in flight at %0d probes",
                 probes, worst, worst_at, idle_clocks, tracked_probes, overlapped);
        check(probes >= 200, $sformatf("hold wait: only %0d reads measured", probes));
        check(overlapped >= 100, $sformatf("hold wait: two writes in flight at only %0d probes", overlapped));
        check(worst - idle_clocks <= PROBE_ALLOWANCE + PROBE_SLACK,
              $sformatf("hold wait: a read waited %0d clocks behind downloads, above %0d + %0d",
                        worst - idle_clocks, PROBE_ALLOWANCE, PROBE_SLACK));
    endtask

    // Follow the capture phase while the controller is ready
    int tap_moves  = 0;
    int slot_hops  = 0;
    int keepalives = 0;
    int worst_margin = 5000;
    bit watch_phase = 0;
    logic [7:0] watched_phase = 8'd0;
    int closed_clocks = 0;
    int settle_clocks = 0;
    bit settle_hop = 0;
    int longest_hop = 0;
    int longest_keepalive = 0;
    int longest_move = 0;
    int move_clocks = -1;

    always @(posedge hyperram_clk) begin
        if (watch_phase && dut.sequencer.state == 4'd13 && phy_phase_ready &&
            !dut.sequencer.capture_busy) begin
            if (model.phase_margin(phy_capture_phase) < worst_margin)
                worst_margin = model.phase_margin(phy_capture_phase);
        end

        // Check that a hop starts only within a few clocks of an open window
        closed_clocks = other_open ? 0 : closed_clocks + 1;
        if (watch_phase && phy_capture_phase != watched_phase) begin
            if (phy_capture_phase[7] != watched_phase[7]) begin
                slot_hops++;
                settle_hop = 1;
                check(closed_clocks <= 4,
                      $sformatf("hop at clock %0d, %0d clocks after other_open fell",
                                model.cycle, closed_clocks));
            end else begin
                tap_moves++;
            end
        end
        watched_phase <= phy_capture_phase;

        // Check that a keep-alive starts only within a few clocks of an open window
        if (watch_phase && dut.sequencer.state == 4'd14 && settle_clocks == 0 && !settle_hop)
            check(closed_clocks <= 4,
                  $sformatf("keep-alive at clock %0d, %0d clocks after other_open fell",
                            model.cycle, closed_clocks));

        // Measure how long the tracking holds requests
        if (watch_phase && dut.sequencer.state == 4'd14) begin
            settle_clocks++;
        end else if (settle_clocks != 0) begin
            if (settle_hop && settle_clocks > longest_hop)
                longest_hop = settle_clocks;
            if (!settle_hop) begin
                keepalives++;
                if (settle_clocks > longest_keepalive)
                    longest_keepalive = settle_clocks;
            end
            settle_clocks = 0;
            settle_hop = 0;
        end
        if (watch_phase && dut.sequencer.track_move && dut.sequencer.state == 4'd13)
            move_clocks = 0;
        else if (move_clocks >= 0 && (dut.sequencer.track_open || dut.sequencer.state != 4'd13))
            move_clocks = -1;
        else if (move_clocks >= 0) begin
            move_clocks++;
            if (move_clocks > longest_move)
                longest_move = move_clocks;
        end
    end

    // Close the window for long spells with +window_period=N (core cycles)
    int window_period = 0;

    initial begin
        void'($value$plusargs("window_period=%d", window_period));
        if (window_period > 0)
            forever begin
                repeat (window_period) @(posedge core_clk);
                other_open <= 1'b0;
                repeat (3 * window_period) @(posedge core_clk);
                other_open <= 1'b1;
            end
    end

    // Read and write through a delay that drifts by drift_ps, then check
    // every word
    task automatic drift_run();
        int drift_end;
        bit quiet;
        quiet = $test$plusargs("quiet_drift");
        model.drift_start = model.cycle;
        drift_end = model.cycle + model.drift_cycles * (model.drift_back ? 2 : 1) + 20000;
        worst_margin = 5000;
        watch_phase = 1;
        $display("drift: %0d ps over %0d clocks from clock %0d%0s, tracking %0s, keep-alive every %0d clocks%0s",
                 model.drift_ps, model.drift_cycles, model.drift_start,
                 model.drift_back ? $sformatf(" and %0d ps back", model.drift_back_ps) : "", TRACKING != 0 ? "on" : "off",
                 KEEPALIVE_CLOCKS, quiet ? ", writes only until the drift has ended" : "");

        // Write only while the delay drifts, with +quiet_drift
        if (quiet)
            read_percent = 0;
        while (model.cycle < drift_end) begin
            run_traffic(200, "drift");
            $display("drift: clock %0d, delay %0d ps, phase %h, %0d tap moves, %0d slot hops, %0d keep-alives, %0d words wrong, %0d with an error",
                     model.cycle, model.delay_now_ps, phy_capture_phase, tap_moves, slot_hops,
                     keepalives, wrong_words, error_words);
        end
        if (quiet) begin
            read_percent = 100;
            run_traffic(600, "drift reads");
            read_percent = 50;
        end
        watch_phase = 0;
        $display("drift: worst distance from a ready capture phase to the RWDS transition %0d ps",
                 worst_margin);
        $display("drift: longest hold %0d clocks for a tap move, %0d for %0d keep-alives, %0d for a hop",
                 longest_move, longest_keepalive, keepalives, longest_hop);
        $display("drift: %0d words wrong and %0d with an error, %0d tap moves, %0d slot hops",
                 wrong_words, error_words, tap_moves, slot_hops);
        check(wrong_words == 0 && error_words == 0 && error_writes == 0,
              "drift: read words lost to the drift");
        if ($test$plusargs("one_hop"))
            check(slot_hops <= 1, $sformatf("drift: %0d slot hops, at most one allowed", slot_hops));
    endtask

    // One request presented on a port at once and waited out to its completion
    task automatic directed(int port, bit write, logic [20:0] address, int words, string label);
        int limit;
        present_write[port] = write;
        present_addr[port]  = address;
        present_words[port] = words;
        for (int i = 0; i < words; i++)
            present_data[port][i] = {random_below(65536)[15:0], random_below(65536)[15:0]};
        presenting[port]    = 1;
        force_present[port] = 1;
        limit = 0;
        while ((presenting[port] || sending[port] || total_in_flight() != 0) && limit < 20000) begin
            @(posedge core_clk);
            limit++;
        end
        check(limit < 20000, {label, ": request not completed"});
    endtask

    // Each read error the controller detects, injected by the model into one read of
    // known data. The read must be right up to the faulty word and carry rd_error
    // from there to its last word, and the next read of the same words must be clean.
    localparam int INJECT_WORDS = 64;

    task automatic inject_one(int kind, int port, int word, int clocks, int expect_first);
        logic [20:0] address;
        string name;
        int injected_before;
        int unflagged_before;
        name = model.inject_name(kind);
        address = 21'h0E0000 + 21'(kind * 256);
        directed(0, 1'b1, address, INJECT_WORDS, {name, " write"});

        injected_before  = model.injected;
        unflagged_before = unflagged_wrong;
        model.arm_error(kind, 2 * int'(address), 0, word, clocks);
        tolerate_errors = 1;
        if (kind == model.INJECT_SHORT)
            unflagged_from = expect_first;
        directed(port, 1'b0, address, INJECT_WORDS, name);
        tolerate_errors = 0;
        unflagged_from  = 1 << 30;
        $display("read error: %0s on port %0d at 16-bit word %0d, rd_error from word %0d of %0d, on the last word %0b, %0d unflagged words wrong",
                 name, port, word, last_first_error, last_read_words, last_error_last,
                 unflagged_wrong - unflagged_before);
        check(model.injected == injected_before + 1 && model.injected_address == 2 * int'(address),
              {name, ": the model did not inject into the read"});
        check(last_read_words == INJECT_WORDS, {name, ": read not completed with all its words"});
        check(last_error_last, {name, ": no rd_error on the read's last word"});
        if (kind == model.INJECT_SHORT)
            check(last_first_error >= expect_first && last_first_error < expect_first + 4,
                  $sformatf("%0s: rd_error from word %0d, expected from word %0d to %0d", name, last_first_error,
                            expect_first, expect_first + 3));
        else
            check(last_first_error == expect_first,
                  $sformatf("%0s: rd_error from word %0d, expected from word %0d", name, last_first_error,
                            expect_first));

        // Read the same words again with nothing armed
        directed(port, 1'b0, address, INJECT_WORDS, {name, " again"});
        check(last_first_error < 0, {name, ": the read after the injected one failed"});
        check(status_ready && !status_init_failed, {name, ": controller left its ready state"});
    endtask

    task automatic inject_run();
        int errors_before;
        errors_before = error_words;
        inject_one(model.INJECT_MISSING, 0, 0, 1, 0);
        inject_one(model.INJECT_LATE, 1, 0, 1, 0);
        inject_one(model.INJECT_GLITCH, 0, 21, 1, 10);
        inject_one(model.INJECT_SHORT, 2, 40, 1, 20);
        $display("read error: 4 injected errors detected, %0d read words with an error", error_words - errors_before);
    endtask

    // Start up with the eye closed in the model, so that every sweep fails. After
    // the third the controller must be ready with init_failed set and fail every read.
    task automatic closed_eye_run();
        int limit;
        int words_before;
        int errors_before;
        int reads_before;
        int clean_before;
        limit = 0;
        while (!status_ready && limit < 2000000) begin
            @(posedge core_clk);
            limit++;
        end
        $display("closed eye: ready %0b after %0d core cycles, init_failed %0b, %0d bursts in the start-up",
                 status_ready, limit, status_init_failed, model.bursts);
        check(status_ready, "closed eye: controller not ready");
        check(status_init_failed, "closed eye: start-up not reported as failed");
        check(model.bursts >= 3 * 256 && model.bursts < 4 * 256,
              $sformatf("closed eye: %0d bursts, expected three sweeps of 256 reads", model.bursts));

        // Reads and writes after the failed start-up
        words_before  = read_words;
        errors_before = error_words;
        reads_before  = reads_done;
        clean_before  = reads_clean;
        tolerate_errors = 1;
        run_traffic(200, "closed eye");
        $display("closed eye: %0d reads, %0d of them without an error; %0d of %0d read words with an error; %0d writes with an error",
                 reads_done - reads_before, reads_clean - clean_before, error_words - errors_before,
                 read_words - words_before, error_writes);
        check(reads_done > reads_before, "closed eye: no read completed");
        check(reads_clean == clean_before, "closed eye: a read completed without an error");
    endtask

    initial begin
        int resets_before;
        int hold_clocks;
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("expect_latency=%d", expect_latency));
        verbose = $test$plusargs("verbose");
        if (seed == 0)
            seed = 1;
        forget_all();
        clear_ports();
        $display("tb_hyperram: capture delay %0d ps, tap %0d ps, seed %0d", model.delay_ps,
                 model.tap_ps, seed);

        // Power-up
        #100;
        @(posedge hyperram_clk) begin
            hyperram_rst <= 1'b0;
            hyperram_closing <= 1'b0;
        end
        @(posedge core_clk) begin
            core_rst <= 1'b0;
            core_closing <= 1'b0;
        end
        // End a failed closed-eye run with $finish, not $fatal, so that a coverage
        // build still writes its data while the run stays a listed known miss
        if ($test$plusargs("closed_eye")) begin
            closed_eye_run();
            read_end_report(0);
            if (failures == 0)
                $display("PASS tb_hyperram");
            else
                $display("FAIL tb_hyperram: %0d checks failed", failures);
            $finish;
            // wait here, because $finish ends the run only after this time step
            @(posedge core_clk);
        end
        wait_ready("power-up");
        wait_core(10);
        check(device_resets == 1, $sformatf("power-up: %0d device resets reported, expected 1", device_resets));

        // Read end alone: reads at one round trip, and a hyperram reset in the
        // hold of a memory read, after which the start-up must hold for R = 11
        if ($test$plusargs("bus_release")) begin
            read_percent = 80;
            run_traffic(200, "bus release");
            check(error_words == 0 && error_writes == 0, "bus release: errors in plain traffic");
            hyperram_reset_run("hyperram reset in a read hold", 1);
            read_percent = 50;
            check(model.errors == 0, $sformatf("%0d protocol errors in the model", model.errors));
            check(reads_cut != 0, "bus release: the reset cut no read");
            read_end_report(1);
            if (failures == 0) begin
                $display("PASS tb_hyperram");
                $finish;
            end else begin
                $display("FAIL tb_hyperram: %0d checks failed", failures);
                $fatal(1);
            end
        end

        // Drift run alone
        if ($test$plusargs("drift")) begin
            drift_run();
            check(model.errors == 0, $sformatf("%0d protocol errors in the model", model.errors));
            read_end_report(1);
            if (failures == 0) begin
                $display("PASS tb_hyperram");
                $finish;
            end else begin
                $display("FAIL tb_hyperram: %0d checks failed", failures);
                $fatal(1);
            end
        end

        // Random traffic on all three ports
        run_traffic(400, "traffic");
        check(error_words == 0 && error_writes == 0, "errors in plain traffic");

        // Hyperram-domain reset alone, in the middle of a burst
        hyperram_reset_run("hyperram reset", 0);

        // Core reset alone, in the middle of a burst
        wait_in_flight(4);
        core_closing = 1'b1;
        #(CLOSING_LEAD + 1.3 + random_below(40));
        mark_in_flight();
        core_rst = 1'b1;
        $display("core reset: asserted with %0d requests in flight", total_in_flight());
        traffic_on = 0;
        clear_ports();
        repeat (8) @(posedge core_clk);
        @(posedge core_clk) begin
            core_rst <= 1'b0;
            core_closing <= 1'b0;
            first_cycle_access(1, "core reset");
        end
        check_first_cycle("core reset");
        check(status_ready, "core reset: controller left ready state");
        run_traffic(300, "after core reset");

        // Device reset, found by the next hyperram-domain start-up
        wait_core(50);
        model.device_reset();
        forget_all();
        resets_before = device_resets;
        hyperram_closing = 1'b1;
        #(CLOSING_LEAD);
        hyperram_rst = 1'b1;
        repeat (10) @(posedge hyperram_clk);
        @(posedge hyperram_clk) begin
            hyperram_rst <= 1'b0;
            hyperram_closing <= 1'b0;
        end
        wait_core(10);
        wait_ready("device reset");
        wait_core(10);
        check(device_resets == resets_before + 1, "device reset: not reported");
        run_traffic(300, "after device reset");

        // Read errors the controller detects
        inject_run();

        // Burst overhead at single and doubled latency
        // The hold is off, because with it the arbiter's settle time behind a burst
        // of port 2 sets the gap between short bursts.
        other_hold = 1'b0;
        measure(0, 0, 8, gap_single_read);
        measure(0, 100, 8, gap_double_read);
        measure(100, 0, 8, gap_single_write);
        other_hold = 1'b1;

        // Check the read hold of ceil(R / 2) + 1 clocks at the round trip in use
        hold_clocks = (int'(dut.sequencer.read_latency) + 1) / 2 + 1;
        check(gap_single_read == 13 + hold_clocks && gap_double_read == 19 + hold_clocks &&
              gap_single_write == 13,
              $sformatf("overhead: read %0d and %0d clocks, write %0d, expected %0d, %0d and 13 at a round trip of %0d beats",
                        gap_single_read, gap_double_read, gap_single_write, 13 + hold_clocks,
                        19 + hold_clocks, dut.sequencer.read_latency));

        // Download rate with port 2 one burst on the device: 512 bytes a gap at 100 MHz
        measure(100, 100, 128, gap_full_write);
        $display("download rate: %.1f MB/s at the mean gap of %.1f clocks, %.1f MB/s at the longest of %0d, hold on",
                 512.0 * 100.0 / gap_mean, gap_mean, 512.0 * 100.0 / real'(gap_longest), gap_longest);
        check(512.0 * 100.0 / gap_mean >= 140.0,
              $sformatf("download rate %.1f MB/s with the hold on, below 140 MB/s", 512.0 * 100.0 / gap_mean));
        hold_wait_run();

        // Download rate with the hold off, as with no page admitted
        other_hold = 1'b0;
        measure(100, 100, 128, gap_idle_write);
        $display("download rate: %.1f MB/s at the mean gap of %.1f clocks, %.1f MB/s at the longest of %0d, hold off",
                 512.0 * 100.0 / gap_mean, gap_mean, 512.0 * 100.0 / real'(gap_longest), gap_longest);
        check(512.0 * 100.0 / gap_mean >= 140.0,
              $sformatf("download rate %.1f MB/s with the hold off, below 140 MB/s", 512.0 * 100.0 / gap_mean));
        other_hold = 1'b1;

        check(model.errors == 0, $sformatf("%0d protocol errors in the model", model.errors));
        check(!status_response_dropped, "response entries dropped");
        read_end_report(1);

        // Make sure that writes met doubled latency at the round trip asked for
        if (expect_latency != 0) begin
            $display("round trip: latency %0d beats, %0d writes with doubled latency, %0d model errors",
                     status_capture_latency, model.write_collisions, model.errors);
            check(model.write_collisions != 0, "round trip: no write met doubled latency");
        end
        $display("overhead: read %0d clocks at single latency, %0d at doubled latency, write %0d, round trip %0d beats",
                 gap_single_read, gap_double_read, gap_single_write, dut.sequencer.read_latency);

        if (failures == 0) begin
            $display("PASS tb_hyperram");
            $finish;
        end else begin
            $display("FAIL tb_hyperram: %0d checks failed", failures);
            $fatal(1);
        end
    end

    // Watchdog
    initial begin
        #30ms;
        $display("FAIL tb_hyperram: time-out");
        $fatal(1);
    end

endmodule
