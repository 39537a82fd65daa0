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
    // Each side is reset by its own domain only. The read side leads every
    // flush: a write reset raises write_request, the read side answers with
    // read_flushing, and the write side, with its pointers cleared, then
    // acknowledges and opens once the read side is out of reset. The read
    // side opens when the acknowledge has fallen again. A request seen while
    // it waits sends it back to flushing, because an acknowledge seen then
    // can be one from before the write side's reset.
    reg  write_request;
    reg  write_ack;
    reg  read_flushing;
    reg  read_drain;
    reg  read_live;
    wire read_flushing_sync;
    wire read_live_sync;
    wire rd_closing_sync;
    wire write_request_sync;
    wire write_ack_sync;
    wire wr_closing_sync;

    rme_sync_bit #(.STAGES(2), .WIDTH(3)) read_state_cross (
        .clk (wr_clk),
        .rst (wr_rst),
        .d   ({rd_closing, read_flushing, read_live}),
        .q   ({rd_closing_sync, read_flushing_sync, read_live_sync})
    );

    rme_sync_bit #(.STAGES(2), .WIDTH(3)) write_state_cross (
        .clk (rd_clk),
        .rst (rd_rst),
        .d   ({wr_closing, write_request, write_ack}),
        .q   ({wr_closing_sync, write_request_sync, write_ack_sync})
    );

    // Step the write side through the handshake
    // A closing read domain only stops new words, so the pointers stay valid
    // for the read side until its reset starts the flush.
    reg  write_request_next;
    reg  write_ack_next;
    wire write_cut  = !write_request && !write_ack && read_flushing_sync;
    wire write_hold = write_request | write_cut;

    always @(*) begin
        write_request_next = write_request;
        write_ack_next     = write_ack;
        if (write_request) begin
            if (read_flushing_sync) begin
                write_request_next = 1'b0;
                write_ack_next     = 1'b1;
            end
        end else if (write_ack) begin
            if (!read_flushing_sync)
                write_ack_next = 1'b0;
        end else if (read_flushing_sync) begin
            write_ack_next = 1'b1;
        end
    end

    always @(posedge wr_clk or posedge wr_rst) begin
        if (wr_rst) begin
            write_request <= 1'b1;
            write_ack     <= 1'b0;
        end else begin
            write_request <= write_request_next;
            write_ack     <= write_ack_next;
        end
    end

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
            wr_open <= read_live_sync && !rd_closing_sync;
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

    // Step the read side through the handshake
    // A closing write domain stops the output at once. Words already queued
    // belong to that domain's last frame and are flushed after its reset.
    reg  read_flushing_next;
    reg  read_drain_next;
    wire read_cut  = !read_flushing && !read_drain && write_request_sync;
    wire read_hold = read_flushing | read_drain | write_request_sync;

    always @(*) begin
        read_flushing_next = read_flushing;
        read_drain_next    = read_drain;
        if (read_flushing) begin
            if (write_ack_sync && !write_request_sync) begin
                read_flushing_next = 1'b0;
                read_drain_next    = 1'b1;
            end
        end else if (read_drain) begin
            if (write_request_sync) begin
                read_flushing_next = 1'b1;
                read_drain_next    = 1'b0;
            end else if (!write_ack_sync) begin
                read_drain_next = 1'b0;
            end
        end else if (read_cut) begin
            read_flushing_next = 1'b1;
        end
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
    wire read_open_next = !read_flushing_next && !read_drain_next && !write_request_sync && !wr_closing_sync;

    always @(posedge rd_clk or posedge rd_rst) begin
        if (rd_rst) begin
            read_flushing  <= 1'b1;
            read_drain     <= 1'b0;
            read_live      <= 1'b0;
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
            read_live      <= 1'b1;
            read_flushing  <= read_flushing_next;
            read_drain     <= read_drain_next;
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
