// Asynchronous FIFO reset-crossing testbench
`timescale 1ns/1ps

module tb_rme_async_fifo_reset;

    parameter ADDR_WIDTH = 4;
    parameter PHASES     = 16;

    localparam DATA_WIDTH  = 32;
    localparam DEPTH       = 1 << ADDR_WIDTH;
    localparam EPOCH_BITS  = 10;
    localparam SEQ_BITS    = 22;
    localparam CLOSE_EDGES = 3;
    localparam WR_HALF     = 5.0;
    localparam RD_HALF     = 3.65;

    // Clocks
    reg wr_clk = 1'b0;
    reg rd_clk = 1'b0;

    always #(WR_HALF) wr_clk = ~wr_clk;
    always #(RD_HALF) rd_clk = ~rd_clk;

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

    // Outputs of each side may change only at that side's own clock edge
    integer wr_edge_faults;
    integer wr_edge_changes;
    integer rd_edge_faults;
    integer rd_edge_changes;

    tb_edge_check #(.NAME("write side"), .WIDTH(ADDR_WIDTH + 3), .INPUT_WIDTH(DATA_WIDTH + 2)) wr_edges (
        .clk     (wr_clk),
        .rst     (wr_rst),
        .watched ({wr_ready, wr_flush, wr_level}),
        .inputs  ({wr_valid, wr_first, wr_data}),
        .faults  (wr_edge_faults),
        .changes (wr_edge_changes)
    );

    tb_edge_check #(.NAME("read side"), .WIDTH(DATA_WIDTH + ADDR_WIDTH + 4), .INPUT_WIDTH(1)) rd_edges (
        .clk     (rd_clk),
        .rst     (rd_rst),
        .watched ({rd_valid, rd_first, rd_flush, rd_data, rd_level}),
        .inputs  (rd_ready),
        .faults  (rd_edge_faults),
        .changes (rd_edge_changes)
    );

    integer failures = 0;

    task automatic fail(input string reason);
        failures = failures + 1;
        if (failures <= 20)
            $display("check failed at %0.3f ns: %s", $realtime, reason);
    endtask

    // Scoreboard of written words: first bit per word
    bit first_of [bit [DATA_WIDTH-1:0]];

    // Writer: frames of 1 to 24 words, numbered by epoch and sequence
    reg [EPOCH_BITS-1:0] wr_epoch = 0;
    reg [SEQ_BITS-1:0]   wr_seq = 0;
    integer frame_left = 0;
    integer wr_busy = 100;
    integer words_written = 0;
    integer wr_flushes = 0;
    bit     writing = 1'b0;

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
        if (!wr_rst) begin
            offer = wr_valid;

            // Record an accepted word
            if (wr_valid && wr_ready) begin
                first_of[wr_data] = wr_first;
                words_written = words_written + 1;
                wr_seq = wr_seq + 1'b1;
                frame_left = frame_left - 1;
                offer = 1'b0;
            end

            // Start a new epoch on a flush
            if (wr_flush) begin
                wr_flushes = wr_flushes + 1;
                wr_epoch = wr_epoch + 1'b1;
                wr_seq = 0;
                frame_left = 0;
                offer = 1'b0;
            end

            // Offer the next word
            if (!offer && writing && $urandom_range(0, 99) < wr_busy) begin
                next_word();
                offer = 1'b1;
            end
            wr_valid <= offer;
        end
    end

    // Reader: every word must continue its epoch, and a new epoch must start at
    // its first word after a flush or a read-side reset
    reg [EPOCH_BITS-1:0] rd_epoch = 0;
    reg [SEQ_BITS-1:0]   rd_seq = 0;
    reg                  rd_any = 1'b0;
    reg                  rd_flushed = 1'b1;
    integer rd_percent = 100;
    integer words_read = 0;
    integer rd_flushes = 0;

    always @(posedge rd_rst) begin
        rd_flushed = 1'b1;
        rd_ready  <= 1'b0;
    end

    always @(posedge rd_clk) begin : reader
        reg [EPOCH_BITS-1:0] epoch;
        reg [SEQ_BITS-1:0]   seq;
        if (!rd_rst) begin
            if (rd_flush) begin
                rd_flushes = rd_flushes + 1;
                rd_flushed = 1'b1;
            end

            // Check every word taken
            if (rd_valid && rd_ready) begin
                {epoch, seq} = rd_data;
                if (!first_of.exists(rd_data))
                    fail($sformatf("word %h was never written", rd_data));
                else if (first_of[rd_data] !== rd_first)
                    fail($sformatf("first bit of word %h is %b", rd_data, rd_first));
                if (rd_any && epoch == rd_epoch) begin
                    if (rd_flushed)
                        fail($sformatf("word %h of a flushed epoch delivered", rd_data));
                    else if (seq != rd_seq + 1'b1)
                        fail($sformatf("word %h after %h: lost or duplicated", rd_data, {rd_epoch, rd_seq}));
                end else begin
                    if (rd_any && !rd_flushed)
                        fail($sformatf("epoch changed at %h without a flush", rd_data));
                    if (seq != 0 || !rd_first)
                        fail($sformatf("epoch starts at word %h, not at its first word", rd_data));
                end
                first_of.delete(rd_data);
                rd_epoch   = epoch;
                rd_seq     = seq;
                rd_any     = 1'b1;
                rd_flushed = 1'b0;
                words_read = words_read + 1;
            end

            rd_ready <= ($urandom_range(0, 99) < rd_percent);
        end
    end

    // Counts of the watched side across one reset of the other side. With the
    // closing request the port must be closed from the third of its own edges
    // after the request until the release, and in every round from its flush
    // pulse until the release.
    integer watched_edges = 0;
    integer open_edges = 0;
    integer late_open_edges = 0;
    bit     watching_wr = 1'b0;
    bit     watching_rd = 1'b0;
    bit     announced = 1'b0;
    bit     flushed_in_round = 1'b0;

    always @(posedge wr_clk)
        if (watching_wr) begin
            watched_edges = watched_edges + 1;
            if (wr_ready) begin
                open_edges = open_edges + 1;
                if ((announced && watched_edges > CLOSE_EDGES) || flushed_in_round)
                    late_open_edges = late_open_edges + 1;
            end
            if (wr_flush)
                flushed_in_round = 1'b1;
        end

    always @(posedge rd_clk)
        if (watching_rd) begin
            watched_edges = watched_edges + 1;
            if (rd_valid) begin
                open_edges = open_edges + 1;
                if ((announced && watched_edges > CLOSE_EDGES) || flushed_in_round)
                    late_open_edges = late_open_edges + 1;
            end
            if (rd_flush)
                flushed_in_round = 1'b1;
        end

    // Stop writing and wait until every word of the writer's epoch has been read
    task automatic drain(input string label);
        integer clocks;
        integer left;
        writing = 1'b0;
        rd_percent = 100;
        clocks = 0;
        do begin
            @(posedge rd_clk);
            clocks = clocks + 1;
            left = 0;
            foreach (first_of[word])
                if (word[DATA_WIDTH-1 -: EPOCH_BITS] == wr_epoch)
                    left = left + 1;
        end while ((left != 0 || wr_valid) && clocks < 2000);
        if (left != 0)
            fail($sformatf("%s: %0d words of the writer's epoch never read", label, left));
        if (wr_valid)
            fail($sformatf("%s: word still offered to a closed write side", label));

        // Forget the words of flushed epochs
        foreach (first_of[word])
            if (word[DATA_WIDTH-1 -: EPOCH_BITS] != wr_epoch)
                first_of.delete(word);
    endtask

    // Fill the FIFO with the reader slow, so that the read side holds words and
    // the write side still takes them
    task automatic fill(input integer wr_percent, input integer read_percent);
        wr_busy    = wr_percent;
        rd_percent = read_percent;
        writing    = 1'b1;
        repeat ($urandom_range(30, 60)) @(posedge wr_clk);
    endtask

    // Reset the read side a set time after a write clock edge, and watch the
    // write side. The closing request rises at that point of a write clock, and
    // the reset follows at the same point three write clocks later, the
    // earliest at which the write side must be closed.
    task automatic read_reset_round(input integer phase, input bit with_request, input bit short_hold);
        integer hold;
        integer flushes_before;
        integer tries;
        string  label;
        label = $sformatf("read reset at phase %0d/%0d", phase, PHASES);
        if (!with_request)
            label = {label, " without closing"};
        if (short_hold)
            label = {label, ", short"};
        fill(70, 60);
        tries = 0;
        do begin
            @(posedge wr_clk);
            #((phase + 0.5) * 2.0 * WR_HALF / PHASES);
            tries = tries + 1;
        end while (!wr_ready && tries < 1000);
        if (!wr_ready)
            fail($sformatf("%s: write side not open before the reset", label));
        flushes_before = wr_flushes;
        watched_edges = 0;
        open_edges = 0;
        late_open_edges = 0;
        announced = with_request;
        flushed_in_round = 1'b0;
        watching_wr = 1'b1;
        if (with_request) begin
            rd_closing = 1'b1;
            #(CLOSE_EDGES * 2.0 * WR_HALF);
            if (wr_ready)
                fail($sformatf("%s: write side open as the read reset asserts", label));
        end
        rd_rst = 1'b1;

        // Hold for some read clocks, or for one
        hold = short_hold ? 1 : $urandom_range(12, 28) * 2;
        repeat (hold) @(posedge rd_clk);
        rd_rst <= 1'b0;
        rd_closing <= 1'b0;
        @(posedge rd_clk);
        watching_wr = 1'b0;
        if (late_open_edges != 0)
            fail($sformatf("%s: write side open at %0d write edges while it must be closed",
                           label, late_open_edges));

        // Let the FIFO reopen and carry words again
        repeat (40) @(posedge wr_clk);
        if (wr_flushes - flushes_before != 1)
            fail($sformatf("%s: %0d write-side flush pulses, expected 1", label, wr_flushes - flushes_before));
        repeat (40) @(posedge wr_clk);
        drain(label);
        $display("%s: %0d write edges open of %0d, %0d words written, %0d read",
                 label, open_edges, watched_edges, words_written, words_read);
    endtask

    // Reset the write side a set time after a read clock edge, and watch the read side
    task automatic write_reset_round(input integer phase, input bit with_request, input bit short_hold);
        integer hold;
        integer flushes_before;
        integer tries;
        string  label;
        label = $sformatf("write reset at phase %0d/%0d", phase, PHASES);
        if (!with_request)
            label = {label, " without closing"};
        if (short_hold)
            label = {label, ", short"};
        fill(100, 20);
        tries = 0;
        do begin
            @(posedge rd_clk);
            #((phase + 0.5) * 2.0 * RD_HALF / PHASES);
            tries = tries + 1;
        end while (!rd_valid && tries < 1000);
        if (!rd_valid)
            fail($sformatf("%s: read side holds no word before the reset", label));
        flushes_before = rd_flushes;
        watched_edges = 0;
        open_edges = 0;
        late_open_edges = 0;
        announced = with_request;
        flushed_in_round = 1'b0;
        watching_rd = 1'b1;
        if (with_request) begin
            wr_closing = 1'b1;
            #(CLOSE_EDGES * 2.0 * RD_HALF);
            if (rd_valid)
                fail($sformatf("%s: read side offers a word as the write reset asserts", label));
        end
        wr_rst = 1'b1;

        hold = short_hold ? 1 : $urandom_range(12, 28);
        repeat (hold) @(posedge wr_clk);
        wr_rst <= 1'b0;
        wr_closing <= 1'b0;
        @(posedge wr_clk);
        watching_rd = 1'b0;
        if (late_open_edges != 0)
            fail($sformatf("%s: read side offered a word at %0d read edges while it must be closed",
                           label, late_open_edges));

        repeat (40) @(posedge rd_clk);
        if (rd_flushes - flushes_before != 1)
            fail($sformatf("%s: %0d read-side flush pulses, expected 1", label, rd_flushes - flushes_before));
        repeat (40) @(posedge rd_clk);
        drain(label);
        $display("%s: %0d read edges offering a word of %0d, %0d words written, %0d read",
                 label, open_edges, watched_edges, words_written, words_read);
    endtask

    integer phase;
    integer wr_faults_seen;
    integer rd_faults_seen;

    initial begin
        $display("tb_rme_async_fifo_reset: depth %0d, %0d phases of each clock", DEPTH, PHASES);

        // Release both sides and check plain traffic
        repeat (3) @(posedge wr_clk);
        wr_rst <= 1'b0;
        wr_closing <= 1'b0;
        repeat (5) @(posedge rd_clk);
        rd_rst <= 1'b0;
        rd_closing <= 1'b0;
        fill(90, 90);
        drain("start");

        // Read-side resets swept over the write clock, with the closing request
        // as the reset controller raises it and then without it
        for (phase = 0; phase < PHASES; phase = phase + 1)
            read_reset_round(phase, 1'b1, phase % 4 == 3);
        for (phase = 0; phase < PHASES; phase = phase + 1)
            read_reset_round(phase, 1'b0, phase % 4 == 3);
        wr_faults_seen = wr_edge_faults;
        $display("read resets: %0d write-side changes between write edges", wr_faults_seen);

        // Write-side resets swept over the read clock
        for (phase = 0; phase < PHASES; phase = phase + 1)
            write_reset_round(phase, 1'b1, phase % 4 == 3);
        for (phase = 0; phase < PHASES; phase = phase + 1)
            write_reset_round(phase, 1'b0, phase % 4 == 3);
        rd_faults_seen = rd_edge_faults;
        $display("write resets: %0d read-side changes between read edges", rd_faults_seen);

        if (wr_edge_changes == 0 || rd_edge_changes == 0)
            fail("edge checks saw no change of the outputs");
        if (wr_edge_faults != 0)
            fail($sformatf("%0d write-side output changes between write clock edges while the write side was out of reset",
                           wr_edge_faults));
        if (rd_edge_faults != 0)
            fail($sformatf("%0d read-side output changes between read clock edges while the read side was out of reset",
                           rd_edge_faults));
        $display("written %0d read %0d, flush pulses wr %0d rd %0d", words_written, words_read, wr_flushes, rd_flushes);
        if (failures == 0) begin
            $display("PASS tb_rme_async_fifo_reset");
            $finish;
        end else begin
            $display("FAIL tb_rme_async_fifo_reset: %0d checks failed", failures);
            $fatal(1);
        end
    end

    // Time-out
    initial begin
        #2.0e6;
        $display("FAIL tb_rme_async_fifo_reset: time-out");
        $fatal(1);
    end

endmodule
