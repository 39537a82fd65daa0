// Decoder code buffer
`default_nettype none

module rme_decoder_code_buffer #(
    parameter ADDR_WIDTH = 10
) (
    input  wire        clk,
    input  wire        rst,

    input  wire        lane_in_valid,
    output wire        lane_in_ready,
    output reg  [10:0] lane_in_space,
    input  wire [31:0] lane_in_data,
    input  wire [1:0]  lane_in_kind,

    input  wire        segment_start,
    input  wire [17:0] segment_word,
    input  wire [16:0] segment_words,
    input  wire        fetch_allow,

    output reg         word_valid,
    output wire [31:0] word_data,
    output wire [1:0]  word_kind,
    output wire        word_missing
);

    // Writes stop six words short of full, so a new segment may start up to five
    // words behind the reader: in the word holding the last byte of the previous
    // segment, or after a band end word that was read with a whole descriptor.
    localparam [17:0] WRITE_LIMIT = (18'd1 << ADDR_WIDTH) - 18'd6;

    reg         open;
    reg  [17:0] write_pointer;
    reg  [17:0] read_pointer;
    reg  [16:0] words_left;

    // fill level, negative after a skip past the writer
    wire [17:0] stored  = write_pointer - read_pointer;
    wire        full    = !stored[17] && (stored >= WRITE_LIMIT);
    wire        write   = lane_in_valid && lane_in_ready;

    assign lane_in_ready = open && !full;

    // start a segment without a bubble
    wire [17:0] fetch_word = segment_start ? segment_word : read_pointer;
    wire [16:0] fetch_left = segment_start ? segment_words : words_left;
    wire [17:0] fetch_next = segment_start ? segment_word + 18'd1 : read_pointer + 18'd1;
    wire [16:0] left_next  = segment_start ? segment_words - 17'd1 : words_left - 17'd1;
    wire [17:0] ahead      = write_pointer - fetch_word;
    wire        present    = !ahead[17] && (ahead != 18'd0);
    wire        issue      = (fetch_left != 17'd0) && present && fetch_allow;

    // The free space for the fetcher's burst decisions is registered, so the fetcher
    // starts from a flip-flop. It counts this cycle's write at once and the read
    // pointer before this cycle's increment, so it can only under-state the space.
    // A rewind to a new segment is seen at once through fetch_word. Both fill levels
    // are formed ahead of the write, which arrives late from the fetcher.
    wire [17:0] stored_next = write_pointer - fetch_word;
    wire [17:0] stored_more = write_pointer + 18'd1 - fetch_word;
    wire [10:0] space_next  = write ? space_left(stored_more) : space_left(stored_next);

    function [10:0] space_left;
        input [17:0] fill;
        begin
            if (fill[17])
                space_left = WRITE_LIMIT[10:0];
            else if (fill >= WRITE_LIMIT)
                space_left = 11'd0;
            else
                space_left = WRITE_LIMIT[10:0] - fill[10:0];
        end
    endfunction

    assign word_missing = (words_left != 17'd0) && (stored[17] || (stored == 18'd0)) && !word_valid;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            open          <= 1'b0;
            lane_in_space <= 11'd0;
            write_pointer <= 18'd0;
            read_pointer  <= 18'd0;
            words_left    <= 17'd0;
            word_valid    <= 1'b0;
        end else begin
            open          <= 1'b1;
            lane_in_space <= space_next;
            if (write)
                write_pointer <= write_pointer + 18'd1;
            read_pointer <= issue ? fetch_next : fetch_word;
            words_left   <= issue ? left_next : fetch_left;
            word_valid   <= issue;
        end
    end

    wire [33:0] read_data;

    rme_sram_1r1w #(
        .ADDR_WIDTH(ADDR_WIDTH),
        .DATA_WIDTH(34)
    ) storage (
        .clk    (clk),
        .wr_en  (write),
        .wr_addr(write_pointer[ADDR_WIDTH-1:0]),
        .wr_data({lane_in_kind, lane_in_data}),
        .rd_en  (issue),
        .rd_addr(fetch_word[ADDR_WIDTH-1:0]),
        .rd_data(read_data)
    );

    assign word_data = read_data[31:0];
    assign word_kind = read_data[33:32];

endmodule

`default_nettype wire
