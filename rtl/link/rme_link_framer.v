// Link side framer
`default_nettype none

module rme_link_framer #(
    parameter SIDE = 0
) (
    input  wire        clk,
    input  wire        rst,

    output wire        row_read,
    input  wire [95:0] row_data,
    input  wire [5:0]  row_first,
    input  wire        row_valid,
    input  wire        row_open,
    input  wire        row_flush,
    output reg         row_abandon,

    output wire        sent,
    output wire [27:0] lane_bits
);

    localparam LANES = 6;

    localparam [15:0] START_WORD    = 16'h5AC3;
    localparam [15:0] IDLE_WORD     = 16'hFC00;
    localparam [15:0] PAYLOAD_SLOTS = 16'd342;

    localparam [8:0] LAST_FETCH = 9'd342;
    localparam [8:0] LAST_FULL  = 9'd345;
    localparam [8:0] LAST_ABORT = 9'd3;
    localparam [8:0] RESET_IDLE = 9'd400;
    localparam [8:0] MIN_IDLE   = 9'd4;

    // Reflected CRC-32, four bits, first bit in data[0]
    function [31:0] crc_step;
        input [31:0] crc;
        input [3:0]  data;
        integer i;
        reg [31:0] c;
        begin
            c = crc;
            for (i = 0; i < 4; i = i + 1)
                c = (c >> 1) ^ ((c[0] ^ data[i]) ? 32'hEDB88320 : 32'h0);
            crc_step = c;
        end
    endfunction

    // Slot timing, four fabric clocks a slot
    // A row is chosen in the first clock of a slot, read in the second and
    // captured in the third, because the RAM's read data arrives late in its
    // clock. The next slot's kind is planned in the third clock and its words
    // are loaded in the fourth.
    reg  [1:0] phase;
    wire       choose_time = (phase == 2'd0);
    wire       capture     = (phase == 2'd2);
    wire       plan_time   = (phase == 2'd2);
    wire       slot_end    = (phase == 2'd3);

    always @(posedge clk or posedge rst) begin
        if (rst)
            phase <= 2'd0;
        else
            phase <= phase + 2'd1;
    end

    // Frame state
    reg        framing;
    reg  [8:0] slot;
    reg        frame_abort;
    reg        frame_own;
    reg        in_last;
    reg        crc_window;
    reg        poisoned;
    reg        flushed;
    reg [15:0] frame_page;
    reg [15:0] frame_line;
    reg [15:0] frame_flags;
    reg [15:0] frame_count;
    reg  [8:0] idle_run;
    reg        after_reset;
    reg        abort_pending;

    // Header held from the FIFO, and the line an abort frame names
    reg        held_valid;
    reg [15:0] held_page;
    reg [15:0] held_line;
    reg [15:0] held_flags;
    reg [15:0] last_page;
    reg [15:0] last_line;
    reg [15:0] abort_page;
    reg [15:0] abort_line;

    wire [8:0] last_slot = frame_abort ? LAST_ABORT : LAST_FULL;
    wire [8:0] idle_done = framing ? 9'd0 : (idle_run == 9'h1FF) ? idle_run : idle_run + 9'd1;
    wire [8:0] idle_need = after_reset ? RESET_IDLE : MIN_IDLE;

    // A flush before the last CRC slot begins spoils the frame on the wire, so
    // the receiver drops it even when every payload row had already been read.
    reg  underrun;
    wire poison_now = poisoned || underrun || (row_flush && framing && !frame_own && !in_last);

    // Choose the row to read
    reg fetch_go;
    reg peek_go;

    wire in_fetch_window = framing && !frame_abort && (slot != 9'd0) && (slot <= LAST_FETCH);

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            fetch_go <= 1'b0;
            peek_go  <= 1'b0;
            underrun <= 1'b0;
        end else begin
            fetch_go <= choose_time && in_fetch_window && !poison_now && row_valid;
            underrun <= choose_time && in_fetch_window && !poison_now && !row_valid;
            peek_go  <= choose_time && !framing && !held_valid && row_valid && !row_flush;
        end
    end

    assign row_read = (fetch_go || peek_go) && row_open;

    reg        fetched;
    reg        peeked;
    reg        fetched_held;
    reg        peeked_held;
    reg [95:0] row_held;
    reg  [5:0] first_held;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            fetched      <= 1'b0;
            peeked       <= 1'b0;
            fetched_held <= 1'b0;
            peeked_held  <= 1'b0;
        end else begin
            fetched      <= fetch_go && row_open && !row_flush;
            peeked       <= peek_go && row_open && !row_flush;
            fetched_held <= capture && fetched && !row_flush;
            peeked_held  <= capture && peeked && !row_flush;
        end
    end

    always @(posedge clk) begin
        if (capture) begin
            row_held   <= row_data;
            first_held <= row_first;
        end
    end

    wire fetched_row = fetched_held && !row_flush;
    wire peeked_head = peeked_held && !row_flush && (&first_held);

    // Plan the next slot
    reg plan_start;
    reg plan_own;
    reg plan_header;
    reg plan_crc_high;
    reg plan_crc_low;
    reg plan_done;

    wire held_ready = held_valid && (held_flags[1] || row_valid);

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            plan_start     <= 1'b0;
            plan_own       <= 1'b0;
            plan_header    <= 1'b0;
            plan_crc_high  <= 1'b0;
            plan_crc_low   <= 1'b0;
            plan_done      <= 1'b0;
        end else if (plan_time) begin
            plan_start     <= !framing && (idle_done >= idle_need) && (abort_pending || held_ready);
            plan_own       <= abort_pending;
            plan_header    <= framing && (slot == 9'd0);
            plan_crc_high  <= framing && (slot == last_slot - 9'd2);
            plan_crc_low   <= framing && (slot == last_slot - 9'd1);
            plan_done      <= framing && (slot == last_slot);
        end
    end

    wire start = slot_end && plan_start;

    // Lane words for the next slot
    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : word_select
            reg  [15:0] shift;
            reg  [31:0] crc;
            reg  [15:0] header_word;
            reg  [15:0] next_word;
            wire [31:0] crc_fed;

            // The word rotates by a nibble each clock, so the nibbles reach the CRC
            // in its own order, high byte first and the low nibble of each byte first
            wire [3:0] crc_nibble = phase[0] ? shift[3:0] : shift[11:8];

            assign crc_fed = crc_step(crc, crc_nibble);

            always @(*) begin
                case (lane)
                    0:       header_word = frame_page;
                    1:       header_word = frame_line;
                    2:       header_word = frame_flags;
                    3:       header_word = frame_abort ? 16'd0 : PAYLOAD_SLOTS;
                    4:       header_word = frame_count;
                    default: header_word = 16'h0001;
                endcase
            end

            always @(*) begin
                if (plan_start)
                    next_word = START_WORD;
                else if (!framing || plan_done)
                    next_word = IDLE_WORD;
                else if (plan_header)
                    next_word = header_word;
                else if (plan_crc_high)
                    next_word = poison_now ? crc_fed[31:16] : ~crc_fed[31:16];
                else if (plan_crc_low)
                    next_word = poison_now ? crc[15:0] : ~crc[15:0];
                else if (fetched_row && !poison_now)
                    next_word = row_held[16*lane +: 16];
                else
                    next_word = IDLE_WORD;
            end

            always @(posedge clk or posedge rst) begin
                if (rst)
                    shift <= IDLE_WORD;
                else if (slot_end)
                    shift <= next_word;
                else
                    shift <= {shift[11:0], shift[15:12]};
            end

            always @(posedge clk) begin
                if (start)
                    crc <= 32'hFFFFFFFF;
                else if (crc_window)
                    crc <= crc_fed;
            end

            assign lane_bits[4*lane +: 4] = shift[15:12];
        end
    endgenerate

    // Forwarded clock, first bit high
    assign lane_bits[27:24] = 4'b1010;

    // Count a sent frame at the edge that hands its last nibble to the
    // serializers. A registered pulse would still be in the framer one clock
    // later, where a link reset clears it although the frame leaves whole.
    assign sent = slot_end && plan_done && !frame_own && !flushed && !row_flush && !poison_now;

    // Frame control
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            framing       <= 1'b0;
            slot          <= 9'd0;
            frame_abort   <= 1'b0;
            frame_own     <= 1'b0;
            in_last       <= 1'b0;
            crc_window    <= 1'b0;
            poisoned      <= 1'b0;
            flushed       <= 1'b0;
            frame_page    <= 16'd0;
            frame_line    <= 16'd0;
            frame_flags   <= 16'd0;
            frame_count   <= 16'd0;
            idle_run      <= 9'd0;
            after_reset   <= 1'b1;
            abort_pending <= 1'b1;
            held_valid    <= 1'b0;
            held_page     <= 16'd0;
            held_line     <= 16'd0;
            held_flags    <= 16'd0;
            last_page     <= 16'd0;
            last_line     <= 16'd0;
            abort_page    <= 16'd0;
            abort_line    <= 16'd0;
            row_abandon   <= 1'b0;
        end else begin
            row_abandon <= underrun && row_open;
            poisoned    <= poison_now;

            if (row_flush && framing)
                flushed <= 1'b1;

            // Take a peeked header
            if (slot_end && peeked_head) begin
                held_valid <= 1'b1;
                held_page  <= row_held[15:0];
                held_line  <= row_held[31:16];
                held_flags <= row_held[47:32];
                last_page  <= row_held[15:0];
                last_line  <= row_held[31:16];
            end

            if (slot_end) begin
                idle_run <= plan_start ? 9'd0 : idle_done;

                if (plan_start) begin
                    framing     <= 1'b1;
                    slot        <= 9'd0;
                    frame_own   <= plan_own;
                    in_last     <= 1'b0;
                    flushed     <= row_flush;
                    poisoned    <= row_flush && !plan_own;
                    after_reset <= 1'b0;
                    if (plan_own) begin
                        abort_pending <= 1'b0;
                        frame_abort   <= 1'b1;
                        frame_page    <= abort_page;
                        frame_line    <= abort_line;
                        frame_flags   <= {12'd0, SIDE[0], 1'b0, 1'b1, 1'b1};
                    end else begin
                        held_valid  <= 1'b0;
                        frame_abort <= held_flags[1];
                        frame_page  <= held_page;
                        frame_line  <= held_line;
                        frame_flags <= held_flags;
                    end
                end else if (plan_done) begin
                    framing    <= 1'b0;
                    in_last    <= 1'b0;
                    crc_window <= 1'b0;
                end else if (framing) begin
                    slot <= slot + 9'd1;
                    if (plan_header)
                        crc_window <= 1'b1;
                    if (plan_crc_high)
                        crc_window <= 1'b0;
                    if (plan_crc_low)
                        in_last <= 1'b1;
                    if (slot == 9'd1)
                        frame_count <= frame_count + 16'd1;
                end
            end

            // Drop the held header and owe an abort frame for the cut line
            if (row_flush) begin
                abort_pending <= 1'b1;
                abort_page    <= last_page;
                abort_line    <= last_line;
                held_valid    <= 1'b0;
            end
        end
    end

endmodule

`default_nettype wire
