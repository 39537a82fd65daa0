// Band store of one color: 16 RAMs, index 2l + b for line l and buffer b
`default_nettype none

// The sequencer reads the same line of every color at once. Each color registers
// the read select for itself, so that the select of one color reaches only the 32
// AND terms beside its own RAMs. The whole-design synthesis keeps this module's
// boundary until the netlist is flattened, because a flat synthesis merges the
// four identical registers into one that fans out to all 64 RAMs.
module rme_band_store_color (
    input  wire         clk,

    input  wire [7:0]   merge_rd_en,
    input  wire [7:0]   merge_rd_buffer,
    input  wire [71:0]  merge_rd_addr,
    output wire [255:0] merge_rd_data,

    input  wire [7:0]   merge_wr_en,
    input  wire [7:0]   merge_wr_buffer,
    input  wire [71:0]  merge_wr_addr,
    input  wire [255:0] merge_wr_data0,
    input  wire [255:0] merge_wr_data1,

    input  wire [15:0]  seq_rd_select,
    input  wire [8:0]   seq_rd_addr,
    output reg  [31:0]  seq_rd_data,

    input  wire [15:0]  seq_wr_select,
    input  wire [8:0]   seq_wr_addr
);

    reg  [15:0]    seq_rd_select_q;
    wire [32*16-1:0] ram_data;
    reg  [7:0]     merge_buffer_q;

    always @(posedge clk)
        seq_rd_select_q <= seq_rd_select;

    genvar l, b;
    generate
        for (l = 0; l < 8; l = l + 1) begin : line
            for (b = 0; b < 2; b = b + 1) begin : buffer
                wire merge_wr = merge_wr_en[l] && (merge_wr_buffer[l] == b);
                wire merge_rd = merge_rd_en[l] && (merge_rd_buffer[l] == b);
                wire seq_wr   = seq_wr_select[8*b + l];
                wire seq_rd   = seq_rd_select[8*b + l];

                rme_sram_1r1w #(.ADDR_WIDTH(9), .DATA_WIDTH(32)) ram (
                    .clk     (clk),
                    .wr_en   (merge_wr || seq_wr),
                    .wr_addr (merge_wr ? merge_wr_addr[9*l +: 9] : seq_wr_addr),
                    .wr_data (b ? merge_wr_data1[32*l +: 32] : merge_wr_data0[32*l +: 32]),
                    .rd_en   (merge_rd || seq_rd),
                    .rd_addr (merge_rd ? merge_rd_addr[9*l +: 9] : seq_rd_addr),
                    .rd_data (ram_data[32*(2*l+b) +: 32])
                );
            end

            always @(posedge clk)
                merge_buffer_q[l] <= merge_rd_buffer[l];

            assign merge_rd_data[32*l +: 32] = merge_buffer_q[l] ? ram_data[32*(2*l+1) +: 32] :
                                                                   ram_data[32*(2*l) +: 32];
        end
    endgenerate

    // Select the sequencer's line, zero when nothing was read
    reg [31:0] seq_word;
    integer s;
    always @(*) begin
        seq_word = 32'd0;
        for (s = 0; s < 16; s = s + 1)
            if (seq_rd_select_q[s])
                seq_word = seq_word | ram_data[32*(2*(s % 8) + s / 8) +: 32];
    end

    always @(posedge clk)
        seq_rd_data <= seq_word;

endmodule

`default_nettype wire
