// Lost-array report across a core reset
`timescale 1ns/1ps

module tb_lost_report;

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

    always #10.003 core_clk = ~core_clk;
    always #5.0 hyperram_clk = ~hyperram_clk;

    // ------------------------------------------------------------------
    // Controller and device model
    // ------------------------------------------------------------------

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
    // Report at the port
    // ------------------------------------------------------------------

    // Count the pulses the core takes, sampled away from the core edges
    int      reports = 0;
    realtime report_time = 0;

    always @(negedge core_clk)
        if (!core_rst && device_reset_detected) begin
            reports++;
            report_time = $realtime;
        end

    // Find the start-up's report in the hyperram domain, for timing only
    realtime found_time = 0;
    int      found = 0;

    always @(posedge dut.sequencer_device_reset) begin
        found++;
        found_time = $realtime;
    end

    task automatic wait_ready(string label);
        int limit;
        limit = 0;
        while (!status_ready && limit < 50000) begin
            @(posedge core_clk);
            limit++;
        end
        check(status_ready, {label, ": controller not ready"});
        check(!status_init_failed, {label, ": start-up failed"});
    endtask

    // ------------------------------------------------------------------
    // Sweep
    // ------------------------------------------------------------------

    // Lose the array, restart the hyperram domain so that its start-up finds
    // the loss, and reset the core the given time after the find
    task automatic lost_report(int offset, output bit before_arrival);
        int      found_before;
        int      reports_before;
        int      reports_ahead;
        int      reports_after;
        realtime reset_time;
        realtime closing_time;
        string   label;

        label = $sformatf("core reset %0d ns after the find", offset);
        model.device_reset();
        found_before = found;
        reports_before = reports;
        hyperram_closing = 1'b1;
        #(CLOSING_LEAD);
        hyperram_rst = 1'b1;
        repeat (10) @(posedge hyperram_clk);
        @(posedge hyperram_clk) begin
            hyperram_rst <= 1'b0;
            hyperram_closing <= 1'b0;
        end

        // Raise the core closing request when the start-up reads CR0, at least
        // the closing lead ahead of the reset
        wait (dut.sequencer.state == 4'd7 || found != found_before);
        core_closing = 1'b1;
        closing_time = $realtime;
        wait (found != found_before);
        #(offset);
        check($realtime - closing_time >= CLOSING_LEAD,
              $sformatf("%s: core closing only %0.1f ns ahead of the reset", label, $realtime - closing_time));
        reports_ahead = reports - reports_before;
        core_rst = 1'b1;
        reset_time = $realtime;
        before_arrival = (reports_ahead == 0);

        // Hold the core for 640 ns, then release on a core edge
        repeat (32) @(posedge core_clk);
        @(posedge core_clk) begin
            core_rst <= 1'b0;
            core_closing <= 1'b0;
        end
        reports_after = reports;
        wait_ready(label);
        repeat (250) @(posedge core_clk);
        reports_after = reports - reports_after;

        $display("%s: found at %0.1f ns, core reset at %0.1f ns, %0d reports ahead of it, %0d after its release",
                 label, found_time, reset_time, reports_ahead, reports_after);
        check(found == found_before + 1, {label, ": the start-up did not find the loss once"});
        check(reports_ahead <= 1, $sformatf("%s: %0d reports ahead of the reset", label, reports_ahead));
        if (before_arrival)
            check(reports_after == 1,
                  $sformatf("%s: %0d reports after the release, expected 1 because none arrived ahead of the reset",
                            label, reports_after));
        else
            check(reports_after <= 1,
                  $sformatf("%s: %0d reports after the release of a reset that followed the report",
                            label, reports_after));
    endtask

    initial begin
        int  cut;
        bit  before_arrival;
        $display("tb_lost_report: core reset 0 to 300 ns after the start-up finds the array lost");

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
        check(reports == 1, $sformatf("power-up: %0d device resets reported, expected 1", reports));

        // Sweep the core reset across the report's crossing
        cut = 0;
        for (int offset = 0; offset <= 300; offset += 10) begin
            lost_report(offset, before_arrival);
            cut += before_arrival;
        end
        $display("%0d of 31 core resets came before the report reached the port", cut);
        check(cut >= 3, "fewer than 3 core resets came before the report reached the port");
        check(model.errors == 0, $sformatf("%0d protocol errors in the model", model.errors));

        if (failures == 0) begin
            $display("PASS tb_lost_report");
            $finish;
        end else begin
            $display("FAIL tb_lost_report: %0d checks failed", failures);
            $fatal(1);
        end
    end

    // Watchdog
    initial begin
        #8ms;
        $display("FAIL tb_lost_report: time-out");
        $fatal(1);
    end

endmodule
