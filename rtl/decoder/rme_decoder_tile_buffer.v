// Tile line buffer
`default_nettype none

module rme_decoder_tile_buffer (
    input  wire        clk,

    input  wire        write_en,
    input  wire [1:0]  write_slot,
    input  wire [4:0]  write_addr,
    input  wire [15:0] write_data,

    input  wire        decode_rd_en,
    input  wire [1:0]  decode_slot,
    input  wire [4:0]  decode_rd_addr,
    output wire [15:0] decode_rd_data,

    input  wire        output_rd_en,
    input  wire [1:0]  output_slot,
    input  wire [4:0]  output_rd_addr,
    output wire [15:0] output_rd_data
);

    // The decoder only reads the slot it is filling and the output only reads a
    // checked slot, so each buffer has one reader at a time. The output's read picks
    // the address, because the decoder's read enable is late in the cycle.
    wire [15:0] read_data [0:2];
    reg  [1:0]  decode_slot_read;
    reg  [1:0]  output_slot_read;

    genvar slot;
    generate
        for (slot = 0; slot < 3; slot = slot + 1) begin : buffer
            wire decode_here = decode_rd_en && (decode_slot == slot);
            wire output_here = output_rd_en && (output_slot == slot);

            rme_sram_1r1w #(
                .ADDR_WIDTH(5),
                .DATA_WIDTH(16)
            ) storage (
                .clk    (clk),
                .wr_en  (write_en && (write_slot == slot)),
                .wr_addr(write_addr),
                .wr_data(write_data),
                .rd_en  (decode_here || output_here),
                .rd_addr(output_here ? output_rd_addr : decode_rd_addr),
                .rd_data(read_data[slot])
            );
        end
    endgenerate

    always @(posedge clk) begin
        if (decode_rd_en)
            decode_slot_read <= decode_slot;
        if (output_rd_en)
            output_slot_read <= output_slot;
    end

    assign decode_rd_data = read_data[decode_slot_read];
    assign output_rd_data = read_data[output_slot_read];

endmodule

`default_nettype wire
