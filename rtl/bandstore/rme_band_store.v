// Band store, two bands of every color line
`default_nettype none

module rme_band_store #(
    parameter COLORS = 4
) (
    input  wire                   clk,

    input  wire [8*COLORS-1:0]    merge_rd_en,
    input  wire [8*COLORS-1:0]    merge_rd_buffer,
    input  wire [72*COLORS-1:0]   merge_rd_addr,
    output wire [256*COLORS-1:0]  merge_rd_data,

    input  wire [8*COLORS-1:0]    merge_wr_en,
    input  wire [8*COLORS-1:0]    merge_wr_buffer,
    input  wire [72*COLORS-1:0]   merge_wr_addr,
    input  wire [256*COLORS-1:0]  merge_wr_data0,
    input  wire [256*COLORS-1:0]  merge_wr_data1,

    input  wire                   seq_rd_en,
    input  wire                   seq_rd_buffer,
    input  wire [2:0]             seq_rd_line,
    input  wire [9*COLORS-1:0]    seq_rd_addr,
    output wire [32*COLORS-1:0]   seq_rd_data,

    input  wire                   seq_wr_en,
    input  wire                   seq_wr_buffer,
    input  wire                   seq_wr_all,
    input  wire [2:0]             seq_wr_line,
    input  wire [9*COLORS-1:0]    seq_wr_addr
);

    // Sequencer line select, one bit per buffer and line, the same for every color
    wire [15:0] seq_rd_select;
    wire [15:0] seq_wr_select;

    genvar n;
    generate
        for (n = 0; n < 16; n = n + 1) begin : seq_select
            assign seq_rd_select[n] = seq_rd_en && (seq_rd_buffer == n[3]) &&
                                      (seq_rd_line == n[2:0]);
            assign seq_wr_select[n] = seq_wr_en && (seq_wr_buffer == n[3]) &&
                                      (seq_wr_all || (seq_wr_line == n[2:0]));
        end
    endgenerate

    // One store per color, each with the 16 RAMs of its eight lines, its own copy
    // of the registered read select and its own copy of the sequencer's addresses
    genvar c;
    generate
        for (c = 0; c < COLORS; c = c + 1) begin : color
            rme_band_store_color store (
                .clk             (clk),
                .merge_rd_en     (merge_rd_en[8*c +: 8]),
                .merge_rd_buffer (merge_rd_buffer[8*c +: 8]),
                .merge_rd_addr   (merge_rd_addr[72*c +: 72]),
                .merge_rd_data   (merge_rd_data[256*c +: 256]),
                .merge_wr_en     (merge_wr_en[8*c +: 8]),
                .merge_wr_buffer (merge_wr_buffer[8*c +: 8]),
                .merge_wr_addr   (merge_wr_addr[72*c +: 72]),
                .merge_wr_data0  (merge_wr_data0[256*c +: 256]),
                .merge_wr_data1  (merge_wr_data1[256*c +: 256]),
                .seq_rd_select   (seq_rd_select),
                .seq_rd_addr     (seq_rd_addr[9*c +: 9]),
                .seq_rd_data     (seq_rd_data[32*c +: 32]),
                .seq_wr_select   (seq_wr_select),
                .seq_wr_addr     (seq_wr_addr[9*c +: 9])
            );
        end
    endgenerate

endmodule

`default_nettype wire
