// Decoder line retire and merge output
`default_nettype none

module rme_decoder_output (
    input  wire        clk,
    input  wire        rst,

    input  wire        line_open,
    input  wire [1:0]  line_slot,
    input  wire [4:0]  line_column,
    input  wire [5:0]  line_groups,
    input  wire        line_clear,
    input  wire [1:0]  line_color,
    input  wire [12:0] line_x,
    input  wire        line_masked,
    input  wire        line_bank,
    input  wire        line_mode,
    input  wire        line_hold,
    input  wire [10:0] line_object,
    input  wire [11:0] line_tile_row,
    input  wire [3:0]  line_in_row,
    input  wire        line_close,
    input  wire [1:0]  close_slot,
    input  wire        close_leftover,
    input  wire        line_abort,
    input  wire [1:0]  abort_slot,
    input  wire [3:0]  abort_code,
    input  wire        crc_valid,
    input  wire [1:0]  crc_slot,
    input  wire        crc_match,
    output wire [2:0]  slot_free,
    output wire [1:0]  bank_busy,
    output wire        slots_idle,

    input  wire        mask_report,
    input  wire        band_end,
    input  wire        band_last,
    input  wire [1:0]  newest_slot,
    output wire        end_busy,
    output wire        end_waiting,

    output wire        tile_rd_en,
    output wire [1:0]  tile_rd_slot,
    output wire [4:0]  tile_rd_addr,
    input  wire [15:0] tile_rd_data,
    output wire        mask_rd_en,
    output wire [8:0]  mask_rd_addr,
    input  wire [31:0] mask_rd_data,

    output wire [3:0]  merge_valid,
    input  wire [3:0]  merge_ready,
    output wire [15:0] merge_pixels,
    output wire [7:0]  merge_mask,
    output wire [12:0] merge_x,
    output wire        merge_mode,
    output wire        merge_end,
    output reg         merge_band_last,

    output reg         corrupt_valid,
    output reg  [3:0]  corrupt_code,
    output reg  [10:0] corrupt_object,
    output reg  [11:0] corrupt_tile_row,
    output reg  [3:0]  corrupt_line,
    output reg  [1:0]  corrupt_color,
    output reg  [4:0]  corrupt_column
);

    localparam [1:0] SLOT_FREE     = 2'd0;
    localparam [1:0] SLOT_DECODING = 2'd1;
    localparam [1:0] SLOT_CHECKING = 2'd2;
    localparam [1:0] SLOT_DONE     = 2'd3;

    // slot state and the line each slot holds
    reg [1:0]  state    [0:2];
    reg [3:0]  code     [0:2];
    reg        leftover [0:2];
    reg        dropped  [0:2];
    reg        end_after[0:2];
    reg [1:0]  color    [0:2];
    reg [4:0]  column   [0:2];
    reg [5:0]  groups   [0:2];
    reg        clear    [0:2];
    reg [12:0] base_x   [0:2];
    reg        masked   [0:2];
    reg        bank     [0:2];
    reg        mode     [0:2];
    reg        hold     [0:2];
    reg [10:0] object   [0:2];
    reg [11:0] tile_row [0:2];
    reg [3:0]  in_row   [0:2];

    // retire slots in order
    reg [1:0] out_slot;
    reg       streaming;
    reg [5:0] group_index;

    reg        issued;
    reg [1:0]  issued_color;
    reg        issued_clear;
    reg        issued_masked;
    reg [1:0]  issued_byte;
    reg [12:0] issued_x;
    reg        issued_mode;

    reg [39:0] fifo [0:3];
    reg [1:0]  fifo_read;
    reg [1:0]  fifo_write;
    reg [2:0]  fifo_count;
    reg        end_request;
    reg [3:0]  end_pending;

    wire       head_done  = state[out_slot] == SLOT_DONE;
    wire       head_bad   = code[out_slot] != 4'd0;
    wire       head_quiet = (hold[out_slot] || dropped[out_slot]) && !head_bad;
    // A band's end marker follows its last line, so lines of the next band wait
    wire       end_hold   = end_request || (end_pending != 4'd0);
    assign end_waiting    = end_hold;
    wire       head_ready = !streaming && head_done && !end_hold;
    wire       report     = head_ready && head_bad;
    wire       start      = head_ready && !head_bad && !head_quiet;
    wire       credit     = ({1'b0, fifo_count} + {3'd0, issued}) < 4'd4;
    wire       issue      = (streaming || start) && credit;
    wire [5:0] index_now  = streaming ? group_index : 6'd0;
    wire       issue_last = index_now == (groups[out_slot] - 6'd1);
    wire       retire    = report || (head_ready && head_quiet) || (issue && issue_last);

    assign tile_rd_en   = issue && !clear[out_slot];
    assign tile_rd_slot = out_slot;
    assign tile_rd_addr = index_now[4:0];
    assign mask_rd_en   = issue && masked[out_slot];
    assign mask_rd_addr = {bank[out_slot], column[out_slot], index_now[4:2]};

    wire [1:0] out_next = (out_slot == 2'd2) ? 2'd0 : out_slot + 2'd1;

    reg [2:0] holds_bank0;
    reg [2:0] holds_bank1;
    reg [2:0] holds_clear;
    integer k;
    always @* begin
        for (k = 0; k < 3; k = k + 1) begin
            holds_bank0[k] = (state[k] != SLOT_FREE) && masked[k] && !bank[k];
            holds_bank1[k] = (state[k] != SLOT_FREE) && masked[k] && bank[k];
            holds_clear[k] = (state[k] != SLOT_FREE) && clear[k];
        end
    end

    assign slot_free[0] = state[0] == SLOT_FREE;
    assign slot_free[1] = state[1] == SLOT_FREE;
    assign slot_free[2] = state[2] == SLOT_FREE;
    assign slots_idle   = &slot_free;
    assign bank_busy    = {|holds_bank1, |holds_bank0};
    // the band end comes with its last line already retired, or retiring now
    wire end_now = (state[newest_slot] == SLOT_FREE) || (retire && (out_slot == newest_slot));

    // The band end word also waits for open clears. A cleared color is done as soon
    // as its slots are open, so up to three lines of clears would otherwise drain
    // into the next band's lane time.
    assign end_busy     = end_hold || end_after[0] || end_after[1] || end_after[2] || (holds_clear != 3'd0);

    // track each slot through decode, check and retire
    integer s;
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            for (s = 0; s < 3; s = s + 1) begin
                state[s]    <= SLOT_FREE;
                code[s]     <= 4'd0;
                leftover[s] <= 1'b0;
                dropped[s]  <= 1'b0;
                end_after[s] <= 1'b0;
                masked[s]   <= 1'b0;
                bank[s]     <= 1'b0;
            end
        end else begin
            for (s = 0; s < 3; s = s + 1) begin
                if (line_open && (line_slot == s[1:0])) begin
                    // a clear has nothing to decode or check
                    state[s]   <= line_clear ? SLOT_DONE : SLOT_DECODING;
                    code[s]    <= 4'd0;
                    dropped[s] <= 1'b0;
                    masked[s] <= line_masked;
                    bank[s]   <= line_bank;
                end
                if (line_close && (close_slot == s[1:0])) begin
                    state[s]    <= SLOT_CHECKING;
                    leftover[s] <= close_leftover;
                end
                if (line_abort && (abort_slot == s[1:0])) begin
                    // code 0 is a line dropped behind a failed CRC, retired in turn unsent
                    state[s]   <= SLOT_DONE;
                    code[s]    <= abort_code;
                    dropped[s] <= abort_code == 4'd0;
                end
                if (crc_valid && (crc_slot == s[1:0])) begin
                    state[s] <= SLOT_DONE;
                    code[s]  <= !crc_match ? 4'd6 : (leftover[s] ? 4'd5 : 4'd0);
                end
                if (retire && (out_slot == s[1:0])) begin
                    state[s]     <= SLOT_FREE;
                    end_after[s] <= 1'b0;
                end
                if (band_end && !end_now && (newest_slot == s[1:0]))
                    end_after[s] <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (line_open) begin
            color[line_slot]    <= line_color;
            column[line_slot]   <= line_column;
            groups[line_slot]   <= line_groups;
            clear[line_slot]    <= line_clear;
            base_x[line_slot]   <= line_x + {line_column, 8'd0};
            mode[line_slot]     <= line_mode && !line_clear;
            hold[line_slot]     <= line_hold;
            object[line_slot]   <= line_object;
            tile_row[line_slot] <= line_tile_row;
            in_row[line_slot]   <= line_in_row;
        end
    end

    // issue one group read a cycle while the output queue has room
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            out_slot    <= 2'd0;
            streaming   <= 1'b0;
            group_index <= 6'd0;
            issued      <= 1'b0;
        end else begin
            issued <= issue;
            if (issue) begin
                streaming   <= !issue_last;
                group_index <= index_now + 6'd1;
            end
            if (retire)
                out_slot <= out_next;
        end
    end

    always @(posedge clk) begin
        issued_color  <= color[out_slot];
        issued_clear  <= clear[out_slot];
        issued_masked <= masked[out_slot];
        issued_byte   <= index_now[1:0];
        issued_x      <= base_x[out_slot] + {4'd0, index_now, 3'd0};
        issued_mode   <= mode[out_slot];
    end

    // queue groups for the color units
    reg  [7:0]  mask_byte;
    always @* begin
        case (issued_byte)
            2'd0:    mask_byte = mask_rd_data[7:0];
            2'd1:    mask_byte = mask_rd_data[15:8];
            2'd2:    mask_byte = mask_rd_data[23:16];
            default: mask_byte = mask_rd_data[31:24];
        endcase
    end

    wire [15:0] pixels = issued_clear ? 16'd0 : tile_rd_data;
    wire [39:0] entry  = {issued_mode, issued_x, issued_masked ? mask_byte : 8'hFF, pixels, issued_color};
    wire [39:0] head  = fifo[fifo_read];
    wire [1:0]  head_color = head[1:0];
    wire        ending = end_pending != 4'd0;
    wire        pop    = !ending && (fifo_count != 3'd0) && merge_ready[head_color];

    always @(posedge clk) begin
        if (issued)
            fifo[fifo_write] <= entry;
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            fifo_read       <= 2'd0;
            fifo_write      <= 2'd0;
            fifo_count      <= 3'd0;
            end_request     <= 1'b0;
            end_pending     <= 4'd0;
            merge_band_last <= 1'b0;
        end else begin
            if (issued)
                fifo_write <= fifo_write + 2'd1;
            if (pop)
                fifo_read <= fifo_read + 2'd1;
            fifo_count <= fifo_count + {2'd0, issued} - {2'd0, pop};

            // band end goes to every color once the band's groups are out
            if (band_end)
                merge_band_last <= band_last;
            if ((band_end && end_now) || (retire && end_after[out_slot]))
                end_request <= 1'b1;
            else if (end_request && (fifo_count == 3'd0) && !issued)
                end_request <= 1'b0;
            if (end_request && (fifo_count == 3'd0) && !issued)
                end_pending <= 4'hF;
            else
                end_pending <= end_pending & ~merge_ready;
        end
    end

    assign merge_valid  = ending ? end_pending : ((fifo_count != 3'd0) ? (4'd1 << head_color) : 4'd0);
    assign merge_end    = ending;
    assign merge_pixels = head[17:2];
    assign merge_mask   = head[25:18];
    assign merge_x      = head[38:26];
    assign merge_mode   = head[39];

    // report corrupt lines
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            corrupt_valid    <= 1'b0;
            corrupt_code     <= 4'd0;
            corrupt_object   <= 11'd0;
            corrupt_tile_row <= 12'd0;
            corrupt_line     <= 4'd0;
            corrupt_color    <= 2'd0;
            corrupt_column   <= 5'd0;
        end else begin
            corrupt_valid <= report || mask_report;
            if (report) begin
                corrupt_code     <= code[out_slot];
                corrupt_object   <= object[out_slot];
                corrupt_tile_row <= tile_row[out_slot];
                corrupt_line     <= in_row[out_slot];
                corrupt_color    <= color[out_slot];
                corrupt_column   <= column[out_slot];
            end else if (mask_report) begin
                corrupt_code     <= 4'd8;
                corrupt_object   <= line_object;
                corrupt_tile_row <= line_tile_row;
                corrupt_line     <= line_in_row;
                corrupt_color    <= 2'd0;
                corrupt_column   <= 5'd0;
            end
        end
    end

endmodule

`default_nettype wire
