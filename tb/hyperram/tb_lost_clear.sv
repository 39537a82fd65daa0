// Directory clear across a core reset after the lost-array report
`timescale 1ns/1ps

module tb_lost_clear;

    // ------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------

    logic core_clk = 1'b0;
    logic hyperram_clk = 1'b0;
    logic core_rst = 1'b1;
    logic hyperram_rst = 1'b1;
    logic core_closing = 1'b1;
    logic hyperram_closing = 1'b1;

    // Closing leads each reset by four ref clocks, as in the reset controller
    localparam real CLOSING_LEAD = 160.0;

    // Core reset offsets from the core edge that takes the pulse, in ps
    localparam int OFFSET_FIRST = -30000;
    localparam int OFFSET_LAST  = 200000;
    localparam int OFFSET_STEP  = 2500;

    // Counted from that edge, the directory's mark is written at 60 ns, the core raises
    // its acknowledge at 80 ns and the hyperram side has taken it by 100 ns
    localparam real MARK_NS  = 60.0;
    localparam real ACK_NS   = 80.0;
    localparam real TAKEN_NS = 100.0;
    localparam real CORE_NS  = 20.006;

    always #10.003 core_clk = ~core_clk;
    always #5.0 hyperram_clk = ~hyperram_clk;

    // ------------------------------------------------------------------
    // Controller, directory and device model, wired as in the subsystem
    // ------------------------------------------------------------------

    wire         status_ready;
    wire         device_reset_detected;
    wire         clear_marked;
    wire         clear_started;
    wire         directory_busy;
    wire         status_init_failed;
    /* verilator lint_off UNUSEDSIGNAL */
    wire  [2:0]  req_ready;
    wire  [2:0]  wr_ready;
    wire  [2:0]  rd_valid;
    wire  [95:0] rd_data;
    wire  [2:0]  rd_last;
    wire  [2:0]  rd_error;
    wire  [2:0]  done_valid;
    wire  [2:0]  done_error;
    wire  [7:0]  status_capture_phase;
    wire  [3:0]  status_capture_latency;
    wire  [7:0]  status_eye_width;
    wire         status_double_latency;
    wire         status_response_dropped;
    wire         s_req_ready, f_req_ready, s_rsp_valid, f_rsp_valid, s_rsp_ok, f_rsp_ok;
    wire  [71:0] d_rsp_entry, s_rsp_entry, f_rsp_entry;
    /* verilator lint_on UNUSEDSIGNAL */

    wire  [1:0]  phy_cs_n;
    wire         phy_ck_enable;
    wire  [15:0] phy_dq_out;
    wire         phy_dq_oe;
    wire  [1:0]  phy_rwds_out;
    wire         phy_rwds_oe;
    wire  [15:0] phy_dq_in;
    wire  [1:0]  phy_rwds_in;
    wire  [1:0]  phy_rwds_edge;
    wire  [7:0]  phy_capture_phase;
    wire         phy_phase_ready;
    wire         phy_device_ready;

    rme_hyperram dut (
        .core_clk                (core_clk),
        .core_rst                (core_rst),
        .core_closing            (core_closing),
        .hyperram_clk            (hyperram_clk),
        .hyperram_rst            (hyperram_rst),
        .hyperram_closing        (hyperram_closing),
        .req_valid               (3'b000),
        .req_ready               (req_ready),
        .req_write               (3'b000),
        .req_addr                (63'd0),
        .req_words               (24'd0),
        .wr_valid                (3'b000),
        .wr_ready                (wr_ready),
        .wr_data                 (96'd0),
        .rd_valid                (rd_valid),
        .rd_ready                (3'b000),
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
        .device_reset_kept       (clear_marked),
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

    // A second clear request a clock off the repeated pulse and the found mark, which
    // the controller cannot give but the directory must report only once
    logic        extra_clear = 1'b0;
    wire         directory_clear = device_reset_detected | extra_clear;

    logic        d_req_valid = 1'b0;
    logic [2:0]  d_req_op = 3'd0;
    logic [10:0] d_req_object = 11'd0;
    logic [20:0] d_req_address = 21'd0;
    logic [20:0] d_req_size = 21'd0;
    wire         d_req_ready;
    wire         d_rsp_valid;
    wire         d_rsp_ok;

    rme_directory directory (
        .clk           (core_clk),
        .rst           (core_rst),
        .clear         (directory_clear),
        .busy          (directory_busy),
        .clear_marked  (clear_marked),
        .clear_started (clear_started),
        .d_req_valid   (d_req_valid),
        .d_req_ready   (d_req_ready),
        .d_req_op      (d_req_op),
        .d_req_object  (d_req_object),
        .d_req_address (d_req_address),
        .d_req_size    (d_req_size),
        .d_rsp_valid   (d_rsp_valid),
        .d_rsp_ok      (d_rsp_ok),
        .d_rsp_entry   (d_rsp_entry),
        .s_req_valid   (1'b0),
        .s_req_ready   (s_req_ready),
        .s_req_op      (3'd0),
        .s_req_object  (11'd0),
        .s_req_address (21'd0),
        .s_req_size    (21'd0),
        .s_rsp_valid   (s_rsp_valid),
        .s_rsp_ok      (s_rsp_ok),
        .s_rsp_entry   (s_rsp_entry),
        .f_req_valid   (1'b0),
        .f_req_ready   (f_req_ready),
        .f_req_op      (3'd0),
        .f_req_object  (11'd0),
        .f_req_address (21'd0),
        .f_req_size    (21'd0),
        .f_rsp_valid   (f_rsp_valid),
        .f_rsp_ok      (f_rsp_ok),
        .f_rsp_entry   (f_rsp_entry)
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
    // Failure reporting
    // ------------------------------------------------------------------

    int failures = 0;

    task automatic check(bit condition, string text);
        if (!condition) begin
            failures++;
            if (failures <= 40)
                $display("check failed at %0t: %s", $time, text);
        end
    endtask

    // ------------------------------------------------------------------
    // Timing by hierarchical reference
    // ------------------------------------------------------------------

    // The core edge that takes the pulse is the third after the hyperram side's level
    // rises, because the level crosses in two core stages
    realtime last_core_edge = 0;
    realtime level_time = 0;
    int      levels = 0;
    int      pulses = 0;
    int      starts = 0;
    realtime mark_time = 0;

    always @(posedge core_clk)
        last_core_edge = $realtime;

    always @(posedge dut.array_lost) begin
        level_time = $realtime;
        levels++;
    end

    always @(negedge core_clk)
        if (!core_rst && device_reset_detected)
            pulses++;

    // The subsystem sets EVENTS bit 4 and queues event 4 on clear_started alone
    always @(negedge core_clk)
        if (!core_rst && clear_started)
            starts++;

    // Clocks in which the repeated pulse and the found mark meet
    int meetings = 0;
    always @(negedge core_clk)
        if (!core_rst && device_reset_detected && directory.mark_seen)
            meetings++;

    always @(posedge clear_marked)
        mark_time = $realtime;

    // ------------------------------------------------------------------
    // Directory port
    // ------------------------------------------------------------------

    localparam [2:0] OP_START = 3'd3;
    localparam [2:0] OP_END   = 3'd4;

    task automatic directory_access(input logic [2:0] op, input int object, input int address, input int size,
                                    output bit ok);
        @(posedge core_clk);
        d_req_valid   <= 1'b1;
        d_req_op      <= op;
        d_req_object  <= 11'(object);
        d_req_address <= 21'(address);
        d_req_size    <= 21'(size);
        do
            @(posedge core_clk);
        while (!d_req_ready);
        d_req_valid <= 1'b0;
        while (!d_rsp_valid)
            @(negedge core_clk);
        ok = d_rsp_ok;
    endtask

    // Load an object's entry to resident, as a download does
    task automatic make_resident(input int object);
        bit ok_start, ok_end;
        directory_access(OP_START, object, 64 * object, 16, ok_start);
        directory_access(OP_END, object, 0, 0, ok_end);
        check(ok_start && ok_end, $sformatf("object %0d: start %0d, end %0d", object, ok_start, ok_end));
    endtask

    // Count the entries not free, once the last writes of the pipeline have landed
    task automatic count_entries(output int taken, output int resident);
        logic [71:0] entry;
        repeat (4) @(posedge core_clk);
        taken = 0;
        resident = 0;
        for (int index = 0; index < 2048; index++) begin
            entry = directory.entries.memory[index];
            if (entry[22:21] != 2'd0)
                taken++;
            if (entry[22:21] == 2'd2)
                resident++;
        end
    endtask

    task automatic wait_ready(string label);
        int limit;
        limit = 0;
        while ((!status_ready || directory_busy) && limit < 50000) begin
            @(posedge core_clk);
            limit++;
        end
        check(status_ready, {label, ": controller not ready"});
        check(!status_init_failed, {label, ": start-up failed"});
        check(!directory_busy, {label, ": directory still busy"});
    endtask

    // ------------------------------------------------------------------
    // One round
    // ------------------------------------------------------------------

    // Make four entries resident, lose the array, restart the hyperram domain so that
    // its start-up finds the loss, and assert the core reset at the given offset from
    // the core edge that takes the pulse. A shift of -1 or 1 adds a clear request one
    // clock before or after the second edge after the release, at which the repeated
    // pulse and the found mark are taken.
    int windows = 0;
    int repeats = 0;
    int reports = 0;
    int rounds = 0;

    task automatic lost_clear(int offset_ps, int shift);
        int      objects [4] = '{0, 5, 402, 2047};
        int      taken, resident, levels_before, pulses_before, pulses_after, starts_before, starts_after;
        realtime take_time, reset_time, closing_time;
        bit      marked;
        string   mark_text;
        real     offset;
        string   label;

        offset = offset_ps / 1000.0;
        label = $sformatf("core reset %0.1f ns after the edge that takes the pulse", offset);
        if (shift != 0)
            label = {label, $sformatf(", second clear at release edge %0d", 2 + shift)};
        foreach (objects[index])
            make_resident(objects[index]);
        count_entries(taken, resident);
        check(resident == 4, $sformatf("%s: %0d entries resident before the loss, expected 4", label, resident));

        // Restart the hyperram domain with the array lost
        model.device_reset();
        levels_before = levels;
        pulses_before = pulses;
        starts_before = starts;
        hyperram_closing = 1'b1;
        #(CLOSING_LEAD);
        hyperram_rst = 1'b1;
        repeat (10) @(posedge hyperram_clk);
        @(posedge hyperram_clk) begin
            hyperram_rst <= 1'b0;
            hyperram_closing <= 1'b0;
        end

        // Close the core at the start-up's CR0 read, at least the closing lead ahead
        wait (dut.sequencer.state == 4'd7 || levels != levels_before);
        core_closing = 1'b1;
        closing_time = $realtime;
        wait (levels != levels_before);
        take_time = last_core_edge;
        while (take_time <= level_time)
            take_time += CORE_NS;
        take_time += 2.0 * CORE_NS;
        #(take_time + offset - $realtime);
        core_rst = 1'b1;
        reset_time = $realtime;
        marked = mark_time > level_time;
        check(reset_time - closing_time >= CLOSING_LEAD,
              $sformatf("%s: core closing only %0.1f ns ahead of the reset", label, reset_time - closing_time));

        // Hold the core for 640 ns, then release on a core edge
        repeat (32) @(posedge core_clk);
        @(posedge core_clk) begin
            core_rst <= 1'b0;
            core_closing <= 1'b0;
        end
        pulses_after = pulses;
        starts_after = starts;
        starts_before = starts - starts_before;
        if (shift != 0) begin
            repeat (1 + shift) @(posedge core_clk);
            extra_clear <= 1'b1;
            @(posedge core_clk);
            extra_clear <= 1'b0;
        end
        repeat (8) @(posedge core_clk);
        wait_ready(label);
        pulses_after = pulses - pulses_after;
        starts_after = starts - starts_after;
        count_entries(taken, resident);

        mark_text = "no mark";
        if (marked)
            mark_text = "the mark";
        $display("%s: level at %0.1f ns, reset at %0.1f ns with %s, %0d pulse(s) before and %0d after the release, %0d clear start(s) before and %0d after, %0d entries not free",
                 label, level_time, reset_time, mark_text,
                 pulses - pulses_before - pulses_after, pulses_after, starts_before, starts_after, taken);
        check(taken == 0, $sformatf("%s: %0d entries not free after the walk (%0d resident)", label, taken, resident));
        if (offset < ACK_NS)
            check(pulses_after == 1, $sformatf("%s: %0d pulses after the release, expected 1", label, pulses_after));
        else if (offset > TAKEN_NS)
            check(pulses_after == 0, $sformatf("%s: %0d pulses after the release, expected none", label, pulses_after));
        else
            check(pulses_after <= 1, $sformatf("%s: %0d pulses after the release", label, pulses_after));

        // One report after the release, from the repeated pulse, the found mark or both,
        // and before it only the original, which a reset in its own clock may cut
        check(starts_after == 1, $sformatf("%s: %0d clear starts after the release, expected 1", label, starts_after));
        if (offset < 0.0)
            check(starts_before == 0, $sformatf("%s: %0d clear starts before the release, expected none", label,
                                                starts_before));
        else if (offset >= CORE_NS)
            check(starts_before == 1, $sformatf("%s: %0d clear starts before the release, expected 1", label,
                                                starts_before));
        else
            check(starts_before <= 1, $sformatf("%s: %0d clear starts before the release", label, starts_before));
        windows += offset > 0.0 && offset < MARK_NS;
        repeats += pulses_after;
        reports += starts_after == 1;
        rounds++;
    endtask

    initial begin
        $display("tb_lost_clear: core reset %0.1f to %0.1f ns from the edge that takes the lost-array pulse, in %0.1f ns steps",
                 OFFSET_FIRST / 1000.0, OFFSET_LAST / 1000.0, OFFSET_STEP / 1000.0);

        // Power up
        #100;
        @(posedge hyperram_clk) begin
            hyperram_rst <= 1'b0;
            hyperram_closing <= 1'b0;
        end
        @(posedge core_clk) begin
            core_rst <= 1'b0;
            core_closing <= 1'b0;
        end
        wait_ready("power-up");
        repeat (20) @(posedge core_clk);
        check(pulses == 1, $sformatf("power-up: %0d device resets reported, expected 1", pulses));
        check(starts == 1, $sformatf("power-up: %0d clear starts, expected 1", starts));

        // Sweep the core reset across the pulse, the mark and the acknowledge
        for (int offset = OFFSET_FIRST; offset <= OFFSET_LAST; offset += OFFSET_STEP)
            lost_clear(offset, 0);
        $display("%0d core resets between the pulse's edge and the mark, %0d pulses repeated after a release",
                 windows, repeats);
        check(windows >= 20, $sformatf("only %0d core resets between the pulse's edge and the mark", windows));

        // Repeat every 20 ns with a second clear request a clock either side
        for (int offset = OFFSET_FIRST; offset <= OFFSET_LAST; offset += 8 * OFFSET_STEP) begin
            lost_clear(offset, -1);
            lost_clear(offset, 1);
        end
        $display("%0d of %0d releases followed by one clear start, %0d clocks with the repeated pulse and the found mark together",
                 reports, rounds, meetings);
        check(model.errors == 0, $sformatf("%0d protocol errors in the model", model.errors));

        if (failures == 0) begin
            $display("PASS tb_lost_clear");
            $finish;
        end else begin
            $display("FAIL tb_lost_clear: %0d checks failed", failures);
            $fatal(1);
        end
    end

    // Watchdog
    initial begin
        #30ms;
        $display("FAIL tb_lost_clear: time-out");
        $fatal(1);
    end

endmodule
