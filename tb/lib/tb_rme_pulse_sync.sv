// Pulse synchronizer testbench
`timescale 1ns/1ps

module tb_rme_pulse_sync;

    reg  src_clk = 1'b0;
    reg  dst_clk = 1'b0;
    real src_half = 3.0;
    real dst_half = 11.0;

    always #(src_half) src_clk = ~src_clk;
    always #(dst_half) dst_clk = ~dst_clk;

    reg  src_rst = 1'b0;
    reg  dst_rst = 1'b0;
    reg  src_pulse = 1'b0;
    wire dst_pulse;

    rme_pulse_sync dut (
        .src_clk   (src_clk),
        .src_rst   (src_rst),
        .src_pulse (src_pulse),
        .dst_clk   (dst_clk),
        .dst_rst   (dst_rst),
        .dst_pulse (dst_pulse)
    );

    // The destination pulse may change only at a destination clock edge
    integer dst_edge_faults;
    integer dst_edge_changes;

    tb_edge_check #(.NAME("destination pulse"), .WIDTH(1), .INPUT_WIDTH(1)) dst_edges (
        .clk     (dst_clk),
        .rst     (dst_rst),
        .watched (dst_pulse),
        .inputs  (1'b0),
        .faults  (dst_edge_faults),
        .changes (dst_edge_changes)
    );

    task automatic fail(input string reason);
        $display("FAIL tb_rme_pulse_sync: %s (t=%0t)", reason, $time);
        $fatal(1);
    endtask

    // Pulses in flight. A destination reset drops them, and after a source
    // reset each may still arrive within a few destination clocks or be
    // dropped, so it is counted as uncertain. A pulse sent while the source
    // waits for the destination is held, and later ones merge with it.
    wire src_open = dut.src_live & dut.echo_at_src;
    integer  pending = 0;
    integer  uncertain = 0;
    integer  sent = 0;
    integer  received = 0;
    integer  dropped = 0;
    realtime last_pulse = 0;
    integer  since_dst_reset = 100;
    integer  dst_clocks = 100;
    reg      sending = 1'b0;

    // Only pulses sent within the synchronizer's latency may still be in
    // flight when a reset begins
    realtime sent_times[$];

    always @(posedge dst_rst)
        since_dst_reset = 0;

    always @(posedge dst_clk)
        dst_clocks = dst_rst ? 0 : dst_clocks + 1;

    always @(dst_edge_faults)
        if (dst_edge_faults != 0)
            fail("destination pulse changed between destination clock edges");

    // A pulse that the destination already shows in this cycle is no longer in
    // flight, so a source reset must leave it to the next destination edge
    reg shown = 1'b0;

    always @(posedge dst_clk) begin
        #0.001;
        shown = dst_pulse;
    end

    always @(posedge src_rst or posedge dst_rst) begin : drop_in_flight
        integer showing;
        showing = (shown && !dst_rst && pending > 0) ? 1 : 0;
        if (pending > showing && $realtime - sent_times[showing] > 14.0 * dst_half + 4.0 * src_half)
            fail($sformatf("%0d pulses lost before a reset", pending - showing));
        while (sent_times.size() > showing)
            void'(sent_times.pop_back());
        if (dst_rst) begin
            dropped = dropped + pending + uncertain;
            uncertain = 0;
        end else begin
            uncertain = uncertain + pending - showing;
        end
        pending = showing;
    end

    // Send pulses at least four destination clocks apart, never during a reset
    // and not in the three source clocks after a destination reset ends. A
    // pulse sent before the destination has had two clocks out of reset may be
    // dropped, because the destination takes the toggle as found until then.
    reg     first_after_src_reset = 1'b0;
    integer first_cycle_pulses = 0;

    always @(posedge src_clk) begin
        src_pulse <= 1'b0;
        since_dst_reset = dst_rst ? 0 : since_dst_reset + 1;
        // A pulse that meets a destination reset is dropped by design
        if (src_pulse && !src_rst) begin
            sent = sent + 1;
            if (since_dst_reset > 4 && dst_clocks >= 2 && !dst_rst && ((src_open && !dut.pulse_wait) || first_after_src_reset)) begin
                pending = pending + 1;
                sent_times.push_back($realtime);
            end else begin
                uncertain = uncertain + 1;
            end
        end
        if (first_after_src_reset) begin
            first_after_src_reset = 1'b0;
        end else if (sending && !src_rst && since_dst_reset > 3
                     && $realtime - last_pulse > 8.0 * dst_half + 2.0 * src_half
                     && $urandom_range(0, 3) == 0) begin
            src_pulse <= 1'b1;
            last_pulse = $realtime;
        end
    end

    always @(posedge dst_clk) begin
        if (dst_pulse) begin
            if (dst_rst)
                fail("pulse during destination reset");
            if (pending > 0) begin
                pending = pending - 1;
                void'(sent_times.pop_front());
            end else if (uncertain > 0) begin
                uncertain = uncertain - 1;
            end else begin
                fail("pulse with none in flight");
            end
            received = received + 1;
        end
    end

    // Reset the source and pulse in the first cycle after its release
    task automatic reset_source(input integer cycles);
        #(1.7);
        src_rst = 1'b1;
        repeat (cycles) @(posedge src_clk);
        wait ($realtime - last_pulse > 8.0 * dst_half + 2.0 * src_half);
        @(posedge src_clk);
        src_rst <= 1'b0;
        src_pulse <= 1'b1;
        last_pulse = $realtime;
        first_after_src_reset = 1'b1;
        first_cycle_pulses = first_cycle_pulses + 1;
    endtask

    task automatic reset_destination(input integer cycles);
        #(2.9);
        dst_rst = 1'b1;
        repeat (cycles) @(posedge dst_clk);
        dst_rst <= 1'b0;
    endtask

    integer round;
    integer cut_pulses = 0;

    initial begin
        #(1.0);
        src_rst = 1'b1;
        dst_rst = 1'b1;
        #(50.0);
        src_rst = 1'b0;
        dst_rst = 1'b0;
        sending = 1'b1;

        for (round = 0; round < 60; round = round + 1) begin
            if (round == 30) begin
                src_half = 9.0;
                dst_half = 2.6;
            end
            #($urandom_range(500, 3000) * 1.0);
            if (round % 2 == 0)
                reset_source($urandom_range(1, 5));
            else
                reset_destination($urandom_range(1, 5));
        end

        // Reset the source while the destination shows a pulse, at points
        // between destination edges
        for (round = 1; round < 10; round = round + 1) begin
            do begin
                @(posedge dst_clk);
                #0.001;
            end while (!dst_pulse);
            #(round * 0.2 * dst_half - 0.001);
            if (!dst_pulse)
                fail("destination pulse gone before the source reset");
            cut_pulses = cut_pulses + 1;
            src_rst = 1'b1;
            repeat ($urandom_range(1, 5)) @(posedge src_clk);
            src_rst <= 1'b0;
            #($urandom_range(200, 600) * 1.0);
        end

        // Let the last pulses arrive
        sending = 1'b0;
        #(500.0);
        if (pending != 0)
            fail($sformatf("%0d pulses lost outside a reset", pending));
        dropped = dropped + uncertain;
        if (dst_edge_changes == 0)
            fail("edge check saw no change of the destination pulse");
        $display("sent %0d, received %0d, dropped in resets %0d, first-cycle pulses %0d, source resets under a shown pulse %0d",
                 sent, received, dropped, first_cycle_pulses, cut_pulses);
        if (received < 500)
            fail("too few pulses");
        $display("PASS tb_rme_pulse_sync");
        $finish;
    end

endmodule
