// Cleared colors against CRC results
`default_nettype none

module tb_token_clear (
    input wire        clk,
    input wire        rst,
    input wire        color_start,
    input wire        color_clear,
    input wire [15:0] color_bytes,
    input wire [4:0]  last_column,
    input wire [5:0]  last_groups,
    input wire [7:0]  byte0,
    input wire [7:0]  byte1,
    input wire [7:0]  byte2,
    input wire [4:0]  byte_count,
    input wire [2:0]  slot_free,
    input wire [15:0] tile_rd_data
);

    wire        color_done;
    wire [1:0]  consume;
    wire        hungry;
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

    rme_decoder_token token (
        .clk           (clk),
        .rst           (rst),
        .color_start   (color_start),
        .color_clear   (color_clear),
        .color_bytes   (color_bytes),
        .last_column   (last_column),
        .last_groups   (last_groups),
        .color_done    (color_done),
        .byte0         (byte0),
        .byte1         (byte1),
        .byte2         (byte2),
        .byte_count    (byte_count),
        .consume       (consume),
        .hungry        (hungry),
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

    // start from reset
    reg first = 1'b1;

    always @(posedge clk)
        first <= 1'b0;

    // follow the color that the token runs
    reg       running  = 1'b0;
    reg       clearing = 1'b0;
    reg [5:0] opened   = 6'd0;
    reg [4:0] columns  = 5'd0;

    always @(posedge clk) begin
        if (rst) begin
            running <= 1'b0;
        end else if (color_start) begin
            running  <= 1'b1;
            clearing <= color_clear;
            opened   <= 6'd0;
            columns  <= last_column;
        end else begin
            if (color_done)
                running <= 1'b0;
            if (line_open)
                opened <= opened + 6'd1;
        end
    end

    // The lane sets the last column before a placement's first color and holds it
    // through the placement. Every other input is left free.
    always @(*) begin
        if (first)
            assume (rst);
        if (running)
            assume (last_column == columns);
    end

    // A CRC result reaches a cleared color only in its first column, and a cleared
    // color opens one slot for every tile column before it is done.
    always @(*) begin
        if (!first && !rst) begin
            assert (!(crc_valid && line_clear && (line_column != 5'd0)));
            if (color_done && clearing)
                assert (opened == {1'b0, columns} + 6'd1);
        end
    end

    // A failed CRC does meet a cleared color, in the first cycle of that color, and a
    // cleared color of several columns does finish.
    always @(*) begin
        if (!first && !rst) begin
            cover (running && clearing && crc_valid && !crc_match);
            cover (color_done && clearing && (columns == 5'd2));
        end
    end

endmodule

`default_nettype wire
