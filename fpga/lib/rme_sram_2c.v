// Two-clock SRAM in block RAM
`default_nettype none

module rme_sram_2c #(
    parameter ADDR_WIDTH = 9,
    parameter DATA_WIDTH = 32
) (
    input  wire                  wr_clk,
    input  wire                  wr_en,
    input  wire [ADDR_WIDTH-1:0] wr_addr,
    input  wire [DATA_WIDTH-1:0] wr_data,
    input  wire                  rd_clk,
    input  wire                  rd_en,
    input  wire [ADDR_WIDTH-1:0] rd_addr,
    output reg  [DATA_WIDTH-1:0] rd_data
);

    (* no_rw_check *)
    reg [DATA_WIDTH-1:0] memory [0:(1<<ADDR_WIDTH)-1];

    always @(posedge wr_clk) begin
        if (wr_en)
            memory[wr_addr] <= wr_data;
    end

`ifdef RME_SRAM_SCRAMBLE_IDLE
    // Replace the read data with noise after every clock without a read, so a
    // user that relies on the data being held fails in simulation. The macro
    // holds its read data only for the clock after a read.
    localparam NOISE_WIDTH = 32 * ((DATA_WIDTH + 31) / 32);

    /* verilator lint_off UNUSEDSIGNAL */
    reg [NOISE_WIDTH-1:0] idle_noise;
    /* verilator lint_on UNUSEDSIGNAL */
    integer chunk;

    always @(posedge rd_clk)
        for (chunk = 0; chunk < NOISE_WIDTH / 32; chunk = chunk + 1)
            idle_noise[32*chunk +: 32] <= $random;

    always @(posedge rd_clk) begin
        if (rd_en)
            rd_data <= memory[rd_addr];
        else
            rd_data <= idle_noise[DATA_WIDTH-1:0];
    end
`else
    always @(posedge rd_clk) begin
        if (rd_en)
            rd_data <= memory[rd_addr];
    end
`endif

endmodule

`default_nettype wire
