// HyperRAM PHY testbench
`timescale 1ns/1ps

module tb_hyperram_phy;

    reg clk2x = 1'b0;
    reg divider_rst = 1'b1;
    reg hyperram_rst = 1'b1;
    wire hyperram_clk;

    always #2.5 clk2x = ~clk2x;

    reg  [1:0]  cs_n = 2'b11;
    reg         ck_enable = 1'b0;
    reg  [15:0] dq_out = 16'd0;
    reg         dq_oe = 1'b0;
    reg  [1:0]  rwds_out = 2'b00;
    reg         rwds_oe = 1'b0;
    wire [15:0] dq_in;
    wire [1:0]  rwds_in;
    wire [1:0]  rwds_edge;
    reg  [7:0]  capture_phase = 8'd0;
    wire        phase_ready;
    wire        device_ready;

    wire        hyperram_ck;
    wire        hyperram_cs_n;
    wire        hyperram_reset_n;
    wire [7:0]  hyperram_dq;
    wire        hyperram_rwds;

    rme_hyperram_phy #(
        .RESET_CYCLES (20),
        .READY_CYCLES (60)
    ) phy (
        .hyperram_clk2x   (clk2x),
        .divider_rst      (divider_rst),
        .hyperram_clk     (hyperram_clk),
        .hyperram_rst     (hyperram_rst),
        .cs_n             (cs_n),
        .ck_enable        (ck_enable),
        .dq_out           (dq_out),
        .dq_oe            (dq_oe),
        .rwds_out         (rwds_out),
        .rwds_oe          (rwds_oe),
        .dq_in            (dq_in),
        .rwds_in          (rwds_in),
        .rwds_edge        (rwds_edge),
        .capture_phase    (capture_phase),
        .phase_ready      (phase_ready),
        .device_ready     (device_ready),
        .hyperram_ck      (hyperram_ck),
        .hyperram_cs_n    (hyperram_cs_n),
        .hyperram_reset_n (hyperram_reset_n),
        .hyperram_dq      (hyperram_dq),
        .hyperram_rwds    (hyperram_rwds)
    );

    // Device side of the bus
    reg        device_drive = 1'b0;
    reg  [7:0] device_dq = 8'd0;
    reg        device_rwds = 1'b0;

    assign hyperram_dq   = device_drive ? device_dq : 8'bz;
    assign hyperram_rwds = device_drive ? device_rwds : 1'bz;

    integer failures = 0;

    task check(input condition, input [8*64-1:0] text);
        if (!condition) begin
            failures = failures + 1;
            $display("check failed at %0t: %0s", $time, text);
        end
    endtask

    // Record DQ at every CK edge and how long it was stable around it
    realtime last_dq_change = 0;
    realtime last_ck_edge = 0;
    realtime cs_fall = 0;
    realtime first_rise = -1;
    realtime last_fall = 0;
    reg [7:0] seen [0:15];
    integer seen_count = 0;
    integer setup_bad = 0;
    integer hold_bad = 0;
    reg     recording = 1'b0;

    always @(hyperram_dq) begin
        if ($realtime - last_ck_edge < 2.0 && seen_count != 0 && !device_drive)
            hold_bad = hold_bad + 1;
        last_dq_change = $realtime;
    end

    always @(hyperram_ck) begin
        if (recording && !hyperram_cs_n) begin
            if ($realtime - last_dq_change < 2.0)
                setup_bad = setup_bad + 1;
            if ($test$plusargs("verbose"))
                $display("%0t CK %b DQ %h last change %0t", $realtime, hyperram_ck, hyperram_dq, last_dq_change);
            if (seen_count < 16)
                seen[seen_count] = hyperram_dq;
            seen_count = seen_count + 1;
            if (hyperram_ck && first_rise < 0)
                first_rise = $realtime;
            if (!hyperram_ck)
                last_fall = $realtime;
        end
        last_ck_edge = $realtime;
    end

    always @(negedge hyperram_cs_n)
        cs_fall = $realtime;

    integer i;
    integer cycle;
    reg [7:0] previous;
    reg       previous_valid;
    integer   steps_bad;

    // Capture a stream of counting bytes and check it has no gap or repeat
    task capture_stream(input [7:0] phase);
        begin
            capture_phase = phase;
            @(posedge hyperram_clk);
            @(posedge hyperram_clk);
            while (!phase_ready)
                @(posedge hyperram_clk);
            previous_valid = 1'b0;
            steps_bad = 0;
            for (i = 0; i < 12; i = i + 1) begin
                @(posedge hyperram_clk);
                if (previous_valid && dq_in[15:8] != previous + 8'd1)
                    steps_bad = steps_bad + 1;
                if (dq_in[7:0] != dq_in[15:8] + 8'd1)
                    steps_bad = steps_bad + 1;
                if (rwds_in != {~dq_in[8], dq_in[8]})
                    steps_bad = steps_bad + 1;
                // Check the RWDS slots half a beat from the captured ones.
                // A tap of 100 moves the bytes' change between the two slots
                // of a beat, so each edge slot then sees the later beat.
                if (phase[6:0] != 7'd100 && rwds_edge != rwds_in)
                    steps_bad = steps_bad + 1;
                if (phase[6:0] == 7'd100 && (phase[7] ? rwds_edge[0] != rwds_in[1] :
                                                        rwds_edge[1] != rwds_in[0]))
                    steps_bad = steps_bad + 1;
                previous = dq_in[7:0];
                previous_valid = 1'b1;
            end
            $display("phy: capture phase %h gives consecutive beats: %0s", phase,
                     steps_bad == 0 ? "yes" : "no");
            check(steps_bad == 0, "captured beats not consecutive");
        end
    endtask

    // Count bytes on the bus, changing 1.25 ns after each slot boundary
    initial begin
        #2000;
        @(posedge hyperram_clk);
        #1.25;
        device_drive = 1'b1;
        forever begin
            device_dq = device_dq + 8'd1;
            device_rwds = ~device_dq[0];
            #5.0;
        end
    end

    initial begin
        $display("tb_hyperram_phy: ECP5 I/O cells from behavioural models");

        // Power-up
        #20 divider_rst = 1'b0;
        repeat (4) @(posedge hyperram_clk);
        hyperram_rst <= 1'b0;
        repeat (10) @(posedge hyperram_clk);
        check(hyperram_reset_n === 1'b0, "RESET# not low after configuration");
        check(!device_ready, "device ready too early");
        repeat (60) @(posedge hyperram_clk);
        check(hyperram_reset_n === 1'b1, "RESET# not released");
        check(device_ready, "device not ready");
        $display("phy: RESET# pulsed low once, device ready after power-up");

        // One burst of CA and data
        recording = 1'b1;
        @(posedge hyperram_clk);
        cs_n <= 2'b10;
        dq_oe <= 1'b1;
        for (cycle = 0; cycle < 4; cycle = cycle + 1) begin
            @(posedge hyperram_clk);
            cs_n <= 2'b00;
            ck_enable <= 1'b1;
            dq_out <= {4'hA, cycle[3:0], 4'h5, cycle[3:0]};
        end
        @(posedge hyperram_clk);
        cs_n <= 2'b11;
        ck_enable <= 1'b0;
        @(posedge hyperram_clk);
        dq_oe <= 1'b0;
        repeat (6) @(posedge hyperram_clk);

        check(seen_count == 8, "not eight CK edges in four clocks");
        for (i = 0; i < 8; i = i + 1)
            check(seen[i] == {(i % 2) ? 4'h5 : 4'hA, 4'(i / 2)}, "wrong byte at a CK edge");
        check(setup_bad == 0 && hold_bad == 0, "DQ not stable 2 ns around CK edges");
        check(first_rise - cs_fall >= 3.0, "CS# set-up to CK below 3 ns");
        $display("phy: bytes at CK edges %h %h %h %h %h %h %h %h, CS# %0.2f ns before CK",
                 seen[0], seen[1], seen[2], seen[3], seen[4], seen[5], seen[6], seen[7],
                 first_rise - cs_fall);
        check(hyperram_dq === 8'bz || device_drive, "DQ still driven after release");

        // Capture on either slot and with delay taps
        wait (device_drive);
        repeat (4) @(posedge hyperram_clk);
        check(hyperram_dq !== 8'bx, "bus contention during capture");
        capture_stream(8'h00);
        capture_stream(8'h80);
        capture_stream(8'h28);
        capture_stream(8'hA8);
        capture_stream(8'h64);
        capture_stream(8'hE4);

        if (failures == 0) begin
            $display("PASS tb_hyperram_phy");
            $finish;
        end else begin
            $display("FAIL tb_hyperram_phy: %0d checks failed", failures);
            $fatal(1);
        end
    end

    initial begin
        #100000;
        $display("FAIL tb_hyperram_phy: time-out");
        $fatal(1);
    end

endmodule
