// Head link frame check of one side
`timescale 1ns/1ps
`default_nettype none

module link_frames #(
    parameter SIDE = 0
) (
    input wire        clk,
    input wire        rst,
    input wire [27:0] lane_bits
);

    localparam FILE_WORDS  = 1 << 17;
    localparam LIST        = 256;
    localparam FRAME_SLOTS = 346;
    localparam START_WORD  = 16'h5AC3;

    // Expected frames of this side, from the model's lines.bin
    reg [15:0] expected [0:FILE_WORDS-1];
    integer    expected_start [0:LIST-1];
    integer    expected_slots [0:LIST-1];
    integer    expected_frames = 0;
    reg        loaded = 1'b0;
    reg [15:0] page_number = 16'd0;

    // Frames since the last reset of the side and their results
    integer received = 0;
    integer matched = 0;
    integer next_line = 1;
    integer window_aborts = 0;
    integer aborts = 0;
    integer cut = 0;
    integer errors = 0;
    integer crc_checked = 0;
    integer count_next = 0;

    // Tolerate the abort frames that follow a reset of another domain
    task open_window;
        window_aborts = 0;
    endtask

    function [31:0] crc32_byte(input [31:0] crc, input [7:0] value);
        integer i;
        reg [31:0] c;
        begin
            c = crc ^ {24'd0, value};
            for (i = 0; i < 8; i = i + 1)
                c = c[0] ? ((c >> 1) ^ 32'hEDB88320) : (c >> 1);
            crc32_byte = c;
        end
    endfunction

    // Load the file and index the frames of this side
    reg [8*512-1:0] path;
    integer         file;
    integer         bytes;
    integer         offset;
    integer         frames_in_file;
    integer         f;

    initial begin
        if ($value$plusargs("lines=%s", path)) begin
            file = $fopen(path, "rb");
            if (file == 0) begin
                $display("  error: link %0s cannot open %0s", SIDE ? "right" : "left", path);
            end else begin
                bytes = $fread(expected, file);
                $fclose(file);
                frames_in_file = {expected[2], expected[3]};
                offset = 4;
                for (f = 0; f < frames_in_file && offset < bytes / 2; f = f + 1) begin
                    if (expected[offset] == SIDE && expected_frames < LIST) begin
                        expected_start[expected_frames] = offset + 2;
                        expected_slots[expected_frames] = expected[offset + 1];
                        expected_frames = expected_frames + 1;
                    end
                    offset = offset + 2 + 6 * expected[offset + 1];
                end
                if ({expected[0], expected[1]} !== "RMEL" || f != frames_in_file || offset != bytes / 2) begin
                    $display("  error: link %0s cannot parse %0s (%0d of %0d frames, %0d of %0d words)",
                             SIDE ? "right" : "left", path, f, frames_in_file, offset, bytes / 2);
                    expected_frames = 0;
                end else begin
                    loaded = 1'b1;
                    if (expected_frames > 1)
                        page_number = expected[expected_start[1] + 6];
                end
            end
        end
    end

    // Frame being received, slot by slot with lanes 0 to 5 in each slot
    reg [15:0] word [0:5];
    reg [15:0] frame [0:6*FRAME_SLOTS-1];
    reg        framing = 1'b0;
    integer    phase = 0;
    integer    slot = 0;
    integer    slots = FRAME_SLOTS;
    integer    lane;

    // Start again at the side's abort frame after each reset
    always @(posedge rst) begin
        if (framing)
            cut = cut + 1;
        framing    = 1'b0;
        received   = 0;
        matched    = 0;
        next_line  = 1;
        count_next = 0;
        aborts     = 0;
        window_aborts = 0;
        for (lane = 0; lane < 6; lane = lane + 1)
            word[lane] = 16'h0000;
    end

    // Shift in a nibble a lane each clock, bit 3 first, and find the start word
    always @(posedge clk) if (rst === 1'b0) begin
        for (lane = 0; lane < 6; lane = lane + 1)
            word[lane] = {word[lane][11:0], lane_bits[4 * lane + 3 -: 4]};
        if (!framing) begin
            if (word[0] === START_WORD && word[1] === START_WORD && word[2] === START_WORD &&
                word[3] === START_WORD && word[4] === START_WORD && word[5] === START_WORD) begin
                framing = 1'b1;
                phase   = 0;
                slot    = 1;
                slots   = FRAME_SLOTS;
                for (lane = 0; lane < 6; lane = lane + 1)
                    frame[lane] = word[lane];
            end
        end else begin
            phase = phase + 1;
            if (phase == 4) begin
                phase = 0;
                for (lane = 0; lane < 6; lane = lane + 1)
                    frame[6 * slot + lane] = word[lane];
                slot = slot + 1;
                if (slot == 2) begin
                    if (word[3] === 16'd342 || word[3] === 16'd0) begin
                        slots = word[3] + 4;
                    end else begin
                        $display("  error: link %0s frame %0d at %0.3f us has payload length %h", SIDE ? "right" : "left",
                                 received, $realtime / 1000.0, word[3]);
                        errors = errors + 1;
                    end
                end
                if (slot == slots) begin
                    framing = 1'b0;
                    frame_done;
                end
            end
        end
    end

    // Check the lane CRCs and compare the frame with the model's
    integer    mismatches;
    integer    first_slot;
    integer    first_lane;
    integer    base;
    integer    i;
    reg [31:0] crc [0:5];

    task frame_done;
        begin
            for (lane = 0; lane < 6; lane = lane + 1) begin
                crc[lane] = 32'hFFFFFFFF;
                for (i = 1; i < slots - 2; i = i + 1) begin
                    crc[lane] = crc32_byte(crc[lane], frame[6 * i + lane][15:8]);
                    crc[lane] = crc32_byte(crc[lane], frame[6 * i + lane][7:0]);
                end
                if ({frame[6 * (slots - 2) + lane], frame[6 * (slots - 1) + lane]} !== ~crc[lane]) begin
                    $display("  error: link %0s frame %0d lane %0d CRC %h%h, computed %h", SIDE ? "right" : "left",
                             received, lane, frame[6 * (slots - 2) + lane], frame[6 * (slots - 1) + lane], ~crc[lane]);
                    errors = errors + 1;
                end
            end
            crc_checked = crc_checked + 1;

            // The frame count runs on from 0 after a reset of the side
            if (frame[10] !== count_next[15:0]) begin
                $display("  error: link %0s frame %0d has frame count %h, expected %0d", SIDE ? "right" : "left",
                         received, frame[10], count_next);
                errors = errors + 1;
            end
            count_next = frame[10] + 1;

            // An abort frame carries page 0, line 0 after a reset of the side and is then
            // the model's first frame, otherwise the page and line of the cut line
            if (slots == 4) begin
                aborts = aborts + 1;
                window_aborts = window_aborts + 1;
                mismatches = 0;
                if (frame[10] === 16'd0) begin
                    for (i = 0; i < 6 * slots; i = i + 1)
                        if (frame[i] !== expected[expected_start[0] + i])
                            mismatches = mismatches + 1;
                end else if (frame[8] !== (16'h3 | (SIDE << 3)) || frame[11] !== 16'h0001) begin
                    mismatches = 1;
                end
                if (mismatches != 0 || window_aborts > 2) begin
                    $display("  error: link %0s abort frame %0d of the reset (page %0d line %0d flags %h count %0d) differs from an abort frame in %0d words",
                             SIDE ? "right" : "left", window_aborts, frame[6], frame[7], frame[8], frame[10], mismatches);
                    errors = errors + 1;
                end
                $display("  link %0s: abort frame page %0d line %0d count %0d at %0.3f us", SIDE ? "right" : "left",
                         frame[6], frame[7], frame[10], $realtime / 1000.0);

            // A line frame must equal the model's next line apart from the frame count
            // and the CRC that depends on it, both checked above
            end else if (next_line < expected_frames) begin
                base = expected_start[next_line];
                mismatches = 0;
                first_slot = -1;
                first_lane = 0;
                if (expected_slots[next_line] != slots) begin
                    mismatches = 1;
                    first_slot = 0;
                end else begin
                    for (i = 0; i < 6 * (slots - 2); i = i + 1)
                        if (frame[i] !== expected[base + i] && i != 10) begin
                            if (mismatches == 0) begin
                                first_slot = i / 6;
                                first_lane = i % 6;
                            end
                            mismatches = mismatches + 1;
                        end
                end
                if (mismatches != 0) begin
                    $display("  error: link %0s line frame %0d (page %0d line %0d) differs from the model in %0d words, first in slot %0d lane %0d: %h, expected %h",
                             SIDE ? "right" : "left", next_line, frame[6], frame[7], mismatches, first_slot, first_lane,
                             frame[6 * first_slot + first_lane], expected[base + 6 * first_slot + first_lane]);
                    errors = errors + 1;
                end else begin
                    matched = matched + 1;
                end
                next_line = next_line + 1;
            end else begin
                $display("  error: link %0s line frame page %0d line %0d after the last line of the case",
                         SIDE ? "right" : "left", frame[6], frame[7]);
                errors = errors + 1;
            end
            received = received + 1;
        end
    endtask

endmodule

`default_nettype wire
