// HyperRAM read capture
`default_nettype none

module rme_hyperram_capture #(
    parameter TRAIN_WORDS = 8
) (
    input  wire        clk,
    input  wire        rst,

    input  wire [1:0]  rwds_in,
    input  wire [1:0]  rwds_edge_in,
    input  wire [15:0] dq_in,
    input  wire        edge_late,
    input  wire        track_enable,

    input  wire        train_start,
    input  wire        read_start,
    input  wire [6:0]  first_beat,
    input  wire [8:0]  words,

    output reg         word_valid,
    output reg  [15:0] word_data,
    output reg         word_error,

    output reg         done,
    output reg         train_pass,
    output reg  [6:0]  train_first,
    output wire        busy,

    output reg  [1:0]  votes_up,
    output reg  [1:0]  votes_down
);

    localparam [9:0] READ_CYCLE  = 10'd8;
    localparam [9:0] TRAIN_OPEN  = 10'd4;
    localparam [9:0] TRAIN_CLOSE = 10'd40;
    localparam [3:0] QUIET_BEATS = 4'd10;
    localparam [4:0] CHECK_BEATS = 2 * TRAIN_WORDS - 1;

    // Scan state: found, mismatch, quiet[3:0], left[4:0], expected
    localparam SCAN_WIDTH = 12;

    // Advance the RWDS scan by both beats of a sample cycle
    // The first data beat is the first high beat after at least ten low beats,
    // and the beats after it must alternate for the rest of the training words.
    // Both beats are decided side by side from the registered state, as the
    // chained one-beat steps put two quiet count compares in series.
    function [SCAN_WIDTH-1:0] scan_pair;
        input [SCAN_WIDTH-1:0] state;
        input                  first;
        input                  second;
        input                  open;
        reg       found;
        reg       mismatch;
        reg [3:0] quiet;
        reg [4:0] left;
        reg       expected;
        reg [3:0] quiet_one;
        reg [3:0] quiet_two;
        begin
            {found, mismatch, quiet, left, expected} = state;
            quiet_one = (quiet == 4'd15) ? 4'd15 : quiet + 4'd1;
            quiet_two = (quiet >= 4'd14) ? 4'd15 : quiet + 4'd2;
            if (!found) begin
                if (!open) begin
                    quiet = 4'd0;
                end else if (first && quiet >= QUIET_BEATS) begin
                    found    = 1'b1;
                    mismatch = mismatch | second;
                    left     = CHECK_BEATS - 5'd1;
                    expected = 1'b1;
                end else if (first) begin
                    quiet = second ? 4'd0 : 4'd1;
                end else if (second && quiet >= QUIET_BEATS - 4'd1) begin
                    found    = 1'b1;
                    quiet    = quiet_one;
                    left     = CHECK_BEATS;
                    expected = 1'b0;
                end else if (second) begin
                    quiet = 4'd0;
                end else begin
                    quiet = quiet_two;
                end
            end else if (left == 5'd1) begin
                mismatch = mismatch | (first != expected);
                expected = ~expected;
                left     = 5'd0;
            end else if (left != 5'd0) begin
                mismatch = mismatch | (first != expected) | (second == expected);
                left     = left - 5'd2;
            end
            scan_pair = {found, mismatch, quiet, left, expected};
        end
    endfunction

    // Register the samples
    // Sample cycle c holds capture beats 2c (first half) and 2c + 1, counted
    // from the cycle in which CS# falls. A training scan starts in that cycle,
    // and the registers then hold the cycle before, so the count starts at -1.
    // A read is started in cycle 9, after its latency is known, so that the
    // last words of the read before it are still delivered.
    reg        rwds_first;
    reg        rwds_second;
    reg [7:0]  dq_first;
    reg [7:0]  dq_second;
    reg        prev_rwds_second;
    reg [7:0]  prev_dq_second;
    reg [9:0]  sample_cycle;
    reg        edge_first;
    reg        edge_second;
    reg        prev_edge_second;

    always @(posedge clk) begin
        rwds_first       <= rwds_in[1];
        rwds_second      <= rwds_in[0];
        edge_first       <= rwds_edge_in[1];
        edge_second      <= rwds_edge_in[0];
        prev_edge_second <= edge_second;
        dq_first         <= dq_in[15:8];
        dq_second        <= dq_in[7:0];
        prev_rwds_second <= rwds_second;
        prev_dq_second   <= dq_second;
    end

    // Read schedule
    reg        reading;
    reg        training;
    reg        odd_start;
    reg [9:0]  start_cycle;
    reg [8:0]  remaining;

    assign busy = reading | training;

    wire word_due = reading & (sample_cycle >= start_cycle) &
                    (remaining != 9'd0);

    // Assemble the word due in this sample cycle
    wire        high_rwds = odd_start ? prev_rwds_second : rwds_first;
    wire [7:0]  high_byte = odd_start ? prev_dq_second   : dq_first;
    wire        low_rwds  = odd_start ? rwds_first       : rwds_second;
    wire [7:0]  low_byte  = odd_start ? dq_first         : dq_second;

    // Vote with the RWDS samples half a beat from the captured slots
    // An edge sample that still shows the earlier beat asks for a later
    // capture, which is one tap less. Beats around the data add unbiased
    // votes only, so the window is simply the cycles with a word due.
    wire edge_mid   = edge_late ? edge_second : edge_first;
    wire edge_cross = edge_late ? edge_first  : prev_edge_second;
    wire turn_mid   = rwds_first ^ rwds_second;
    wire turn_cross = prev_rwds_second ^ rwds_first;
    wire track_now  = track_enable & word_due;
    wire up_mid     = track_now & turn_mid   & (edge_mid   == rwds_second);
    wire down_mid   = track_now & turn_mid   & (edge_mid   == rwds_first);
    wire up_cross   = track_now & turn_cross & (edge_cross == rwds_first);
    wire down_cross = track_now & turn_cross & (edge_cross == prev_rwds_second);

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            votes_up   <= 2'd0;
            votes_down <= 2'd0;
        end else begin
            votes_up   <= {1'b0, up_mid} + {1'b0, up_cross};
            votes_down <= {1'b0, down_mid} + {1'b0, down_cross};
        end
    end

    // Scan both beats of the sample cycle
    reg  [SCAN_WIDTH-1:0] scan;
    reg                   scan_open;
    wire [SCAN_WIDTH-1:0] scan_next = scan_pair(scan, rwds_first, rwds_second, scan_open);

    wire found_now   = ~scan[SCAN_WIDTH-1] & scan_next[SCAN_WIDTH-1];
    wire found_first = ~scan[SCAN_WIDTH-1] & scan_open & rwds_first &
                       (scan[9:6] >= QUIET_BEATS);
    wire scan_pass   = scan_next[SCAN_WIDTH-1] & ~scan_next[SCAN_WIDTH-2] &
                       (scan_next[5:1] == 5'd0);

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            reading      <= 1'b0;
            training     <= 1'b0;
            odd_start    <= 1'b0;
            start_cycle  <= 10'd0;
            remaining    <= 9'd0;
            sample_cycle <= 10'd0;
            scan         <= {SCAN_WIDTH{1'b0}};
            scan_open    <= 1'b0;
            word_valid   <= 1'b0;
            word_data    <= 16'd0;
            word_error   <= 1'b0;
            done         <= 1'b0;
            train_pass   <= 1'b0;
            train_first  <= 7'd0;
        end else begin
            word_valid   <= 1'b0;
            done         <= 1'b0;
            sample_cycle <= sample_cycle + 10'd1;

            // Open the scan window for the next sample cycle
            scan_open <= ~train_start & (sample_cycle >= TRAIN_OPEN - 10'd1) &
                         (sample_cycle < TRAIN_CLOSE - 10'd1) & (sample_cycle != 10'h3FF);

            // Start a training scan
            if (train_start) begin
                training     <= 1'b1;
                sample_cycle <= 10'h3FF;
                scan         <= {SCAN_WIDTH{1'b0}};
                train_pass   <= 1'b0;
            end

            // Deliver one word per sample cycle
            if (word_due) begin
                word_valid <= 1'b1;
                word_data  <= {high_byte, low_byte};
                word_error <= ~high_rwds | low_rwds;
                remaining  <= remaining - 9'd1;
                if (remaining == 9'd1) begin
                    reading <= 1'b0;
                    done    <= 1'b1;
                end
            end

            // Follow the training pattern to the end of its window
            if (training && !train_start) begin
                scan <= scan_next;
                if (found_now)
                    train_first <= {sample_cycle[5:0], ~found_first};
                if (sample_cycle == TRAIN_CLOSE) begin
                    training   <= 1'b0;
                    done       <= 1'b1;
                    train_pass <= scan_pass;
                end
            end

            // Fix the data beats of a read
            if (read_start) begin
                reading      <= 1'b1;
                sample_cycle <= READ_CYCLE;
                odd_start    <= first_beat[0];
                start_cycle  <= {4'd0, first_beat[6:1]} + {9'd0, first_beat[0]};
                remaining    <= words;
            end
        end
    end

endmodule

`default_nettype wire
