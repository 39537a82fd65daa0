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
    // or while the source waits for the echo is held and must arrive once. A
    // destination reset drops the pulses in flight, and a source reset leaves
    // each of them uncertain, because it may still arrive or be dropped.
    wire src_open = dut.src_live & dut.echo_at_src;
    realtime pending_time[$];
    bit      pending_held[$];
    bit      pending_early[$];
    integer  uncertain = 0;
    realtime uncertain_since = 0;
    integer  sent = 0;
    integer  held_sent = 0;
    integer  received = 0;
    integer  dropped = 0;
    realtime last_pulse = 0;
    reg      sending = 1'b0;

    function automatic realtime latency();
        return 14.0 * dst_half + 4.0 * src_half;
    endfunction

    // Known misses, counted only when listed with +known_miss
    string  known_miss = "";
    integer merged_misses = 0;
    integer early_misses = 0;

    initial
        void'($value$plusargs("known_miss=%s", known_miss));

    function automatic bit listed(input string name);
        for (int index = 0; index + name.len() <= known_miss.len(); index++)
            if (known_miss.substr(index, index + name.len() - 1) == name)
                return 1'b1;
        return 1'b0;
    endfunction

    task automatic lost_by_rtl(input string name, input string reason);
        if (!listed(name))
            fail(reason);
        $display("  miss %s: %s (t=%0t)", name, reason, $time);
        if (name == "held_merged")
            merged_misses = merged_misses + 1;
        else
            early_misses = early_misses + 1;
    endtask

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
            for (index = pending_time.size() - 1; index >= 0; index = index - 1)
                if (!pending_held[index]) begin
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
    reg     first_after_src_reset = 1'b0;
    integer first_cycle_pulses = 0;

    always @(posedge src_clk) begin : send
        integer index;
        bit     carried;
        bit     dst_closed;
        src_pulse <= 1'b0;
        dst_closed = dst_rst || !dut.dst_echo;

        // Record each pulse the source takes as held until the source is open
        if (!src_rst && src_pulse) begin
            sent = sent + 1;
            pending_time.push_back($realtime);
            pending_held.push_back(1'b1);
            pending_early.push_back(1'b0);
            if (dst_rst || !src_open)
                held_sent = held_sent + 1;
        end

        // Follow the held pulses into one toggle when the source is open. Only
        // the first of them can arrive, and a toggle that meets a destination
        // which has not echoed yet may be lost.
        if (!src_rst && src_open) begin
            carried = 1'b0;
            for (index = 0; index < pending_time.size(); index = index + 1) begin
                if (pending_held[index]) begin
                    if (carried) begin
                        lost_by_rtl("held_merged", $sformatf("pulse sent at %0.3f ns merged with an earlier held pulse",
                                                             pending_time[index]));
                        pending_time.delete(index);
                        pending_held.delete(index);
                        pending_early.delete(index);
                        index = index - 1;
                    end else begin
                        carried = 1'b1;
                        pending_held[index] = 1'b0;
                        pending_early[index] = dst_closed;
                        pending_time[index] = $realtime;
                        last_pulse = $realtime;
                    end
                end
            end
        end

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
        if (pending_time.size() > 0 && !pending_held[0] && $realtime - pending_time[0] > latency()) begin
            if (!pending_early[0])
                fail($sformatf("pulse sent or released at %0.3f ns not delivered", pending_time[0]));
            lost_by_rtl("early_destination_reset",
                        $sformatf("pulse released at %0.3f ns lost, toggled while the destination was in reset or had not echoed",
                                  pending_time[0]));
            void'(pending_time.pop_front());
            void'(pending_held.pop_front());
            void'(pending_early.pop_front());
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
        if (pending_time.size() != 0)
            fail($sformatf("%0d pulses never delivered, the first sent at %0.3f ns",
                           pending_time.size(), pending_time[0]));
        dropped = dropped + uncertain;
        if (dst_edge_changes == 0)
            fail("edge check saw no change of the destination pulse");
        $display("sent %0d (%0d held), received %0d, dropped in resets %0d, first-cycle pulses %0d, source resets under a shown pulse %0d",
                 sent, held_sent, received, dropped, first_cycle_pulses, cut_pulses);
        if (received < 500)
            fail("too few pulses");
        if (listed("held_merged") && merged_misses == 0)
            fail("held_merged listed as a known miss but not seen");
        if (listed("early_destination_reset") && early_misses == 0)
            fail("early_destination_reset listed as a known miss but not seen");
        if (merged_misses + early_misses > 0) begin
            $display("MISS tb_rme_pulse_sync: %0d held pulses merged with another, %0d toggled into a destination reset before the echo fell",
                     merged_misses, early_misses);
        end else begin
            $display("PASS tb_rme_pulse_sync");
        end
        $finish;
    end

endmodule
