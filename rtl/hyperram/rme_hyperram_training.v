// Capture phase choice from a training sweep
`default_nettype none

module rme_hyperram_training #(
    parameter [7:0] HALF_BEAT_TAPS = 8'd100,
    parameter [6:0] MIN_GAP        = 7'd4
) (
    input  wire       clk,
    input  wire       rst,

    input  wire       clear,
    input  wire       sweep_valid,
    input  wire [7:0] sweep_phase,
    input  wire       sweep_pass,

    output reg        pick_valid,
    output reg  [7:0] pick_phase,
    output wire [7:0] eye_width,
    output reg  [6:0] half_beat
);

    // The two capture slots of a beat are half a beat apart, so the tap in
    // the middle of a failing gap seen in one slot samples the middle of the
    // eye in the other slot, whatever the tap size. A gap split across the
    // ends of both windows is joined with the nominal tap size.

    // Take each result a clock late, to keep it off the capture's paths
    reg        result_valid;
    reg  [7:0] result_phase;
    reg        result_pass;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            result_valid <= 1'b0;
            result_phase <= 8'd0;
            result_pass  <= 1'b0;
        end else begin
            result_valid <= sweep_valid & ~clear;
            result_phase <= sweep_phase;
            result_pass  <= sweep_pass;
        end
    end

    wire       select = result_phase[7];
    wire [6:0] tap    = result_phase[6:0];

    // Per slot: failing run from tap 0, first gap after a pass, failing run to tap 127
    reg       low_open   [0:1];
    reg       low_valid  [0:1];
    reg [6:0] low_end    [0:1];
    reg       fail_open  [0:1];
    reg [6:0] fail_start [0:1];
    reg       gap_valid  [0:1];
    reg [6:0] gap_center [0:1];
    reg       high_valid [0:1];
    reg [6:0] high_start [0:1];

    // Longest passing run over both slots
    reg [7:0] run_length;
    reg [7:0] best_length;
    reg [6:0] best_end;
    reg       best_select;

    assign eye_width = best_length;

    wire [7:0] run_next = result_pass ? run_length + 8'd1 : 8'd0;
    // The halved sums drop their low bits
    /* verilator lint_off UNUSEDSIGNAL */
    wire [7:0] gap_sum  = {1'b0, fail_start[select]} + {1'b0, tap} - 8'd1;
    wire [8:0] join_low  = {2'b00, high_start[0]} + {2'b00, low_end[1]} + {1'b0, HALF_BEAT_TAPS};
    wire [8:0] join_high = {2'b00, high_start[1]} + {2'b00, low_end[0]} + {1'b0, HALF_BEAT_TAPS};
    /* verilator lint_on UNUSEDSIGNAL */
    wire [6:0] gap_length = tap - fail_start[select];

    integer s;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            for (s = 0; s < 2; s = s + 1) begin
                low_open[s]   <= 1'b0;
                low_valid[s]  <= 1'b0;
                low_end[s]    <= 7'd0;
                fail_open[s]  <= 1'b0;
                fail_start[s] <= 7'd0;
                gap_valid[s]  <= 1'b0;
                gap_center[s] <= 7'd0;
                high_valid[s] <= 1'b0;
                high_start[s] <= 7'd0;
            end
            run_length  <= 8'd0;
            best_length <= 8'd0;
            best_end    <= 7'd0;
            best_select <= 1'b0;
        end else if (clear) begin
            for (s = 0; s < 2; s = s + 1) begin
                low_valid[s]  <= 1'b0;
                gap_valid[s]  <= 1'b0;
                high_valid[s] <= 1'b0;
            end
            run_length  <= 8'd0;
            best_length <= 8'd0;
        end else if (result_valid) begin
            // Follow the runs of this slot's window
            if (tap == 7'd0) begin
                low_open[select]  <= ~result_pass;
                low_end[select]   <= 7'd0;
                fail_open[select] <= 1'b0;
            end else if (low_open[select]) begin
                if (result_pass) begin
                    low_open[select]  <= 1'b0;
                    low_valid[select] <= 1'b1;
                end else begin
                    low_end[select] <= tap;
                end
            end else if (!result_pass && !fail_open[select]) begin
                fail_open[select]  <= 1'b1;
                fail_start[select] <= tap;
            end else if (result_pass && fail_open[select]) begin
                // Ignore a short failing run inside the eye
                fail_open[select] <= 1'b0;
                if (!gap_valid[select] && gap_length >= MIN_GAP) begin
                    gap_valid[select]  <= 1'b1;
                    gap_center[select] <= gap_sum[7:1];
                end
            end

            if (tap == 7'd127 && !gap_valid[select] && !low_open[select]) begin
                if (!result_pass && fail_open[select]) begin
                    high_valid[select] <= 1'b1;
                    high_start[select] <= fail_start[select];
                end else if (!result_pass) begin
                    high_valid[select] <= 1'b1;
                    high_start[select] <= tap;
                end
            end

            // Track the longest passing run
            // The run is compared before its increment, to keep the adder off
            // the enables. A run is at most 127 taps long, so it cannot wrap.
            run_length <= (tap == 7'd127) ? 8'd0 : run_next;
            if (result_pass && run_length >= best_length) begin
                best_length <= run_next;
                best_end    <= tap;
                best_select <= select;
            end
        end
    end

    // Choose the phase
    // A joined gap centre beyond the last tap is taken half a beat back in
    // the same slot
    wire       join_low_over  = join_low[8];
    wire       join_high_over = join_high[8];
    wire [6:0] join_low_back  = join_low[7:1]  - HALF_BEAT_TAPS[6:0];
    wire [6:0] join_high_back = join_high[7:1] - HALF_BEAT_TAPS[6:0];
    wire [6:0] run_tap = best_end - best_length[7:1] + {6'd0, ~best_length[0]};

    // Register the candidate phases
    // This keeps the sums off the choice. A choice then settles four clocks
    // after the sweep's last capture, and the sequencer takes it after eight.
    reg [7:0] join_low_phase;
    reg [7:0] join_high_phase;
    reg [7:0] run_phase;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            join_low_phase  <= 8'd0;
            join_high_phase <= 8'd0;
            run_phase       <= 8'd0;
        end else begin
            join_low_phase  <= join_low_over ? {1'b0, join_low_back} : {1'b1, join_low[7:1]};
            join_high_phase <= join_high_over ? {1'b1, join_high_back} : {1'b0, join_high[7:1]};
            run_phase       <= {best_select, run_tap};
        end
    end

    // Measure the half beat where both slots show the same transition
    // Transitions are a beat apart, so the two gap centres are half a beat
    // apart whichever slot sees the earlier one.
    wire [6:0] centre_apart = (gap_center[0] >= gap_center[1]) ? gap_center[0] - gap_center[1] :
                                                                 gap_center[1] - gap_center[0];

    always @(posedge clk or posedge rst) begin
        if (rst)
            half_beat <= HALF_BEAT_TAPS[6:0];
        else if (gap_valid[0] && gap_valid[1] && centre_apart >= 7'd64)
            half_beat <= centre_apart;
        else
            half_beat <= HALF_BEAT_TAPS[6:0];
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            pick_valid <= 1'b0;
            pick_phase <= 8'd0;
        end else begin
            pick_valid <= 1'b1;
            if (gap_valid[0])
                pick_phase <= {1'b1, gap_center[0]};
            else if (gap_valid[1])
                pick_phase <= {1'b0, gap_center[1]};
            else if (high_valid[0] && low_valid[1])
                pick_phase <= join_low_phase;
            else if (high_valid[1] && low_valid[0])
                pick_phase <= join_high_phase;
            else begin
                pick_phase <= run_phase;
                pick_valid <= (best_length != 8'd0);
            end
        end
    end

endmodule

`default_nettype wire
