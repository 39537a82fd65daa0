// Pulse synchronizer with late-resolving synchronizers
`timescale 1ns/1ps

module tb_rme_pulse_sync_skew;

    // Clocks
    // Half periods are even picoseconds and every reset hold changes at an odd
    // picosecond, so a reset never asserts in the same instant as a clock edge.
    integer src_half_ps = 8334;
    integer dst_half_ps = 20000;
    integer rounds      = 200;

    reg src_clk = 1'b0;
    reg dst_clk = 1'b0;

    initial begin
        void'($value$plusargs("src_half_ps=%d", src_half_ps));
        void'($value$plusargs("dst_half_ps=%d", dst_half_ps));
        void'($value$plusargs("rounds=%d", rounds));
        if (src_half_ps % 2 != 0 || dst_half_ps % 2 != 0)
            fail("half periods must be even picoseconds");
    end

    initial begin
        #(2.0 * $urandom_range(1, 2000) / 1000.0);
        forever #(src_half_ps / 1000.0) src_clk = ~src_clk;
    end

    initial begin
        #(2.0 * $urandom_range(1, 2000) / 1000.0);
        forever #(dst_half_ps / 1000.0) dst_clk = ~dst_clk;
    end

    function automatic real src_period();
        return 2.0 * src_half_ps / 1000.0;
    endfunction

    function automatic real dst_period();
        return 2.0 * dst_half_ps / 1000.0;
    endfunction

    // Resets through the reset synchronizer of each domain
    reg  src_hold = 1'b1;
    reg  dst_hold = 1'b1;
    wire src_rst;
    wire dst_rst;

    rme_reset_sync src_reset_sync (
        .clk     (src_clk),
        .rst_in  (src_hold),
        .rst_out (src_rst)
    );

    rme_reset_sync dst_reset_sync (
        .clk     (dst_clk),
        .rst_in  (dst_hold),
        .rst_out (dst_rst)
    );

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

    task automatic fail(input string reason);
        $display("FAIL tb_rme_pulse_sync_skew: %s (t=%0.3f ns)", reason, $realtime);
        $fatal(1);
    endtask

    // Move to an odd picosecond
    task automatic to_odd_ps();
        longint now_ps;
        now_ps = longint'($realtime * 1000.0 + 0.5);
        if (now_ps % 2 == 0)
            #0.001;
    endtask

    // Pulse bookkeeping
    // A pulse the source takes while neither reset has asserted since is owed,
    // and must arrive exactly once. Every pulse still owed when either reset
    // asserts is in flight and may arrive once or be dropped. Deliveries carry
    // no identity, so each is matched to the oldest owed pulse first, which is
    // the reading most lenient to a late pulse, and only then to one in flight.
    realtime owed[$];
    integer  in_flight = 0;
    realtime last_delivery = 0;
    realtime last_release = 0;
    realtime last_send = 0;
    realtime last_dst_assert = -1000.0;
    realtime last_src_release = -1000.0;
    integer  sent = 0;
    integer  sent_in_dst_reset = 0;
    integer  sent_first_clock = 0;
    integer  sent_just_after_dst_assert = 0;
    integer  delivered = 0;
    integer  in_flight_total = 0;
    integer  in_flight_expired = 0;
    realtime longest_stall = 0;

    function automatic integer pending();
        return owed.size() + in_flight;
    endfunction

    always @(posedge src_rst or posedge dst_rst) begin
        in_flight       = in_flight + owed.size();
        in_flight_total = in_flight_total + owed.size();
        owed.delete();
    end

    always @(posedge dst_rst)
        last_dst_assert = $realtime;

    always @(negedge src_rst or negedge dst_rst)
        last_release = $realtime;

    always @(negedge src_rst)
        last_src_release = $realtime;

    // Pulse source
    // A pulse is asked for at random or by the reset sequences below, at most
    // 12 pending, so that the source never holds more than 15.
    reg      traffic = 1'b0;
    reg      force_pulse = 1'b0;
    reg      first_clock_pulse = 1'b0;
    integer  gap = 0;

    always @(posedge src_clk) begin
        if (src_pulse && !src_rst) begin
            owed.push_back($realtime);
            sent      = sent + 1;
            last_send = $realtime;
            if (dst_rst)
                sent_in_dst_reset = sent_in_dst_reset + 1;
            if ($realtime - last_dst_assert < src_period())
                sent_just_after_dst_assert = sent_just_after_dst_assert + 1;
            if (first_clock_pulse && $realtime - last_src_release < 1.5 * src_period()) begin
                first_clock_pulse = 1'b0;
                sent_first_clock  = sent_first_clock + 1;
            end
        end

        // Ask in every clock of a source reset for the first clock after it
        if (first_clock_pulse && src_rst) begin
            src_pulse <= 1'b1;
        end else if (force_pulse) begin
            src_pulse <= 1'b1;
        end else if (traffic && !src_rst && gap == 0 && pending() < 12) begin
            src_pulse <= 1'b1;
            gap = $urandom_range(0, 16 * dst_half_ps / src_half_ps);
        end else begin
            src_pulse <= 1'b0;
            if (gap > 0)
                gap = gap - 1;
        end
    end

    // Pulse sink
    // A pulse is taken by a destination flop at the edge after it shows, unless
    // the destination reset has cleared it.
    realtime stall_limit;

    always @(posedge dst_clk) begin : sink
        realtime since;
        if (dst_pulse && dst_rst)
            fail("destination pulse during destination reset");
        if (dst_pulse && !dst_rst) begin
            delivered     = delivered + 1;
            last_delivery = $realtime;
            if (owed.size() > 0)
                void'(owed.pop_front());
            else if (in_flight > 0)
                in_flight = in_flight - 1;
            else
                fail("pulse delivered twice or never sent");
        end

        // Check that an owed pulse is not kept waiting while both sides run
        if (owed.size() > 0 && !src_rst && !dst_rst) begin
            since = $realtime - owed[0];
            if ($realtime - last_release < since)
                since = $realtime - last_release;
            if ($realtime - last_delivery < since)
                since = $realtime - last_delivery;
            if (since > longest_stall)
                longest_stall = since;
            if (since > stall_limit)
                fail($sformatf("%0d owed pulses not delivered, the last sent at %0.3f ns, destination reset last asserted at %0.3f ns",
                               owed.size(), owed[owed.size() - 1], last_dst_assert));
        end

        // Drop the pulses in flight that can no longer arrive
        if (in_flight > 0 && owed.size() == 0 && !src_rst && !dst_rst
            && $realtime - last_release > stall_limit && $realtime - last_send > stall_limit
            && $realtime - last_delivery > stall_limit) begin
            in_flight_expired = in_flight_expired + in_flight;
            in_flight = 0;
        end
    end

    // Reset sequences
    task automatic hold_source(input real length);
        to_odd_ps();
        src_hold = 1'b1;
        #(length);
        to_odd_ps();
        src_hold = 1'b0;
    endtask

    task automatic hold_destination(input real length);
        to_odd_ps();
        dst_hold = 1'b1;
        #(length);
        to_odd_ps();
        dst_hold = 1'b0;
    endtask

    function automatic real hold_length();
        return $urandom_range(1, 800) * 1.0;
    endfunction

    // Assert the destination reset shortly before or after the source clock
    // edge at which a forced pulse is taken
    integer aimed = 0;

    task automatic aimed_destination_reset();
        real offset;
        // Mostly from an idle source, so that the forced pulse leaves at once
        if ($urandom_range(0, 3) != 0) begin
            traffic = 1'b0;
            while (pending() != 0)
                @(posedge src_clk);
            traffic = 1'b1;
        end
        @(posedge src_clk);
        force_pulse = 1'b1;
        @(posedge src_clk);
        #0.001;
        force_pulse = 1'b0;
        if ($urandom_range(0, 3) == 0)
            offset = src_period() + $urandom_range(1, src_half_ps) / 1000.0;
        else
            offset = src_period() - $urandom_range(3, src_half_ps) / 1000.0;
        #(offset - 0.001);
        aimed = aimed + 1;
        hold_destination(hold_length());
    endtask

    task automatic source_reset();
        first_clock_pulse = ($urandom_range(0, 1) == 0);
        hold_source(hold_length());
        wait (!src_rst);
    endtask

    task automatic both_resets();
        real lead;
        lead = $urandom_range(0, 400) * 1.0;
        fork
            hold_source(hold_length());
            begin
                #(lead);
                hold_destination(hold_length());
            end
        join
    endtask

    integer round;
    integer kind;

    initial begin
        stall_limit = 0;
        #0.001;
        stall_limit = 20.0 * dst_period() + 12.0 * src_period();
        $display("tb_rme_pulse_sync_skew: source %0.3f ns, destination %0.3f ns, %0d rounds",
                 src_period(), dst_period(), rounds);

        #(101.0);
        src_hold = 1'b0;
        dst_hold = 1'b0;
        wait (!src_rst && !dst_rst);
        traffic = 1'b1;

        for (round = 0; round < rounds; round = round + 1) begin
            #($urandom_range(50, 600) * 1.0);
            kind = $urandom_range(0, 5);
            case (kind)
                0, 1, 2: aimed_destination_reset();
                3:       hold_destination(hold_length());
                4:       source_reset();
                default: both_resets();
            endcase
            wait (!src_rst && !dst_rst);

            // Leave most resets alone for long enough that a lost pulse is seen
            if ($urandom_range(0, 3) != 0)
                #(stall_limit + 2.0 * dst_period());
            if (round % 50 == 49)
                $display("tb_rme_pulse_sync_skew: round %0d, sent %0d, delivered %0d",
                         round + 1, sent, delivered);
        end

        // Let the last pulses arrive
        traffic = 1'b0;
        #(2.0 * stall_limit + 10.0 * dst_period());
        if (owed.size() != 0)
            fail($sformatf("%0d pulses never delivered, the first sent at %0.3f ns", owed.size(), owed[0]));

        $display("tb_rme_pulse_sync_skew: sent %0d, delivered %0d, in flight at a reset %0d of which %0d never arrived",
                 sent, delivered, in_flight_total, in_flight_expired + in_flight);
        $display("tb_rme_pulse_sync_skew: sent during a destination reset %0d, within a source clock after its assertion %0d, first clock after a source reset %0d",
                 sent_in_dst_reset, sent_just_after_dst_assert, sent_first_clock);
        $display("tb_rme_pulse_sync_skew: aimed destination resets %0d, longest wait of an owed pulse %0.1f ns of %0.1f ns allowed",
                 aimed, longest_stall, stall_limit);
        if (sent < 20 * rounds / 10)
            fail("too few pulses");
        if (sent_just_after_dst_assert < rounds / 10)
            fail("too few pulses just after a destination reset asserted");
        if (sent_first_clock == 0)
            fail("no pulse in the first clock after a source reset");
        $display("PASS tb_rme_pulse_sync_skew");
        $finish;
    end

endmodule
