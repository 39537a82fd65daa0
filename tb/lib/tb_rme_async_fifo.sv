// Asynchronous FIFO testbench
`timescale 1ns/1ps

module tb_rme_async_fifo;

    parameter ADDR_WIDTH = 4;
    parameter SEED       = 1;
    parameter WR_CYCLES  = 300000;

    localparam DATA_WIDTH  = 32;
    localparam DEPTH       = 1 << ADDR_WIDTH;
    localparam EPOCH_BITS  = 10;
    localparam SEQ_BITS    = 22;
    localparam FLUSH_LIMIT = 8;

    // Clocks that drift against each other
    reg  wr_clk = 1'b0;
    reg  rd_clk = 1'b0;
    real wr_half = 5.0;
    real rd_half = 3.7;
    real wr_target = 5.0;
    real rd_target = 3.7;
    integer phase = 0;
    reg  done = 1'b0;

    always begin
        #(wr_half) wr_clk = ~wr_clk;
    end

    always begin
        #(rd_half) rd_clk = ~rd_clk;
    end

    // Move each half period a small step towards its target
    always @(posedge wr_clk) begin : drift
        integer wr_step;
        integer rd_step;
        wr_step = $urandom_range(0, 200);
        rd_step = $urandom_range(0, 200);
        wr_half = wr_half + (wr_target - wr_half) * 0.002 + (wr_step - 100) * 1.0e-5;
        rd_half = rd_half + (rd_target - rd_half) * 0.002 + (rd_step - 100) * 1.0e-5;
    end

    reg                   wr_rst = 1'b1;
    reg                   rd_rst = 1'b1;
    reg                   wr_closing = 1'b1;
    reg                   rd_closing = 1'b1;
    reg                   wr_valid = 1'b0;
    wire                  wr_ready;
    reg  [DATA_WIDTH-1:0] wr_data = 0;
    reg                   wr_first = 1'b0;
    wire [ADDR_WIDTH:0]   wr_level;
    wire                  wr_flush;
    wire                  rd_valid;
    reg                   rd_ready = 1'b0;
    wire [DATA_WIDTH-1:0] rd_data;
    wire                  rd_first;
    wire [ADDR_WIDTH:0]   rd_level;
    wire                  rd_flush;

    rme_async_fifo #(.DATA_WIDTH(DATA_WIDTH), .ADDR_WIDTH(ADDR_WIDTH)) dut (
        .wr_clk   (wr_clk),
        .wr_rst   (wr_rst),
        .wr_closing (wr_closing),
        .wr_valid (wr_valid),
        .wr_ready (wr_ready),
        .wr_data  (wr_data),
        .wr_first (wr_first),
        .wr_level (wr_level),
        .wr_flush (wr_flush),
        .rd_clk   (rd_clk),
        .rd_rst   (rd_rst),
        .rd_closing (rd_closing),
        .rd_valid (rd_valid),
        .rd_ready (rd_ready),
        .rd_data  (rd_data),
        .rd_first (rd_first),
        .rd_level (rd_level),
        .rd_flush (rd_flush)
    );

    // Failure reporting
    task automatic fail(input string reason);
        $display("FAIL tb_rme_async_fifo: %s (t=%0t)", reason, $time);
        $fatal(1);
    endtask

    // Scoreboard of written words: first bit per word
    bit first_of [bit [DATA_WIDTH-1:0]];

    // Stall settings per phase, in percent
    integer wr_busy = 90;
    integer rd_busy = 90;

    // Writer
    reg [EPOCH_BITS-1:0] wr_epoch = 0;
    reg [SEQ_BITS-1:0]   wr_seq = 0;
    integer frame_left = 0;
    integer words_written = 0;
    integer wr_cycle = 0;
    integer first_cycle_writes = 0;
    integer full_seen = 0;
    reg     wr_open_seen = 1'b0;

    task automatic next_word;
        if (frame_left == 0) begin
            frame_left = $urandom_range(1, 24);
            wr_first <= 1'b1;
        end else begin
            wr_first <= 1'b0;
        end
        wr_data <= {wr_epoch, wr_seq};
    endtask

    always @(posedge wr_rst) begin
        wr_epoch   = wr_epoch + 1'b1;
        wr_seq     = 0;
        frame_left = 0;
        wr_valid  <= 1'b0;
    end

    always @(posedge wr_clk) begin : writer
        reg offer;
        wr_cycle = wr_cycle + 1;

        // Check the write side against the reset state
        if (wr_ready === 1'bx || wr_flush === 1'bx)
            fail("unknown write-side control");
        if (wr_ready && (wr_rst || (rd_rst && !rd_unannounced)))
            fail("wr_ready high while a side is in reset");
        if (wr_flush && wr_rst)
            fail("wr_flush during own reset");
        if (wr_level > DEPTH)
            fail("wr_level above depth");
        if (wr_ready)
            wr_open_seen = 1'b1;
        if (!wr_ready && wr_open_seen && !wr_rst && !rd_rst && wr_level == DEPTH)
            full_seen = full_seen + 1;

        if (wr_rst) begin
            wr_open_seen = 1'b0;
        end else begin
            offer = wr_valid;

            // Record an accepted word
            if (wr_valid && wr_ready) begin
                if (wr_flush)
                    fail("word accepted with wr_flush");
                first_of[wr_data] = wr_first;
                words_written = words_written + 1;
                wr_seq = wr_seq + 1'b1;
                frame_left = frame_left - 1;
                offer = 1'b0;
            end

            // Drop the rest of the frame on a flush
            if (wr_flush) begin
                wr_epoch = wr_epoch + 1'b1;
                wr_seq = 0;
                frame_left = 0;
                offer = 1'b0;
                wr_open_seen = 1'b0;
            end

            // Offer the next word after a random stall
            if (!offer && !done && $urandom_range(0, 99) < wr_busy) begin
                next_word();
                offer = 1'b1;
            end
            wr_valid <= offer;
        end
    end

    // Reader
    reg [EPOCH_BITS-1:0] rd_epoch = 0;
    reg [SEQ_BITS-1:0]   rd_seq = 0;
    reg                  rd_any = 1'b0;
    reg                  rd_flushed = 1'b1;
    reg                  rd_in_frame = 1'b0;
    reg                  held_valid = 1'b0;
    reg [DATA_WIDTH:0]   held_word = 0;
    integer words_read = 0;
    integer frames_read = 0;
    integer first_cycle_reads = 0;
    integer rd_cycle = 0;
    integer idle_cycles = 0;

    always @(posedge rd_rst) begin
        rd_flushed  = 1'b1;
        rd_in_frame = 1'b0;
        rd_ready   <= 1'b0;
    end

    always @(posedge rd_clk) begin : reader
        reg [EPOCH_BITS-1:0] epoch;
        reg [SEQ_BITS-1:0]   seq;
        rd_cycle = rd_cycle + 1;

        if (rd_valid === 1'bx || rd_flush === 1'bx)
            fail("unknown read-side control");
        if (rd_valid && (rd_rst || (wr_rst && !wr_unannounced)))
            fail("rd_valid high while a side is in reset");
        if (rd_flush && rd_rst)
            fail("rd_flush during own reset");
        if (rd_level > DEPTH)
            fail("rd_level above depth");

        // Check that an offered word holds until taken
        if (held_valid && !rd_flush && !rd_rst && rd_valid && {rd_first, rd_data} !== held_word)
            fail("read word changed before it was taken");
        held_valid = rd_valid && !rd_ready;
        held_word  = {rd_first, rd_data};

        if (!rd_rst) begin
            if (rd_flush) begin
                rd_flushed  = 1'b1;
                rd_in_frame = 1'b0;
            end

            // Check every word taken
            if (rd_valid && rd_ready) begin
                if (rd_flush)
                    fail("word read with rd_flush");
                {epoch, seq} = rd_data;
                if (!first_of.exists(rd_data))
                    fail($sformatf("word %h was never written", rd_data));
                if (first_of[rd_data] !== rd_first)
                    fail($sformatf("first bit of word %h is %b", rd_data, rd_first));
                if (rd_any && epoch == rd_epoch) begin
                    if (rd_flushed)
                        fail($sformatf("word %h of a flushed epoch delivered", rd_data));
                    if (seq != rd_seq + 1'b1)
                        fail($sformatf("word %h after %h: lost or duplicated", rd_data, {rd_epoch, rd_seq}));
                end else begin
                    if (rd_any && !rd_flushed)
                        fail($sformatf("epoch changed at %h without a flush", rd_data));
                    if (seq != 0)
                        fail($sformatf("epoch starts at word %h, not at its first word", rd_data));
                    if (!rd_first)
                        fail("first word after a flush has no first bit");
                end
                if (rd_first) begin
                    rd_in_frame = 1'b1;
                    frames_read = frames_read + 1;
                end
                if (!rd_in_frame)
                    fail("word outside a frame");
                first_of.delete(rd_data);
                rd_epoch   = epoch;
                rd_seq     = seq;
                rd_any     = 1'b1;
                rd_flushed = 1'b0;
                words_read = words_read + 1;
                idle_cycles = 0;
            end else begin
                idle_cycles = idle_cycles + 1;
                if (idle_cycles > 20000)
                    fail("no word read for 20000 cycles");
            end

            // Take words after random stalls
            rd_ready <= done || ($urandom_range(0, 99) < rd_busy);
        end
    end

    // Flush pulse expectations
    integer wr_flush_due = 0;
    integer rd_flush_due = 0;
    integer wr_flush_count = 0;
    integer rd_flush_count = 0;
    integer wr_since_event = 1000;
    integer rd_since_event = 1000;
    reg     wr_flush_prev = 1'b0;
    reg     rd_flush_prev = 1'b0;
    reg     wr_open_at_event = 1'b0;
    reg     rd_open_at_event = 1'b0;
    reg     rd_shown_valid = 1'b0;

    always @(posedge wr_clk) begin
        wr_since_event = wr_since_event + 1;
        if (wr_flush) begin
            wr_flush_count = wr_flush_count + 1;
            if (wr_flush_prev)
                fail("wr_flush longer than one cycle");
            if (wr_since_event > FLUSH_LIMIT)
                fail("wr_flush without a reset of the read side");
            wr_flush_due = 0;
        end
        if (wr_flush_due > 0 && wr_since_event > FLUSH_LIMIT)
            fail("read-side reset gave no wr_flush");
        wr_flush_prev = wr_flush;
    end

    always @(posedge rd_clk) begin
        rd_since_event = rd_since_event + 1;
        if (rd_valid)
            rd_shown_valid = 1'b1;
        if (rd_flush) begin
            rd_flush_count = rd_flush_count + 1;
            if (rd_flush_prev)
                fail("rd_flush longer than one cycle");
            if (rd_since_event > FLUSH_LIMIT)
                fail("rd_flush without a reset of the write side");
            rd_flush_due = 0;
            rd_shown_valid = 1'b0;
        end
        if (rd_flush_due > 0 && rd_since_event > FLUSH_LIMIT)
            fail("write-side reset gave no rd_flush");
        if (rd_rst)
            rd_shown_valid = 1'b0;
        rd_flush_prev = rd_flush;
    end

    // A side that has shown ready or valid since its last flush is open, so a
    // reset of the other side must reach it as exactly one flush pulse. A reset
    // of its own that follows replaces the pulse.
    always @(posedge rd_rst) begin
        rd_flush_due = 0;
        rd_shown_valid = 1'b0;
        wr_since_event = 0;
        if (wr_open_seen && !wr_rst)
            wr_flush_due = 1;
    end

    always @(posedge wr_rst) begin
        wr_flush_due = 0;
        wr_open_seen = 1'b0;
        rd_since_event = 0;
        if (rd_shown_valid && !rd_rst)
            rd_flush_due = 1;
    end

    // Reset one side for a few of its own cycles, asserted between its clock
    // edges. Three resets in four follow the closing request by four clocks of
    // the other side, as the reset controller does, and the other side must be
    // closed throughout. Without the request the other side may stay open until
    // its flush pulse.
    integer wr_resets = 0;
    integer rd_resets = 0;
    integer unannounced_resets = 0;
    bit     wr_unannounced = 1'b0;
    bit     rd_unannounced = 1'b0;

    always @(posedge rd_clk)
        if (rd_flush)
            wr_unannounced = 1'b0;

    always @(negedge wr_rst)
        wr_unannounced = 1'b0;

    always @(posedge wr_clk)
        if (wr_flush)
            rd_unannounced = 1'b0;

    always @(negedge rd_rst)
        rd_unannounced = 1'b0;

    task automatic pulse_wr_reset(input integer cycles);
        #($urandom_range(1, 9000) * 0.001);
        if ($urandom_range(0, 3) != 0) begin
            wr_closing = 1'b1;
            repeat (4) @(posedge rd_clk);
        end else begin
            wr_unannounced = 1'b1;
            unannounced_resets = unannounced_resets + 1;
        end
        @(posedge wr_clk);
        #(wr_half * $urandom_range(10, 90) * 0.01);
        wr_rst = 1'b1;
        repeat (cycles) @(posedge wr_clk);

        // Offer a word in the first cycle after the release
        wr_rst <= 1'b0;
        wr_closing <= 1'b0;
        next_word();
        wr_valid <= 1'b1;
        first_cycle_writes = first_cycle_writes + 1;
        wr_resets = wr_resets + 1;
    endtask

    task automatic pulse_rd_reset(input integer cycles);
        #($urandom_range(1, 9000) * 0.001);
        if ($urandom_range(0, 3) != 0) begin
            rd_closing = 1'b1;
            repeat (4) @(posedge wr_clk);
        end else begin
            rd_unannounced = 1'b1;
            unannounced_resets = unannounced_resets + 1;
        end
        @(posedge rd_clk);
        #(rd_half * $urandom_range(10, 90) * 0.01);
        rd_rst = 1'b1;
        repeat (cycles) @(posedge rd_clk);

        // Take a word in the first cycle after the release
        rd_rst <= 1'b0;
        rd_closing <= 1'b0;
        rd_ready <= 1'b1;
        first_cycle_reads = first_cycle_reads + 1;
        rd_resets = rd_resets + 1;
    endtask

    task automatic set_phase(input integer number);
        phase = number;
        case (number % 4)
            0: begin wr_target = 10.0; rd_target = 2.5;  wr_busy = 95; rd_busy = 95; end
            1: begin wr_target = 2.5;  rd_target = 10.0; wr_busy = 95; rd_busy = 70; end
            2: begin wr_target = 5.0;  rd_target = 5.0005; wr_busy = 60; rd_busy = 30; end
            default: begin wr_target = 4.0; rd_target = 6.3; wr_busy = 100; rd_busy = 100; end
        endcase
        $display("phase %0d: written %0d read %0d frames %0d, wr resets %0d rd resets %0d",
                 number, words_written, words_read, frames_read, wr_resets, rd_resets);
    endtask

    integer seed_value;
    integer step;
    integer lost_words;

    initial begin
        seed_value = $urandom(SEED);
        $display("tb_rme_async_fifo: depth %0d, %0d write cycles", DEPTH, WR_CYCLES);
        set_phase(0);

        // Release write side first, then read side
        repeat (3) @(posedge wr_clk);
        wr_rst <= 1'b0;
        wr_closing <= 1'b0;
        repeat (5) @(posedge rd_clk);
        rd_rst <= 1'b0;
        rd_closing <= 1'b0;

        // Traffic with resets of one side alone
        step = 0;
        while (wr_cycle < WR_CYCLES) begin
            repeat ($urandom_range(200, 3000)) @(posedge wr_clk);
            step = step + 1;
            if (step % 12 == 0)
                set_phase(step / 12);
            case ($urandom_range(0, 9))
                0, 1, 2, 3: pulse_wr_reset($urandom_range(1, 12));
                4, 5, 6, 7: pulse_rd_reset($urandom_range(1, 12));
                8: begin
                    fork
                        pulse_wr_reset($urandom_range(1, 6));
                        pulse_rd_reset($urandom_range(1, 6));
                    join
                end
                default: ;
            endcase
        end

        // Drain without resets
        done = 1'b1;
        $display("draining: written %0d read %0d", words_written, words_read);
        repeat (2000) @(posedge wr_clk);
        wait (!wr_valid);
        repeat (500) @(posedge rd_clk);

        lost_words = first_of_last_epoch();
        if (lost_words != 0)
            fail($sformatf("%0d words of the last epoch never read", lost_words));
        if (wr_resets < 20 || rd_resets < 20)
            fail("too few resets");
        if (full_seen == 0)
            fail("FIFO never reached full");
        if (wr_flush_count == 0 || rd_flush_count == 0)
            fail("no flush pulses seen");
        if (unannounced_resets == 0)
            fail("no reset without a closing request");
        $display("written %0d read %0d frames %0d, wr resets %0d rd resets %0d",
                 words_written, words_read, frames_read, wr_resets, rd_resets);
        $display("flush pulses wr %0d rd %0d, full cycles %0d, first-cycle writes %0d reads %0d, resets without closing %0d",
                 wr_flush_count, rd_flush_count, full_seen, first_cycle_writes, first_cycle_reads, unannounced_resets);
        $display("PASS tb_rme_async_fifo");
        $finish;
    end

    // Words still held at the end must be from flushed epochs only
    function automatic integer first_of_last_epoch;
        integer count;
        count = 0;
        foreach (first_of[word]) begin
            if (word[DATA_WIDTH-1 -: EPOCH_BITS] == wr_epoch)
                count = count + 1;
            else
                first_of.delete(word);
        end
        return count;
    endfunction

    // Time-out
    initial begin
        #(WR_CYCLES * 40.0 + 2.0e6);
        $display("FAIL tb_rme_async_fifo: time-out");
        $fatal(1);
    end

endmodule
