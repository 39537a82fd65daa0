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

    // Pulses that must arrive, oldest first, each with the time it was sent and
    // whether the source still holds it. A pulse sent during a destination reset
    // or while the source waits for the destination is held and must arrive once.
    // A destination reset drops the pulses in flight, unless the source holds one
    // again, which must then arrive once. A source reset leaves each of them
    // uncertain, because it may still arrive or be dropped.
    realtime pending_time[$];
    bit      pending_held[$];
    bit      pending_early[$];
    realtime dropped_time[$];
    integer  uncertain = 0;
    realtime uncertain_since = 0;
    integer  sent = 0;
    integer  held_sent = 0;
    integer  held_again = 0;
    integer  in_flight_again = 0;
    integer  received = 0;
    integer  dropped = 0;
    realtime last_pulse = 0;
    reg      sending = 1'b0;

    function automatic realtime latency();
        return 14.0 * dst_half + 4.0 * src_half;
    endfunction

    // A held pulse may wait for the count to return from the destination
    function automatic realtime send_limit();
        return 16.0 * dst_half + 8.0 * src_half;
    endfunction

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
        integer index;
        showing = (shown && !dst_rst && pending_time.size() > 0 && !pending_held[0]) ? 1 : 0;

        // Drop the pulses in flight at a destination reset, keep the held ones
        if (dst_rst) begin
            dropped = dropped + uncertain;
            uncertain = 0;
            dropped_time.delete();
            for (index = pending_time.size() - 1; index >= 0; index = index - 1)
                if (!pending_held[index]) begin
                    dropped_time.push_front(pending_time[index]);
                    pending_time.delete(index);
                    pending_held.delete(index);
                    pending_early.delete(index);
                    dropped = dropped + 1;
                end
        end else begin
            while (pending_time.size() > showing) begin
                void'(pending_time.pop_back());
                void'(pending_held.pop_back());
                void'(pending_early.pop_back());
                uncertain = uncertain + 1;
            end
            uncertain_since = $realtime;
        end
    end

    // Send pulses at least four destination clocks after the last pulse sent or
    // released at any time outside a source reset, destination resets included,
    // and one in the first cycle after each source reset
    reg      first_after_src_reset = 1'b0;
    integer  first_cycle_pulses = 0;
    realtime open_since = 0;

    realtime src_edge_time[0:2];

    always @(posedge src_clk) begin : send
        integer index;
        integer count;
        bit     found;
        bit     holding;
        src_pulse <= 1'b0;

        // Record each pulse the source takes as held until the source sends it
        if (!src_rst && src_pulse) begin
            sent = sent + 1;
            pending_time.push_back($realtime);
            pending_held.push_back(1'b1);
            pending_early.push_back(1'b0);
            if (dst_rst || !dut.src_open)
                held_sent = held_sent + 1;
        end

        // Hold again the pulses that left after the destination reset had
        // asserted, once the source sees the destination closed, and a pulse
        // dropped at that reset if it left three source clocks back. Check that
        // the source holds the same number again.
        if (!src_rst && dut.src_closed) begin
            count = 0;
            for (index = 0; index < pending_time.size(); index = index + 1)
                if (!pending_held[index] && pending_early[index]) begin
                    pending_held[index] = 1'b1;
                    count = count + 1;
                end
            held_again = held_again + count;
            found = 1'b0;
            for (index = 0; index < dropped_time.size() && !found; index = index + 1)
                if (dut.recent[2] && dropped_time[index] == src_edge_time[2]) begin
                    found = 1'b1;
                    pending_time.push_front(dropped_time[index]);
                    pending_held.push_front(1'b1);
                    pending_early.push_front(1'b0);
                    dropped_time.delete(index);
                    dropped = dropped - 1;
                    count = count + 1;
                    in_flight_again = in_flight_again + 1;
                end
            if (count != dut.recent[0] + dut.recent[1] + dut.recent[2])
                fail($sformatf("source held again %0d pulses, but %0d left after the destination reset or were dropped by it",
                               dut.recent[0] + dut.recent[1] + dut.recent[2], count));
        end

        // Follow each pulse the source sends, the oldest held one first
        found = 1'b0;
        if (!src_rst && dut.src_send) begin
            for (index = 0; index < pending_time.size() && !found; index = index + 1)
                if (pending_held[index]) begin
                    found = 1'b1;
                    pending_held[index] = 1'b0;
                    pending_early[index] = dst_rst || !dut.dst_open;
                    pending_time[index] = $realtime;
                    last_pulse = $realtime;
                end
            if (!found)
                fail("source sent a pulse that it did not hold");
        end

        // A held pulse must leave once the source is open
        holding = 1'b0;
        foreach (pending_held[index])
            if (pending_held[index])
                holding = 1'b1;
        if (src_rst || !dut.src_open || !holding || found)
            open_since = $realtime;
        else if ($realtime - open_since > send_limit())
            fail("held pulse not sent while the source is open");

        src_edge_time[2] = src_edge_time[1];
        src_edge_time[1] = src_edge_time[0];
        src_edge_time[0] = $realtime;

        if (first_after_src_reset) begin
            first_after_src_reset = 1'b0;
        end else if (sending && !src_rst
                     && $realtime - last_pulse > 8.0 * dst_half + 2.0 * src_half
                     && $urandom_range(0, 3) == 0) begin
            src_pulse <= 1'b1;
            last_pulse = $realtime;
        end
    end

    // Take each pulse at the destination, and check that none in flight is late
    always @(posedge dst_clk) begin
        if (uncertain > 0 && $realtime - uncertain_since > latency()) begin
            dropped = dropped + uncertain;
            uncertain = 0;
        end
        if (dst_pulse) begin
            if (dst_rst)
                fail("pulse during destination reset");
            if (pending_time.size() > 0 && !pending_held[0]) begin
                void'(pending_time.pop_front());
                void'(pending_held.pop_front());
                void'(pending_early.pop_front());
            end else if (uncertain > 0) begin
                uncertain = uncertain - 1;
            end else begin
                fail("pulse with none in flight");
            end
            received = received + 1;
        end
        if (pending_time.size() > 0 && !pending_held[0] && $realtime - pending_time[0] > latency())
            fail($sformatf("pulse sent or released at %0.3f ns not delivered", pending_time[0]));
    end

    // Reset the source and pulse in the first cycle after its release
    task automatic reset_source(input integer cycles);
        #(1.7);
        src_rst = 1'b1;
        repeat (cycles) @(posedge src_clk);
        wait ($realtime - last_pulse > 8.0 * dst_half + 2.0 * src_half);

        // Release just after an edge, so that the sending process sees the
        // release and the first pulse at the same edge as the synchronizer
        @(posedge src_clk);
        #0.05;
        src_rst = 1'b0;
        src_pulse = 1'b1;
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
        if (pending_time.size() != 0)
            fail($sformatf("%0d pulses never delivered, the first sent at %0.3f ns",
                           pending_time.size(), pending_time[0]));
        dropped = dropped + uncertain;
        if (dst_edge_changes == 0)
            fail("edge check saw no change of the destination pulse");
        $display("sent %0d (%0d held, %0d held again after a destination reset, %0d of them in flight at it), received %0d, dropped in resets %0d",
                 sent, held_sent, held_again + in_flight_again, in_flight_again, received, dropped);
        $display("first-cycle pulses %0d, source resets under a shown pulse %0d", first_cycle_pulses, cut_pulses);
        if (received < 500)
            fail("too few pulses");
        if (held_again == 0)
            fail("no pulse sent during a destination reset before the source saw it");
        $display("PASS tb_rme_pulse_sync");
        $finish;
    end

endmodule
