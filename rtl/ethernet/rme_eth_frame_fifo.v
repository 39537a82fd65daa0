// Store-and-forward frame FIFO
`default_nettype none

module rme_eth_frame_fifo #(
    parameter ADDR_WIDTH = 9,
    parameter DATA_WIDTH = 36
) (
    input  wire                  wr_clk,
    input  wire                  wr_rst,
    input  wire                  wr_closing,
    output reg                   wr_open,
    input  wire                  wr_valid,
    output wire                  wr_ready,
    input  wire [DATA_WIDTH-1:0] wr_data,
    input  wire                  wr_commit,
    input  wire                  wr_discard,
    output reg  [ADDR_WIDTH:0]   wr_level,

    input  wire                  rd_clk,
    input  wire                  rd_rst,
    input  wire                  rd_closing,
    output wire                  rd_valid,
    input  wire                  rd_ready,
    output wire [DATA_WIDTH-1:0] rd_data,
    output reg  [ADDR_WIDTH:0]   rd_level,
    output reg                   rd_flush
);

    localparam PTR_WIDTH = ADDR_WIDTH + 1;

    function [PTR_WIDTH-1:0] gray_to_bin;
        input [PTR_WIDTH-1:0] gray;
        integer i;
        begin
            for (i = 0; i < PTR_WIDTH; i = i + 1)
                gray_to_bin[i] = ^(gray >> i);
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
    // zero while either side is busy.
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

    // Write side
    reg  [PTR_WIDTH-1:0] wr_ptr;
    reg  [PTR_WIDTH-1:0] commit_ptr;
    reg  [PTR_WIDTH-1:0] publish_ptr;
    reg  [PTR_WIDTH-1:0] publish_gray;
    reg  [PTR_WIDTH-1:0] wr_read_bin;
    wire [PTR_WIDTH-1:0] wr_read_gray;
    reg  [PTR_WIDTH-1:0] rd_gray;
    reg                  wr_space;

    rme_sync_bit #(.STAGES(2), .WIDTH(PTR_WIDTH)) read_cross (
        .clk (wr_clk),
        .rst (wr_rst),
        .d   (rd_gray),
        .q   (wr_read_gray)
    );

    // Judge space from the registered level, two clocks old, so keep three
    // words in hand for the writes that level has not seen yet
    localparam [PTR_WIDTH-1:0] SPACE_LIMIT = (1 << ADDR_WIDTH) - 3;

    assign wr_ready = wr_open & wr_space;

    // A discard in the same cycle as a write puts the word at the commit point
    wire                 wr_push = wr_valid & wr_ready;
    wire [PTR_WIDTH-1:0] wr_base = wr_discard ? commit_ptr : wr_ptr;
    wire [PTR_WIDTH-1:0] wr_next = wr_base + {{ADDR_WIDTH{1'b0}}, wr_push};

    // Step the published pointer by one word a clock toward the commit point,
    // so its Gray code never changes more than one bit between samples. A
    // commit therefore becomes visible word by word, never as a jump.
    wire                 publish_step = publish_ptr != commit_ptr;
    wire [PTR_WIDTH-1:0] publish_next = publish_ptr + {{ADDR_WIDTH{1'b0}}, publish_step};

    always @(posedge wr_clk or posedge wr_rst) begin
        if (wr_rst) begin
            wr_open      <= 1'b0;
            wr_ptr       <= {PTR_WIDTH{1'b0}};
            commit_ptr   <= {PTR_WIDTH{1'b0}};
            publish_ptr  <= {PTR_WIDTH{1'b0}};
            publish_gray <= {PTR_WIDTH{1'b0}};
            wr_read_bin  <= {PTR_WIDTH{1'b0}};
            wr_level     <= {PTR_WIDTH{1'b0}};
            wr_space     <= 1'b0;
        end else if (write_hold) begin
            wr_open      <= 1'b0;
            wr_ptr       <= {PTR_WIDTH{1'b0}};
            commit_ptr   <= {PTR_WIDTH{1'b0}};
            publish_ptr  <= {PTR_WIDTH{1'b0}};
            publish_gray <= {PTR_WIDTH{1'b0}};
            wr_read_bin  <= {PTR_WIDTH{1'b0}};
            wr_level     <= {PTR_WIDTH{1'b0}};
            wr_space     <= 1'b0;
        end else begin
            wr_open <= !rd_closing_sync;
            if (wr_open) begin
                wr_ptr <= wr_next;
                if (wr_commit)
                    commit_ptr <= wr_next;
            end
            publish_ptr  <= publish_next;
            publish_gray <= bin_to_gray(publish_ptr);
            wr_read_bin  <= gray_to_bin(wr_read_gray);
            wr_level     <= wr_ptr - wr_read_bin;
            wr_space     <= wr_level <= SPACE_LIMIT;
        end
    end

    // Storage
    wire                  rd_fetch;
    reg  [PTR_WIDTH-1:0]  rd_ptr;
    wire [DATA_WIDTH-1:0] ram_data;

    rme_sram_2c #(.ADDR_WIDTH(ADDR_WIDTH), .DATA_WIDTH(DATA_WIDTH)) storage (
        .wr_clk  (wr_clk),
        .wr_en   (wr_push),
        .wr_addr (wr_base[ADDR_WIDTH-1:0]),
        .wr_data (wr_data),
        .rd_clk  (rd_clk),
        .rd_en   (rd_fetch),
        .rd_addr (rd_ptr[ADDR_WIDTH-1:0]),
        .rd_data (ram_data)
    );

    // Read side
    wire [PTR_WIDTH-1:0] rd_publish_gray;
    reg  [PTR_WIDTH-1:0] rd_visible_bin;
    reg                  rd_open;

    rme_sync_bit #(.STAGES(2), .WIDTH(PTR_WIDTH)) publish_cross (
        .clk (rd_clk),
        .rst (rd_rst),
        .d   (publish_gray),
        .q   (rd_publish_gray)
    );

    // Output queue behind the registered RAM read, at most three words held
    reg [DATA_WIDTH-1:0] queue [0:3];
    reg [1:0]            queue_head;
    reg [2:0]            queue_count;
    reg                  fetch_pending;

    wire rd_pop = rd_valid & rd_ready;

    assign rd_fetch = rd_open && (rd_visible_bin != rd_ptr) &&
                      ({1'b0, queue_count} + {3'b000, fetch_pending} < 4'd3);
    assign rd_valid = (queue_count != 3'd0) & rd_open;
    assign rd_data  = queue[queue_head];

    wire [PTR_WIDTH-1:0] rd_ptr_next = rd_ptr + {{ADDR_WIDTH{1'b0}}, rd_fetch};
    wire [1:0]           queue_tail  = queue_head + queue_count[1:0];

    always @(posedge rd_clk) begin
        if (fetch_pending)
            queue[queue_tail] <= ram_data;
    end

    // Note a flush since the side last opened, so a closing request that
    // ends without a reset reopens without a flush pulse
    reg flushed;

    always @(posedge rd_clk or posedge rd_rst) begin
        if (rd_rst)
            flushed <= 1'b1;
        else if (read_hold)
            flushed <= 1'b1;
        else if (rd_open)
            flushed <= 1'b0;
    end

    // Pulse rd_flush in the first clock that the read side is open again
    wire read_open_next = !read_hold && !wr_closing_sync;

    always @(posedge rd_clk or posedge rd_rst) begin
        if (rd_rst) begin
            rd_open        <= 1'b0;
            rd_flush       <= 1'b0;
            rd_ptr         <= {PTR_WIDTH{1'b0}};
            rd_gray        <= {PTR_WIDTH{1'b0}};
            rd_visible_bin <= {PTR_WIDTH{1'b0}};
            rd_level       <= {PTR_WIDTH{1'b0}};
            queue_head     <= 2'd0;
            queue_count    <= 3'd0;
            fetch_pending  <= 1'b0;
        end else begin
            rd_open        <= read_open_next;
            rd_flush       <= read_open_next & ~rd_open & flushed;
            rd_visible_bin <= gray_to_bin(rd_publish_gray);
            if (read_hold) begin
                rd_ptr        <= {PTR_WIDTH{1'b0}};
                rd_gray       <= {PTR_WIDTH{1'b0}};
                rd_level      <= {PTR_WIDTH{1'b0}};
                queue_head    <= 2'd0;
                queue_count   <= 3'd0;
                fetch_pending <= 1'b0;
            end else begin
                rd_ptr        <= rd_ptr_next;
                rd_gray       <= bin_to_gray(rd_ptr);
                rd_level      <= rd_visible_bin - rd_ptr +
                                 {{(PTR_WIDTH-3){1'b0}}, queue_count} +
                                 {{ADDR_WIDTH{1'b0}}, fetch_pending};
                fetch_pending <= rd_fetch;
                if (rd_pop)
                    queue_head <= queue_head + 2'd1;
                queue_count <= queue_count + {2'b00, fetch_pending} - {2'b00, rd_pop};
            end
        end
    end

endmodule

`default_nettype wire
