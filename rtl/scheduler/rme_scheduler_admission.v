// Page queue and admission
`default_nettype none

module rme_scheduler_admission #(
    parameter [16:0] RETRY_CYCLES = 17'd50000
) (
    input  wire        clk,
    input  wire        rst,

    // page queue
    input  wire        queue_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [22:0] queue_address,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [23:0] queue_size,
    output wire        queue_full,
    output wire [1:0]  queue_count,
    output reg         queue_overflow,

    input  wire        object_end_seen,
    input  wire        array_lost,

    // HyperRAM port 1 share
    output reg         rd_req_valid,
    input  wire        rd_req_ready,
    output reg  [20:0] rd_req_addr,
    output reg  [7:0]  rd_req_words,
    input  wire        rd_valid,
    output reg         rd_ready,
    input  wire [31:0] rd_data,
    input  wire        rd_last,
    input  wire        rd_error,

    // directory port S
    output reg         dir_req_valid,
    input  wire        dir_req_ready,
    output reg  [2:0]  dir_req_op,
    output reg  [10:0] dir_req_object,
    input  wire        dir_rsp_valid,
    input  wire        dir_rsp_ok,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [71:0] dir_rsp_entry,
    /* verilator lint_on UNUSEDSIGNAL */

    // line sequencer
    output wire        page_valid,
    input  wire        page_ready,
    output wire [15:0] page_number,
    output wire [12:0] page_bands,
    input  wire        page_done_valid,

    // admitted pages to the fetcher, in admission order
    output wire        fetch_valid,
    output wire        fetch_slot,
    output wire [15:0] fetch_number,
    output wire [12:0] fetch_bands,
    output wire [15:0] fetch_placements,
    output wire [20:0] fetch_page_word,
    output wire [21:0] fetch_end_word,
    output wire [20:0] fetch_table_word,
    output wire [20:0] fetch_list_word,
    output wire [11:0] fetch_groups,
    output wire        fetch_lost,
    input  wire        fetch_take,

    // a page under admission or admitted
    output wire        page_active,

    // pages queued or printing
    output wire [3:0]  busy_valid,
    output wire [91:0] busy_begin,
    output wire [95:0] busy_end,

    // status
    output reg  [3:0]  status_state,
    output wire [1:0]  status_pages_admitted,
    output reg  [15:0] status_admitted_number,
    output reg         status_waiting,
    output reg  [10:0] status_wait_object,
    output reg  [15:0] status_retries,
    output reg  [15:0] status_release_faults,
    output reg         refuse_valid,
    output reg  [15:0] refuse_number,
    output reg  [3:0]  refuse_reason,
    output wire [1:0]  refuse_outcome,
    output reg  [15:0] refuse_detail
);

    localparam [3:0] REASON_HEADER     = 4'd1;
    localparam [3:0] REASON_TABLE_CRC  = 4'd2;
    localparam [3:0] REASON_LANE       = 4'd3;
    localparam [3:0] REASON_PLACEMENTS = 4'd4;
    localparam [3:0] REASON_BURSTS     = 4'd5;
    localparam [3:0] REASON_BYTES      = 4'd6;
    localparam [3:0] REASON_CLOCKS     = 4'd7;
    localparam [3:0] REASON_RECORD_CRC = 4'd8;
    localparam [3:0] REASON_ZERO_BITS  = 4'd9;
    localparam [3:0] REASON_OUTSIDE    = 4'd10;
    localparam [3:0] REASON_MASK       = 4'd11;
    localparam [3:0] REASON_ORDER      = 4'd12;
    localparam [3:0] REASON_PIN_LIMIT  = 4'd13;
    localparam [3:0] REASON_FINISH     = 4'd14;

    localparam [15:0] FINISH_LIMIT = 16'd54000;

    localparam [3:0] S_IDLE        = 4'd0;
    localparam [3:0] S_HEADER      = 4'd1;
    localparam [3:0] S_HEADER_SUMS = 4'd2;
    localparam [3:0] S_HEADER_TEST = 4'd3;
    localparam [3:0] S_TABLE       = 4'd4;
    localparam [3:0] S_RECORDS     = 4'd5;
    localparam [3:0] S_LAST_OP     = 4'd6;
    localparam [3:0] S_DRAIN       = 4'd7;
    localparam [3:0] S_RELEASE     = 4'd8;
    localparam [3:0] S_WAIT        = 4'd9;
    localparam [3:0] S_ADMIT       = 4'd10;
    localparam [3:0] S_REFUSE      = 4'd11;

    localparam [2:0] OP_PIN   = 3'd1;
    localparam [2:0] OP_UNPIN = 3'd2;

    localparam [16:0] RETRY_LIMIT = RETRY_CYCLES;

    // ------------------------------------------------------------------
    // Page queue
    // ------------------------------------------------------------------

    reg [22:0] queue_addr [0:1];
    reg [23:0] queue_bytes [0:1];
    reg [1:0]  queue_used;
    wire       queue_pop;

    assign queue_full  = queue_used == 2'd2;
    assign queue_count = queue_used;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            queue_used     <= 2'd0;
            queue_overflow <= 1'b0;
            queue_addr[0]  <= 23'd0;
            queue_addr[1]  <= 23'd0;
            queue_bytes[0] <= 24'd0;
            queue_bytes[1] <= 24'd0;
        end else begin
            queue_overflow <= 1'b0;
            if (array_lost) begin
                queue_used <= 2'd0;
            end else begin
                // shift on pop, then append
                if (queue_pop) begin
                    queue_addr[0]  <= queue_addr[1];
                    queue_bytes[0] <= queue_bytes[1];
                end
                if (queue_valid) begin
                    if (queue_used - {1'b0, queue_pop} == 2'd2) begin
                        queue_overflow <= 1'b1;
                    end else if (queue_used - {1'b0, queue_pop} == 2'd1) begin
                        queue_addr[1]  <= {queue_address[22:2], 2'b00};
                        queue_bytes[1] <= queue_size;
                    end else begin
                        queue_addr[0]  <= {queue_address[22:2], 2'b00};
                        queue_bytes[0] <= queue_size;
                    end
                end
                queue_used <= queue_used - {1'b0, queue_pop} +
                              {1'b0, queue_valid && (queue_used - {1'b0, queue_pop} != 2'd2)};
            end
        end
    end

    // ------------------------------------------------------------------
    // Admitted pages, oldest at ring_head
    // ------------------------------------------------------------------

    reg        ring_valid     [0:1];
    reg        ring_sent      [0:1];
    reg        ring_fetched   [0:1];
    reg        ring_keep_pins [0:1];
    reg        ring_lost      [0:1];
    reg [22:0] ring_addr      [0:1];
    reg [23:0] ring_bytes     [0:1];
    reg [15:0] ring_number    [0:1];
    reg [12:0] ring_bands     [0:1];
    reg [15:0] ring_count     [0:1];
    reg [20:0] ring_table     [0:1];
    reg [20:0] ring_list      [0:1];
    reg [21:0] ring_end       [0:1];
    reg [11:0] ring_groups    [0:1];
    reg        ring_head;

    wire ring_full = ring_valid[0] && ring_valid[1];
    wire ring_tail = ring_valid[ring_head] ? ~ring_head : ring_head;

    assign status_pages_admitted = {1'b0, ring_valid[0]} + {1'b0, ring_valid[1]};

    // descriptors and fetches go oldest first
    wire send_slot  = (ring_valid[ring_head] && !ring_sent[ring_head]) ? ring_head : ~ring_head;
    assign page_valid  = ring_valid[send_slot] && !ring_sent[send_slot];
    assign page_number = ring_number[send_slot];
    assign page_bands  = ring_bands[send_slot];

    wire take_slot = (ring_valid[ring_head] && !ring_fetched[ring_head]) ? ring_head : ~ring_head;
    assign fetch_valid      = ring_valid[take_slot] && !ring_fetched[take_slot];
    assign fetch_slot       = take_slot;
    assign fetch_number     = ring_number[take_slot];
    assign fetch_bands      = ring_bands[take_slot];
    assign fetch_placements = ring_count[take_slot];
    assign fetch_page_word  = ring_addr[take_slot][22:2];
    assign fetch_end_word   = ring_end[take_slot];
    assign fetch_table_word = ring_table[take_slot];
    assign fetch_list_word  = ring_list[take_slot];
    assign fetch_groups     = ring_groups[take_slot];
    assign fetch_lost       = ring_lost[take_slot];

    // busy ranges: queue entries, then admitted pages
    assign busy_valid = {ring_valid[1], ring_valid[0], queue_used == 2'd2, queue_used != 2'd0};
    assign busy_begin = {ring_addr[1], ring_addr[0], queue_addr[1], queue_addr[0]};
    assign busy_end   = {{1'b0, ring_addr[1]} + ring_bytes[1], {1'b0, ring_addr[0]} + ring_bytes[0],
                         {1'b0, queue_addr[1]} + queue_bytes[1], {1'b0, queue_addr[0]} + queue_bytes[0]};

    // ------------------------------------------------------------------
    // Admission and release sequencer
    // ------------------------------------------------------------------

    reg [3:0]  state;
    reg        refuse_after;
    reg        unpin_mode;
    reg        page_release;
    reg        release_resume;
    reg [20:0] release_list;
    reg [1:0]  done_pending;
    reg        end_seen;
    reg        lost_seen;
    reg [16:0] retry_timer;

    assign queue_pop = (state == S_ADMIT) || (state == S_REFUSE);

    // Leave out the wait for a missing object. Every way to S_ADMIT runs from
    // S_HEADER to S_LAST_OP without passing S_IDLE or S_WAIT.
    assign page_active = ring_valid[0] || ring_valid[1] || (state != S_IDLE && state != S_WAIT);

    // page under admission
    reg [22:0] page_addr;
    reg [23:0] page_size;
    reg [15:0] hdr_number;
    reg [12:0] hdr_bands;
    reg [15:0] hdr_count;
    reg [31:0] hdr_table_off;
    reg [31:0] hdr_list_off;
    reg [31:0] hdr_length;
    reg [11:0] hdr_groups;
    reg        hdr_bad;
    reg [32:0] table_limit;
    reg [32:0] list_limit;
    reg [24:0] page_limit;

    // read job, one burst at a time
    reg [20:0] job_addr;
    reg [18:0] job_left;
    reg        burst_active;
    reg        job_stop;
    reg [2:0]  word_index;
    reg [15:0] record_index;
    reg [15:0] record_total;
    reg [15:0] pins_taken;
    reg        read_failed;

    // directory operation in flight, and the first pin that failed
    reg        op_busy;
    reg        pin_stopped;
    reg        pin_limit;
    reg [15:0] pin_failed_index;

    assign refuse_outcome = ((refuse_reason >= REASON_LANE && refuse_reason <= REASON_CLOCKS) ||
                             refuse_reason == REASON_FINISH) ? 2'd2 : 2'd1;

    reg  [31:0] crc;
    wire [31:0] crc_next;

    rme_scheduler_crc32 crc_step (
        .crc_in (crc),
        .data   (rd_data),
        .crc_out(crc_next)
    );

    // record fields
    reg [31:0] rec_word0;
    reg [31:0] rec_word1;
    reg [31:0] rec_word2;
    reg [31:0] rec_word3;
    reg        rec_outside;
    reg        rec_mask_bad;
    reg [12:0] prev_band;
    reg [15:0] prev_paint;

    wire [12:0] rec_band      = rec_word1[31:19];

    // An overprint group and a group without colors count as reserved bits, so a page
    // refused before groups existed keeps its reason.
    wire [1:0]  rec_group     = rec_word0[23:22];
    wire [3:0]  rec_group_set = (rec_group == 2'd1) ? hdr_groups[3:0] :
                                (rec_group == 2'd2) ? hdr_groups[7:4] : hdr_groups[11:8];
    wire        rec_group_bad = (rec_group != 2'd0) && (rec_word0[16] || rec_group_set == 4'd0);
    wire        rec_zero_bad  = ((rec_word0 & 32'hFF00F800) != 32'd0) || (rec_word1[15:13] != 3'd0) ||
                                (rec_word2[15:14] != 2'd0) || rec_group_bad;
    wire        rec_order_bad = (record_index != 16'd0) &&
                                ((rec_band < prev_band) ||
                                 ((rec_band == prev_band) && (rec_word3[15:0] < prev_paint)));
    wire [14:0] rec_right     = {1'b0, rec_word2[13:0]} + {2'd0, rec_word1[12:0]};
    wire [16:0] rec_bottom    = {1'b0, rec_word1[31:16]} + {1'b0, rec_word2[31:16]};
    wire [32:0] rec_mask_end  = {1'b0, rd_data} + {15'd0, rec_word3[31:16], 2'b00};

    // budget table entry
    reg [12:0] table_band;
    reg [1:0]  table_word;
    reg        over_bursts;
    reg        over_bytes;
    reg        over_clocks;
    reg        over_lane;
    reg [15:0] clocks_bursts;
    reg        over_found;
    reg [3:0]  over_reason;
    reg [12:0] over_band;

    wire [17:0] clocks_sum = {2'd0, clocks_bursts} + {1'b0, rd_data[17:1]};
    // word 3 holds the placements in [15:0] and the finish figure in [31:16]
    wire        over_places = rd_data[15:0] > 16'd256;
    wire        over_finish = rd_data[31:16] > FINISH_LIMIT;

    wire [15:0] record_remaining = record_total - record_index;

    wire word_take = rd_valid && rd_ready;
    wire word_good = word_take && !job_stop && !rd_error;
    wire job_idle  = !burst_active && !rd_req_valid;

    // a record's last word waits for the previous directory operation
    always @* begin
        rd_ready = 1'b0;
        if (burst_active) begin
            if (!job_stop && state == S_RECORDS && word_index == 3'd5)
                rd_ready = !op_busy;
            else
                rd_ready = 1'b1;
        end
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            state                  <= S_IDLE;
            refuse_after           <= 1'b0;
            unpin_mode             <= 1'b0;
            page_release           <= 1'b0;
            release_resume         <= 1'b0;
            release_list           <= 21'd0;
            done_pending           <= 2'd0;
            end_seen               <= 1'b0;
            lost_seen              <= 1'b0;
            retry_timer            <= 17'd0;
            rd_req_valid           <= 1'b0;
            rd_req_addr            <= 21'd0;
            rd_req_words           <= 8'd0;
            dir_req_valid          <= 1'b0;
            dir_req_op             <= 3'd0;
            dir_req_object         <= 11'd0;
            op_busy                <= 1'b0;
            pin_stopped            <= 1'b0;
            pin_limit              <= 1'b0;
            pin_failed_index       <= 16'd0;
            burst_active           <= 1'b0;
            job_stop               <= 1'b0;
            job_left               <= 19'd0;
            job_addr               <= 21'd0;
            word_index             <= 3'd0;
            record_index           <= 16'd0;
            record_total           <= 16'd0;
            pins_taken             <= 16'd0;
            read_failed            <= 1'b0;
            page_addr              <= 23'd0;
            page_size              <= 24'd0;
            hdr_number             <= 16'd0;
            hdr_bands              <= 13'd0;
            hdr_count              <= 16'd0;
            hdr_table_off          <= 32'd0;
            hdr_list_off           <= 32'd0;
            hdr_length             <= 32'd0;
            hdr_groups             <= 12'd0;
            hdr_bad                <= 1'b0;
            table_band             <= 13'd0;
            table_word             <= 2'd0;
            over_found             <= 1'b0;
            over_reason            <= 4'd0;
            over_band              <= 13'd0;
            ring_head              <= 1'b0;
            ring_valid[0]          <= 1'b0;
            ring_valid[1]          <= 1'b0;
            ring_sent[0]           <= 1'b0;
            ring_sent[1]           <= 1'b0;
            ring_fetched[0]        <= 1'b0;
            ring_fetched[1]        <= 1'b0;
            ring_keep_pins[0]      <= 1'b0;
            ring_keep_pins[1]      <= 1'b0;
            ring_lost[0]           <= 1'b0;
            ring_lost[1]           <= 1'b0;
            status_state           <= S_IDLE;
            status_admitted_number <= 16'd0;
            status_waiting         <= 1'b0;
            status_wait_object     <= 11'd0;
            status_retries         <= 16'd0;
            status_release_faults  <= 16'd0;
            refuse_valid           <= 1'b0;
            refuse_number          <= 16'd0;
            refuse_reason          <= 4'd0;
            refuse_detail          <= 16'd0;
        end else begin
            refuse_valid <= 1'b0;
            status_state <= state;

            if (object_end_seen)
                end_seen <= 1'b1;
            if (page_done_valid)
                done_pending <= done_pending + 2'd1;

            // descriptor and fetch hand-offs
            if (page_valid && page_ready)
                ring_sent[send_slot] <= 1'b1;
            if (fetch_take)
                ring_fetched[take_slot] <= 1'b1;

            // array lost: admitted pages keep their pins out of the directory
            if (array_lost) begin
                lost_seen         <= 1'b1;
                ring_keep_pins[0] <= 1'b1;
                ring_keep_pins[1] <= 1'b1;
                ring_lost[0]      <= ring_valid[0];
                ring_lost[1]      <= ring_valid[1];
                job_stop          <= 1'b1;
            end

            // handshakes
            if (rd_req_valid && rd_req_ready) begin
                rd_req_valid <= 1'b0;
                burst_active <= 1'b1;
            end
            if (word_take && rd_last)
                burst_active <= 1'b0;
            if (word_take && rd_error) begin
                job_stop    <= 1'b1;
                read_failed <= 1'b1;
            end
            if (dir_req_valid && dir_req_ready)
                dir_req_valid <= 1'b0;

            // directory responses
            if (dir_rsp_valid) begin
                op_busy <= 1'b0;
                if (!unpin_mode) begin
                    if (dir_rsp_ok) begin
                        pins_taken <= pins_taken + 16'd1;
                    end else if (!pin_stopped) begin
                        // later records are still checked, but none is pinned
                        pin_stopped      <= 1'b1;
                        pin_limit        <= dir_rsp_entry[22:21] == 2'd2;
                        pin_failed_index <= pins_taken;
                    end
                end else if (!dir_rsp_ok) begin
                    status_release_faults <= status_release_faults + 16'd1;
                end
            end

            case (state)
                S_IDLE: begin
                    job_stop       <= 1'b0;
                    read_failed    <= 1'b0;
                    pin_stopped    <= 1'b0;
                    pin_limit      <= 1'b0;
                    lost_seen      <= 1'b0;
                    refuse_after   <= 1'b0;
                    release_resume <= 1'b0;
                    if (done_pending != 2'd0 && ring_valid[ring_head]) begin
                        // second pass over the oldest page's list
                        page_release <= 1'b1;
                        unpin_mode   <= 1'b1;
                        record_index <= 16'd0;
                        record_total <= ring_count[ring_head];
                        release_list <= ring_list[ring_head];
                        job_addr     <= ring_list[ring_head];
                        job_left     <= {2'd0, ring_count[ring_head], 1'b0} + {1'b0, ring_count[ring_head], 2'b00};
                        word_index   <= 3'd0;
                        crc          <= 32'hFFFFFFFF;
                        state        <= ring_keep_pins[ring_head] ? S_RELEASE : S_RECORDS;
                        done_pending <= done_pending - 2'd1 + {1'b0, page_done_valid};
                    end else if (queue_used != 2'd0 && !ring_full && !array_lost) begin
                        status_waiting <= 1'b0;
                        page_addr      <= queue_addr[0];
                        page_size      <= queue_bytes[0];
                        page_release   <= 1'b0;
                        unpin_mode     <= 1'b0;
                        end_seen       <= object_end_seen;
                        pins_taken     <= 16'd0;
                        crc            <= 32'hFFFFFFFF;
                        word_index     <= 3'd0;
                        rd_req_valid   <= 1'b1;
                        rd_req_addr    <= queue_addr[0][22:2];
                        rd_req_words   <= 8'd8;
                        state          <= S_HEADER;
                    end
                end

                // page header, eight words
                S_HEADER: begin
                    if (word_good) begin
                        word_index <= word_index + 3'd1;
                        crc        <= crc_next;
                        case (word_index)
                            3'd0: hdr_bad <= rd_data != 32'h52504147;
                            3'd1: begin
                                hdr_number <= rd_data[15:0];
                                hdr_bands  <= rd_data[28:16];
                                if (rd_data[31:16] == 16'd0 || rd_data[31:16] > 16'd8191)
                                    hdr_bad <= 1'b1;
                            end
                            3'd2: begin
                                hdr_count <= rd_data[15:0];
                                if (rd_data[31:16] != 16'd0)
                                    hdr_bad <= 1'b1;
                            end
                            3'd3: hdr_table_off <= rd_data;
                            3'd4: hdr_list_off  <= rd_data;
                            3'd5: hdr_length    <= rd_data;
                            3'd6: begin
                                hdr_groups <= rd_data[15:4];
                                if (rd_data[31:16] != 16'd0 || rd_data[3:0] != 4'd0)
                                    hdr_bad <= 1'b1;
                            end
                            default: begin
                                if (rd_data != ~crc)
                                    hdr_bad <= 1'b1;
                            end
                        endcase
                    end
                    if (word_take && rd_last)
                        state <= (job_stop || rd_error) ? S_DRAIN : S_HEADER_SUMS;
                end

                S_HEADER_SUMS: begin
                    table_limit <= {1'b0, hdr_table_off} + {16'd0, hdr_bands, 4'd0} + 33'd4;
                    list_limit  <= {1'b0, hdr_list_off} + {13'd0, hdr_count, 4'd0} + {14'd0, hdr_count, 3'd0};
                    page_limit  <= {2'd0, page_addr} + {1'b0, hdr_length[23:0]};
                    state       <= job_stop ? S_DRAIN : S_HEADER_TEST;
                end

                S_HEADER_TEST: begin
                    refuse_number <= hdr_number;
                    if (hdr_bad || hdr_table_off[1:0] != 2'd0 || hdr_list_off[1:0] != 2'd0 ||
                        hdr_table_off < 32'd32 || hdr_list_off < 32'd32 ||
                        table_limit > {1'b0, hdr_length} || list_limit > {1'b0, hdr_length} ||
                        hdr_length > {8'd0, page_size} || page_limit > 25'h800000) begin
                        refuse_reason <= REASON_HEADER;
                        refuse_detail <= 16'd0;
                        state         <= S_REFUSE;
                    end else begin
                        // budget table: four words a band, then its CRC
                        crc        <= 32'hFFFFFFFF;
                        job_addr   <= page_addr[22:2] + hdr_table_off[22:2];
                        job_left   <= {4'd0, hdr_bands, 2'd0} + 19'd1;
                        table_band <= 13'd0;
                        table_word <= 2'd0;
                        over_found <= 1'b0;
                        state      <= job_stop ? S_DRAIN : S_TABLE;
                    end
                end

                S_TABLE: begin
                    if (word_good && table_band != hdr_bands) begin
                        // figures of one band, checked in table order
                        table_word <= table_word + 2'd1;
                        crc        <= crc_next;
                        case (table_word)
                            2'd0: begin
                                // 26 clocks a burst, the read cost at R = 11
                                over_bursts   <= rd_data > 32'd1280;
                                clocks_bursts <= {1'b0, rd_data[10:0], 4'd0} + {2'd0, rd_data[10:0], 3'd0} +
                                                 {4'd0, rd_data[10:0], 1'b0};
                            end
                            2'd1: begin
                                over_bytes  <= rd_data > 32'd131072;
                                over_clocks <= clocks_sum > 18'd81355;
                            end
                            2'd2: over_lane <= rd_data > 32'd48000;
                            default: begin
                                table_band <= table_band + 13'd1;
                                if (!over_found && (over_lane || over_places || over_bursts ||
                                                    over_bytes || over_clocks || over_finish)) begin
                                    over_found  <= 1'b1;
                                    over_band   <= table_band;
                                    over_reason <= over_lane ? REASON_LANE :
                                                   over_places ? REASON_PLACEMENTS :
                                                   over_bursts ? REASON_BURSTS :
                                                   over_bytes ? REASON_BYTES :
                                                   over_clocks ? REASON_CLOCKS : REASON_FINISH;
                                end
                            end
                        endcase
                    end else if (word_good) begin
                        // the table's CRC word
                        if (rd_data != ~crc) begin
                            refuse_reason <= REASON_TABLE_CRC;
                            refuse_detail <= 16'd0;
                            state         <= S_REFUSE;
                        end else if (over_found) begin
                            refuse_reason <= over_reason;
                            refuse_detail <= {3'd0, over_band};
                            state         <= S_REFUSE;
                        end else begin
                            unpin_mode   <= 1'b0;
                            record_index <= 16'd0;
                            record_total <= hdr_count;
                            job_addr     <= page_addr[22:2] + hdr_list_off[22:2];
                            job_left     <= {2'd0, hdr_count, 1'b0} + {1'b0, hdr_count, 2'b00};
                            word_index   <= 3'd0;
                            crc          <= 32'hFFFFFFFF;
                            state        <= (hdr_count == 16'd0) ? S_ADMIT : S_RECORDS;
                        end
                    end
                    if (job_stop && job_idle)
                        state <= S_DRAIN;
                end

                // placement records: check and pin, or unpin
                S_RECORDS: begin
                    if (word_good) begin
                        word_index <= (word_index == 3'd5) ? 3'd0 : word_index + 3'd1;
                        crc        <= (word_index == 3'd5) ? 32'hFFFFFFFF : crc_next;
                        case (word_index)
                            3'd0: rec_word0 <= rd_data;
                            3'd1: rec_word1 <= rd_data;
                            3'd2: rec_word2 <= rd_data;
                            3'd3: begin
                                rec_word3   <= rd_data;
                                rec_outside <= rec_word2[13:0] < 14'd16 || rec_word2[13:0] > 14'd8192 ||
                                               rec_word2[3:0] != 4'd0 || rec_word2[31:16] == 16'd0 ||
                                               rec_right > 15'd8192 || rec_bottom > {1'b0, hdr_bands, 3'd0};
                            end
                            3'd4: begin
                                rec_mask_bad <= (rec_word0[17] != (rd_data != 32'd0)) ||
                                                (rec_word0[17] != (rec_word3[31:16] != 16'd0)) ||
                                                (rd_data[1:0] != 2'd0) ||
                                                (rec_mask_end > {1'b0, hdr_length});
                            end
                            default: begin
                                prev_band  <= rec_band;
                                prev_paint <= rec_word3[15:0];
                                if (unpin_mode) begin
                                    record_index <= record_index + 16'd1;
                                    if (rd_data == ~crc) begin
                                        dir_req_valid  <= 1'b1;
                                        dir_req_op     <= OP_UNPIN;
                                        dir_req_object <= rec_word0[10:0];
                                        op_busy        <= 1'b1;
                                    end else begin
                                        status_release_faults <= status_release_faults + 16'd1;
                                    end
                                end else if (rd_data != ~crc || rec_zero_bad || rec_outside ||
                                             rec_mask_bad || rec_order_bad) begin
                                    job_stop      <= 1'b1;
                                    refuse_after  <= 1'b1;
                                    refuse_detail <= record_index;
                                    refuse_reason <= (rd_data != ~crc) ? REASON_RECORD_CRC :
                                                     rec_zero_bad ? REASON_ZERO_BITS :
                                                     rec_outside ? REASON_OUTSIDE :
                                                     rec_mask_bad ? REASON_MASK : REASON_ORDER;
                                end else begin
                                    record_index <= record_index + 16'd1;
                                    if (!pin_stopped) begin
                                        dir_req_valid      <= 1'b1;
                                        dir_req_op         <= OP_PIN;
                                        dir_req_object     <= rec_word0[10:0];
                                        status_wait_object <= rec_word0[10:0];
                                        op_busy            <= 1'b1;
                                    end
                                end
                            end
                        endcase
                    end

                    // the job ends after its last burst, or once stopped
                    if (job_idle && (job_left == 19'd0 || job_stop))
                        state <= S_LAST_OP;
                end

                // wait for the last directory operation
                S_LAST_OP: begin
                    if (!op_busy && !dir_req_valid && !dir_rsp_valid) begin
                        if (lost_seen || array_lost) begin
                            state <= page_release ? S_RELEASE : S_IDLE;
                        end else if (unpin_mode) begin
                            if (read_failed) begin
                                // resume the release pass at the failed record later
                                release_resume <= 1'b1;
                                retry_timer    <= 17'd0;
                                state          <= S_WAIT;
                            end else begin
                                state <= S_RELEASE;
                            end
                        end else if (job_stop) begin
                            state <= S_DRAIN;
                        end else if (pin_stopped) begin
                            // a pin limit is a bad page, a missing object is tried again
                            if (pin_limit) begin
                                refuse_after  <= 1'b1;
                                refuse_reason <= REASON_PIN_LIMIT;
                                refuse_detail <= pin_failed_index;
                            end
                            state <= S_DRAIN;
                        end else begin
                            state <= S_ADMIT;
                        end
                    end
                end

                // a stopped admission gives back its pins
                S_DRAIN: begin
                    if (job_idle && !op_busy && !dir_req_valid && !dir_rsp_valid) begin
                        if (lost_seen || array_lost) begin
                            state <= S_IDLE;
                        end else if (pins_taken != 16'd0) begin
                            unpin_mode   <= 1'b1;
                            job_stop     <= 1'b0;
                            read_failed  <= 1'b0;
                            record_total <= pins_taken;
                            record_index <= 16'd0;
                            release_list <= page_addr[22:2] + hdr_list_off[22:2];
                            job_addr     <= page_addr[22:2] + hdr_list_off[22:2];
                            job_left     <= {2'd0, pins_taken, 1'b0} + {1'b0, pins_taken, 2'b00};
                            word_index   <= 3'd0;
                            crc          <= 32'hFFFFFFFF;
                            state        <= S_RECORDS;
                        end else begin
                            state <= S_RELEASE;
                        end
                    end
                end

                // release pass finished
                S_RELEASE: begin
                    unpin_mode <= 1'b0;
                    job_stop   <= 1'b0;
                    if (page_release) begin
                        page_release              <= 1'b0;
                        ring_valid[ring_head]     <= 1'b0;
                        ring_sent[ring_head]      <= 1'b0;
                        ring_fetched[ring_head]   <= 1'b0;
                        ring_keep_pins[ring_head] <= 1'b0;
                        ring_lost[ring_head]      <= 1'b0;
                        ring_head                 <= ~ring_head;
                        state                     <= S_IDLE;
                    end else if (refuse_after) begin
                        state <= S_REFUSE;
                    end else begin
                        status_waiting <= 1'b1;
                        status_retries <= status_retries + 16'd1;
                        retry_timer    <= 17'd0;
                        state          <= S_WAIT;
                    end
                end

                // retry after an object end or the retry interval
                S_WAIT: begin
                    retry_timer <= retry_timer + 17'd1;
                    if (array_lost || lost_seen) begin
                        state <= page_release ? S_RELEASE : S_IDLE;
                    end else if (release_resume) begin
                        if (retry_timer >= RETRY_LIMIT) begin
                            release_resume <= 1'b0;
                            unpin_mode     <= 1'b1;
                            job_stop       <= 1'b0;
                            read_failed    <= 1'b0;
                            job_addr       <= release_list + {3'd0, record_index, 2'b00} +
                                              {4'd0, record_index, 1'b0};
                            job_left       <= {2'd0, record_remaining, 1'b0} + {1'b0, record_remaining, 2'b00};
                            word_index     <= 3'd0;
                            crc            <= 32'hFFFFFFFF;
                            state          <= S_RECORDS;
                        end
                    end else if (end_seen || retry_timer >= RETRY_LIMIT ||
                                 (done_pending != 2'd0 && ring_valid[ring_head])) begin
                        state <= S_IDLE;
                    end
                end

                S_ADMIT: begin
                    ring_valid[ring_tail]     <= 1'b1;
                    ring_sent[ring_tail]      <= 1'b0;
                    ring_fetched[ring_tail]   <= 1'b0;
                    ring_keep_pins[ring_tail] <= 1'b0;
                    ring_lost[ring_tail]      <= 1'b0;
                    ring_addr[ring_tail]      <= page_addr;
                    ring_bytes[ring_tail]     <= page_size;
                    ring_number[ring_tail]    <= hdr_number;
                    ring_bands[ring_tail]     <= hdr_bands;
                    ring_count[ring_tail]     <= hdr_count;
                    ring_table[ring_tail]     <= page_addr[22:2] + hdr_table_off[22:2];
                    ring_list[ring_tail]      <= page_addr[22:2] + hdr_list_off[22:2];
                    ring_end[ring_tail]       <= {1'b0, page_addr[22:2]} + {1'b0, hdr_length[22:2]};
                    ring_groups[ring_tail]    <= hdr_groups;
                    status_admitted_number    <= hdr_number;
                    status_waiting            <= 1'b0;
                    state                     <= S_IDLE;
                end

                S_REFUSE: begin
                    refuse_valid  <= 1'b1;
                    refuse_number <= hdr_number;
                    state         <= S_IDLE;
                end

                default: state <= S_IDLE;
            endcase

            // next burst of a job: 126 words of records, 128 of anything else
            if ((state == S_TABLE || state == S_RECORDS) && job_idle && job_left != 19'd0 && !job_stop &&
                !array_lost) begin
                rd_req_valid <= 1'b1;
                rd_req_addr  <= job_addr;
                if (state == S_RECORDS) begin
                    rd_req_words <= (job_left > 19'd126) ? 8'd126 : job_left[7:0];
                    job_left     <= (job_left > 19'd126) ? job_left - 19'd126 : 19'd0;
                    job_addr     <= job_addr + ((job_left > 19'd126) ? 21'd126 : {13'd0, job_left[7:0]});
                end else begin
                    rd_req_words <= (job_left > 19'd128) ? 8'd128 : job_left[7:0];
                    job_left     <= (job_left > 19'd128) ? job_left - 19'd128 : 19'd0;
                    job_addr     <= job_addr + ((job_left > 19'd128) ? 21'd128 : {13'd0, job_left[7:0]});
                end
            end
        end
    end

endmodule

`default_nettype wire
