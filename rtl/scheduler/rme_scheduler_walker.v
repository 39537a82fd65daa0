// Variable-data walker
`default_nettype none

module rme_scheduler_walker (
    input  wire         clk,
    input  wire         rst,

    // band control from the fetcher
    input  wire         start,
    input  wire         page_first,
    input  wire [12:0]  band,
    input  wire [8:0]   continuing,
    input  wire [20:0]  page_word,
    input  wire [20:0]  table_word,
    input  wire [20:0]  list_word,
    input  wire [15:0]  list_count,
    input  wire [11:0]  groups,
    output reg          done,
    output reg  [8:0]   entries,
    output reg          fault_error,
    output reg          fault_limit,
    output reg          fault_band,
    output reg  [31:0]  budget_reads,
    output reg  [31:0]  budget_bytes,
    output reg  [31:0]  budget_lane,
    output reg  [31:0]  budget_places,
    output reg  [15:0]  budget_finish,
    output reg  [7:0]   walk_reads,
    output reg  [15:0]  walk_bytes,
    output wire         waiting,

    // HyperRAM port 1 share
    output reg          rd_req_valid,
    input  wire         rd_req_ready,
    output reg  [20:0]  rd_req_addr,
    output reg  [7:0]   rd_req_words,
    input  wire         rd_valid,
    output reg          rd_ready,
    input  wire [31:0]  rd_data,
    input  wire         rd_last,
    input  wire         rd_error,

    // directory port F
    output reg          dir_req_valid,
    input  wire         dir_req_ready,
    output wire [2:0]   dir_req_op,
    output reg  [10:0]  dir_req_object,
    input  wire         dir_rsp_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [71:0]  dir_rsp_entry,
    /* verilator lint_on UNUSEDSIGNAL */

    // active list, bank 0 read and bank 1 written by the fetcher
    input  wire         list_rd_en,
    input  wire [7:0]   list_rd_index,
    output wire [187:0] list_rd_data,
    input  wire         list_wr_en,
    input  wire [7:0]   list_wr_index,
    input  wire [187:0] list_wr_data
);

    // Entry layout: [16:0] enables, mask, mode and object as in d0, [29:17] x,
    // [45:30] y, [59:46] W, [75:60] H, [91:76] paint order, [113:92] object end
    // word, [125:114] next tile row, [146:126] its word address, [167:147] next
    // mask chunk word address, [183:168] its length in words, [187:184] the clear set.

    localparam [2:0] S_IDLE    = 3'd0;
    localparam [2:0] S_BUDGET  = 3'd1;
    localparam [2:0] S_COUNT   = 3'd2;
    localparam [2:0] S_MERGE   = 3'd3;
    localparam [2:0] S_DRAIN   = 3'd4;
    localparam [2:0] S_DONE    = 3'd5;

    assign dir_req_op = 3'd0;

    reg [2:0]  state;
    reg [20:0] cursor_word;
    reg [15:0] cursor_left;
    reg [8:0]  new_count;
    reg [8:0]  new_merged;
    reg [8:0]  cont_read;
    reg        cont_pending;
    reg        cont_valid;
    reg [8:0]  write_index;
    reg        burst_active;
    reg [18:0] job_left;
    reg [20:0] job_addr;
    reg [1:0]  budget_index;
    reg [2:0]  word_index;

    // record being assembled, then waiting for its lookup and its turn
    /* verilator lint_off UNUSEDSIGNAL */
    reg [31:0]  rec_word0;
    reg [31:0]  rec_word1;
    reg [31:0]  rec_word2;
    reg [31:0]  rec_word3;
    reg [31:0]  rec_word4;
    /* verilator lint_on UNUSEDSIGNAL */
    reg         staged_valid;
    reg         staged_ready;
    reg         staged_lookup;
    reg [187:0] staged_entry;

    wire word_take = rd_valid && rd_ready;
    wire job_idle  = !burst_active && !rd_req_valid;

    assign waiting = rd_req_valid || (burst_active && !rd_valid);

    // list RAM: the walker reads bank 1 and writes bank 0 while it merges
    reg          ram_rd_en;
    reg  [8:0]   ram_rd_addr;
    reg          ram_wr_en;
    reg  [8:0]   ram_wr_addr;
    reg  [187:0] ram_wr_data;
    wire [187:0] ram_rd_data;

    wire merging = (state == S_MERGE);

    always @* begin
        if (merging) begin
            ram_rd_en   = !cont_valid && !cont_pending && (cont_read != continuing);
            ram_rd_addr = {1'b1, cont_read[7:0]};
        end else begin
            ram_rd_en   = list_rd_en;
            ram_rd_addr = {1'b0, list_rd_index};
        end
    end

    assign list_rd_data = ram_rd_data;

    rme_sram_1r1w #(
        .ADDR_WIDTH(9),
        .DATA_WIDTH(188)
    ) list_ram (
        .clk    (clk),
        .wr_en  (ram_wr_en),
        .wr_addr(ram_wr_addr),
        .wr_data(ram_wr_data),
        .rd_en  (ram_rd_en),
        .rd_addr(ram_rd_addr),
        .rd_data(ram_rd_data)
    );

    // Capture each continuing placement the clock after its read, because the
    // macro holds its read data for one clock only.
    reg [187:0] cont_entry;

    always @(posedge clk)
        if (cont_pending)
            cont_entry <= ram_rd_data;

    // merge choice: a continuing placement goes first on equal paint order
    wire [15:0] cont_paint   = cont_entry[91:76];
    wire [15:0] staged_paint = staged_entry[91:76];
    wire        cont_more    = cont_valid || cont_pending || (cont_read != continuing);
    wire        new_more     = new_merged != new_count;
    wire        take_cont    = cont_valid && (!new_more || (staged_ready && cont_paint <= staged_paint));
    wire        take_new     = !take_cont && staged_ready && (!cont_more || (cont_valid && staged_paint < cont_paint));
    wire        room         = write_index != 9'd256;

    always @* begin
        ram_wr_en   = list_wr_en;
        ram_wr_addr = {1'b1, list_wr_index};
        ram_wr_data = list_wr_data;
        if (merging) begin
            ram_wr_en   = (take_cont || take_new) && room;
            ram_wr_addr = {1'b0, write_index[7:0]};
            ram_wr_data = take_cont ? cont_entry : staged_entry;
        end
    end

    // the last word of a record waits for the staging register
    always @* begin
        rd_ready = burst_active;
        if (state == S_MERGE && !fault_error && word_index == 3'd5)
            rd_ready = burst_active && !staged_valid;
    end

    // bursts of the record read: ceil(24 n / 512)
    /* verilator lint_off UNUSEDSIGNAL */
    wire [18:0] record_bytes  = {7'd0, new_count, 3'b000} + {6'd0, new_count, 4'b0000} + 19'd511;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [7:0]  record_bursts = {3'd0, record_bytes[13:9]};

    // clear set: the group's colors that a knockout placement does not enable
    wire [1:0]  rec_group     = rec_word0[23:22];
    wire [3:0]  rec_group_set = (rec_group == 2'd1) ? groups[3:0] :
                                (rec_group == 2'd2) ? groups[7:4] :
                                (rec_group == 2'd3) ? groups[11:8] : 4'd0;
    wire [3:0]  rec_clear     = rec_word0[16] ? 4'd0 : rec_group_set & ~rec_word0[21:18];

    // word 3 carries the finish figure in [31:16], which admission has checked
    wire [15:0] places_low = (rd_data[15:9] != 7'd0) ? 16'hFFFF : {7'd0, rd_data[8:0]};

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            state          <= S_IDLE;
            done           <= 1'b0;
            entries        <= 9'd0;
            fault_error    <= 1'b0;
            fault_limit    <= 1'b0;
            fault_band     <= 1'b0;
            budget_reads   <= 32'd0;
            budget_bytes   <= 32'd0;
            budget_lane    <= 32'd0;
            budget_places  <= 32'd0;
            budget_finish  <= 16'd0;
            walk_reads     <= 8'd0;
            walk_bytes     <= 16'd0;
            rd_req_valid   <= 1'b0;
            rd_req_addr    <= 21'd0;
            rd_req_words   <= 8'd0;
            dir_req_valid  <= 1'b0;
            dir_req_object <= 11'd0;
            cursor_word    <= 21'd0;
            cursor_left    <= 16'd0;
            new_count      <= 9'd0;
            new_merged     <= 9'd0;
            cont_read      <= 9'd0;
            cont_pending   <= 1'b0;
            cont_valid     <= 1'b0;
            write_index    <= 9'd0;
            burst_active   <= 1'b0;
            job_left       <= 19'd0;
            job_addr       <= 21'd0;
            budget_index   <= 2'd0;
            word_index     <= 3'd0;
            staged_valid   <= 1'b0;
            staged_ready   <= 1'b0;
            staged_lookup  <= 1'b0;
        end else begin
            done <= 1'b0;

            if (rd_req_valid && rd_req_ready) begin
                rd_req_valid <= 1'b0;
                burst_active <= 1'b1;
            end
            if (word_take && rd_last)
                burst_active <= 1'b0;
            if (word_take && rd_error)
                fault_error <= 1'b1;
            if (dir_req_valid && dir_req_ready)
                dir_req_valid <= 1'b0;

            case (state)
                S_IDLE: begin
                    if (start) begin
                        if (page_first) begin
                            cursor_word <= list_word;
                            cursor_left <= list_count;
                        end
                        fault_error  <= 1'b0;
                        fault_limit  <= 1'b0;
                        fault_band   <= 1'b0;
                        budget_index <= 2'd0;
                        walk_reads   <= 8'd1;
                        walk_bytes   <= 16'd16;
                        rd_req_valid <= 1'b1;
                        rd_req_addr  <= table_word + {6'd0, band, 2'b00};
                        rd_req_words <= 8'd4;
                        state        <= S_BUDGET;
                    end
                end

                // the band's budget entry
                S_BUDGET: begin
                    if (word_take) begin
                        budget_index <= budget_index + 2'd1;
                        case (budget_index)
                            2'd0: budget_reads  <= rd_data;
                            2'd1: budget_bytes  <= rd_data;
                            2'd2: budget_lane   <= rd_data;
                            default: begin
                                budget_places <= {16'd0, rd_data[15:0]};
                                budget_finish <= rd_data[31:16];
                                // placements that start here: the entry's count less those continuing
                                if (places_low > {7'd0, continuing})
                                    new_count <= (places_low - {7'd0, continuing} > cursor_left) ?
                                                 cursor_left[8:0] : places_low[8:0] - continuing;
                                else
                                    new_count <= 9'd0;
                                if (rd_data[15:0] > 16'd256)
                                    fault_limit <= 1'b1;
                            end
                        endcase
                        if (rd_last)
                            state <= S_COUNT;
                    end
                end

                S_COUNT: begin
                    new_merged   <= 9'd0;
                    cont_read    <= 9'd0;
                    cont_pending <= 1'b0;
                    cont_valid   <= 1'b0;
                    write_index  <= 9'd0;
                    word_index   <= 3'd0;
                    staged_valid <= 1'b0;
                    staged_ready <= 1'b0;
                    if (fault_error || fault_limit) begin
                        state <= S_DONE;
                    end else begin
                        // one read of the records that start in the band
                        job_addr    <= cursor_word;
                        job_left    <= {9'd0, new_count, 1'b0} + {8'd0, new_count, 2'b00};
                        cursor_word <= cursor_word + {11'd0, new_count, 1'b0} + {10'd0, new_count, 2'b00};
                        cursor_left <= cursor_left - {7'd0, new_count};
                        if (new_count != 9'd0) begin
                            walk_reads <= walk_reads + record_bursts;
                            walk_bytes <= walk_bytes + {4'd0, new_count, 3'b000} + {3'd0, new_count, 4'b0000};
                        end
                        state <= S_MERGE;
                    end
                end

                S_MERGE: begin
                    // record words
                    if (word_take && !fault_error && !rd_error) begin
                        word_index <= (word_index == 3'd5) ? 3'd0 : word_index + 3'd1;
                        case (word_index)
                            3'd0: rec_word0 <= rd_data;
                            3'd1: rec_word1 <= rd_data;
                            3'd2: rec_word2 <= rd_data;
                            3'd3: rec_word3 <= rd_data;
                            3'd4: rec_word4 <= rd_data;
                            default: begin
                                staged_entry[16:0]    <= {rec_word0[21:16], rec_word0[10:0]};
                                staged_entry[29:17]   <= rec_word1[12:0];
                                staged_entry[45:30]   <= rec_word1[31:16];
                                staged_entry[59:46]   <= rec_word2[13:0];
                                staged_entry[75:60]   <= rec_word2[31:16];
                                staged_entry[91:76]   <= rec_word3[15:0];
                                staged_entry[125:114] <= 12'd0;
                                staged_entry[167:147] <= page_word + rec_word4[22:2];
                                staged_entry[183:168] <= rec_word3[31:16];
                                staged_entry[187:184] <= rec_clear;
                                if (rec_word1[31:19] != band)
                                    fault_band <= 1'b1;
                                staged_valid   <= 1'b1;
                                staged_ready   <= 1'b0;
                                staged_lookup  <= 1'b1;
                                dir_req_valid  <= 1'b1;
                                dir_req_object <= rec_word0[10:0];
                            end
                        endcase
                    end

                    // object base and end from the directory
                    if (dir_rsp_valid && staged_lookup) begin
                        staged_lookup           <= 1'b0;
                        staged_ready            <= 1'b1;
                        staged_entry[146:126]   <= dir_rsp_entry[20:0];
                        staged_entry[113:92]    <= {1'b0, dir_rsp_entry[20:0]} + {1'b0, dir_rsp_entry[56:36]};
                    end

                    // continuing placements from bank 1
                    if (ram_rd_en) begin
                        cont_pending <= 1'b1;
                        cont_read    <= cont_read + 9'd1;
                    end
                    if (cont_pending) begin
                        cont_pending <= 1'b0;
                        cont_valid   <= 1'b1;
                    end

                    if (take_cont || take_new) begin
                        write_index <= room ? write_index + 9'd1 : write_index;
                        if (!room)
                            fault_limit <= 1'b1;
                        if (take_cont)
                            cont_valid <= 1'b0;
                        if (take_new) begin
                            staged_valid <= 1'b0;
                            staged_ready <= 1'b0;
                            new_merged   <= new_merged + 9'd1;
                        end
                    end

                    if (fault_error) begin
                        state <= S_DRAIN;
                    end else if (!cont_more && !new_more && job_idle && job_left == 19'd0) begin
                        state <= S_DONE;
                    end
                end

                S_DRAIN: begin
                    if (job_idle && !dir_req_valid && !staged_lookup)
                        state <= S_DONE;
                    if (dir_rsp_valid)
                        staged_lookup <= 1'b0;
                end

                S_DONE: begin
                    entries <= write_index;
                    done    <= 1'b1;
                    state   <= S_IDLE;
                end

                default: state <= S_IDLE;
            endcase

            // bursts of the record read, 512 bytes each but the last
            if (state == S_MERGE && job_idle && job_left != 19'd0 && !fault_error) begin
                rd_req_valid <= 1'b1;
                rd_req_addr  <= job_addr;
                rd_req_words <= (job_left > 19'd128) ? 8'd128 : job_left[7:0];
                job_left     <= (job_left > 19'd128) ? job_left - 19'd128 : 19'd0;
                job_addr     <= job_addr + ((job_left > 19'd128) ? 21'd128 : {13'd0, job_left[7:0]});
            end
            if (fault_error && state == S_MERGE)
                job_left <= 19'd0;
        end
    end

endmodule

`default_nettype wire
