// Asynchronous FIFO
`default_nettype none

module rme_async_fifo #(
    parameter DATA_WIDTH = 32,
    parameter ADDR_WIDTH = 9
) (
    input  wire                  wr_clk,
    input  wire                  wr_rst,
    input  wire                  wr_valid,
    output wire                  wr_ready,
    input  wire [DATA_WIDTH-1:0] wr_data,
    input  wire                  wr_first,
    output reg  [ADDR_WIDTH:0]   wr_level,
    output reg                   wr_flush,

    input  wire                  rd_clk,
    input  wire                  rd_rst,
    output wire                  rd_valid,
    input  wire                  rd_ready,
    output wire [DATA_WIDTH-1:0] rd_data,
    output wire                  rd_first,
    output reg  [ADDR_WIDTH:0]   rd_level,
    output reg                   rd_flush
);

    localparam PTR_WIDTH  = ADDR_WIDTH + 1;
    localparam WORD_WIDTH = DATA_WIDTH + 1;

    function [PTR_WIDTH-1:0] gray_to_bin;
        input [PTR_WIDTH-1:0] gray;
        integer i;
        begin
            gray_to_bin[PTR_WIDTH-1] = gray[PTR_WIDTH-1];
            for (i = PTR_WIDTH - 2; i >= 0; i = i - 1)
                gray_to_bin[i] = gray_to_bin[i+1] ^ gray[i];
        end
    endfunction

    function [PTR_WIDTH-1:0] bin_to_gray;
        input [PTR_WIDTH-1:0] bin;
        begin
            bin_to_gray = bin ^ (bin >> 1);
        end
    endfunction

    // Flush both sides on either reset
    wire any_rst = wr_rst | rd_rst;
    wire wr_side_rst;
    wire rd_side_rst;

    rme_reset_sync wr_reset (
        .clk     (wr_clk),
        .rst_in  (any_rst),
        .rst_out (wr_side_rst)
    );

    rme_reset_sync rd_reset (
        .clk     (rd_clk),
        .rst_in  (any_rst),
        .rst_out (rd_side_rst)
    );

    // Write side open and flush state
    // The open flag is set from a synchronized copy of the side reset, so a
    // flush that follows an opening always shows as an edge and always pulses
    // wr_flush, however short the other side's reset was.
    wire wr_open_sync;
    reg  wr_open;
    reg  wr_open_seen;

    rme_sync_bit #(.STAGES(2), .WIDTH(1)) wr_open_cross (
        .clk (wr_clk),
        .rst (wr_rst),
        .d   (~wr_side_rst),
        .q   (wr_open_sync)
    );

    always @(posedge wr_clk or posedge wr_side_rst) begin
        if (wr_side_rst)
            wr_open <= 1'b0;
        else
            wr_open <= wr_open_sync;
    end

    always @(posedge wr_clk or posedge wr_rst) begin
        if (wr_rst) begin
            wr_open_seen <= 1'b0;
            wr_flush     <= 1'b0;
        end else begin
            wr_open_seen <= wr_open_sync;
            wr_flush     <= wr_open_seen & ~wr_open_sync;
        end
    end

    // Write pointer
    reg  [PTR_WIDTH-1:0] wr_bin;
    reg  [PTR_WIDTH-1:0] wr_gray;
    reg  [PTR_WIDTH-1:0] wr_taken_bin;
    wire [PTR_WIDTH-1:0] wr_taken_gray;
    wire [PTR_WIDTH-1:0] rd_taken_gray_out;

    wire wr_full = (wr_bin[ADDR_WIDTH] != wr_taken_bin[ADDR_WIDTH]) &&
                   (wr_bin[ADDR_WIDTH-1:0] == wr_taken_bin[ADDR_WIDTH-1:0]);

    assign wr_ready = wr_open & ~wr_full;

    // Add before selecting, so the push only drives multiplexers
    wire wr_push = wr_valid & wr_ready;
    wire [PTR_WIDTH-1:0] wr_bin_step = wr_bin + {{ADDR_WIDTH{1'b0}}, 1'b1};

    rme_sync_bit #(.STAGES(2), .WIDTH(PTR_WIDTH)) taken_cross (
        .clk (wr_clk),
        .rst (wr_side_rst),
        .d   (rd_taken_gray_out),
        .q   (wr_taken_gray)
    );

    always @(posedge wr_clk or posedge wr_side_rst) begin
        if (wr_side_rst) begin
            wr_bin       <= {PTR_WIDTH{1'b0}};
            wr_gray      <= {PTR_WIDTH{1'b0}};
            wr_taken_bin <= {PTR_WIDTH{1'b0}};
            wr_level     <= {PTR_WIDTH{1'b0}};
        end else begin
            wr_bin       <= wr_push ? wr_bin_step : wr_bin;
            wr_gray      <= wr_push ? bin_to_gray(wr_bin_step) : bin_to_gray(wr_bin);
            wr_taken_bin <= gray_to_bin(wr_taken_gray);
            wr_level     <= wr_bin - wr_taken_bin;
        end
    end

    // Storage, first bit beside the data
    wire [WORD_WIDTH-1:0] ram_rd_word;
    wire                  rd_fetch;
    reg  [PTR_WIDTH-1:0]  rd_fetch_bin;

    rme_sram_2c #(.ADDR_WIDTH(ADDR_WIDTH), .DATA_WIDTH(WORD_WIDTH)) storage (
        .wr_clk  (wr_clk),
        .wr_en   (wr_push),
        .wr_addr (wr_bin[ADDR_WIDTH-1:0]),
        .wr_data ({wr_first, wr_data}),
        .rd_clk  (rd_clk),
        .rd_en   (rd_fetch),
        .rd_addr (rd_fetch_bin[ADDR_WIDTH-1:0]),
        .rd_data (ram_rd_word)
    );

    // Read side open and flush state
    wire rd_open_sync;
    reg  rd_open;
    reg  rd_open_seen;

    rme_sync_bit #(.STAGES(2), .WIDTH(1)) rd_open_cross (
        .clk (rd_clk),
        .rst (rd_rst),
        .d   (~rd_side_rst),
        .q   (rd_open_sync)
    );

    always @(posedge rd_clk or posedge rd_side_rst) begin
        if (rd_side_rst)
            rd_open <= 1'b0;
        else
            rd_open <= rd_open_sync;
    end

    always @(posedge rd_clk or posedge rd_rst) begin
        if (rd_rst) begin
            rd_open_seen <= 1'b0;
            rd_flush     <= 1'b0;
        end else begin
            rd_open_seen <= rd_open_sync;
            rd_flush     <= rd_open_seen & ~rd_open_sync;
        end
    end

    // Read pointers
    // The fetch pointer runs up to two words ahead of the taken pointer, and
    // only the taken pointer frees space, so the words held in the output
    // queue still count as stored.
    wire [PTR_WIDTH-1:0] rd_wr_gray;
    reg  [PTR_WIDTH-1:0] rd_wr_bin;
    reg  [PTR_WIDTH-1:0] rd_taken_bin;
    reg  [PTR_WIDTH-1:0] rd_taken_gray;

    rme_sync_bit #(.STAGES(2), .WIDTH(PTR_WIDTH)) write_cross (
        .clk (rd_clk),
        .rst (rd_side_rst),
        .d   (wr_gray),
        .q   (rd_wr_gray)
    );

    assign rd_taken_gray_out = rd_taken_gray;

    // Output queue of two words behind the registered RAM read
    reg [1:0]            queue_count;
    reg                  fetch_pending;
    reg [WORD_WIDTH-1:0] queue_head;
    reg [WORD_WIDTH-1:0] queue_tail;

    assign rd_valid = (queue_count != 2'd0);
    assign rd_data  = queue_head[DATA_WIDTH-1:0];
    assign rd_first = queue_head[DATA_WIDTH];

    wire rd_take      = rd_valid & rd_ready;
    wire rd_available = (rd_fetch_bin != rd_wr_bin);
    wire queue_room   = ({1'b0, queue_count} + {2'b00, fetch_pending} <= 3'd1) | rd_take;

    assign rd_fetch = rd_open & rd_available & queue_room;

    // Add before selecting, so the take and fetch only drive multiplexers
    wire [PTR_WIDTH-1:0] rd_taken_step = rd_taken_bin + {{ADDR_WIDTH{1'b0}}, 1'b1};
    wire [PTR_WIDTH-1:0] rd_fetch_step = rd_fetch_bin + {{ADDR_WIDTH{1'b0}}, 1'b1};

    always @(posedge rd_clk or posedge rd_side_rst) begin
        if (rd_side_rst) begin
            rd_wr_bin     <= {PTR_WIDTH{1'b0}};
            rd_fetch_bin  <= {PTR_WIDTH{1'b0}};
            rd_taken_bin  <= {PTR_WIDTH{1'b0}};
            rd_taken_gray <= {PTR_WIDTH{1'b0}};
            rd_level      <= {PTR_WIDTH{1'b0}};
            fetch_pending <= 1'b0;
            queue_count   <= 2'd0;
        end else begin
            rd_wr_bin     <= gray_to_bin(rd_wr_gray);
            rd_fetch_bin  <= rd_fetch ? rd_fetch_step : rd_fetch_bin;
            rd_taken_bin  <= rd_take ? rd_taken_step : rd_taken_bin;
            rd_taken_gray <= rd_take ? bin_to_gray(rd_taken_step) : bin_to_gray(rd_taken_bin);
            rd_level      <= rd_wr_bin - rd_taken_bin;
            fetch_pending <= rd_fetch;
            queue_count   <= queue_count + {1'b0, fetch_pending} - {1'b0, rd_take};
        end
    end

    // Move words through the output queue
    always @(posedge rd_clk) begin
        case ({fetch_pending, rd_take})
            2'b01: queue_head <= queue_tail;
            2'b10: begin
                if (queue_count == 2'd0)
                    queue_head <= ram_rd_word;
                else
                    queue_tail <= ram_rd_word;
            end
            2'b11: begin
                if (queue_count == 2'd1) begin
                    queue_head <= ram_rd_word;
                end else begin
                    queue_head <= queue_tail;
                    queue_tail <= ram_rd_word;
                end
            end
            default: ;
        endcase
    end

endmodule

`default_nettype wire
