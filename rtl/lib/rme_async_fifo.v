// Asynchronous FIFO
`default_nettype none

module rme_async_fifo #(
    parameter DATA_WIDTH = 32,
    parameter ADDR_WIDTH = 9
) (
    input  wire                  wr_clk,
    input  wire                  wr_rst,
    input  wire                  wr_closing,
    input  wire                  wr_valid,
    output wire                  wr_ready,
    input  wire [DATA_WIDTH-1:0] wr_data,
    input  wire                  wr_first,
    output reg  [ADDR_WIDTH:0]   wr_level,
    output reg                   wr_flush,

    input  wire                  rd_clk,
    input  wire                  rd_rst,
    input  wire                  rd_closing,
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

    // Flush handshake
    // Each side is reset by its own domain only. A side that leaves its reset
    // stays busy until its handshake ends, and a side holds its pointers at
    // zero while either side is busy. The other side gives one flush pulse
    // when it sees the busy side.
    wire write_busy;
    wire write_echo;
    wire read_busy;
    wire read_echo;
    wire read_busy_sync;
    wire write_busy_sync;
    wire rd_closing_sync;
    wire wr_closing_sync;

    rme_reset_handshake write_handshake (
        .clk           (wr_clk),
        .rst           (wr_rst),
        .far_busy      (read_busy),
        .far_echo      (read_echo),
        .busy          (write_busy),
        .echo          (write_echo),
        .far_busy_sync (read_busy_sync)
    );

    rme_reset_handshake read_handshake (
        .clk           (rd_clk),
        .rst           (rd_rst),
        .far_busy      (write_busy),
        .far_echo      (write_echo),
        .busy          (read_busy),
        .echo          (read_echo),
        .far_busy_sync (write_busy_sync)
    );

    wire write_hold = write_busy | read_busy_sync;
    wire read_hold  = read_busy | write_busy_sync;

    // The closing requests cross without a reset, so that a side leaving
    // its reset sees a request that is already up
    rme_sync_bit #(.STAGES(2), .WIDTH(1)) read_closing_cross (
        .clk (wr_clk),
        .rst (1'b0),
        .d   (rd_closing),
        .q   (rd_closing_sync)
    );

    rme_sync_bit #(.STAGES(2), .WIDTH(1)) write_closing_cross (
        .clk (rd_clk),
        .rst (1'b0),
        .d   (wr_closing),
        .q   (wr_closing_sync)
    );

    // Write side state
    // A closing read domain only stops new words, so the pointers stay valid
    // for the read side until its reset starts the flush.
    reg wr_open;
    reg read_busy_seen;

    always @(posedge wr_clk or posedge wr_rst) begin
        if (wr_rst) begin
            wr_open        <= 1'b0;
            wr_flush       <= 1'b0;
            read_busy_seen <= 1'b0;
        end else begin
            wr_open        <= !write_hold && !rd_closing_sync;
            wr_flush       <= read_busy_sync && !read_busy_seen && !write_busy;
            read_busy_seen <= read_busy_sync;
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
        .rst (wr_rst),
        .d   (rd_taken_gray_out),
        .q   (wr_taken_gray)
    );

    always @(posedge wr_clk or posedge wr_rst) begin
        if (wr_rst) begin
            wr_bin       <= {PTR_WIDTH{1'b0}};
            wr_gray      <= {PTR_WIDTH{1'b0}};
            wr_taken_bin <= {PTR_WIDTH{1'b0}};
            wr_level     <= {PTR_WIDTH{1'b0}};
        end else begin
            wr_bin       <= write_hold ? {PTR_WIDTH{1'b0}} : wr_push ? wr_bin_step : wr_bin;
            wr_gray      <= write_hold ? {PTR_WIDTH{1'b0}} :
                            wr_push ? bin_to_gray(wr_bin_step) : bin_to_gray(wr_bin);
            wr_taken_bin <= gray_to_bin(wr_taken_gray);
            wr_level     <= write_hold ? {PTR_WIDTH{1'b0}} : wr_bin - wr_taken_bin;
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

    // Read side state
    // A closing write domain stops the output at once. Words already queued
    // belong to that domain's last frame and are flushed after its reset.
    reg rd_open;
    reg write_busy_seen;

    always @(posedge rd_clk or posedge rd_rst) begin
        if (rd_rst) begin
            rd_open         <= 1'b0;
            rd_flush        <= 1'b0;
            write_busy_seen <= 1'b0;
        end else begin
            rd_open         <= !read_hold && !wr_closing_sync;
            rd_flush        <= write_busy_sync && !write_busy_seen && !read_busy;
            write_busy_seen <= write_busy_sync;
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
        .rst (rd_rst),
        .d   (wr_gray),
        .q   (rd_wr_gray)
    );

    assign rd_taken_gray_out = rd_taken_gray;

    // Output queue of two words behind the registered RAM read
    reg [1:0]            queue_count;
    reg                  fetch_pending;
    reg [WORD_WIDTH-1:0] queue_head;
    reg [WORD_WIDTH-1:0] queue_tail;

    assign rd_valid = (queue_count != 2'd0) & rd_open;
    assign rd_data  = queue_head[DATA_WIDTH-1:0];
    assign rd_first = queue_head[DATA_WIDTH];

    wire rd_take      = rd_valid & rd_ready;
    wire rd_available = (rd_fetch_bin != rd_wr_bin);
    wire queue_room   = ({1'b0, queue_count} + {2'b00, fetch_pending} <= 3'd1) | rd_take;

    assign rd_fetch = rd_open & rd_available & queue_room;

    // Add before selecting, so the take and fetch only drive multiplexers
    wire [PTR_WIDTH-1:0] rd_taken_step = rd_taken_bin + {{ADDR_WIDTH{1'b0}}, 1'b1};
    wire [PTR_WIDTH-1:0] rd_fetch_step = rd_fetch_bin + {{ADDR_WIDTH{1'b0}}, 1'b1};

    always @(posedge rd_clk or posedge rd_rst) begin
        if (rd_rst) begin
            rd_wr_bin     <= {PTR_WIDTH{1'b0}};
            rd_fetch_bin  <= {PTR_WIDTH{1'b0}};
            rd_taken_bin  <= {PTR_WIDTH{1'b0}};
            rd_taken_gray <= {PTR_WIDTH{1'b0}};
            rd_level      <= {PTR_WIDTH{1'b0}};
            fetch_pending <= 1'b0;
            queue_count   <= 2'd0;
        end else begin
            rd_wr_bin     <= gray_to_bin(rd_wr_gray);
            rd_fetch_bin  <= read_hold ? {PTR_WIDTH{1'b0}} : rd_fetch ? rd_fetch_step : rd_fetch_bin;
            rd_taken_bin  <= read_hold ? {PTR_WIDTH{1'b0}} : rd_take ? rd_taken_step : rd_taken_bin;
            rd_taken_gray <= read_hold ? {PTR_WIDTH{1'b0}} :
                             rd_take ? bin_to_gray(rd_taken_step) : bin_to_gray(rd_taken_bin);
            rd_level      <= read_hold ? {PTR_WIDTH{1'b0}} : rd_wr_bin - rd_taken_bin;
            fetch_pending <= rd_fetch & ~read_hold;
            queue_count   <= read_hold ? 2'd0 : queue_count + {1'b0, fetch_pending} - {1'b0, rd_take};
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
