// Tile decoder lane
`default_nettype none

module rme_decoder_lane (
    input  wire        clk,
    input  wire        rst,

    input  wire        lane_in_valid,
    output wire        lane_in_ready,
    output wire [10:0] lane_in_space,
    input  wire [31:0] lane_in_data,
    input  wire [1:0]  lane_in_kind,

    output wire [3:0]  merge_valid,
    input  wire [3:0]  merge_ready,
    output wire [15:0] merge_pixels,
    output wire [7:0]  merge_mask,
    output wire [12:0] merge_x,
    output wire        merge_mode,
    output wire        merge_end,
    output wire        merge_band_last,
    output wire        end_waiting,

    output wire        corrupt_valid,
    output wire [3:0]  corrupt_code,
    output wire [10:0] corrupt_object,
    output wire [11:0] corrupt_tile_row,
    output wire [3:0]  corrupt_line,
    output wire [1:0]  corrupt_color,
    output wire [4:0]  corrupt_column,

    output reg  [15:0] lane_busy_cycles
);

    localparam [3:0] PHASE_START      = 4'd0;
    localparam [3:0] PHASE_WORD       = 4'd1;
    localparam [3:0] PHASE_DESCRIPTOR = 4'd2;
    localparam [3:0] PHASE_SUMS       = 4'd3;
    localparam [3:0] PHASE_STARTS     = 4'd4;
    localparam [3:0] PHASE_PLAN       = 4'd5;
    localparam [3:0] PHASE_BANK       = 4'd6;
    localparam [3:0] PHASE_MASK       = 4'd7;
    localparam [3:0] PHASE_REPORT     = 4'd8;
    localparam [3:0] PHASE_COLOR      = 4'd9;
    localparam [3:0] PHASE_BAND_END   = 4'd10;

    reg [3:0]  phase;
    reg [17:0] place_word;
    reg [1:0]  descriptor_index;

    // descriptor fields
    reg [10:0] object;
    reg        mode;
    reg        masked;
    reg [3:0]  enables;
    reg [3:0]  clears;
    reg [12:0] place_x;
    reg [13:0] width;
    reg [15:0] block_bytes [0:3];
    reg [15:0] mask_bytes;
    reg [3:0]  line_in_row;
    reg [11:0] tile_row;

    // placement set-up
    reg [17:0] line_word;
    reg [17:0] mask_word;
    reg [17:0] block_sum [0:3];
    reg [17:0] total_bytes;
    reg [4:0]  last_column;
    reg [5:0]  last_groups;
    reg [17:0] next_place;
    reg [17:0] color_word;
    reg [16:0] color_words;
    reg [1:0]  color_offset;
    reg [16:0] color_raw;

    reg [3:0]  colors_left;
    reg [1:0]  color;
    reg        mask_bank;
    reg        hold;
    reg        band_last;
    reg        band_active;
    reg [15:0] busy_count;

    wire        word_valid;
    wire [31:0] word_data;
    wire [1:0]  word_kind;
    wire        word_missing;

    wire        mask_done;
    wire        mask_corrupt;
    wire        mask_hungry;
    wire        mask_fetch_allow;
    wire        window_fetch_allow;
    wire        decode_hungry;
    wire        color_done;

    wire [2:0]  slot_free;
    wire [1:0]  bank_busy;
    wire        slots_idle;
    wire        end_busy;

    // phase events
    wire        descriptor_first = (phase == PHASE_WORD) && word_valid && (word_kind != 2'd3);
    wire        band_end_word    = (phase == PHASE_WORD) && word_valid && (word_kind == 2'd3);
    wire        descriptor_last  = (phase == PHASE_DESCRIPTOR) && word_valid && (descriptor_index == 2'd3);
    wire        color_advance    = ((phase == PHASE_PLAN) && !masked) ||
                                   ((phase == PHASE_MASK) && mask_done && !mask_corrupt) ||
                                   ((phase == PHASE_REPORT) && slots_idle) ||
                                   ((phase == PHASE_COLOR) && color_done);
    wire [1:0]  next_color       = colors_left[0] ? 2'd0 : colors_left[1] ? 2'd1 : colors_left[2] ? 2'd2 : 2'd3;
    wire        color_begin      = color_advance && (colors_left != 4'd0);
    wire        place_end        = color_advance && (colors_left == 4'd0);
    wire        mask_begin       = (phase == PHASE_BANK) && !bank_busy[~mask_bank];
    wire        band_finish      = (phase == PHASE_BAND_END) && !end_busy;
    wire        mask_report      = (phase == PHASE_REPORT) && slots_idle;

    // Reader segments. Every placement starts with a five-word read, and a band end
    // word in its first word drops the other four.
    reg         segment_start;
    reg  [17:0] segment_word;
    reg  [16:0] segment_words;
    always @* begin
        segment_start = 1'b1;
        segment_word  = place_word;
        segment_words = 17'd5;
        if (phase == PHASE_START) begin
            segment_word = place_word;
        end else if (mask_begin) begin
            segment_word  = mask_word;
            segment_words = {3'd0, mask_bytes[15:2]};
        end else if (color_begin) begin
            segment_word  = color_word;
            segment_words = color_words;
        end else if (place_end) begin
            segment_word = next_place;
        end else if (band_finish) begin
            segment_word = place_word + 18'd1;
        end else begin
            segment_start = 1'b0;
        end
    end

    reg fetch_allow;
    always @* begin
        if (segment_start)
            fetch_allow = 1'b1;
        else if (phase == PHASE_MASK)
            fetch_allow = mask_fetch_allow;
        else if (phase == PHASE_COLOR)
            fetch_allow = window_fetch_allow;
        else
            fetch_allow = 1'b1;
    end

    rme_decoder_code_buffer #(
        .ADDR_WIDTH(10)
    ) code_buffer (
        .clk          (clk),
        .rst          (rst),
        .lane_in_valid(lane_in_valid),
        .lane_in_ready(lane_in_ready),
        .lane_in_space(lane_in_space),
        .lane_in_data (lane_in_data),
        .lane_in_kind (lane_in_kind),
        .segment_start(segment_start),
        .segment_word (segment_word),
        .segment_words(segment_words),
        .fetch_allow  (fetch_allow),
        .word_valid   (word_valid),
        .word_data    (word_data),
        .word_kind    (word_kind),
        .word_missing (word_missing)
    );

    // step through the placement phases
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            phase            <= PHASE_START;
            place_word       <= 18'd0;
            descriptor_index <= 2'd0;
            colors_left      <= 4'd0;
            color            <= 2'd0;
            mask_bank        <= 1'b0;
            hold             <= 1'b0;
            band_last        <= 1'b0;
        end else begin
            case (phase)
                PHASE_START: phase <= PHASE_WORD;

                PHASE_WORD: begin
                    if (band_end_word) begin
                        band_last <= word_data[16];
                        phase     <= PHASE_BAND_END;
                    end else if (descriptor_first) begin
                        descriptor_index <= 2'd0;
                        phase            <= PHASE_DESCRIPTOR;
                    end
                end

                PHASE_DESCRIPTOR: begin
                    if (word_valid)
                        descriptor_index <= descriptor_index + 2'd1;
                    if (descriptor_last)
                        phase <= PHASE_SUMS;
                end

                PHASE_SUMS: begin
                    colors_left <= enables | clears;
                    hold        <= 1'b0;
                    phase       <= PHASE_STARTS;
                end

                PHASE_STARTS: phase <= PHASE_PLAN;

                PHASE_PLAN: begin
                    if (masked)
                        phase <= PHASE_BANK;
                end

                PHASE_BANK: begin
                    if (mask_begin) begin
                        mask_bank <= ~mask_bank;
                        phase     <= PHASE_MASK;
                    end
                end

                PHASE_MASK: begin
                    if (mask_done && mask_corrupt)
                        phase <= PHASE_REPORT;
                end

                PHASE_REPORT: begin
                    // the placement is still decoded and checked, but never released
                    if (slots_idle)
                        hold <= 1'b1;
                end

                PHASE_BAND_END: begin
                    if (band_finish) begin
                        place_word <= place_word + 18'd1;
                        phase      <= PHASE_WORD;
                    end
                end

                default: ;
            endcase

            if (color_begin) begin
                color       <= next_color;
                colors_left <= colors_left & ~(4'd1 << next_color);
                phase       <= PHASE_COLOR;
            end
            if (place_end) begin
                place_word <= next_place;
                phase      <= PHASE_WORD;
            end
        end
    end

    // First byte of the next color's block. The next color changes only at a color
    // start, and the next start is at least three cycles later.
    wire [19:0] start_byte = {line_word, 2'b00} + {2'd0, block_sum[next_color]};
    wire [16:0] start_raw  = {15'd0, start_byte[1:0]} + {1'b0, block_bytes[next_color]};

    // capture the descriptor and derive the placement's segments
    always @(posedge clk) begin
        if (descriptor_first) begin
            object  <= word_data[10:0];
            mode    <= word_data[16];
            masked  <= word_data[17];
            enables <= word_data[21:18];
            clears  <= word_data[25:22];
        end
        if ((phase == PHASE_DESCRIPTOR) && word_valid) begin
            case (descriptor_index)
                2'd0: begin
                    place_x <= word_data[12:0];
                    width   <= word_data[29:16];
                end
                2'd1: begin
                    block_bytes[0] <= word_data[31:16];
                    block_bytes[1] <= word_data[15:0];
                end
                2'd2: begin
                    block_bytes[2] <= word_data[31:16];
                    block_bytes[3] <= word_data[15:0];
                end
                default: begin
                    mask_bytes  <= word_data[15:0];
                    line_in_row <= word_data[19:16];
                    tile_row    <= word_data[31:20];
                end
            endcase
        end

        if (phase == PHASE_SUMS) begin
            mask_word    <= place_word + 18'd5;
            line_word    <= place_word + 18'd5 + {4'd0, mask_bytes[15:2]};
            block_sum[0] <= 18'd0;
            block_sum[1] <= {2'd0, block_bytes[0]};
            block_sum[2] <= {2'd0, block_bytes[0]} + {2'd0, block_bytes[1]};
            block_sum[3] <= {2'd0, block_bytes[0]} + {2'd0, block_bytes[1]} + {2'd0, block_bytes[2]};
            total_bytes  <= {2'd0, block_bytes[0]} + {2'd0, block_bytes[1]} +
                            {2'd0, block_bytes[2]} + {2'd0, block_bytes[3]};
            last_column  <= width[12:8] - {4'd0, (width[7:0] == 8'd0)};
            last_groups  <= (width[7:0] == 8'd0) ? 6'd32 : {1'b0, width[7:3]};
        end

        if (phase == PHASE_STARTS)
            next_place <= line_word + ((total_bytes + 18'd3) >> 2);

        color_word   <= start_byte[19:2];
        color_offset <= start_byte[1:0];
        color_raw    <= start_raw;
        color_words  <= ((block_bytes[next_color] == 16'd0) || !enables[next_color]) ? 17'd0 :
                        ((start_raw + 17'd3) >> 2);
    end

    // code bytes
    wire [7:0] byte0;
    wire [7:0] byte1;
    wire [7:0] byte2;
    wire [4:0] byte_count;
    wire [1:0] consume;

    rme_decoder_byte_window window (
        .clk         (clk),
        .rst         (rst),
        .flush       (color_begin),
        .flush_offset(color_offset),
        .flush_bytes (color_raw),
        .word_valid  (word_valid && (phase == PHASE_COLOR)),
        .word_data   (word_data),
        .fetch_allow (window_fetch_allow),
        .consume     (consume),
        .byte0       (byte0),
        .byte1       (byte1),
        .byte2       (byte2),
        .count       (byte_count)
    );

    // tile lines
    wire        line_open;
    wire [1:0]  line_slot;
    wire [4:0]  line_column;
    wire [5:0]  line_groups;
    wire        line_clear;
    wire        line_close;
    wire [1:0]  close_slot;
    wire        close_leftover;
    wire        line_abort;
    wire [1:0]  abort_slot;
    wire [3:0]  abort_code;
    wire        crc_valid;
    wire [1:0]  crc_slot;
    wire        crc_match;
    wire        tile_wr_en;
    wire [1:0]  tile_wr_slot;
    wire [4:0]  tile_wr_addr;
    wire [15:0] tile_wr_data;
    wire        tile_rd_en;
    wire [4:0]  tile_rd_addr;
    wire [15:0] tile_rd_data;

    rme_decoder_token token (
        .clk           (clk),
        .rst           (rst),
        .color_start   (color_begin),
        .color_clear   (!enables[next_color]),
        .color_bytes   (block_bytes[next_color]),
        .last_column   (last_column),
        .last_groups   (last_groups),
        .color_done    (color_done),
        .byte0         (byte0),
        .byte1         (byte1),
        .byte2         (byte2),
        .byte_count    (byte_count),
        .consume       (consume),
        .hungry        (decode_hungry),
        .slot_free     (slot_free),
        .line_open     (line_open),
        .line_slot     (line_slot),
        .line_column   (line_column),
        .line_groups   (line_groups),
        .line_clear    (line_clear),
        .line_close    (line_close),
        .close_slot    (close_slot),
        .close_leftover(close_leftover),
        .line_abort    (line_abort),
        .abort_slot    (abort_slot),
        .abort_code    (abort_code),
        .crc_valid     (crc_valid),
        .crc_slot      (crc_slot),
        .crc_match     (crc_match),
        .tile_wr_en    (tile_wr_en),
        .tile_wr_slot  (tile_wr_slot),
        .tile_wr_addr  (tile_wr_addr),
        .tile_wr_data  (tile_wr_data),
        .tile_rd_en    (tile_rd_en),
        .tile_rd_addr  (tile_rd_addr),
        .tile_rd_data  (tile_rd_data)
    );

    wire        out_tile_rd_en;
    wire [1:0]  out_tile_rd_slot;
    wire [4:0]  out_tile_rd_addr;
    wire [15:0] out_tile_rd_data;

    rme_decoder_tile_buffer tile_buffer (
        .clk           (clk),
        .write_en      (tile_wr_en),
        .write_slot    (tile_wr_slot),
        .write_addr    (tile_wr_addr),
        .write_data    (tile_wr_data),
        .decode_rd_en  (tile_rd_en),
        .decode_slot   (line_slot),
        .decode_rd_addr(tile_rd_addr),
        .decode_rd_data(tile_rd_data),
        .output_rd_en  (out_tile_rd_en),
        .output_slot   (out_tile_rd_slot),
        .output_rd_addr(out_tile_rd_addr),
        .output_rd_data(out_tile_rd_data)
    );

    // clip mask
    wire        mask_wr_en;
    wire [8:0]  mask_wr_addr;
    wire [31:0] mask_wr_data;
    wire        mask_rd_en;
    wire [8:0]  mask_rd_addr;
    wire [31:0] mask_rd_data;

    rme_decoder_mask_expander mask_expander (
        .clk         (clk),
        .rst         (rst),
        .start       (mask_begin),
        .start_bank  (~mask_bank),
        .start_width (width),
        .start_words (mask_bytes[15:2]),
        .start_bad   (mask_bytes[1:0] != 2'd0),
        .word_valid  (word_valid && (phase == PHASE_MASK)),
        .word_data   (word_data),
        .fetch_allow (mask_fetch_allow),
        .done        (mask_done),
        .corrupt     (mask_corrupt),
        .hungry      (mask_hungry),
        .mask_wr_en  (mask_wr_en),
        .mask_wr_addr(mask_wr_addr),
        .mask_wr_data(mask_wr_data)
    );

    rme_sram_1r1w #(
        .ADDR_WIDTH(9),
        .DATA_WIDTH(32)
    ) mask_buffer (
        .clk    (clk),
        .wr_en  (mask_wr_en),
        .wr_addr(mask_wr_addr),
        .wr_data(mask_wr_data),
        .rd_en  (mask_rd_en),
        .rd_addr(mask_rd_addr),
        .rd_data(mask_rd_data)
    );

    // release checked lines to the color units
    rme_decoder_output release_unit (
        .clk             (clk),
        .rst             (rst),
        .line_open       (line_open),
        .line_slot       (line_slot),
        .line_column     (line_column),
        .line_groups     (line_groups),
        .line_clear      (line_clear),
        .line_color      (color),
        .line_x          (place_x),
        .line_masked     (masked),
        .line_bank       (mask_bank),
        .line_mode       (mode),
        .line_hold       (hold),
        .line_object     (object),
        .line_tile_row   (tile_row),
        .line_in_row     (line_in_row),
        .line_close      (line_close),
        .close_slot      (close_slot),
        .close_leftover  (close_leftover),
        .line_abort      (line_abort),
        .abort_slot      (abort_slot),
        .abort_code      (abort_code),
        .crc_valid       (crc_valid),
        .crc_slot        (crc_slot),
        .crc_match       (crc_match),
        .slot_free       (slot_free),
        .bank_busy       (bank_busy),
        .slots_idle      (slots_idle),
        .mask_report     (mask_report),
        .band_end        (band_finish),
        .band_last       (band_last),
        .newest_slot     (line_slot),
        .end_busy        (end_busy),
        .end_waiting     (end_waiting),
        .tile_rd_en      (out_tile_rd_en),
        .tile_rd_slot    (out_tile_rd_slot),
        .tile_rd_addr    (out_tile_rd_addr),
        .tile_rd_data    (out_tile_rd_data),
        .mask_rd_en      (mask_rd_en),
        .mask_rd_addr    (mask_rd_addr),
        .mask_rd_data    (mask_rd_data),
        .merge_valid     (merge_valid),
        .merge_ready     (merge_ready),
        .merge_pixels    (merge_pixels),
        .merge_mask      (merge_mask),
        .merge_x         (merge_x),
        .merge_mode      (merge_mode),
        .merge_end       (merge_end),
        .merge_band_last (merge_band_last),
        .corrupt_valid   (corrupt_valid),
        .corrupt_code    (corrupt_code),
        .corrupt_object  (corrupt_object),
        .corrupt_tile_row(corrupt_tile_row),
        .corrupt_line    (corrupt_line),
        .corrupt_color   (corrupt_color),
        .corrupt_column  (corrupt_column)
    );

    // Busy cycles run from the band's first descriptor word to its band end word,
    // less the cycles in which the lane waited for a word the fetcher had not sent.
    // A wait that starts with lane_in_valid low is excluded until the data reaches
    // the waiting unit, read latency included. The band end word is taken once the
    // last tile line is decoded, while its groups are still draining behind it.
    reg consumer_hungry;
    always @* begin
        case (phase)
            PHASE_WORD, PHASE_DESCRIPTOR: consumer_hungry = !word_valid;
            PHASE_MASK:                   consumer_hungry = mask_hungry;
            PHASE_COLOR:                  consumer_hungry = decode_hungry;
            default:                      consumer_hungry = 1'b0;
        endcase
    end

    reg  starving;
    wire starved = consumer_hungry && (starving || (word_missing && !lane_in_valid));

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            starving         <= 1'b0;
            band_active      <= 1'b0;
            busy_count       <= 16'd0;
            lane_busy_cycles <= 16'd0;
        end else begin
            starving <= starved;
            if (band_finish) begin
                band_active      <= 1'b0;
                lane_busy_cycles <= band_active ? busy_count : 16'd0;
            end else if (descriptor_first && !band_active) begin
                band_active <= 1'b1;
                busy_count  <= 16'd1;
            end else if (band_active && !starved && (busy_count != 16'hFFFF)) begin
                busy_count <= busy_count + 16'd1;
            end
        end
    end

endmodule

`default_nettype wire
