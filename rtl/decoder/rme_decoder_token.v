// Tile line token decoder
`default_nettype none

module rme_decoder_token (
    input  wire        clk,
    input  wire        rst,

    input  wire        color_start,
    input  wire        color_clear,
    input  wire [15:0] color_bytes,
    input  wire [4:0]  last_column,
    input  wire [5:0]  last_groups,
    output reg         color_done,

    input  wire [7:0]  byte0,
    input  wire [7:0]  byte1,
    input  wire [7:0]  byte2,
    input  wire [4:0]  byte_count,
    output wire [1:0]  consume,
    output wire        hungry,

    input  wire [2:0]  slot_free,
    output reg         line_open,
    output reg  [1:0]  line_slot,
    output reg  [4:0]  line_column,
    output reg  [5:0]  line_groups,
    output reg         line_clear,
    output reg         line_close,
    output reg  [1:0]  close_slot,
    output reg         close_leftover,
    output reg         line_abort,
    output reg  [1:0]  abort_slot,
    output reg  [3:0]  abort_code,
    output reg         crc_valid,
    output reg  [1:0]  crc_slot,
    output reg         crc_match,

    output wire        tile_wr_en,
    output wire [1:0]  tile_wr_slot,
    output wire [4:0]  tile_wr_addr,
    output wire [15:0] tile_wr_data,
    output wire        tile_rd_en,
    output wire [4:0]  tile_rd_addr,
    input  wire [15:0] tile_rd_data
);

    localparam [1:0] KIND_RUN     = 2'd0;
    localparam [1:0] KIND_LITERAL = 2'd1;
    localparam [1:0] KIND_COPY    = 2'd2;

    reg        color_busy;
    reg        clear_open;
    reg        line_active;
    reg        line_fresh;
    reg        last_line;
    reg [5:0]  position;
    reg [5:0]  token_left;
    reg [1:0]  token_kind;
    reg [1:0]  run_level;
    reg [4:0]  copy_distance;
    reg [15:0] block_left;
    reg [3:0]  pending_code;

    // classify the byte at the head of the window
    wire       at_token       = token_left == 6'd0;
    wire       have_token     = byte_count != 5'd0;
    wire       token_end      = byte0 == 8'hC0;
    wire       token_reserved = (byte0[7:6] == 2'b11) && !token_end;
    wire [1:0] token_new      = byte0[7:6];

    // bytes the step needs and takes
    reg [1:0] need;
    reg [1:0] take_bytes;
    always @* begin
        if (at_token) begin
            if (!have_token || token_reserved) begin
                need       = 2'd1;
                take_bytes = 2'd0;
            end else if (token_new == KIND_LITERAL) begin
                need       = 2'd3;
                take_bytes = 2'd3;
            end else begin
                need       = 2'd2;
                take_bytes = 2'd2;
            end
        end else if (token_kind == KIND_LITERAL) begin
            need       = 2'd2;
            take_bytes = 2'd2;
        end else begin
            need       = 2'd0;
            take_bytes = 2'd0;
        end
    end

    // Wait for bytes still on their way, but go ahead and flag the step when the
    // color block itself is too short for it.
    wire block_short  = (block_left[15:2] == 14'd0) && (block_left[1:0] < need);
    wire window_short = byte_count < {3'd0, need};
    wire stall        = window_short && !block_short;
    wire step         = line_active && (pending_code == 4'd0) && !stall;

    assign consume = (step && !block_short) ? take_bytes : 2'd0;
    assign hungry  = line_active && (pending_code == 4'd0) && stall;

    // find the first corrupt condition
    wire [6:0] reach        = {1'b0, position} + {1'b0, byte0[5:0]} + 7'd1;
    wire       overrun      = reach > {1'b0, line_groups};
    wire       line_short   = position < line_groups;
    wire       value_bad    = (token_new == KIND_COPY) ? (byte1[7:5] != 3'd0) : (byte1[7:2] != 6'd0);
    wire       distance_bad = (token_new == KIND_COPY) && ({1'b0, byte1[4:0]} >= position);

    reg [3:0] detect;
    always @* begin
        detect = 4'd0;
        if (at_token) begin
            if (!have_token)
                detect = 4'd5;
            else if (token_reserved)
                detect = 4'd1;
            else if (token_end) begin
                if (line_short)
                    detect = 4'd4;
                else if (block_short)
                    detect = 4'd5;
            end else if (overrun)
                detect = 4'd2;
            else if (block_short)
                detect = 4'd5;
            else if ((token_new != KIND_LITERAL) && value_bad)
                detect = 4'd1;
            else if (distance_bad)
                detect = 4'd3;
        end else if (block_short)
            detect = 4'd5;
    end

    // form this step's group
    wire        end_ok      = at_token && have_token && token_end && !line_short && !block_short;
    wire        emit        = step && (at_token ? (have_token && !token_end && !token_reserved) : 1'b1);
    wire        copy_now    = at_token ? (token_new == KIND_COPY) : (token_kind == KIND_COPY);
    wire        literal_now = at_token ? (token_new == KIND_LITERAL) : (token_kind == KIND_LITERAL);
    wire [4:0]  distance    = at_token ? byte1[4:0] : copy_distance;
    wire [1:0]  level       = at_token ? byte1[1:0] : run_level;
    wire [15:0] literal     = at_token ? {byte2, byte1} : {byte1, byte0};

    assign tile_rd_en   = emit && copy_now;
    assign tile_rd_addr = position[4:0] - distance - 5'd1;

    // A failed CRC ends the rest of its color. The next line of that color has
    // already started by then, so it is dropped without a report. The result of a
    // color's last line arrives while the next color is still in its first column,
    // so the column test keeps it from ending that color, cleared or decoded.
    wire crc_fail   = crc_valid && !crc_match;
    wire cancel     = crc_fail && color_busy && (line_column != 5'd0);
    wire [1:0] next_slot = (line_slot == 2'd2) ? 2'd0 : line_slot + 2'd1;
    wire last_wait  = line_column == last_column;
    wire last_after = (line_column + 5'd1) == last_column;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            color_busy     <= 1'b0;
            color_done     <= 1'b0;
            clear_open     <= 1'b0;
            line_clear     <= 1'b0;
            line_active    <= 1'b0;
            line_fresh     <= 1'b0;
            last_line      <= 1'b0;
            line_open      <= 1'b0;
            line_slot      <= 2'd2;
            line_column    <= 5'd0;
            line_groups    <= 6'd0;
            line_close     <= 1'b0;
            close_slot     <= 2'd0;
            close_leftover <= 1'b0;
            line_abort     <= 1'b0;
            abort_slot     <= 2'd0;
            abort_code     <= 4'd0;
            position       <= 6'd0;
            token_left     <= 6'd0;
            token_kind     <= KIND_RUN;
            run_level      <= 2'd0;
            copy_distance  <= 5'd0;
            block_left     <= 16'd0;
            pending_code   <= 4'd0;
        end else begin
            line_open  <= 1'b0;
            line_close <= 1'b0;
            line_abort <= 1'b0;
            color_done <= 1'b0;

            if (color_start) begin
                color_busy   <= 1'b1;
                line_clear   <= color_clear;
                clear_open   <= 1'b0;
                line_active  <= 1'b0;
                line_column  <= 5'd0;
                block_left   <= color_bytes;
                pending_code <= 4'd0;
            end else if (cancel) begin
                if (line_active) begin
                    line_abort <= 1'b1;
                    abort_slot <= line_slot;
                    abort_code <= 4'd0;
                end
                line_active  <= 1'b0;
                color_busy   <= 1'b0;
                color_done   <= 1'b1;
                pending_code <= 4'd0;
            end else if (pending_code != 4'd0) begin
                line_abort   <= 1'b1;
                abort_slot   <= line_slot;
                abort_code   <= pending_code;
                pending_code <= 4'd0;
                line_active  <= 1'b0;
                color_busy   <= 1'b0;
                color_done   <= 1'b1;
            end else if (color_busy && line_clear) begin
                // A cleared color opens each column's slot with nothing to decode. The
                // column moves on a cycle after the open, because the output unit takes
                // it with the open.
                if (clear_open) begin
                    clear_open <= 1'b0;
                    if (last_line) begin
                        color_busy <= 1'b0;
                        color_done <= 1'b1;
                    end else begin
                        line_column <= line_column + 5'd1;
                    end
                end else if (slot_free[next_slot]) begin
                    clear_open  <= 1'b1;
                    line_slot   <= next_slot;
                    line_open   <= 1'b1;
                    line_groups <= last_wait ? last_groups : 6'd32;
                    last_line   <= last_wait;
                end
            end else if (color_busy && !line_active) begin
                // open the next line once its slot is free
                if (slot_free[next_slot]) begin
                    line_active <= 1'b1;
                    line_fresh  <= 1'b1;
                    line_slot   <= next_slot;
                    line_open   <= 1'b1;
                    position    <= 6'd0;
                    token_left  <= 6'd0;
                    line_groups <= last_wait ? last_groups : 6'd32;
                    last_line   <= last_wait;
                end
            end else if (step) begin
                block_left   <= block_left - {14'd0, consume};
                pending_code <= detect;
                if (detect == 4'd0)
                    line_fresh <= 1'b0;

                if (end_ok) begin
                    line_close     <= 1'b1;
                    close_slot     <= line_slot;
                    close_leftover <= last_line && (block_left != 16'd2);
                    if (last_line) begin
                        line_active <= 1'b0;
                        color_busy  <= 1'b0;
                        color_done  <= 1'b1;
                    end else begin
                        // open the next column in the same cycle when possible
                        line_column <= line_column + 5'd1;
                        if (slot_free[next_slot]) begin
                            line_fresh  <= 1'b1;
                            line_slot   <= next_slot;
                            line_open   <= 1'b1;
                            position    <= 6'd0;
                            token_left  <= 6'd0;
                            line_groups <= last_after ? last_groups : 6'd32;
                            last_line   <= last_after;
                        end else begin
                            line_active <= 1'b0;
                        end
                    end
                end else if (emit) begin
                    position <= position + 6'd1;
                    if (at_token) begin
                        token_left    <= byte0[5:0];
                        token_kind    <= token_new;
                        run_level     <= byte1[1:0];
                        copy_distance <= byte1[4:0];
                    end else begin
                        token_left <= token_left - 6'd1;
                    end
                end
            end
        end
    end

    // CRC-8 of the line, one cycle behind the decoder
    reg        crc_in_valid;
    reg        crc_in_first;
    reg        crc_in_last;
    reg [1:0]  crc_in_slot;
    reg [23:0] crc_in_data;
    reg [1:0]  crc_in_count;
    reg [7:0]  crc_in_expect;
    reg [7:0]  crc_state;
    wire [7:0] crc_next;

    rme_decoder_crc8 crc_step (
        .crc_in (crc_in_first ? 8'h00 : crc_state),
        .data   (crc_in_data),
        .count  (crc_in_count),
        .crc_out(crc_next)
    );

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            crc_in_valid <= 1'b0;
            crc_valid    <= 1'b0;
        end else begin
            crc_in_valid <= step && (detect == 4'd0);
            crc_valid    <= crc_in_valid && crc_in_last;
        end
    end

    always @(posedge clk) begin
        crc_in_first  <= line_fresh;
        crc_in_last   <= end_ok;
        crc_in_slot   <= line_slot;
        crc_in_data   <= {byte0, byte1, byte2};
        crc_in_count  <= end_ok ? 2'd1 : take_bytes;
        crc_in_expect <= byte1;
        if (crc_in_valid)
            crc_state <= crc_next;
        crc_match <= crc_next == crc_in_expect;
        crc_slot  <= crc_in_slot;
    end

    // Copies read the tile line buffer one cycle ahead. A copy from the group
    // just before takes the group being written instead of the buffer.
    reg        d2_emit;
    reg        d2_copy;
    reg        d2_bypass;
    reg [1:0]  d2_slot;
    reg [4:0]  d2_addr;
    reg [15:0] d2_data;
    reg [15:0] last_group;

    always @(posedge clk or posedge rst) begin
        if (rst)
            d2_emit <= 1'b0;
        else
            d2_emit <= emit;
    end

    always @(posedge clk) begin
        d2_copy   <= copy_now;
        d2_bypass <= distance == 5'd0;
        d2_slot   <= line_slot;
        d2_addr   <= position[4:0];
        d2_data   <= literal_now ? literal : {8{level}};
        if (d2_emit)
            last_group <= tile_wr_data;
    end

    assign tile_wr_en   = d2_emit;
    assign tile_wr_slot = d2_slot;
    assign tile_wr_addr = d2_addr;
    assign tile_wr_data = d2_copy ? (d2_bypass ? last_group : tile_rd_data) : d2_data;

endmodule

`default_nettype wire
