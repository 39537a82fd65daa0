// Spoils and corrupt reports
`default_nettype none

module rme_scheduler_spoil (
    input  wire        clk,
    input  wire        rst,

    // pages and bands handed to the lanes
    input  wire        page_begin,
    input  wire        page_slot,
    input  wire [12:0] page_bands,
    input  wire [15:0] page_number,
    input  wire        band_pushed,

    // merge ends taken from each lane, bit 4l + c for color c, and the lanes that
    // have ended a band in every color
    input  wire [31:0] lane_end_taken,
    output wire [7:0]  lane_ended,

    // lanes that have passed a band end not yet taken in every color
    input  wire [7:0]  lane_end_waiting,

    // corrupt reports from the lanes
    input  wire [7:0]  corrupt_valid,
    input  wire [31:0] corrupt_code,
    input  wire [87:0] corrupt_object,
    input  wire [95:0] corrupt_tile_row,
    input  wire [31:0] corrupt_line,
    input  wire [15:0] corrupt_color,
    input  wire [39:0] corrupt_column,

    // spoils found by the fetcher
    input  wire        fetch_spoil_valid,
    input  wire        fetch_spoil_slot,
    input  wire [12:0] fetch_spoil_band,
    input  wire [3:0]  fetch_spoil_reason,
    input  wire        fetch_report_valid,
    input  wire [3:0]  fetch_report_code,
    input  wire [10:0] fetch_report_object,
    input  wire [11:0] fetch_report_tile_row,
    input  wire [3:0]  fetch_report_line,
    output wire [1:0]  slot_spoiled,
    input  wire        array_lost,

    // line sequencer
    output reg         spoil_valid,
    output reg  [12:0] spoil_band,
    output reg  [3:0]  spoil_reason,

    // status
    output reg         report_valid,
    output reg  [3:0]  report_source,
    output reg  [3:0]  report_code,
    output reg  [10:0] report_object,
    output reg  [11:0] report_tile_row,
    output reg  [3:0]  report_line,
    output reg  [1:0]  report_color,
    output reg  [4:0]  report_column,
    output reg  [15:0] report_page,
    output reg  [12:0] report_band,
    output reg  [15:0] status_reports,
    output wire [15:0] status_merge_page,
    output wire [12:0] status_merge_band
);

    localparam [3:0] REASON_TILE = 4'd1;
    localparam [3:0] REASON_MASK = 4'd2;
    localparam [3:0] CODE_MASK   = 4'd8;
    localparam [3:0] SOURCE_FETCHER = 4'd8;

    // pages in the lanes, merge_slot the oldest
    reg        active    [0:1];
    reg [15:0] start     [0:1];
    reg [12:0] bands     [0:1];
    reg [15:0] number    [0:1];
    reg        spoiled   [0:1];
    reg        sent      [0:1];
    reg        reported  [0:1];
    reg [12:0] from_band [0:1];
    reg [3:0]  reason    [0:1];
    reg        merge_slot;
    reg [15:0] next_band;

    assign slot_spoiled = {spoiled[1] && active[1], spoiled[0] && active[0]};
    assign status_merge_page = number[merge_slot];

    // where a lane's report belongs: the merge page, or the page after it
    wire [7:0]  in_merge;
    wire [7:0]  in_next;
    // band completions of each lane: a color may run up to three ends ahead
    reg [7:0]  lane_ahead [0:7];
    reg [15:0] completed  [0:7];
    wire [7:0] lane_done;

    assign lane_ended = lane_done;
    wire [7:0] lane_past;
    wire [15:0] lane_position [0:7];
    wire [15:0] lane_decoding [0:7];
    wire [15:0] decode_position [0:7];
    wire [15:0] decode_next_position [0:7];
    reg  [7:0]  past_r;
    reg         past_fresh;

    // each lane's page and band, registered for the reports
    reg  [7:0]  lane_in_r;
    reg  [7:0]  lane_slot_r;
    reg  [12:0] lane_band_r [0:7];
    reg  [15:0] lane_merge_r [0:7];

    genvar l;
    genvar c;
    generate
        for (l = 0; l < 8; l = l + 1) begin : lane
            wire [3:0] has_end;
            for (c = 0; c < 4; c = c + 1) begin : color
                assign has_end[c] = (lane_ahead[l][2*c +: 2] != 2'd0) || lane_end_taken[4*l + c];
            end
            assign lane_done[l]     = &has_end;
            assign lane_position[l] = completed[l] - start[merge_slot];
            assign lane_past[l]     = lane_position[l] >= {3'd0, bands[merge_slot]};

            // A lane decodes on past a band end that the merge units have not all
            // taken, so its reports are placed by the ends it has passed.
            assign lane_decoding[l]        = completed[l] + {15'd0, lane_end_waiting[l]};
            assign decode_position[l]      = lane_decoding[l] - start[merge_slot];
            assign decode_next_position[l] = lane_decoding[l] - start[~merge_slot];
            assign in_merge[l]             = active[merge_slot] && decode_position[l] < {3'd0, bands[merge_slot]};
            assign in_next[l]              = active[~merge_slot] && decode_next_position[l] < {3'd0, bands[~merge_slot]};

            always @(posedge clk or posedge rst) begin
                if (rst) begin
                    lane_ahead[l] <= 8'd0;
                    completed[l]  <= 16'd0;
                end else begin
                    lane_ahead[l][1:0] <= lane_ahead[l][1:0] + {1'b0, lane_end_taken[4*l + 0]} - {1'b0, lane_done[l]};
                    lane_ahead[l][3:2] <= lane_ahead[l][3:2] + {1'b0, lane_end_taken[4*l + 1]} - {1'b0, lane_done[l]};
                    lane_ahead[l][5:4] <= lane_ahead[l][5:4] + {1'b0, lane_end_taken[4*l + 2]} - {1'b0, lane_done[l]};
                    lane_ahead[l][7:6] <= lane_ahead[l][7:6] + {1'b0, lane_end_taken[4*l + 3]} - {1'b0, lane_done[l]};
                    if (lane_done[l])
                        completed[l] <= completed[l] + 16'd1;
                end
            end

            // The end of the merge page is seen one cycle late, and not in the cycle
            // after the merge page changed, when the compare still used the old page.
            always @(posedge clk) begin
                past_r[l]       <= lane_past[l];
                lane_in_r[l]    <= in_merge[l] || in_next[l];
                lane_slot_r[l]  <= in_merge[l] ? merge_slot : ~merge_slot;
                lane_band_r[l]  <= in_merge[l] ? decode_position[l][12:0] : decode_next_position[l][12:0];
                lane_merge_r[l] <= lane_position[l];
            end
        end
    endgenerate

    // slowest lane's band of the merge page, a three-level tree into a register
    reg  [12:0] slowest;
    reg  [15:0] pair_min [0:3];
    reg  [15:0] quad_min [0:1];
    integer i;
    always @* begin
        for (i = 0; i < 4; i = i + 1)
            pair_min[i] = (lane_merge_r[2*i] < lane_merge_r[2*i+1]) ? lane_merge_r[2*i] : lane_merge_r[2*i+1];
        for (i = 0; i < 2; i = i + 1)
            quad_min[i] = (pair_min[2*i] < pair_min[2*i+1]) ? pair_min[2*i] : pair_min[2*i+1];
    end
    always @(posedge clk)
        slowest <= (quad_min[0] < quad_min[1]) ? quad_min[0][12:0] : quad_min[1][12:0];
    assign status_merge_band = slowest[12:0];

    // reports wait here, with the band each lane was decoding when it reported
    reg        pend_valid [0:7];
    reg        pend_slot  [0:7];
    reg [12:0] pend_band  [0:7];
    reg        pend_mask  [0:7];

    // the first report of a page, taken from the lowest lane that reports
    reg        lane_report;
    reg        lane_report_slot;
    reg [12:0] lane_report_band;
    reg [2:0]  lane_report_lane;
    reg [3:0]  lane_report_code;
    reg [10:0] lane_report_object;
    reg [11:0] lane_report_row;
    reg [3:0]  lane_report_line;
    reg [1:0]  lane_report_color;
    reg [4:0]  lane_report_column;

    // the page being merged when the HyperRAM array was lost
    reg        lost_pending;
    reg        lost_slot;
    reg [12:0] lost_band;

    reg        fpend_valid;
    reg        fpend_slot;
    reg [12:0] fpend_band;
    reg [3:0]  fpend_reason;
    reg        fpend_report;
    reg [3:0]  fpend_code;
    reg [10:0] fpend_object;
    reg [11:0] fpend_row;
    reg [3:0]  fpend_line;

    // pick one source a cycle, the fetcher first
    reg        pick_valid;
    reg [2:0]  pick_lane;
    always @* begin
        pick_valid = 1'b0;
        pick_lane  = 3'd0;
        for (i = 7; i >= 0; i = i - 1)
            if (pend_valid[i]) begin
                pick_valid = 1'b1;
                pick_lane  = i[2:0];
            end
    end

    wire        use_fetch  = fpend_valid;
    wire        use_lost   = !fpend_valid && lost_pending;
    wire        use_lane   = !fpend_valid && !lost_pending && pick_valid;
    wire        cand_slot  = use_fetch ? fpend_slot : use_lost ? lost_slot : pend_slot[pick_lane];
    wire [12:0] cand_band  = use_fetch ? fpend_band : use_lost ? lost_band : pend_band[pick_lane];
    wire [3:0]  cand_reason = use_fetch ? fpend_reason : use_lost ? 4'd3 :
                              pend_mask[pick_lane] ? REASON_MASK : REASON_TILE;
    wire        cand_report = use_fetch && fpend_report;

    reg        first_valid;
    reg  [2:0] first_lane;
    always @* begin
        first_valid = 1'b0;
        first_lane  = 3'd0;
        for (i = 7; i >= 0; i = i - 1)
            if (corrupt_valid[i] && lane_in_r[i]) begin
                first_valid = 1'b1;
                first_lane  = i[2:0];
            end
    end
    wire        first_slot = lane_slot_r[first_lane];

    // Hold the merge page while a spoil of it waits
    // Reports raised just before the page's last end marker can still be queued
    // when every lane has passed it, and a spoil is only sent for the merge page.
    reg     merge_waiting;
    integer w;
    always @* begin
        merge_waiting = (fpend_valid && fpend_slot == merge_slot) ||
                        (lost_pending && lost_slot == merge_slot) ||
                        (spoiled[merge_slot] && !sent[merge_slot]);
        for (w = 0; w < 8; w = w + 1)
            if (pend_valid[w] && pend_slot[w] == merge_slot)
                merge_waiting = 1'b1;
    end

    wire merge_complete = active[merge_slot] && past_fresh && (&past_r) && !merge_waiting;

    integer s;
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            for (s = 0; s < 2; s = s + 1) begin
                active[s]    <= 1'b0;
                start[s]     <= 16'd0;
                bands[s]     <= 13'd0;
                number[s]    <= 16'd0;
                spoiled[s]   <= 1'b0;
                sent[s]      <= 1'b0;
                reported[s]  <= 1'b0;
                from_band[s] <= 13'd0;
                reason[s]    <= 4'd0;
            end
            for (s = 0; s < 8; s = s + 1)
                pend_valid[s] <= 1'b0;
            fpend_valid     <= 1'b0;
            lane_report     <= 1'b0;
            past_fresh      <= 1'b0;
            lost_pending    <= 1'b0;
            lost_slot       <= 1'b0;
            lost_band       <= 13'd0;
            merge_slot      <= 1'b0;
            next_band       <= 16'd0;
            spoil_valid     <= 1'b0;
            spoil_band      <= 13'd0;
            spoil_reason    <= 4'd0;
            report_valid    <= 1'b0;
            report_source   <= 4'd0;
            report_code     <= 4'd0;
            report_object   <= 11'd0;
            report_tile_row <= 12'd0;
            report_line     <= 4'd0;
            report_color    <= 2'd0;
            report_column   <= 5'd0;
            report_page     <= 16'd0;
            report_band     <= 13'd0;
            status_reports  <= 16'd0;
        end else begin
            spoil_valid  <= 1'b0;
            report_valid <= 1'b0;

            if (band_pushed)
                next_band <= next_band + 16'd1;

            // a page leaves the lanes once every lane passed its last band
            past_fresh <= !(merge_complete || (page_begin && !active[0] && !active[1]));
            if (merge_complete) begin
                active[merge_slot] <= 1'b0;
                merge_slot         <= ~merge_slot;
            end

            if (page_begin) begin
                active[page_slot]   <= 1'b1;
                start[page_slot]    <= next_band;
                bands[page_slot]    <= page_bands;
                number[page_slot]   <= page_number;
                spoiled[page_slot]  <= 1'b0;
                sent[page_slot]     <= 1'b0;
                reported[page_slot] <= 1'b0;
                if (!active[0] && !active[1])
                    merge_slot <= page_slot;
            end

            // capture reports
            for (s = 0; s < 8; s = s + 1) begin
                if (corrupt_valid[s] && !pend_valid[s]) begin
                    pend_valid[s] <= lane_in_r[s];
                    pend_slot[s]  <= lane_slot_r[s];
                    pend_band[s]  <= lane_band_r[s];
                    pend_mask[s]  <= corrupt_code[4*s +: 4] == CODE_MASK;
                end
            end
            status_reports <= status_reports + {15'd0, first_valid} + {15'd0, cand_report};
            if (first_valid) begin
                if (!reported[first_slot] && !lane_report) begin
                    lane_report        <= 1'b1;
                    lane_report_slot   <= first_slot;
                    lane_report_band   <= lane_band_r[first_lane];
                    lane_report_lane   <= first_lane;
                    lane_report_code   <= corrupt_code[4*first_lane +: 4];
                    lane_report_object <= corrupt_object[11*first_lane +: 11];
                    lane_report_row    <= corrupt_tile_row[12*first_lane +: 12];
                    lane_report_line   <= corrupt_line[4*first_lane +: 4];
                    lane_report_color  <= corrupt_color[2*first_lane +: 2];
                    lane_report_column <= corrupt_column[5*first_lane +: 5];
                end
            end
            if (fetch_spoil_valid) begin
                fpend_valid  <= 1'b1;
                fpend_slot   <= fetch_spoil_slot;
                fpend_band   <= fetch_spoil_band;
                fpend_reason <= fetch_spoil_reason;
                fpend_report <= fetch_report_valid;
                fpend_code   <= fetch_report_code;
                fpend_object <= fetch_report_object;
                fpend_row    <= fetch_report_tile_row;
                fpend_line   <= fetch_report_line;
            end

            // Keep the spoil on the page's last band once every lane has passed it, so
            // that it never names a band the line sequencer cannot place.
            if (array_lost && active[merge_slot]) begin
                lost_pending <= 1'b1;
                lost_slot    <= merge_slot;
                lost_band    <= (slowest < bands[merge_slot]) ? slowest : bands[merge_slot] - 13'd1;
            end

            // apply one spoil, the lowest band of a page wins
            if (use_fetch || use_lost || use_lane) begin
                if (use_fetch)
                    fpend_valid <= fetch_spoil_valid;
                else if (use_lost)
                    lost_pending <= array_lost && active[merge_slot];
                else
                    pend_valid[pick_lane] <= 1'b0;

                if (!spoiled[cand_slot] || cand_band < from_band[cand_slot]) begin
                    spoiled[cand_slot]   <= 1'b1;
                    sent[cand_slot]      <= 1'b0;
                    from_band[cand_slot] <= cand_band;
                    reason[cand_slot]    <= cand_reason;
                end

                if (cand_report) begin
                    if (!reported[cand_slot]) begin
                        reported[cand_slot] <= 1'b1;
                        report_valid        <= 1'b1;
                        report_page         <= number[cand_slot];
                        report_band         <= cand_band;
                        report_source       <= SOURCE_FETCHER;
                        report_code         <= fpend_code;
                        report_object       <= fpend_object;
                        report_tile_row     <= fpend_row;
                        report_line         <= fpend_line;
                        report_color        <= 2'd0;
                        report_column       <= 5'd0;
                    end
                end
            end

            // a lane's first report of a page, when the fetcher sends none this cycle
            // A page already spoiled by a HyperRAM error gets no lane report, because
            // the fetcher padded the lanes' blocks after the failed read.
            if (lane_report && !(cand_report && (cand_slot == lane_report_slot || !reported[cand_slot]))) begin
                lane_report <= 1'b0;
                if (!reported[lane_report_slot] &&
                    !(spoiled[lane_report_slot] && reason[lane_report_slot] == 4'd3)) begin
                    reported[lane_report_slot] <= 1'b1;
                    report_valid               <= 1'b1;
                    report_page                <= number[lane_report_slot];
                    report_band                <= lane_report_band;
                    report_source              <= {1'b0, lane_report_lane};
                    report_code                <= lane_report_code;
                    report_object              <= lane_report_object;
                    report_tile_row            <= lane_report_row;
                    report_line                <= lane_report_line;
                    report_color               <= lane_report_color;
                    report_column              <= lane_report_column;
                end
            end

            // tell the sequencer once the spoiled page is the one being merged
            if (active[merge_slot] && spoiled[merge_slot] && !sent[merge_slot] && !merge_complete &&
                !((use_fetch || use_lost || use_lane) && cand_slot == merge_slot)) begin
                sent[merge_slot] <= 1'b1;
                spoil_valid      <= 1'b1;
                spoil_band       <= from_band[merge_slot];
                spoil_reason     <= reason[merge_slot];
            end
        end
    end

endmodule

`default_nettype wire
