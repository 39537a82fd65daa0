// Band fetcher
`default_nettype none

module rme_scheduler_fetcher (
    input  wire         clk,
    input  wire         rst,

    // admitted pages
    input  wire         page_valid,
    input  wire         page_slot,
    input  wire [15:0]  page_number,
    input  wire [12:0]  page_bands,
    input  wire [15:0]  page_placements,
    input  wire [20:0]  page_word,
    input  wire [21:0]  page_end_word,
    input  wire [20:0]  page_table_word,
    input  wire [20:0]  page_list_word,
    input  wire [11:0]  page_groups,
    input  wire         page_lost,
    output reg          page_take,

    // walker
    output reg          walk_start,
    output reg          walk_first,
    output reg  [12:0]  walk_band,
    output reg  [8:0]   walk_continuing,
    output reg  [20:0]  walk_page_word,
    output reg  [20:0]  walk_table_word,
    output reg  [20:0]  walk_list_word,
    output reg  [15:0]  walk_list_count,
    output reg  [11:0]  walk_groups,
    input  wire         walk_done,
    input  wire [8:0]   walk_entries,
    input  wire         walk_fault_error,
    input  wire         walk_fault_limit,
    input  wire         walk_fault_band,
    input  wire [31:0]  budget_reads,
    input  wire [31:0]  budget_bytes,
    input  wire [31:0]  budget_lane,
    input  wire [31:0]  budget_places,
    input  wire [7:0]   walk_reads,
    input  wire [15:0]  walk_bytes,
    input  wire         walk_waiting,

    // active list
    output reg          list_rd_en,
    output reg  [7:0]   list_rd_index,
    input  wire [187:0] list_rd_data,
    output reg          list_wr_en,
    output reg  [7:0]   list_wr_index,
    output wire [187:0] list_wr_data,

    // HyperRAM port 0
    output reg          req_valid,
    input  wire         req_ready,
    output wire         req_write,
    output reg  [20:0]  req_addr,
    output reg  [7:0]   req_words,
    output wire         wr_valid,
    output wire [31:0]  wr_data,
    input  wire         rd_valid,
    output wire         rd_ready,
    input  wire [31:0]  rd_data,
    input  wire         rd_last,
    input  wire         rd_error,

    // decoder lanes
    output wire [7:0]   lane_in_valid,
    input  wire [7:0]   lane_in_ready,
    output wire [255:0] lane_in_data,
    output wire [15:0]  lane_in_kind,
    input  wire [87:0]  lane_in_space,

    // spoils
    output reg          spoil_page_begin,
    output reg          spoil_page_slot,
    output reg          band_pushed,
    output wire         ends_start,
    output reg          ends_first,
    output reg          spoil_request,
    output reg  [12:0]  spoil_request_band,
    output reg  [3:0]   spoil_request_reason,
    output reg          report_request,
    output reg  [3:0]   report_code,
    output reg  [10:0]  report_object,
    output reg  [11:0]  report_tile_row,
    output reg  [3:0]   report_line,
    input  wire [1:0]   slot_spoiled,
    input  wire         array_lost,

    // status of the last band
    output reg          band_status_valid,
    output reg  [15:0]  band_status_page,
    output reg  [12:0]  band_status_band,
    output reg  [31:0]  band_status_reads,
    output reg  [31:0]  band_status_bytes,
    output reg  [23:0]  band_status_lane,
    output reg  [8:0]   band_status_places,
    output reg  [23:0]  band_status_wait,
    output reg  [23:0]  band_status_cycles,
    output reg          band_status_spoiled,
    output wire [3:0]   status_fetch_state,
    output wire [12:0]  status_fetch_band
);

    localparam [3:0] REASON_TILE   = 4'd1;
    localparam [3:0] REASON_MASK   = 4'd2;
    localparam [3:0] REASON_MEMORY = 4'd3;
    localparam [3:0] REASON_BUDGET = 4'd4;
    localparam [3:0] REASON_LIMIT  = 4'd5;

    localparam [1:0] KIND_DESCRIPTOR = 2'd0;
    localparam [1:0] KIND_MASK       = 2'd1;
    localparam [1:0] KIND_CODE       = 2'd2;
    localparam [1:0] KIND_BAND_END   = 2'd3;

    localparam [2:0] TAG_HEADER = 3'd0;
    localparam [2:0] TAG_MASK   = 3'd1;
    localparam [2:0] TAG_CODE   = 3'd2;
    localparam [2:0] TAG_END    = 3'd3;
    localparam [2:0] TAG_BAND   = 3'd4;

    // port 0 bursts in flight
    localparam [3:0] MAX_BURSTS = 4'd4;

    assign req_write = 1'b0;
    assign wr_valid  = 1'b0;
    assign wr_data   = 32'd0;

    integer i;
    genvar l;

    // ==================================================================
    // Page and band control
    // ==================================================================

    localparam [3:0] F_IDLE      = 4'd0;
    localparam [3:0] F_WALK      = 4'd1;
    localparam [3:0] F_WALK_WAIT = 4'd2;
    localparam [3:0] F_PLAN      = 4'd3;
    localparam [3:0] F_BAND_DONE = 4'd5;
    localparam [3:0] F_ABORT     = 4'd6;
    localparam [3:0] F_ENDS      = 4'd7;
    localparam [3:0] F_ENDS_WAIT = 4'd8;

    reg [3:0]  fetch_state;
    reg        slot;
    reg [15:0] number;
    reg [12:0] bands;
    reg [21:0] end_word;
    reg [12:0] band;
    reg [8:0]  places;
    reg        abort;

    assign status_fetch_state = fetch_state;
    assign status_fetch_band  = band;

    // figures of the band being fetched
    reg [31:0] count_reads;
    reg [31:0] count_bytes;
    reg [23:0] count_wait;
    reg [23:0] count_cycles;

    // planner and router hand-shakes
    reg        plan_start;
    wire       plan_idle;
    wire       plan_stopped;
    wire       router_idle;
    reg        band_go;
    reg        band_go_spoiled;
    wire       band_ready;
    wire       band_done;
    wire [23:0] lane_max;
    wire [8:0] kept;
    reg        band_tag_push;
    reg        band_tag_last;

    assign ends_start = band_tag_push;

    // own faults, raised by the planner or the router
    wire        plan_fault;
    wire [3:0]  plan_fault_code;
    wire [11:0] plan_fault_row;
    wire [3:0]  plan_fault_line;
    wire        router_fault;
    wire        router_fault_memory;
    wire [3:0]  router_fault_code;
    wire [11:0] router_fault_row;
    wire [3:0]  router_fault_line;
    wire [10:0] fault_object;

    wire fault_now = plan_fault || router_fault;

    wire [3:0] outstanding;
    wire       port_waiting = (req_valid && !req_ready) || (outstanding != 4'd0 && !(rd_valid && rd_ready));

    wire figures_differ = (count_reads != budget_reads) || (count_bytes != budget_bytes) ||
                          ({8'd0, lane_max} != budget_lane) || ({23'd0, places} != budget_places);

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            fetch_state          <= F_IDLE;
            slot                 <= 1'b0;
            number               <= 16'd0;
            bands                <= 13'd0;
            end_word             <= 22'd0;
            band                 <= 13'd0;
            places               <= 9'd0;
            abort                <= 1'b0;
            page_take            <= 1'b0;
            walk_start           <= 1'b0;
            walk_first           <= 1'b0;
            walk_band            <= 13'd0;
            walk_continuing      <= 9'd0;
            walk_page_word       <= 21'd0;
            walk_table_word      <= 21'd0;
            walk_list_word       <= 21'd0;
            walk_list_count      <= 16'd0;
            walk_groups          <= 12'd0;
            plan_start           <= 1'b0;
            band_go              <= 1'b0;
            band_go_spoiled      <= 1'b0;
            band_tag_push        <= 1'b0;
            band_tag_last        <= 1'b0;
            ends_first           <= 1'b0;
            spoil_page_begin     <= 1'b0;
            spoil_page_slot      <= 1'b0;
            band_pushed          <= 1'b0;
            spoil_request        <= 1'b0;
            spoil_request_band   <= 13'd0;
            spoil_request_reason <= 4'd0;
            report_request       <= 1'b0;
            report_code          <= 4'd0;
            report_object        <= 11'd0;
            report_tile_row      <= 12'd0;
            report_line          <= 4'd0;
            count_reads          <= 32'd0;
            count_bytes          <= 32'd0;
            count_wait           <= 24'd0;
            count_cycles         <= 24'd0;
            band_status_valid    <= 1'b0;
            band_status_page     <= 16'd0;
            band_status_band     <= 13'd0;
            band_status_reads    <= 32'd0;
            band_status_bytes    <= 32'd0;
            band_status_lane     <= 24'd0;
            band_status_places   <= 9'd0;
            band_status_wait     <= 24'd0;
            band_status_cycles   <= 24'd0;
            band_status_spoiled  <= 1'b0;
        end else begin
            page_take         <= 1'b0;
            walk_start        <= 1'b0;
            plan_start        <= 1'b0;
            band_go           <= 1'b0;
            band_tag_push     <= 1'b0;
            spoil_page_begin  <= 1'b0;
            band_pushed       <= 1'b0;
            spoil_request     <= 1'b0;
            report_request    <= 1'b0;
            band_status_valid <= 1'b0;

            count_cycles <= count_cycles + 24'd1;
            if (walk_waiting || port_waiting)
                count_wait <= count_wait + 24'd1;
            if (req_valid && req_ready) begin
                count_reads <= count_reads + 32'd1;
                count_bytes <= count_bytes + {22'd0, req_words, 2'b00};
            end

            // spoil from this band on a fault of our own
            if (fault_now && !abort) begin
                abort                <= 1'b1;
                spoil_request        <= 1'b1;
                spoil_request_band   <= band;
                spoil_request_reason <= plan_fault ? ((plan_fault_code == 4'd8) ? REASON_MASK : REASON_TILE) :
                                        router_fault_memory ? REASON_MEMORY :
                                        (router_fault_code == 4'd8) ? REASON_MASK : REASON_TILE;
                report_request       <= plan_fault || !router_fault_memory;
                report_code          <= plan_fault ? plan_fault_code : router_fault_code;
                report_object        <= fault_object;
                report_tile_row      <= plan_fault ? plan_fault_row : router_fault_row;
                report_line          <= plan_fault ? plan_fault_line : router_fault_line;
            end
            if (slot_spoiled[slot] && fetch_state != F_IDLE)
                abort <= 1'b1;

            // the array behind the page is gone: spoil it from the band being fetched
            if (array_lost && fetch_state != F_IDLE && !fault_now && !abort) begin
                abort                <= 1'b1;
                spoil_request        <= 1'b1;
                spoil_request_band   <= band;
                spoil_request_reason <= REASON_MEMORY;
                report_request       <= 1'b0;
            end

            case (fetch_state)
                F_IDLE: begin
                    if (page_valid && router_idle && plan_idle) begin
                        page_take        <= 1'b1;
                        slot             <= page_slot;
                        number           <= page_number;
                        bands            <= page_bands;
                        end_word         <= page_end_word;
                        walk_page_word   <= page_word;
                        walk_table_word  <= page_table_word;
                        walk_list_word   <= page_list_word;
                        walk_list_count  <= page_placements;
                        walk_groups      <= page_groups;
                        walk_first       <= 1'b1;
                        walk_continuing  <= 9'd0;
                        band             <= 13'd0;
                        abort            <= page_lost;
                        spoil_page_begin <= 1'b1;
                        spoil_page_slot  <= page_slot;
                        if (page_lost) begin
                            spoil_request        <= 1'b1;
                            spoil_request_band   <= 13'd0;
                            spoil_request_reason <= REASON_MEMORY;
                        end
                        fetch_state <= F_WALK;
                    end
                end

                F_WALK: begin
                    count_reads  <= 32'd0;
                    count_bytes  <= 32'd0;
                    count_wait   <= 24'd0;
                    count_cycles <= 24'd0;
                    if (abort || slot_spoiled[slot]) begin
                        fetch_state <= F_ABORT;
                    end else begin
                        walk_start  <= 1'b1;
                        walk_band   <= band;
                        fetch_state <= F_WALK_WAIT;
                    end
                end

                F_WALK_WAIT: begin
                    if (walk_done) begin
                        walk_first      <= 1'b0;
                        count_reads     <= count_reads + {24'd0, walk_reads};
                        count_bytes     <= count_bytes + {16'd0, walk_bytes};
                        places          <= walk_entries;
                        if (walk_fault_error || walk_fault_limit || walk_fault_band) begin
                            abort                <= 1'b1;
                            spoil_request        <= 1'b1;
                            spoil_request_band   <= band;
                            spoil_request_reason <= walk_fault_error ? REASON_MEMORY :
                                                    walk_fault_limit ? REASON_LIMIT : REASON_BUDGET;
                            fetch_state          <= F_ABORT;

                            // Report the band's figures so far on a budget difference, because
                            // the band then ends with band end words alone. None of its
                            // placements has been placed.
                            if (!walk_fault_error && !walk_fault_limit) begin
                                band_status_valid   <= 1'b1;
                                band_status_page    <= number;
                                band_status_band    <= band;
                                band_status_reads   <= count_reads + {24'd0, walk_reads};
                                band_status_bytes   <= count_bytes + {16'd0, walk_bytes};
                                band_status_lane    <= 24'd0;
                                band_status_places  <= walk_entries;
                                band_status_wait    <= count_wait;
                                band_status_cycles  <= count_cycles;
                                band_status_spoiled <= 1'b1;
                            end
                        end else begin
                            plan_start  <= 1'b1;
                            fetch_state <= F_PLAN;
                        end
                    end
                end

                F_PLAN: begin
                    if (abort || fault_now || slot_spoiled[slot]) begin
                        fetch_state <= F_ABORT;
                    end else if (band_ready) begin
                        // every word of the band is routed: compare with the budget entry
                        if (figures_differ) begin
                            abort                <= 1'b1;
                            spoil_request        <= 1'b1;
                            spoil_request_band   <= band;
                            spoil_request_reason <= REASON_BUDGET;
                        end
                        band_go         <= 1'b1;
                        band_go_spoiled <= figures_differ || slot_spoiled[slot];
                        fetch_state     <= F_BAND_DONE;
                    end
                end

                F_BAND_DONE: begin
                    if (band_done) begin
                        band_pushed         <= 1'b1;
                        band_status_valid   <= 1'b1;
                        band_status_page    <= number;
                        band_status_band    <= band;
                        band_status_reads   <= count_reads;
                        band_status_bytes   <= count_bytes;
                        band_status_lane    <= lane_max;
                        band_status_places  <= places;
                        band_status_wait    <= count_wait;
                        band_status_cycles  <= count_cycles;
                        band_status_spoiled <= band_go_spoiled;
                        walk_continuing     <= kept;
                        band                <= band + 13'd1;
                        fetch_state         <= (band + 13'd1 == bands) ? F_IDLE :
                                               (abort || band_go_spoiled) ? F_ABORT : F_WALK;
                    end
                end

                // Stop fetching, finish every lane's placement, then band ends only. A
                // band routed to its end waits in the router for band_go, so it is
                // ended here, spoiled, or the drain would never start.
                F_ABORT: begin
                    if (band_ready) begin
                        band_go         <= 1'b1;
                        band_go_spoiled <= 1'b1;
                        fetch_state     <= F_BAND_DONE;
                    end else if (plan_stopped && router_idle) begin
                        fetch_state <= F_ENDS;
                    end
                end

                F_ENDS: begin
                    if (band == bands) begin
                        fetch_state <= F_IDLE;
                    end else begin
                        band_tag_push <= 1'b1;
                        band_tag_last <= band + 13'd1 == bands;
                        ends_first    <= band == 13'd0;
                        fetch_state   <= F_ENDS_WAIT;
                    end
                end

                F_ENDS_WAIT: begin
                    if (band_ready) begin
                        band_go         <= 1'b1;
                        band_go_spoiled <= 1'b1;
                    end
                    // push the band without figures, since it was not fetched
                    if (band_done) begin
                        band_pushed <= 1'b1;
                        band        <= band + 13'd1;
                        fetch_state <= F_ENDS;
                    end
                end

                default: fetch_state <= F_IDLE;
            endcase
        end
    end

    // ==================================================================
    // Lane reservations
    // ==================================================================

    // Words promised to each lane and not yet taken by it. A read is issued only
    // when every lane it feeds has that much free space beyond what is already
    // promised, so read data never waits for a lane for long.
    reg  [10:0] reserved [0:7];
    reg  [7:0]  reserve_add [0:7];
    wire [7:0]  surplus [0:7];
    wire [7:0]  lane_taken = lane_in_valid & lane_in_ready;
    reg         reserve_clear;

    // The free space is registered. It leaves out the words that the lane takes in
    // this cycle from both the space and the reservation, because the lane's count
    // shows them one cycle later.
    wire [10:0] lane_space [0:7];
    reg  [11:0] lane_free  [0:7];
    generate
        for (l = 0; l < 8; l = l + 1) begin : space
            assign lane_space[l] = lane_in_space[11*l +: 11];
            wire [10:0] held = reserved[l] + {3'd0, reserve_add[l]} - {3'd0, surplus[l]};

            always @(posedge clk or posedge rst) begin
                if (rst) begin
                    reserved[l]  <= 11'd0;
                    lane_free[l] <= 12'd0;
                end else if (reserve_clear) begin
                    reserved[l]  <= 11'd0;
                    lane_free[l] <= {1'b0, lane_space[l]};
                end else begin
                    reserved[l]  <= held - {10'd0, lane_taken[l] && (reserved[l] != 11'd0)};
                    lane_free[l] <= {1'b0, lane_space[l]} - {1'b0, held};
                end
            end
        end
    endgenerate

    // ==================================================================
    // Read planner
    // ==================================================================

    localparam [4:0] P_IDLE       = 5'd0;
    localparam [4:0] P_READ       = 5'd1;
    localparam [4:0] P_LOAD       = 5'd2;
    localparam [4:0] P_SETUP      = 5'd3;
    localparam [4:0] P_SETUP2     = 5'd4;
    localparam [4:0] P_DESCRIPTOR = 5'd5;
    localparam [4:0] P_HEADER     = 5'd6;
    localparam [4:0] P_HEADER_REQ = 5'd7;
    localparam [4:0] P_HEADER_WAIT= 5'd8;
    localparam [4:0] P_HEADER_END = 5'd9;
    localparam [4:0] P_MASK       = 5'd10;
    localparam [4:0] P_MASK_BURST = 5'd11;
    localparam [4:0] P_CODE       = 5'd12;
    localparam [4:0] P_SPLIT      = 5'd13;
    localparam [4:0] P_ISSUE      = 5'd14;
    localparam [4:0] P_DONE       = 5'd15;
    localparam [4:0] P_BAND       = 5'd16;
    localparam [4:0] P_STOP       = 5'd17;
    localparam [4:0] P_HEADER_SUM = 5'd18;

    reg [4:0]   plan_state;
    reg [8:0]   entry_index;
    reg [187:0] entry;

    // placement in this band
    reg [15:0]  top_line;
    reg [15:0]  bottom_line;
    reg [3:0]   line_count;
    reg [2:0]   first_lane;
    reg [7:0]   covered;
    reg [11:0]  row_first;
    reg         two_rows;
    reg [4:0]   rows_lines [0:1];
    reg [3:0]   row_top    [0:1];
    reg [3:0]   row_bottom [0:1];
    reg [2:0]   row_lane   [0:1];
    reg         continuing;
    reg [15:0]  cost_base;
    reg         row_slot;
    reg [20:0]  row_addr   [0:1];
    reg [21:0]  row_words  [0:1];
    reg [17:0]  code_offset[0:1];
    reg [17:0]  code_total [0:1];

    // read being issued
    reg [20:0]  read_addr;
    reg [17:0]  read_left;
    reg [7:0]   burst_count [0:7];
    reg [7:0]   split_left;
    reg [2:0]   split_lane;
    reg [2:0]   split_last;
    reg [16:0]  split_line_left;

    reg         plan_fault_r;
    reg [3:0]   plan_fault_code_r;
    reg [11:0]  plan_fault_row_r;
    reg [3:0]   plan_fault_line_r;

    assign plan_fault      = plan_fault_r;
    assign plan_fault_code = plan_fault_code_r;
    assign plan_fault_row  = plan_fault_row_r;
    assign plan_fault_line = plan_fault_line_r;
    assign plan_idle       = (plan_state == P_IDLE);
    assign plan_stopped    = (plan_state == P_IDLE || plan_state == P_STOP) && !req_valid;

    // tag queue and burst queue into the router
    wire        tag_room;
    reg         tag_push;
    reg  [2:0]  tag_kind;
    reg  [17:0] tag_words;
    reg  [4:0]  tag_lines;
    reg  [3:0]  tag_top;
    reg  [3:0]  tag_bottom;
    reg  [2:0]  tag_lane;
    reg  [11:0] tag_row;
    reg         tag_first;
    reg         tag_last;

    wire        burst_room;
    reg         burst_push;
    reg         burst_mask;
    reg  [7:0]  burst_lanes;

    // router outputs used here
    wire        hdr_done;
    wire        hdr_fault;
    wire [21:0] hdr_row_words;
    wire [17:0] hdr_code_offset;
    wire [17:0] hdr_code_words;
    reg  [16:0] block_store [0:7];
    reg         update_valid;
    reg  [11:0] update_row;
    reg  [20:0] update_row_addr;
    reg  [20:0] update_mask_addr;

    // entry fields
    wire [4:0]  e_attr      = entry[16:12];
    wire [15:0] e_y         = entry[45:30];
    wire [13:0] e_width     = entry[59:46];
    wire [15:0] e_height    = entry[75:60];
    wire [21:0] e_end       = entry[113:92];
    wire [20:0] e_row_addr  = entry[146:126];
    wire [20:0] e_mask_addr = entry[167:147];
    wire [15:0] e_mask_len  = entry[183:168];
    wire [3:0]  e_clear     = entry[187:184];
    wire        e_masked    = e_attr[0];

    wire [15:0] bottom_line_minus_one = bottom_line - 16'd1;
    wire [3:0]  band_lines_count      = bottom_line[3:0] - top_line[3:0];
    reg         descriptors_fit;
    reg         all_lanes_fit;

    wire [15:0] band_line = {band, 3'b000};
    wire        first_band = (e_y[15:3] == band);
    wire [16:0] object_bottom = {1'b0, e_y} + {1'b0, e_height};
    wire [16:0] band_bottom   = {1'b0, band_line} + 17'd8;

    // lane cost: 16, 6 per tile line and 1 per group of each decoded or cleared color,
    // plus the mask terms
    /* verilator lint_off UNUSEDSIGNAL */
    wire [14:0] width_up     = {1'b0, e_width} + 15'd255;
    wire [14:0] width_words  = {1'b0, e_width} + 15'd31;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [6:0]  tile_columns = width_up[14:8];
    wire [12:0] color_cost   = {2'd0, e_width[13:3]} + {4'd0, tile_columns, 2'b00} + {5'd0, tile_columns, 1'b0};
    wire [3:0]  cost_colors  = e_attr[4:1] | e_clear;
    wire [2:0]  color_count  = {2'd0, cost_colors[0]} + {2'd0, cost_colors[1]} + {2'd0, cost_colors[2]} +
                               {2'd0, cost_colors[3]};
    wire [9:0]  mask_words   = width_words[14:5];

    reg  [21:0] header_end;
    reg  [21:0] row_end;
    reg  [21:0] mask_end;

    wire [7:0]  burst_next = (read_left > 18'd128) ? 8'd128 : read_left[7:0];

    // room for a burst in every lane it feeds
    reg room_ok;
    always @* begin
        room_ok = (outstanding < MAX_BURSTS) && burst_room;
        for (i = 0; i < 8; i = i + 1)
            if (lane_free[i][11] || (lane_free[i][10:0] < {3'd0, burst_count[i]}))
                room_ok = 1'b0;
    end

    // next tile row after this band: the same row unless the band ends it
    wire [11:0] last_row      = row_first + {11'd0, two_rows};
    wire        row_advance   = (bottom_line[3:0] == 4'd0);

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            plan_state        <= P_IDLE;
            entry_index       <= 9'd0;
            list_rd_en        <= 1'b0;
            list_rd_index     <= 8'd0;
            req_valid         <= 1'b0;
            req_addr          <= 21'd0;
            req_words         <= 8'd0;
            tag_push          <= 1'b0;
            tag_kind          <= 3'd0;
            tag_words         <= 18'd0;
            tag_lines         <= 5'd0;
            tag_top           <= 4'd0;
            tag_bottom        <= 4'd0;
            tag_lane          <= 3'd0;
            tag_row           <= 12'd0;
            tag_first         <= 1'b0;
            tag_last          <= 1'b0;
            burst_push        <= 1'b0;
            burst_mask        <= 1'b0;
            burst_lanes       <= 8'd0;
            update_valid      <= 1'b0;
            update_row        <= 12'd0;
            update_row_addr   <= 21'd0;
            update_mask_addr  <= 21'd0;
            plan_fault_r      <= 1'b0;
            plan_fault_code_r <= 4'd0;
            plan_fault_row_r  <= 12'd0;
            plan_fault_line_r <= 4'd0;
            row_slot          <= 1'b0;
            read_left         <= 18'd0;
            read_addr         <= 21'd0;
            for (i = 0; i < 8; i = i + 1) begin
                reserve_add[i] <= 8'd0;
                burst_count[i] <= 8'd0;
            end
        end else begin
            list_rd_en   <= 1'b0;
            tag_push     <= 1'b0;
            burst_push   <= 1'b0;
            update_valid <= 1'b0;
            plan_fault_r <= 1'b0;
            for (i = 0; i < 8; i = i + 1)
                reserve_add[i] <= 8'd0;

            if (req_valid && req_ready)
                req_valid <= 1'b0;

            // band end words of a stopped page
            if (band_tag_push) begin
                tag_push   <= 1'b1;
                tag_kind   <= TAG_BAND;
                tag_last   <= band_tag_last;
            end

            case (plan_state)
                P_IDLE: begin
                    entry_index <= 9'd0;
                    if (plan_start)
                        plan_state <= P_READ;
                end

                P_READ: begin
                    if (entry_index == places) begin
                        plan_state <= P_BAND;
                    end else begin
                        list_rd_en    <= 1'b1;
                        list_rd_index <= entry_index[7:0];
                        plan_state    <= P_LOAD;
                    end
                end

                P_LOAD: plan_state <= P_SETUP;

                P_SETUP: begin
                    entry       <= list_rd_data;
                    plan_state  <= P_SETUP2;
                end

                // lines of the placement in this band and the tile rows they fall in
                P_SETUP2: begin
                    top_line    <= first_band ? 16'd0 : band_line - e_y;
                    bottom_line <= ((object_bottom < band_bottom) ? object_bottom[15:0] : band_bottom[15:0]) - e_y;
                    first_lane  <= first_band ? e_y[2:0] : 3'd0;
                    continuing  <= object_bottom > band_bottom;
                    cost_base   <= 16'd16 + (e_masked ? {6'd0, mask_words} + 16'd8 : 16'd0) +
                                   (color_count[0] ? {3'd0, color_cost} : 16'd0) +
                                   (color_count[1] ? {2'd0, color_cost, 1'b0} : 16'd0) +
                                   (color_count[2] ? {1'd0, color_cost, 2'b00} : 16'd0);
                    plan_state  <= P_DESCRIPTOR;
                end

                P_DESCRIPTOR: begin
                    line_count     <= bottom_line[3:0] - top_line[3:0];
                    row_first      <= top_line[15:4];
                    two_rows       <= top_line[15:4] != bottom_line_minus_one[15:4];
                    row_top[0]     <= top_line[3:0];
                    row_bottom[0]  <= (top_line[15:4] != bottom_line_minus_one[15:4]) ? 4'd15 :
                                      bottom_line_minus_one[3:0];
                    row_top[1]     <= 4'd0;
                    row_bottom[1]  <= bottom_line_minus_one[3:0];
                    row_lane[0]    <= first_lane;
                    row_lane[1]    <= first_lane - top_line[2:0];
                    rows_lines[0]  <= rows_in(e_height, top_line[15:4]);
                    rows_lines[1]  <= rows_in(e_height, bottom_line_minus_one[15:4]);
                    covered        <= lane_mask(first_lane, band_lines_count);
                    row_slot       <= 1'b0;
                    row_addr[0]    <= e_row_addr;
                    mask_end       <= {1'b0, e_mask_addr} + {6'd0, e_mask_len};
                    plan_state     <= P_HEADER_SUM;
                end

                // add before comparing, to keep one carry chain a cycle
                P_HEADER_SUM: begin
                    header_end <= {1'b0, row_addr[row_slot]} + {16'd0, rows_lines[row_slot], 1'b0} + 22'd2;
                    plan_state <= P_HEADER;
                end

                // reserve the placement's descriptors, then read its tile-row headers
                P_HEADER: begin
                    if (abort) begin
                        plan_state <= P_STOP;
                    end else if (header_end > e_end) begin
                        plan_fault_r      <= 1'b1;
                        plan_fault_code_r <= 4'd7;
                        plan_fault_row_r  <= row_first + {11'd0, row_slot};
                        plan_fault_line_r <= row_top[row_slot];
                        plan_state        <= P_STOP;
                    end else if (row_slot || descriptors_fit) begin
                        if (!row_slot)
                            for (i = 0; i < 8; i = i + 1)
                                reserve_add[i] <= covered[i] ? 8'd5 : 8'd0;
                        plan_state <= P_HEADER_REQ;
                    end
                end

                P_HEADER_REQ: begin
                    if (tag_room && (outstanding < MAX_BURSTS) && burst_room && !req_valid && !band_tag_push) begin
                        req_valid   <= 1'b1;
                        req_addr    <= row_addr[row_slot];
                        req_words   <= {2'd0, rows_lines[row_slot], 1'b0} + 8'd2;
                        burst_push  <= 1'b1;
                        burst_mask  <= 1'b0;
                        burst_lanes <= 8'd0;
                        tag_push    <= 1'b1;
                        tag_kind    <= TAG_HEADER;
                        tag_words   <= {12'd0, rows_lines[row_slot], 1'b0} + 18'd2;
                        tag_lines   <= rows_lines[row_slot];
                        tag_top     <= row_top[row_slot];
                        tag_bottom  <= row_bottom[row_slot];
                        tag_lane    <= row_lane[row_slot];
                        tag_row     <= row_first + {11'd0, row_slot};
                        tag_first   <= !row_slot;
                        tag_last    <= row_slot || !two_rows;
                        plan_state  <= P_HEADER_WAIT;
                    end
                end

                P_HEADER_WAIT: begin
                    if (abort && !hdr_done) begin
                        plan_state <= P_STOP;
                    end else if (hdr_done) begin
                        row_words[row_slot]   <= hdr_row_words;
                        row_end               <= {1'b0, row_addr[row_slot]} + hdr_row_words;
                        code_offset[row_slot] <= hdr_code_offset;
                        code_total[row_slot]  <= hdr_code_words;
                        plan_state            <= hdr_fault ? P_STOP : P_HEADER_END;
                    end
                end

                // the row must end inside the object
                P_HEADER_END: begin
                    if (abort) begin
                        plan_state <= P_STOP;
                    end else if (row_end > e_end) begin
                        plan_fault_r      <= 1'b1;
                        plan_fault_code_r <= 4'd7;
                        plan_fault_row_r  <= row_first + {11'd0, row_slot};
                        plan_fault_line_r <= row_top[row_slot];
                        plan_state        <= P_STOP;
                    end else if (!row_slot && two_rows) begin
                        row_slot    <= 1'b1;
                        row_addr[1] <= row_addr[0] + row_words[0][20:0];
                        plan_state  <= P_HEADER_SUM;
                    end else begin
                        row_slot   <= 1'b0;
                        plan_state <= P_MASK;
                    end
                end

                // the band's mask chunk, in one read
                P_MASK: begin
                    read_addr <= e_mask_addr;
                    read_left <= {2'd0, e_mask_len};
                    if (abort) begin
                        plan_state <= P_STOP;
                    end else if (!e_masked) begin
                        plan_state <= P_CODE;
                    end else if (e_mask_len < 16'd7 || mask_end > end_word) begin
                        plan_fault_r      <= 1'b1;
                        plan_fault_code_r <= 4'd8;
                        plan_fault_row_r  <= top_line[15:4];
                        plan_fault_line_r <= top_line[3:0];
                        plan_state        <= P_STOP;
                    end else if (tag_room && !band_tag_push) begin
                        tag_push   <= 1'b1;
                        tag_kind   <= TAG_MASK;
                        tag_words  <= {2'd0, e_mask_len};
                        tag_lines  <= {1'b0, line_count};
                        tag_lane   <= first_lane;
                        plan_state <= P_MASK_BURST;
                    end
                end

                // mask bursts: the split of lines is not known yet, so the whole
                // burst is reserved in every lane of the placement
                P_MASK_BURST: begin
                    for (i = 0; i < 8; i = i + 1)
                        burst_count[i] <= covered[i] ? burst_next : 8'd0;
                    if (abort) begin
                        plan_state <= P_STOP;
                    end else if (read_left == 18'd0) begin
                        plan_state <= P_CODE;
                    end else if (room_ok && !req_valid && burst_count[first_lane] == burst_next) begin
                        req_valid   <= 1'b1;
                        req_addr    <= read_addr;
                        req_words   <= burst_next;
                        read_addr   <= read_addr + {13'd0, burst_next};
                        read_left   <= read_left - {10'd0, burst_next};
                        burst_push  <= 1'b1;
                        burst_mask  <= 1'b1;
                        burst_lanes <= covered;
                        for (i = 0; i < 8; i = i + 1)
                            reserve_add[i] <= burst_count[i];
                        plan_state  <= P_MASK_BURST;
                    end
                end

                // one contiguous read of the band's line blocks in a tile row
                P_CODE: begin
                    read_addr       <= row_addr[row_slot] + {3'd0, code_offset[row_slot]};
                    read_left       <= code_total[row_slot];
                    split_lane      <= row_lane[row_slot];
                    split_last      <= row_lane[row_slot] + (row_bottom[row_slot][2:0] - row_top[row_slot][2:0]);
                    split_line_left <= block_store[row_lane[row_slot]];
                    if (abort) begin
                        plan_state <= P_STOP;
                    end else if (tag_room && !band_tag_push) begin
                        tag_push   <= 1'b1;
                        tag_kind   <= TAG_CODE;
                        tag_words  <= code_total[row_slot];
                        tag_top    <= row_top[row_slot];
                        tag_bottom <= row_bottom[row_slot];
                        tag_lane   <= row_lane[row_slot];
                        plan_state <= (code_total[row_slot] == 18'd0) ? P_ISSUE : P_SPLIT;
                        split_left <= (code_total[row_slot] > 18'd128) ? 8'd128 : code_total[row_slot][7:0];
                        for (i = 0; i < 8; i = i + 1)
                            burst_count[i] <= 8'd0;
                    end
                end

                // count the burst's words for each lane, one line a cycle
                P_SPLIT: begin
                    if ({9'd0, split_left} >= split_line_left) begin
                        burst_count[split_lane] <= burst_count[split_lane] + split_line_left[7:0];
                        split_left              <= split_left - split_line_left[7:0];
                        split_lane              <= split_lane + 3'd1;
                        split_line_left         <= block_store[split_lane + 3'd1];
                        if (split_left == split_line_left[7:0] || split_lane == split_last)
                            plan_state <= P_ISSUE;
                    end else begin
                        burst_count[split_lane] <= burst_count[split_lane] + split_left;
                        split_line_left         <= split_line_left - {9'd0, split_left};
                        split_left              <= 8'd0;
                        plan_state              <= P_ISSUE;
                    end
                end

                P_ISSUE: begin
                    if (abort) begin
                        plan_state <= P_STOP;
                    end else if (read_left == 18'd0) begin
                        if (!row_slot && two_rows) begin
                            row_slot   <= 1'b1;
                            plan_state <= P_CODE;
                        end else begin
                            plan_state <= P_DONE;
                        end
                    end else if (room_ok && !req_valid) begin
                        req_valid   <= 1'b1;
                        req_addr    <= read_addr;
                        req_words   <= burst_next;
                        read_addr   <= read_addr + {13'd0, burst_next};
                        read_left   <= read_left - {10'd0, burst_next};
                        burst_push  <= 1'b1;
                        burst_mask  <= 1'b0;
                        burst_lanes <= 8'd0;
                        for (i = 0; i < 8; i = i + 1) begin
                            reserve_add[i] <= burst_count[i];
                            burst_count[i] <= 8'd0;
                        end
                        split_left <= (read_left - {10'd0, burst_next} > 18'd128) ? 8'd128 :
                                      (read_left[7:0] - burst_next);
                        plan_state <= (read_left == {10'd0, burst_next}) ? P_ISSUE : P_SPLIT;
                    end
                end

                // hand the placement's next tile row and mask chunk to the write-back
                P_DONE: begin
                    if (tag_room && !band_tag_push) begin
                        update_valid     <= 1'b1;
                        update_row       <= row_advance ? last_row + 12'd1 : last_row;
                        update_row_addr  <= row_advance ? row_addr[two_rows] + row_words[two_rows][20:0] :
                                                          row_addr[two_rows];
                        update_mask_addr <= e_mask_addr + {5'd0, e_mask_len};
                        tag_push         <= 1'b1;
                        tag_kind         <= TAG_END;
                        tag_first        <= continuing;
                        entry_index      <= entry_index + 9'd1;
                        plan_state       <= P_READ;
                    end
                end

                // every lane gets the band end word
                P_BAND: begin
                    if (abort) begin
                        plan_state <= P_STOP;
                    end else if (tag_room && all_lanes_fit && !band_tag_push) begin
                        for (i = 0; i < 8; i = i + 1)
                            reserve_add[i] <= 8'd1;
                        tag_push   <= 1'b1;
                        tag_kind   <= TAG_BAND;
                        tag_last   <= band + 13'd1 == bands;
                        plan_state <= P_IDLE;
                    end
                end

                // stopped: wait for the page to be finished
                P_STOP: begin
                    if (fetch_state == F_ENDS || fetch_state == F_IDLE)
                        plan_state <= P_IDLE;
                end

                default: plan_state <= P_IDLE;
            endcase
        end
    end

    // lines of tile row r of an object of height h
    function [4:0] rows_in;
        input [15:0] height;
        input [11:0] row;
        reg   [16:0] rest;
        begin
            rest = {1'b0, height} - {1'b0, row, 4'd0};
            rows_in = (rest > 17'd16) ? 5'd16 : rest[4:0];
        end
    endfunction

    function [7:0] lane_mask;
        input [2:0] first;
        input [3:0] count;
        reg   [15:0] ones;
        begin
            ones = (16'd1 << count) - 16'd1;
            ones = ones << first;
            lane_mask = ones[7:0];
        end
    endfunction

    always @* begin
        descriptors_fit = 1'b1;
        all_lanes_fit   = 1'b1;
        for (i = 0; i < 8; i = i + 1) begin
            if (covered[i] && (lane_free[i][11] || lane_free[i][10:0] < 11'd5))
                descriptors_fit = 1'b0;
            if (lane_free[i][11] || lane_free[i][10:0] < 11'd1)
                all_lanes_fit = 1'b0;
        end
    end

    // ==================================================================
    // Router
    // ==================================================================

    // read data skid, two words
    reg  [31:0] skid_data  [0:1];
    reg         skid_last  [0:1];
    reg         skid_error [0:1];
    reg  [1:0]  skid_count;
    reg         skid_head;
    wire        head_valid = skid_count != 2'd0;
    wire [31:0] head_data  = skid_data[skid_head];
    wire        head_last  = skid_last[skid_head];
    wire        head_error = skid_error[skid_head];
    wire        head_take;

    assign rd_ready = skid_count != 2'd2;
    wire   rd_take  = rd_valid && rd_ready;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            skid_count    <= 2'd0;
            skid_head     <= 1'b0;
            skid_last[0]  <= 1'b0;
            skid_last[1]  <= 1'b0;
            skid_error[0] <= 1'b0;
            skid_error[1] <= 1'b0;
        end else begin
            if (rd_take) begin
                skid_data[(skid_count == 2'd0) ? skid_head : ~skid_head]  <= rd_data;
                skid_last[(skid_count == 2'd0) ? skid_head : ~skid_head]  <= rd_last;
                skid_error[(skid_count == 2'd0) ? skid_head : ~skid_head] <= rd_error;
            end
            if (head_take)
                skid_head <= ~skid_head;
            skid_count <= skid_count + {1'b0, rd_take} - {1'b0, head_take};
        end
    end

    // bursts in flight and the burst queue
    reg  [3:0]  burst_inflight;
    reg  [7:0]  bq_words [0:3];
    reg         bq_mask  [0:3];
    reg  [7:0]  bq_lanes [0:3];
    reg  [2:0]  bq_head;
    reg  [2:0]  bq_tail;
    reg  [3:0]  bq_count;

    assign outstanding = burst_inflight;
    assign burst_room  = bq_count < 4'd4;

    wire burst_end = head_take && head_last;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            burst_inflight <= 4'd0;
            bq_head        <= 3'd0;
            bq_tail        <= 3'd0;
            bq_count       <= 4'd0;
        end else begin
            burst_inflight <= burst_inflight + {3'd0, req_valid && req_ready} - {3'd0, burst_end};
            if (burst_push) begin
                bq_words[bq_tail[1:0]] <= req_words;
                bq_mask[bq_tail[1:0]]  <= burst_mask;
                bq_lanes[bq_tail[1:0]] <= burst_lanes;
                bq_tail                <= bq_tail + 3'd1;
            end
            if (burst_end)
                bq_head <= bq_head + 3'd1;
            bq_count <= bq_count + {3'd0, burst_push} - {3'd0, burst_end};
        end
    end

    // tag queue
    localparam TAG_WIDTH = 3 + 18 + 5 + 4 + 4 + 3 + 12 + 1 + 1;
    reg  [TAG_WIDTH-1:0] tq [0:7];
    reg  [2:0]  tq_head;
    reg  [2:0]  tq_tail;
    reg  [3:0]  tq_count;
    wire        tq_pop;
    reg         tq_flush;

    assign tag_room = tq_count < 4'd6;

    wire [TAG_WIDTH-1:0] tq_out = tq[tq_head];
    wire [2:0]  t_kind   = tq_out[50:48];
    wire [17:0] t_words  = tq_out[47:30];
    wire [4:0]  t_lines  = tq_out[29:25];
    wire [3:0]  t_top    = tq_out[24:21];
    wire [3:0]  t_bottom = tq_out[20:17];
    wire [2:0]  t_lane   = tq_out[16:14];
    wire [11:0] t_row    = tq_out[13:2];
    wire        t_first  = tq_out[1];
    wire        t_last   = tq_out[0];

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            tq_head  <= 3'd0;
            tq_tail  <= 3'd0;
            tq_count <= 4'd0;
        end else if (tq_flush) begin
            tq_head  <= 3'd0;
            tq_tail  <= 3'd0;
            tq_count <= 4'd0;
        end else begin
            if (tag_push)
                tq_tail <= tq_tail + 3'd1;
            if (tq_pop)
                tq_head <= tq_head + 3'd1;
            tq_count <= tq_count + {3'd0, tag_push} - {3'd0, tq_pop};
        end
    end

    // Keep the queue's storage out of the reset process, so it maps to distributed RAM
    always @(posedge clk)
        if (tag_push && !tq_flush)
            tq[tq_tail] <= {tag_kind, tag_words, tag_lines, tag_top, tag_bottom, tag_lane, tag_row,
                            tag_first, tag_last};

    localparam [3:0] R_IDLE  = 4'd0;
    localparam [3:0] R_HDR   = 4'd1;
    localparam [3:0] R_MASK  = 4'd2;
    localparam [3:0] R_CODE  = 4'd3;
    localparam [3:0] R_MAX   = 4'd4;
    localparam [3:0] R_WAIT  = 4'd5;
    localparam [3:0] R_ENDS  = 4'd6;
    localparam [3:0] R_DRAIN = 4'd7;
    localparam [3:0] R_PAD   = 4'd8;

    reg [3:0]   route_state;
    reg [17:0]  word_index;
    reg [15:0]  words_total;
    reg [4:0]   cur_lines;
    reg [3:0]   cur_top;
    reg [3:0]   cur_bottom;
    reg [2:0]   cur_lane;
    reg [11:0]  cur_row;
    reg         cur_last;
    reg [31:0]  crc;
    wire [31:0] crc_next;

    rme_scheduler_crc32 crc_step (
        .crc_in (crc),
        .data   (head_data),
        .crc_out(crc_next)
    );

    // placement context
    reg [187:0] ctx_entry;
    reg [7:0]   ctx_covered;
    reg [2:0]   ctx_first_lane;
    reg [3:0]   ctx_count;
    reg [15:0]  ctx_top;
    reg [15:0]  ctx_cost;
    reg [15:0]  ctx_next_mask;
    reg [8:0]   keep_count;

    assign kept         = keep_count;

    // The write-back entry is taken from the context in the cycle after the end tag,
    // before a new placement's header can replace the context.
    assign list_wr_data = {ctx_entry[187:184], ctx_entry[12] ? ctx_next_mask : ctx_entry[183:168], ctx_entry[167:0]};
    assign fault_object = ctx_entry[10:0];

    // per lane: the line's block lengths, its tile row and line, its mask bytes
    reg [79:0]  lane_header    [0:7];
    reg [16:0]  lane_words     [0:7];
    reg [15:0]  mask_even      [0:3];
    reg [15:0]  mask_odd       [0:3];
    reg         mask_void;
    reg [2:0]   desc_left      [0:7];
    reg         desc_d4        [0:7];
    reg [13:0]  owe_mask       [0:7];
    reg [16:0]  owe_code       [0:7];

    // header parse
    reg [31:0]  hdr_word0;
    reg [15:0]  hdr_c0;
    reg [15:0]  hdr_c1;
    reg [3:0]   hdr_line;
    reg [17:0]  hdr_sum;
    reg [17:0]  hdr_offset;
    reg [17:0]  hdr_code;
    reg         hdr_long;
    reg         hdr_done_r;
    reg         hdr_fault_r;

    assign hdr_done        = hdr_done_r;
    assign hdr_fault       = hdr_fault_r;
    assign hdr_row_words   = {hdr_word0[23:2]};
    assign hdr_code_offset = hdr_offset;
    assign hdr_code_words  = hdr_code;

    wire [17:0] block_sum   = {2'd0, hdr_c0} + {2'd0, hdr_c1} + {2'd0, head_data[31:16]} + {2'd0, head_data[15:0]};
    wire [17:0] block_words = (block_sum + 18'd3) >> 2;

    // a disabled color's block still passes through the lane, one word a cycle
    wire [3:0]  ctx_enables  = ctx_entry[16:13];
    wire [17:0] off_sum      = (ctx_enables[0] ? 18'd0 : {2'd0, hdr_c0}) + (ctx_enables[1] ? 18'd0 : {2'd0, hdr_c1}) +
                               (ctx_enables[2] ? 18'd0 : {2'd0, head_data[31:16]}) +
                               (ctx_enables[3] ? 18'd0 : {2'd0, head_data[15:0]});
    wire [17:0] off_words    = (off_sum + 18'd3) >> 2;
    wire [2:0]  hdr_target  = cur_lane + (hdr_line[2:0] - cur_top[2:0]);
    wire        hdr_in_band = (hdr_line >= cur_top) && (hdr_line <= cur_bottom);

    // mask parse
    reg         mask_len_ok;
    reg         mask_count_ok;
    reg         mask_zero_ok;
    reg         mask_align_ok;
    reg [2:0]   mask_align_line;
    reg [17:0]  mask_sum;
    reg         mask_bad;
    reg         segment_bad;
    reg [15:0]  segment_line;
    reg [2:0]   mask_line;
    reg [13:0]  mask_left;

    wire [15:0] even_bytes = head_data[31:16];
    wire [15:0] odd_bytes  = head_data[15:0];
    wire [3:0]  even_line  = {word_index[2:0] - 3'd2, 1'b0};
    wire [3:0]  odd_line   = even_line + 4'd1;
    wire        even_used  = even_line < {1'b0, ctx_count[2:0]} || ctx_count == 4'd8;
    wire        odd_used   = odd_line < {1'b0, ctx_count[2:0]} || ctx_count == 4'd8;
    wire [17:0] mask_sum_next = mask_sum + (even_used ? {2'd0, even_bytes} : 18'd0) +
                                (odd_used ? {2'd0, odd_bytes} : 18'd0);

    // data word routing, decided from registered flags only
    reg         last_word;
    reg  [17:0] words_left;
    reg         mask_data;
    reg  [2:0]  mask_lane;
    reg         mask_has;
    reg         code_has;
    reg  [7:0]  desc_busy_r;
    reg         mask_started;
    reg         mask_lengths;
    reg  [2:0]  code_lane;
    reg  [2:0]  code_last_lane;
    reg  [16:0] code_left;

    reg  [7:0]  burst_got [0:7];
    reg  [7:0]  done_got  [0:7];
    reg         surplus_due;
    reg  [7:0]  surplus_fed;
    reg  [7:0]  surplus_size;
    wire        burst_is_mask  = bq_mask[bq_head[1:0]];
    wire [7:0]  burst_size     = bq_words[bq_head[1:0]];
    wire [7:0]  burst_fed      = bq_lanes[bq_head[1:0]];

    // lane output registers
    reg         out_valid [0:7];
    reg  [31:0] out_data  [0:7];
    reg  [1:0]  out_kind  [0:7];
    wire [7:0]  out_free;
    wire [7:0]  desc_busy;
    reg         ends_active;
    reg  [7:0]  ends_done;
    reg         ends_spoiled;
    reg         ends_last;
    reg         pad_active;
    reg         abort_done;

    generate
        for (l = 0; l < 8; l = l + 1) begin : lane_state
            assign out_free[l]  = !out_valid[l] || lane_in_ready[l];
            assign desc_busy[l] = desc_busy_r[l];
            assign lane_in_valid[l]          = out_valid[l];
            assign lane_in_data[32*l +: 32]  = out_data[l];
            assign lane_in_kind[2*l +: 2]    = out_kind[l];
            assign surplus[l] = (surplus_due && surplus_fed[l]) ? surplus_size - done_got[l] : 8'd0;
        end
    endgenerate

    // Route the head word from registered flags: its lane is decoded once, and each
    // lane output tests only its own lane, so no lane select sits in the load path.
    wire [7:0] lane_accepts = out_free & ~desc_busy_r;
    wire       is_crc_word  = last_word;
    wire       route_phase  = (route_state == R_MASK && mask_data && mask_started && !last_word &&
                               (mask_bad || mask_has)) ||
                              (route_state == R_CODE && code_has);
    wire       route_valid  = head_valid && !head_error && route_phase;
    wire       route_drop   = (route_state == R_MASK) && mask_bad;
    wire [2:0] route_lane   = (route_state == R_MASK) ? mask_lane : code_lane;
    wire [1:0] route_kind   = (route_state == R_MASK) ? KIND_MASK : KIND_CODE;
    wire [7:0] route_sel    = 8'd1 << route_lane;
    wire [7:0] route_here   = {8{route_valid && !route_drop}} & route_sel & lane_accepts;
    wire       route_ok     = (route_valid && route_drop) || (route_here != 8'd0);

    // words taken from the skid without going to a lane
    reg take_internal;
    always @* begin
        take_internal = 1'b0;
        if (head_valid) begin
            case (route_state)
                R_HDR:   take_internal = 1'b1;
                R_MASK:  take_internal = head_error || !mask_data || last_word;
                R_CODE:  take_internal = head_error;
                R_DRAIN: take_internal = 1'b1;
                default: take_internal = 1'b0;
            endcase
        end
    end
    assign head_take = take_internal || route_ok;

    // band end, lane cost maximum
    reg [23:0]  max_run;
    reg         cost_walk;
    reg [23:0]  max_all;
    reg [2:0]   max_step;
    reg         band_ready_r;
    reg         band_done_r;
    reg         router_fault_r;
    reg         router_fault_memory_r;
    reg [3:0]   router_fault_code_r;
    reg [11:0]  router_fault_row_r;
    reg [3:0]   router_fault_line_r;
    reg         word_failed;

    assign band_ready          = band_ready_r;
    assign band_done           = band_done_r;
    assign lane_max            = max_all;
    assign router_fault        = router_fault_r;
    assign router_fault_memory = router_fault_memory_r;
    assign router_fault_code   = router_fault_code_r;
    assign router_fault_row    = router_fault_row_r;
    assign router_fault_line   = router_fault_line_r;

    // a stopped page takes only band end tags, once its lanes are finished
    wire   tags_open   = (!abort || abort_done) && !fault_now;
    assign router_idle = (route_state == R_IDLE) && tq_count == 4'd0 && (!abort || abort_done);
    // A placement's header waits until the last descriptor is out and its costs are
    // added, because it replaces the context that the visitor and the cost walk read.
    assign tq_pop      = (route_state == R_IDLE) && tq_count != 4'd0 && tags_open &&
                         !(t_kind == TAG_HEADER && (desc_busy_r != 8'd0 || cost_walk));

    reg [7:0] owe_any;
    always @* begin
        for (i = 0; i < 8; i = i + 1)
            owe_any[i] = desc_busy[i] || owe_mask[i] != 14'd0 || owe_code[i] != 17'd0 || out_valid[i];
    end

    // mask fault line in the object: the first line, unless a line length is not whole words
    wire [15:0] mask_fault_line = ctx_top + ((mask_count_ok && mask_zero_ok && !mask_align_ok) ?
                                             {13'd0, mask_align_line} : 16'd0);
    wire        mask_crc_bad    = head_data != ~crc;
    wire        mask_header_bad = !(mask_len_ok && mask_count_ok && mask_zero_ok && mask_align_ok &&
                                    !(even_used && even_bytes[1:0] != 2'd0) &&
                                    !(odd_used && odd_bytes[1:0] != 2'd0) &&
                                    !(!even_used && even_bytes != 16'd0) &&
                                    !(!odd_used && odd_bytes != 16'd0) &&
                                    (mask_sum_next + 18'd28 == {words_total[15:0], 2'b00}));
    wire [2:0]  next_mask_lane  = mask_lane + 3'd1;
    wire [2:0]  next_mask_line  = mask_line + 3'd1;
    wire [13:0] next_mask_words = next_mask_line[0] ? mask_odd[next_mask_line[2:1]][15:2] :
                                                      mask_even[next_mask_line[2:1]][15:2];

    // The line lengths of the mask chunk are also kept by line, even and odd lines
    // apart, so each can be written once a word. The router, the visitor and the
    // cost walk read one line at a time from them, in distributed RAM.
    wire        mask_length_word = route_state == R_MASK && head_valid && word_index >= 18'd2 && word_index <= 18'd5;
    always @(posedge clk)
        if (mask_length_word) begin
            if (even_used)
                mask_even[word_index[1:0] - 2'd2] <= even_bytes;
            if (odd_used)
                mask_odd[word_index[1:0] - 2'd2] <= odd_bytes;
        end

    // Header and mask length words never go to a lane, so they are taken whenever they
    // are valid. Testing head_valid instead of head_take keeps the lane outputs' ready
    // out of the header parse, the cost and the length stores.

    // Lane cost additions: the disabled colors of each line from its header, then the
    // placement's own terms (with the mask terms once the lengths are in, or at the
    // last header when it has no mask) added to each covered lane in turn.
    wire        cost_line = route_state == R_HDR && head_valid && !is_crc_word && word_index != 18'd0 &&
                            !word_index[0] && hdr_in_band;
    wire        cost_arm  = route_state == R_HDR && head_valid && is_crc_word && cur_last && !ctx_entry[12];

    // The costs live in distributed RAM with one read-modify-write a cycle. A lane not
    // written since the band started reads as zero.
    reg  [23:0] cost_store [0:7];
    reg  [7:0]  cost_used;
    reg  [2:0]  cost_lane;
    reg  [7:0]  cost_lanes;
    reg  [15:0] cost_term;
    reg         cost_masked;

    wire [2:0]  cost_index = cost_line ? hdr_target : cost_walk ? cost_lane : max_step;
    wire [23:0] cost_now   = cost_used[cost_index] ? cost_store[cost_index] : 24'd0;
    wire [2:0]  cost_line_index = cost_lane - ctx_first_lane;
    wire [14:0] cost_mask       = cost_line_index[0] ? mask_odd[cost_line_index[2:1]][15:1] :
                                                       mask_even[cost_line_index[2:1]][15:1];
    wire [23:0] cost_step  = {8'd0, cost_term} + (cost_masked ? {9'd0, cost_mask} : 24'd0);
    wire        cost_write = cost_line || (cost_walk && cost_lanes[cost_lane]);
    wire [23:0] cost_sum   = cost_now + (cost_line ? {6'd0, off_words} : cost_step);
    wire [23:0] cost_larger = (max_step == 3'd0 || cost_now > max_run) ? cost_now : max_run;

    always @(posedge clk)
        if (cost_write)
            cost_store[cost_index] <= cost_sum;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            cost_used   <= 8'd0;
            cost_walk   <= 1'b0;
            cost_lane   <= 3'd0;
            cost_lanes  <= 8'd0;
            cost_term   <= 16'd0;
            cost_masked <= 1'b0;
        end else if (walk_start) begin
            cost_used <= 8'd0;
            cost_walk <= 1'b0;
        end else begin
            if (cost_write)
                cost_used[cost_index] <= 1'b1;

            // walk the covered lanes, giving way to a header line
            if (cost_walk && !cost_line) begin
                cost_lane <= cost_lane + 3'd1;
                if (cost_lane == 3'd7)
                    cost_walk <= 1'b0;
            end

            if (mask_lengths || cost_arm) begin
                cost_walk   <= 1'b1;
                cost_lane   <= 3'd0;
                cost_lanes  <= ctx_covered;
                cost_term   <= ctx_cost;
                cost_masked <= mask_lengths && !mask_bad;
            end
        end
    end

    // Each lane's block lengths, tile row and line, kept for its descriptor, and its
    // line block length for the planner's split and the router. They are read one
    // lane at a time, so they map to distributed RAM, one copy for each read.
    always @(posedge clk)
        if (cost_line) begin
            lane_header[hdr_target] <= {hdr_c0, hdr_c1, head_data, cur_row, hdr_line};
            block_store[hdr_target] <= block_words[16:0];
        end

    // Descriptor words go out one lane at a time. The visitor waits at the
    // placement's first lane, stays on a lane until its descriptor is out or the lane
    // stalls, then moves to the next lane with a word due. The first two words are
    // the same in every lane, so every lane at the same word takes them together.
    // Band end and padding words share the same data bus, in cycles without a
    // descriptor word.
    reg  [2:0]  visit;
    wire [7:0]  desc_due;
    wire [79:0] visit_header = lane_header[visit];
    wire [2:0]  visit_left   = desc_left[visit];
    wire        visit_go     = desc_due[visit] && out_free[visit];
    reg  [31:0] visit_word;
    wire [2:0]  visit_line   = visit - ctx_first_lane;
    wire [15:0] visit_mask   = mask_void ? 16'd0 :
                               visit_line[0] ? mask_odd[visit_line[2:1]] : mask_even[visit_line[2:1]];
    reg  [2:0]  visit_next;

    generate
        for (l = 0; l < 8; l = l + 1) begin : due
            assign desc_due[l] = desc_busy_r[l] && (desc_left[l] != 3'd1 || desc_d4[l]);
        end
    endgenerate

    always @* begin
        case (visit_left)
            3'd5:    visit_word = {6'd0, ctx_entry[187:184], ctx_entry[16:13], ctx_entry[12], ctx_entry[11], 5'd0,
                                   ctx_entry[10:0]};
            3'd4:    visit_word = {2'd0, ctx_entry[59:46], 3'd0, ctx_entry[29:17]};
            3'd3:    visit_word = visit_header[79:48];
            3'd2:    visit_word = visit_header[47:16];
            default: visit_word = {visit_header[15:0], visit_mask};
        endcase
    end

    wire [31:0] shared_word = visit_go ? visit_word :
                              ends_active ? {14'd0, ends_spoiled, ends_last, 3'd0, band} : 32'd0;

    // next lane with a descriptor word due, counting round from the one after this
    always @* begin
        visit_next = visit;
        for (i = 7; i >= 1; i = i - 1)
            if (desc_due[visit + i[2:0]])
                visit_next = visit + i[2:0];
    end

    always @(posedge clk or posedge rst) begin
        if (rst)
            visit <= 3'd0;
        else if (desc_busy_r == 8'd0)
            visit <= ctx_first_lane;
        else if (!(visit_go && visit_left != 3'd1))
            visit <= visit_next;
    end

    // what each lane output register takes this cycle
    wire [7:0] visit_here;
    wire [7:0] ends_here;
    wire [7:0] pad_mask_here;
    wire [7:0] pad_code_here;
    wire [7:0] out_load;
    wire [7:0] mask_word_out;
    wire [7:0] code_word_out;
    wire [1:0] out_kind_next [0:7];
    generate
        for (l = 0; l < 8; l = l + 1) begin : take
            wire fill_free = out_free[l] && !visit_go && !route_here[l] && !desc_busy_r[l];
            assign visit_here[l]    = visit_go && (visit == l || (visit_left[2] && desc_busy_r[l] &&
                                                                desc_left[l] == visit_left && out_free[l]));
            assign ends_here[l]     = fill_free && ends_active && !ends_done[l];
            assign pad_mask_here[l] = fill_free && !ends_here[l] && pad_active && owe_mask[l] != 14'd0;
            assign pad_code_here[l] = fill_free && !ends_here[l] && pad_active && owe_mask[l] == 14'd0 &&
                                      owe_code[l] != 17'd0;
            assign out_load[l]      = visit_here[l] || route_here[l] || ends_here[l] || pad_mask_here[l] ||
                                      pad_code_here[l];
            assign mask_word_out[l] = (route_here[l] && route_kind == KIND_MASK) || pad_mask_here[l];
            assign code_word_out[l] = (route_here[l] && route_kind != KIND_MASK) || pad_code_here[l];
            assign out_kind_next[l] = visit_here[l] ? KIND_DESCRIPTOR :
                                      route_here[l] ? route_kind :
                                      ends_here[l] ? KIND_BAND_END :
                                      pad_mask_here[l] ? KIND_MASK : KIND_CODE;
        end
    endgenerate

    // Each lane's segment (descriptor, mask line, line block) must fit its code buffer.
    // The two lines of a length word are checked as the word passes, and the lowest
    // failing lane is kept for the report.
    reg         segment_long;
    reg  [2:0]  segment_lane;
    wire [2:0]  segment_first = segment_lane - ctx_first_lane;
    wire [2:0]  even_lane     = ctx_first_lane + even_line[2:0];
    wire [2:0]  odd_lane      = ctx_first_lane + odd_line[2:0];
    wire        even_long     = even_used && ({4'd0, even_bytes[15:2]} + {1'b0, block_store[even_lane]} > 18'd1013);
    wire        odd_long      = odd_used && ({4'd0, odd_bytes[15:2]} + {1'b0, block_store[odd_lane]} > 18'd1013);
    reg         segment_long_next;
    reg  [2:0]  segment_lane_next;
    always @* begin
        segment_long_next = segment_long || even_long || odd_long;
        segment_lane_next = segment_lane;
        if (even_long && (!segment_long || even_lane < segment_lane))
            segment_lane_next = even_lane;
        if (odd_long && (!(segment_long || even_long) || odd_lane < segment_lane_next))
            segment_lane_next = odd_lane;
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            route_state           <= R_IDLE;
            word_index            <= 18'd0;
            words_total           <= 16'd0;
            cur_lines             <= 5'd0;
            cur_top               <= 4'd0;
            cur_bottom            <= 4'd0;
            cur_lane              <= 3'd0;
            cur_row               <= 12'd0;
            cur_last              <= 1'b0;
            crc                   <= 32'hFFFFFFFF;
            ctx_covered           <= 8'd0;
            ctx_first_lane        <= 3'd0;
            ctx_count             <= 4'd0;
            ctx_top               <= 16'd0;
            ctx_cost              <= 16'd0;
            ctx_next_mask         <= 16'd0;
            keep_count            <= 9'd0;
            hdr_done_r            <= 1'b0;
            hdr_fault_r           <= 1'b0;
            hdr_word0             <= 32'd0;
            hdr_line              <= 4'd0;
            hdr_sum               <= 18'd0;
            hdr_offset            <= 18'd0;
            hdr_code              <= 18'd0;
            hdr_long              <= 1'b0;
            band_ready_r          <= 1'b0;
            band_done_r           <= 1'b0;
            router_fault_r        <= 1'b0;
            router_fault_memory_r <= 1'b0;
            router_fault_code_r   <= 4'd0;
            router_fault_row_r    <= 12'd0;
            router_fault_line_r   <= 4'd0;
            word_failed           <= 1'b0;
            mask_len_ok           <= 1'b0;
            mask_count_ok         <= 1'b0;
            mask_zero_ok          <= 1'b0;
            mask_align_ok         <= 1'b0;
            mask_align_line       <= 3'd0;
            mask_sum              <= 18'd0;
            mask_bad              <= 1'b0;
            segment_bad           <= 1'b0;
            segment_line          <= 16'd0;
            mask_line             <= 3'd0;
            mask_left             <= 14'd0;
            mask_started          <= 1'b0;
            mask_lengths          <= 1'b0;
            last_word             <= 1'b0;
            words_left            <= 18'd0;
            mask_data             <= 1'b0;
            mask_lane             <= 3'd0;
            mask_has              <= 1'b0;
            code_has              <= 1'b0;
            desc_busy_r           <= 8'd0;
            mask_void             <= 1'b0;
            segment_long          <= 1'b0;
            segment_lane          <= 3'd0;
            surplus_due           <= 1'b0;
            surplus_fed           <= 8'd0;
            surplus_size          <= 8'd0;
            code_lane             <= 3'd0;
            code_last_lane        <= 3'd0;
            code_left             <= 17'd0;
            ends_active           <= 1'b0;
            ends_done             <= 8'd0;
            ends_spoiled          <= 1'b0;
            ends_last             <= 1'b0;
            pad_active            <= 1'b0;
            abort_done            <= 1'b0;
            tq_flush              <= 1'b0;
            reserve_clear         <= 1'b0;
            list_wr_en            <= 1'b0;
            list_wr_index         <= 8'd0;
            max_step              <= 3'd0;
            max_run               <= 24'd0;
            max_all               <= 24'd0;
            for (i = 0; i < 8; i = i + 1) begin
                desc_left[i]       <= 3'd0;
                desc_d4[i]         <= 1'b0;
                owe_mask[i]        <= 14'd0;
                owe_code[i]        <= 17'd0;
                lane_words[i]      <= 17'd0;
                burst_got[i]       <= 8'd0;
                done_got[i]        <= 8'd0;
                out_valid[i]       <= 1'b0;
                out_kind[i]        <= 2'd0;
                out_data[i]        <= 32'd0;
            end
        end else begin
            hdr_done_r     <= 1'b0;
            band_done_r    <= 1'b0;
            router_fault_r <= 1'b0;
            tq_flush       <= 1'b0;
            reserve_clear  <= 1'b0;
            list_wr_en     <= 1'b0;
            mask_lengths   <= 1'b0;
            if (!abort)
                abort_done <= 1'b0;

            // a new band starts with no cost and no kept placements
            if (walk_start)
                keep_count <= 9'd0;

            // planner's next tile row and mask chunk for the write-back
            if (update_valid) begin
                ctx_entry[125:114] <= update_row;
                ctx_entry[146:126] <= update_row_addr;
                ctx_entry[167:147] <= update_mask_addr;
            end

            // Mask bursts give back what their lanes did not get. The release comes one
            // cycle after the burst's last word, which only keeps a lane's room low longer.
            surplus_due <= burst_end && burst_is_mask;
            if (burst_end) begin
                surplus_fed  <= burst_fed;
                surplus_size <= burst_size;
            end
            for (i = 0; i < 8; i = i + 1) begin
                if (burst_end) begin
                    burst_got[i] <= 8'd0;
                    done_got[i]  <= burst_got[i] + {7'd0, route_here[i]};
                end else if (route_here[i]) begin
                    burst_got[i] <= burst_got[i] + 8'd1;
                end
            end

            // words of the tag in progress
            if (head_take && (route_state == R_HDR || route_state == R_MASK || route_state == R_CODE)) begin
                words_left <= words_left - 18'd1;
                last_word  <= words_left == 18'd2;
            end

            // lane output registers: descriptor, data, band end, padding
            for (i = 0; i < 8; i = i + 1) begin
                if (out_valid[i] && lane_in_ready[i])
                    out_valid[i] <= 1'b0;
                if (out_load[i]) begin
                    out_valid[i] <= 1'b1;
                    out_kind[i]  <= out_kind_next[i];
                    out_data[i]  <= route_here[i] ? head_data : shared_word;
                end
                if (visit_here[i]) begin
                    desc_left[i] <= desc_left[i] - 3'd1;
                    if (desc_left[i] == 3'd1)
                        desc_busy_r[i] <= 1'b0;
                end
                if (ends_here[i])
                    ends_done[i] <= 1'b1;
                if (mask_word_out[i])
                    owe_mask[i] <= owe_mask[i] - 14'd1;
                if (code_word_out[i])
                    owe_code[i] <= owe_code[i] - 17'd1;
            end

            // The mask lengths are in: release each lane's d4 and its mask words. A
            // voided chunk keeps d4 until the drain after its verdict at the CRC word,
            // because a lane reports code 8 on a void mask line.
            if (mask_lengths) begin
                mask_started <= 1'b1;
                mask_line    <= 3'd0;
                mask_lane    <= ctx_first_lane;
                mask_left    <= (mask_bad || segment_long) ? 14'd0 : mask_even[0][15:2];
                mask_has     <= !(mask_bad || segment_long) && mask_even[0][15:2] != 14'd0;
                if (mask_bad || segment_long)
                    mask_void <= 1'b1;
                if (!mask_bad && segment_long) begin
                    mask_bad     <= 1'b1;
                    segment_bad  <= 1'b1;
                    segment_line <= ctx_top + {13'd0, segment_first};
                end
                for (i = 0; i < 8; i = i + 1)
                    if (ctx_covered[i]) begin
                        if (mask_bad || segment_long)
                            owe_mask[i] <= 14'd0;
                        else
                            desc_d4[i] <= 1'b1;
                    end
            end

            case (route_state)
                R_IDLE: begin
                    if (abort && !abort_done) begin
                        route_state <= R_DRAIN;
                    end else if (tq_pop) begin
                        word_index  <= 18'd0;
                        words_total <= t_words[15:0];
                        words_left  <= t_words;
                        last_word   <= t_words == 18'd1;
                        mask_data   <= 1'b0;
                        cur_lines   <= t_lines;
                        cur_top     <= t_top;
                        cur_bottom  <= t_bottom;
                        cur_lane    <= t_lane;
                        cur_row     <= t_row;
                        cur_last    <= t_last;
                        crc         <= 32'hFFFFFFFF;
                        word_failed <= 1'b0;
                        case (t_kind)
                            TAG_HEADER: begin
                                hdr_line   <= 4'd0;
                                hdr_sum    <= 18'd0;
                                hdr_long   <= 1'b0;
                                hdr_offset <= {13'd0, t_lines} + {13'd0, t_lines} + 18'd2;
                                hdr_code   <= 18'd0;
                                if (t_first) begin
                                    ctx_entry      <= entry;
                                    ctx_covered    <= covered;
                                    ctx_first_lane <= first_lane;
                                    ctx_count      <= line_count;
                                    ctx_top        <= top_line;
                                    ctx_cost       <= cost_base;
                                    ctx_next_mask  <= 16'd0;
                                end
                                route_state <= R_HDR;
                            end
                            TAG_MASK: begin
                                mask_bad      <= 1'b0;
                                segment_bad   <= 1'b0;
                                segment_long  <= 1'b0;
                                mask_sum      <= 18'd0;
                                mask_len_ok   <= 1'b0;
                                mask_count_ok <= 1'b0;
                                mask_zero_ok  <= 1'b0;
                                mask_align_ok <= 1'b1;
                                mask_line     <= 3'd0;
                                mask_left     <= 14'd0;
                                mask_started  <= 1'b0;
                                route_state   <= R_MASK;
                            end
                            TAG_CODE: begin
                                code_lane      <= t_lane;
                                code_last_lane <= t_lane + (t_bottom[2:0] - t_top[2:0]);
                                code_left      <= block_store[t_lane];
                                code_has       <= block_store[t_lane] != 17'd0;
                                route_state    <= (t_words == 18'd0) ? R_IDLE : R_CODE;
                            end
                            TAG_END: begin
                                // keep the placement for the next band
                                if (t_first) begin
                                    list_wr_en    <= 1'b1;
                                    list_wr_index <= keep_count[7:0];
                                    keep_count    <= keep_count + 9'd1;
                                end
                            end
                            default: begin
                                ends_last   <= t_last;
                                max_step    <= 3'd0;
                                route_state <= R_MAX;
                            end
                        endcase
                    end
                end

                // tile-row header: CRC, line count, zero bits, lengths
                R_HDR: begin
                    if (head_valid) begin
                        word_index <= word_index + 18'd1;
                        if (!is_crc_word)
                            crc <= crc_next;
                        if (head_error)
                            word_failed <= 1'b1;
                        if (word_index == 18'd0) begin
                            hdr_word0 <= head_data;
                        end else if (!is_crc_word) begin
                            if (word_index[0]) begin
                                hdr_c0 <= head_data[31:16];
                                hdr_c1 <= head_data[15:0];
                            end else begin
                                hdr_line <= hdr_line + 4'd1;
                                hdr_sum  <= hdr_sum + block_words;
                                if (block_words > 18'd1008)
                                    hdr_long <= 1'b1;
                                if (hdr_line < cur_top)
                                    hdr_offset <= hdr_offset + block_words;
                                if (hdr_in_band) begin
                                    hdr_code                <= hdr_code + block_words;
                                    lane_words[hdr_target]  <= block_words[16:0];
                                end
                            end
                        end else begin
                            // the CRC word, then every check in order
                            hdr_done_r  <= 1'b1;
                            route_state <= R_IDLE;
                            if (head_error || word_failed) begin
                                hdr_fault_r           <= 1'b1;
                                router_fault_r        <= 1'b1;
                                router_fault_memory_r <= 1'b1;
                            end else if (head_data != ~crc || hdr_word0[27:24] != cur_lines[3:0] - 4'd1 ||
                                         hdr_word0[31:28] != 4'd0 || hdr_word0[1:0] != 2'd0 ||
                                         hdr_word0[23:2] != {4'd0, hdr_sum} + {16'd0, cur_lines, 1'b0} + 22'd2 ||
                                         hdr_long) begin
                                hdr_fault_r           <= 1'b1;
                                router_fault_r        <= 1'b1;
                                router_fault_memory_r <= 1'b0;
                                router_fault_code_r   <= 4'd7;
                                router_fault_row_r    <= cur_row;
                                router_fault_line_r   <= cur_top;
                            end else begin
                                hdr_fault_r <= 1'b0;
                                // every lane's descriptor may go once the last header passed
                                if (cur_last) begin
                                    mask_void <= !ctx_entry[12];
                                    for (i = 0; i < 8; i = i + 1)
                                        if (ctx_covered[i]) begin
                                            desc_left[i] <= 3'd5;
                                            desc_busy_r[i] <= 1'b1;
                                            desc_d4[i]   <= !ctx_entry[12];
                                            owe_code[i]  <= lane_words[i];
                                            owe_mask[i]  <= 14'd0;
                                        end
                                end
                            end
                        end
                    end
                end

                // mask chunk: length, line count, zero bits, line lengths, CRC
                R_MASK: begin
                    if (head_take) begin
                        word_index <= word_index + 18'd1;
                        if (!is_crc_word)
                            crc <= crc_next;
                    end

                    // A failed word ends the chunk at once, so that no lane takes a length
                    // or a mask word after it before the read spoils the page.
                    if (head_take && head_error) begin
                        router_fault_r        <= 1'b1;
                        router_fault_memory_r <= 1'b1;
                        route_state           <= R_IDLE;
                    end else if (head_take) begin
                        case (word_index)
                            18'd0: begin
                                mask_len_ok   <= head_data[15:0] == words_total[15:0];
                                mask_count_ok <= head_data[19:16] == ctx_count;
                                mask_zero_ok  <= head_data[31:20] == 12'd0;
                            end
                            18'd1: begin
                                ctx_next_mask <= head_data[15:0];
                                if (head_data[31:16] != 16'd0)
                                    mask_zero_ok <= 1'b0;
                            end
                            18'd2, 18'd3, 18'd4, 18'd5: begin
                                mask_sum <= mask_sum_next;
                                if ((!even_used && even_bytes != 16'd0) || (!odd_used && odd_bytes != 16'd0))
                                    mask_zero_ok <= 1'b0;
                                if (even_used && even_bytes[1:0] != 2'd0 && mask_align_ok) begin
                                    mask_align_ok   <= 1'b0;
                                    mask_align_line <= even_line[2:0];
                                end else if (odd_used && odd_bytes[1:0] != 2'd0 && mask_align_ok) begin
                                    mask_align_ok   <= 1'b0;
                                    mask_align_line <= odd_line[2:0];
                                end
                                if (even_used)
                                    owe_mask[even_lane] <= even_bytes[15:2];
                                if (odd_used)
                                    owe_mask[odd_lane] <= odd_bytes[15:2];
                                segment_long <= segment_long_next;
                                segment_lane <= segment_lane_next;
                                if (word_index == 18'd5) begin
                                    mask_bad     <= mask_header_bad;
                                    mask_lengths <= 1'b1;
                                    mask_data    <= 1'b1;
                                end
                            end
                            default: ;
                        endcase

                        if (is_crc_word) begin
                            route_state <= R_IDLE;
                            if (mask_crc_bad || (mask_bad && !segment_bad)) begin
                                router_fault_r        <= 1'b1;
                                router_fault_memory_r <= 1'b0;
                                router_fault_code_r   <= 4'd8;
                                router_fault_row_r    <= mask_crc_bad ? ctx_top[15:4] : mask_fault_line[15:4];
                                router_fault_line_r   <= mask_crc_bad ? ctx_top[3:0] : mask_fault_line[3:0];
                            end else if (segment_bad) begin
                                router_fault_r        <= 1'b1;
                                router_fault_memory_r <= 1'b0;
                                router_fault_code_r   <= 4'd7;
                                router_fault_row_r    <= segment_line[15:4];
                                router_fault_line_r   <= segment_line[3:0];
                            end
                        end
                    end

                    // mask line data, line after line
                    if (mask_started && !mask_bad && mask_data) begin
                        if (route_ok) begin
                            if (mask_left == 14'd1) begin
                                mask_line <= mask_line + 3'd1;
                                mask_lane <= next_mask_lane;
                                mask_left <= next_mask_words;
                                mask_has  <= next_mask_words != 14'd0;
                            end else begin
                                mask_left <= mask_left - 14'd1;
                            end
                        end else if (!mask_has && head_valid && !is_crc_word) begin
                            mask_line <= mask_line + 3'd1;
                            mask_lane <= next_mask_lane;
                            mask_left <= next_mask_words;
                            mask_has  <= next_mask_words != 14'd0;
                        end
                    end
                end

                // line blocks to their lanes
                R_CODE: begin
                    if (head_take) begin
                        word_index <= word_index + 18'd1;
                        if (head_error) begin
                            router_fault_r        <= 1'b1;
                            router_fault_memory_r <= 1'b1;
                            route_state           <= R_IDLE;
                        end else if (is_crc_word) begin
                            route_state <= R_IDLE;
                        end
                        if (code_left == 17'd1 && code_lane != code_last_lane) begin
                            code_lane <= code_lane + 3'd1;
                            code_left <= block_store[code_lane + 3'd1];
                            code_has  <= block_store[code_lane + 3'd1] != 17'd0;
                        end else begin
                            code_left <= code_left - 17'd1;
                            code_has  <= code_left != 17'd1;
                        end
                    end else if (head_valid && !code_has && code_lane != code_last_lane) begin
                        code_lane <= code_lane + 3'd1;
                        code_left <= block_store[code_lane + 3'd1];
                        code_has  <= block_store[code_lane + 3'd1] != 17'd0;
                    end
                end

                // busiest lane of the band
                R_MAX: begin
                    if (!cost_walk) begin
                        max_step <= max_step + 3'd1;
                        max_run  <= cost_larger;
                        if (max_step == 3'd7) begin
                            max_all      <= cost_larger;
                            band_ready_r <= 1'b1;
                            route_state  <= R_WAIT;
                        end
                    end
                end

                R_WAIT: begin
                    if (band_go) begin
                        band_ready_r <= 1'b0;
                        ends_spoiled <= band_go_spoiled;
                        ends_active  <= 1'b1;
                        ends_done    <= 8'd0;
                        route_state  <= R_ENDS;
                    end
                end

                R_ENDS: begin
                    if (&ends_done) begin
                        ends_active <= 1'b0;
                        band_done_r <= 1'b1;
                        route_state <= R_IDLE;
                    end
                end

                // throw away the stopped page's reads, then finish each lane's placement
                R_DRAIN: begin
                    if (outstanding == 4'd0 && !head_valid && !req_valid && plan_stopped) begin
                        tq_flush    <= 1'b1;
                        pad_active  <= 1'b1;
                        route_state <= R_PAD;
                        for (i = 0; i < 8; i = i + 1)
                            if (desc_busy[i] && !desc_d4[i]) begin
                                desc_d4[i]  <= 1'b1;
                                owe_mask[i] <= 14'd0;
                                mask_void   <= 1'b1;
                            end
                    end
                end

                R_PAD: begin
                    reserve_clear <= 1'b1;
                    if (owe_any == 8'd0) begin
                        pad_active  <= 1'b0;
                        abort_done  <= 1'b1;
                        route_state <= R_IDLE;
                    end
                end

                default: route_state <= R_IDLE;
            endcase

            // A stopped page cuts the tag in progress: the planner issues no more of
            // its bursts, and the lanes' owed words are padded after the drain.
            if (abort && !abort_done && (route_state == R_HDR || route_state == R_MASK || route_state == R_CODE))
                route_state <= R_DRAIN;
        end
    end

endmodule

`default_nettype wire
