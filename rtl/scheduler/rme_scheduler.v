// Page scheduler, walker and band fetcher
`default_nettype none

module rme_scheduler #(
    parameter [16:0] RETRY_CYCLES = 17'd50000
) (
    input  wire         clk,
    input  wire         rst,

    // page queue
    input  wire         queue_valid,
    input  wire [22:0]  queue_address,
    input  wire [23:0]  queue_size,
    input  wire         object_end_seen,
    input  wire         hyperram_array_lost,

    // HyperRAM port 0, band fetcher
    output wire         hr0_req_valid,
    input  wire         hr0_req_ready,
    output wire         hr0_req_write,
    output wire [20:0]  hr0_req_addr,
    output wire [7:0]   hr0_req_words,
    output wire         hr0_wr_valid,
    output wire [31:0]  hr0_wr_data,
    input  wire         hr0_rd_valid,
    output wire         hr0_rd_ready,
    input  wire [31:0]  hr0_rd_data,
    input  wire         hr0_rd_last,
    input  wire         hr0_rd_error,

    // HyperRAM port 1, scheduler and walker
    output wire         hr1_req_valid,
    input  wire         hr1_req_ready,
    output wire         hr1_req_write,
    output wire [20:0]  hr1_req_addr,
    output wire [7:0]   hr1_req_words,
    output wire         hr1_wr_valid,
    output wire [31:0]  hr1_wr_data,
    input  wire         hr1_rd_valid,
    output wire         hr1_rd_ready,
    input  wire [31:0]  hr1_rd_data,
    input  wire         hr1_rd_last,
    input  wire         hr1_rd_error,
    output wire         hr_other_open,
    output wire         hr1_req_own,
    output wire         hr_other_hold,

    // directory port S
    output wire         s_req_valid,
    input  wire         s_req_ready,
    output wire [2:0]   s_req_op,
    output wire [10:0]  s_req_object,
    output wire [20:0]  s_req_address,
    output wire [20:0]  s_req_size,
    input  wire         s_rsp_valid,
    input  wire         s_rsp_ok,
    input  wire [71:0]  s_rsp_entry,

    // directory port F
    output wire         f_req_valid,
    input  wire         f_req_ready,
    output wire [2:0]   f_req_op,
    output wire [10:0]  f_req_object,
    output wire [20:0]  f_req_address,
    output wire [20:0]  f_req_size,
    input  wire         f_rsp_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire         f_rsp_ok,
    input  wire [71:0]  f_rsp_entry,
    /* verilator lint_on UNUSEDSIGNAL */

    // decoder lanes
    output wire [7:0]   lane_in_valid,
    input  wire [7:0]   lane_in_ready,
    output wire [255:0] lane_in_data,
    output wire [15:0]  lane_in_kind,
    input  wire [87:0]  lane_in_space,
    input  wire [31:0]  lane_end_taken,
    input  wire [7:0]   lane_end_waiting,
    input  wire [7:0]   merge_handed,
    input  wire [7:0]   corrupt_valid,
    input  wire [31:0]  corrupt_code,
    input  wire [87:0]  corrupt_object,
    input  wire [95:0]  corrupt_tile_row,
    input  wire [31:0]  corrupt_line,
    input  wire [15:0]  corrupt_color,
    input  wire [39:0]  corrupt_column,

    // line sequencer
    output wire         page_valid,
    input  wire         page_ready,
    output wire [15:0]  page_number,
    output wire [12:0]  page_bands,
    output wire         spoil_valid,
    output wire [12:0]  spoil_band,
    output wire [3:0]   spoil_reason,
    input  wire         page_done_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [15:0]  page_done_number,
    input  wire         page_done_spoiled,
    input  wire [3:0]   page_done_reason,
    input  wire [15:0]  page_done_line,
    /* verilator lint_on UNUSEDSIGNAL */

    // pages queued or printing, for the download engine
    output wire [3:0]   busy_valid,
    output wire [91:0]  busy_begin,
    output wire [95:0]  busy_end,

    // status
    output wire [1:0]   status_queue_count,
    output wire         status_queue_full,
    output wire         status_queue_overflow,
    output wire [3:0]   status_admission_state,
    output wire [1:0]   status_pages_admitted,
    output wire [15:0]  status_admitted_number,
    output wire         status_waiting,
    output wire [10:0]  status_wait_object,
    output wire [15:0]  status_retries,
    output wire [15:0]  status_release_faults,
    output wire         refuse_valid,
    output wire [15:0]  refuse_number,
    output wire [3:0]   refuse_reason,
    output wire [1:0]   refuse_outcome,
    output wire [15:0]  refuse_detail,
    output wire         band_status_valid,
    output wire [15:0]  band_status_page,
    output wire [12:0]  band_status_band,
    output wire [31:0]  band_status_reads,
    output wire [31:0]  band_status_bytes,
    output wire [23:0]  band_status_lane,
    output wire [8:0]   band_status_places,
    output wire [23:0]  band_status_wait,
    output wire [23:0]  band_status_cycles,
    output wire         band_status_spoiled,
    output wire         finish_valid,
    output wire [12:0]  finish_band,
    output wire [23:0]  finish_cycles,
    output wire [15:0]  finish_figure,
    output wire [15:0]  status_finish_overruns,
    output wire [15:0]  status_finish_worst,
    output wire [12:0]  status_finish_worst_band,
    output wire [3:0]   status_fetch_state,
    output wire [12:0]  status_fetch_band,
    output wire [15:0]  status_merge_page,
    output wire [12:0]  status_merge_band,
    output wire         report_valid,
    output wire [3:0]   report_source,
    output wire [3:0]   report_code,
    output wire [10:0]  report_object,
    output wire [11:0]  report_tile_row,
    output wire [3:0]   report_line,
    output wire [1:0]   report_color,
    output wire [4:0]   report_column,
    output wire [15:0]  report_page,
    output wire [12:0]  report_band,
    output wire [15:0]  status_reports
);

    assign s_req_address = 21'd0;
    assign s_req_size    = 21'd0;
    assign f_req_address = 21'd0;
    assign f_req_size    = 21'd0;

    // port 1 share
    wire        a_req_valid;
    wire        a_req_ready;
    wire [20:0] a_req_addr;
    wire [7:0]  a_req_words;
    wire        a_rd_valid;
    wire        a_rd_ready;
    wire        b_req_valid;
    wire        b_req_ready;
    wire [20:0] b_req_addr;
    wire [7:0]  b_req_words;
    wire        b_rd_valid;
    wire        b_rd_ready;
    wire [31:0] p1_rd_data;
    wire        p1_rd_last;
    wire        p1_rd_error;

    rme_scheduler_port_mux port_mux (
        .clk          (clk),
        .rst          (rst),
        .a_req_valid  (a_req_valid),
        .a_req_ready  (a_req_ready),
        .a_req_addr   (a_req_addr),
        .a_req_words  (a_req_words),
        .a_rd_valid   (a_rd_valid),
        .a_rd_ready   (a_rd_ready),
        .b_req_valid  (b_req_valid),
        .b_req_ready  (b_req_ready),
        .b_req_addr   (b_req_addr),
        .b_req_words  (b_req_words),
        .b_rd_valid   (b_rd_valid),
        .b_rd_ready   (b_rd_ready),
        .rd_data      (p1_rd_data),
        .rd_last      (p1_rd_last),
        .rd_error     (p1_rd_error),
        .req_valid    (hr1_req_valid),
        .req_ready    (hr1_req_ready),
        .req_write    (hr1_req_write),
        .req_addr     (hr1_req_addr),
        .req_words    (hr1_req_words),
        .wr_valid     (hr1_wr_valid),
        .wr_data      (hr1_wr_data),
        .port_rd_valid(hr1_rd_valid),
        .port_rd_ready(hr1_rd_ready),
        .port_rd_data (hr1_rd_data),
        .port_rd_last (hr1_rd_last),
        .port_rd_error(hr1_rd_error),
        .fetch_req_valid(hr0_req_valid),
        .fetch_req_ready(hr0_req_ready),
        .fetch_rd_valid (hr0_rd_valid),
        .fetch_rd_ready (hr0_rd_ready),
        .fetch_rd_last  (hr0_rd_last),
        .long_wait      (hr_other_open),
        .req_own        (hr1_req_own)
    );

    // Hold ports 1 and 2 to one burst in flight while a page is admitted or fetched
    wire        page_active;

    assign hr_other_hold = page_active || (status_fetch_state != 4'd0);

    // admission
    wire        fetch_valid;
    wire        fetch_slot;
    wire [15:0] fetch_number;
    wire [12:0] fetch_bands;
    wire [15:0] fetch_placements;
    wire [20:0] fetch_page_word;
    wire [21:0] fetch_end_word;
    wire [20:0] fetch_table_word;
    wire [20:0] fetch_list_word;
    wire [11:0] fetch_groups;
    wire        fetch_lost;
    wire        fetch_take;

    rme_scheduler_admission #(
        .RETRY_CYCLES(RETRY_CYCLES)
    ) admission (
        .clk                   (clk),
        .rst                   (rst),
        .queue_valid           (queue_valid),
        .queue_address         (queue_address),
        .queue_size            (queue_size),
        .queue_full            (status_queue_full),
        .queue_count           (status_queue_count),
        .queue_overflow        (status_queue_overflow),
        .object_end_seen       (object_end_seen),
        .array_lost            (hyperram_array_lost),
        .rd_req_valid          (a_req_valid),
        .rd_req_ready          (a_req_ready),
        .rd_req_addr           (a_req_addr),
        .rd_req_words          (a_req_words),
        .rd_valid              (a_rd_valid),
        .rd_ready              (a_rd_ready),
        .rd_data               (p1_rd_data),
        .rd_last               (p1_rd_last),
        .rd_error              (p1_rd_error),
        .dir_req_valid         (s_req_valid),
        .dir_req_ready         (s_req_ready),
        .dir_req_op            (s_req_op),
        .dir_req_object        (s_req_object),
        .dir_rsp_valid         (s_rsp_valid),
        .dir_rsp_ok            (s_rsp_ok),
        .dir_rsp_entry         (s_rsp_entry),
        .page_valid            (page_valid),
        .page_ready            (page_ready),
        .page_number           (page_number),
        .page_bands            (page_bands),
        .page_done_valid       (page_done_valid),
        .fetch_valid           (fetch_valid),
        .fetch_slot            (fetch_slot),
        .fetch_number          (fetch_number),
        .fetch_bands           (fetch_bands),
        .fetch_placements      (fetch_placements),
        .fetch_page_word       (fetch_page_word),
        .fetch_end_word        (fetch_end_word),
        .fetch_table_word      (fetch_table_word),
        .fetch_list_word       (fetch_list_word),
        .fetch_groups          (fetch_groups),
        .fetch_lost            (fetch_lost),
        .fetch_take            (fetch_take),
        .page_active           (page_active),
        .busy_valid            (busy_valid),
        .busy_begin            (busy_begin),
        .busy_end              (busy_end),
        .status_state          (status_admission_state),
        .status_pages_admitted (status_pages_admitted),
        .status_admitted_number(status_admitted_number),
        .status_waiting        (status_waiting),
        .status_wait_object    (status_wait_object),
        .status_retries        (status_retries),
        .status_release_faults (status_release_faults),
        .refuse_valid          (refuse_valid),
        .refuse_number         (refuse_number),
        .refuse_reason         (refuse_reason),
        .refuse_outcome        (refuse_outcome),
        .refuse_detail         (refuse_detail)
    );

    // walker
    wire         walk_start;
    wire         walk_first;
    wire [12:0]  walk_band;
    wire [8:0]   walk_continuing;
    wire [20:0]  walk_page_word;
    wire [20:0]  walk_table_word;
    wire [20:0]  walk_list_word;
    wire [15:0]  walk_list_count;
    wire [11:0]  walk_groups;
    wire         walk_done;
    wire [8:0]   walk_entries;
    wire         walk_fault_error;
    wire         walk_fault_limit;
    wire         walk_fault_band;
    wire [31:0]  budget_reads;
    wire [31:0]  budget_bytes;
    wire [31:0]  budget_lane;
    wire [31:0]  budget_places;
    wire [15:0]  budget_finish;
    wire [7:0]   walk_reads;
    wire [15:0]  walk_bytes;
    wire         walk_waiting;
    wire         list_rd_en;
    wire [7:0]   list_rd_index;
    wire [187:0] list_rd_data;
    wire         list_wr_en;
    wire [7:0]   list_wr_index;
    wire [187:0] list_wr_data;

    rme_scheduler_walker walker (
        .clk           (clk),
        .rst           (rst),
        .start         (walk_start),
        .page_first    (walk_first),
        .band          (walk_band),
        .continuing    (walk_continuing),
        .page_word     (walk_page_word),
        .table_word    (walk_table_word),
        .list_word     (walk_list_word),
        .list_count    (walk_list_count),
        .groups        (walk_groups),
        .done          (walk_done),
        .entries       (walk_entries),
        .fault_error   (walk_fault_error),
        .fault_limit   (walk_fault_limit),
        .fault_band    (walk_fault_band),
        .budget_reads  (budget_reads),
        .budget_bytes  (budget_bytes),
        .budget_lane   (budget_lane),
        .budget_places (budget_places),
        .budget_finish (budget_finish),
        .walk_reads    (walk_reads),
        .walk_bytes    (walk_bytes),
        .waiting       (walk_waiting),
        .rd_req_valid  (b_req_valid),
        .rd_req_ready  (b_req_ready),
        .rd_req_addr   (b_req_addr),
        .rd_req_words  (b_req_words),
        .rd_valid      (b_rd_valid),
        .rd_ready      (b_rd_ready),
        .rd_data       (p1_rd_data),
        .rd_last       (p1_rd_last),
        .rd_error      (p1_rd_error),
        .dir_req_valid (f_req_valid),
        .dir_req_ready (f_req_ready),
        .dir_req_op    (f_req_op),
        .dir_req_object(f_req_object),
        .dir_rsp_valid (f_rsp_valid),
        .dir_rsp_entry (f_rsp_entry),
        .list_rd_en    (list_rd_en),
        .list_rd_index (list_rd_index),
        .list_rd_data  (list_rd_data),
        .list_wr_en    (list_wr_en),
        .list_wr_index (list_wr_index),
        .list_wr_data  (list_wr_data)
    );

    // fetcher
    wire        spoil_page_begin;
    wire        spoil_page_slot;
    wire        band_pushed;
    wire        ends_start;
    wire        ends_first;
    wire        spoil_request;
    wire [12:0] spoil_request_band;
    wire [3:0]  spoil_request_reason;
    wire        report_request;
    wire [3:0]  fetch_report_code;
    wire [10:0] fetch_report_object;
    wire [11:0] fetch_report_tile_row;
    wire [3:0]  fetch_report_line;
    wire [1:0]  slot_spoiled;

    rme_scheduler_fetcher fetcher (
        .clk                 (clk),
        .rst                 (rst),
        .page_valid          (fetch_valid),
        .page_slot           (fetch_slot),
        .page_number         (fetch_number),
        .page_bands          (fetch_bands),
        .page_placements     (fetch_placements),
        .page_word           (fetch_page_word),
        .page_end_word       (fetch_end_word),
        .page_table_word     (fetch_table_word),
        .page_list_word      (fetch_list_word),
        .page_groups         (fetch_groups),
        .page_lost           (fetch_lost),
        .page_take           (fetch_take),
        .walk_start          (walk_start),
        .walk_first          (walk_first),
        .walk_band           (walk_band),
        .walk_continuing     (walk_continuing),
        .walk_page_word      (walk_page_word),
        .walk_table_word     (walk_table_word),
        .walk_list_word      (walk_list_word),
        .walk_list_count     (walk_list_count),
        .walk_groups         (walk_groups),
        .walk_done           (walk_done),
        .walk_entries        (walk_entries),
        .walk_fault_error    (walk_fault_error),
        .walk_fault_limit    (walk_fault_limit),
        .walk_fault_band     (walk_fault_band),
        .budget_reads        (budget_reads),
        .budget_bytes        (budget_bytes),
        .budget_lane         (budget_lane),
        .budget_places       (budget_places),
        .walk_reads          (walk_reads),
        .walk_bytes          (walk_bytes),
        .walk_waiting        (walk_waiting),
        .list_rd_en          (list_rd_en),
        .list_rd_index       (list_rd_index),
        .list_rd_data        (list_rd_data),
        .list_wr_en          (list_wr_en),
        .list_wr_index       (list_wr_index),
        .list_wr_data        (list_wr_data),
        .req_valid           (hr0_req_valid),
        .req_ready           (hr0_req_ready),
        .req_write           (hr0_req_write),
        .req_addr            (hr0_req_addr),
        .req_words           (hr0_req_words),
        .wr_valid            (hr0_wr_valid),
        .wr_data             (hr0_wr_data),
        .rd_valid            (hr0_rd_valid),
        .rd_ready            (hr0_rd_ready),
        .rd_data             (hr0_rd_data),
        .rd_last             (hr0_rd_last),
        .rd_error            (hr0_rd_error),
        .lane_in_valid       (lane_in_valid),
        .lane_in_ready       (lane_in_ready),
        .lane_in_data        (lane_in_data),
        .lane_in_kind        (lane_in_kind),
        .lane_in_space       (lane_in_space),
        .spoil_page_begin    (spoil_page_begin),
        .spoil_page_slot     (spoil_page_slot),
        .band_pushed         (band_pushed),
        .ends_start          (ends_start),
        .ends_first          (ends_first),
        .spoil_request       (spoil_request),
        .spoil_request_band  (spoil_request_band),
        .spoil_request_reason(spoil_request_reason),
        .report_request      (report_request),
        .report_code         (fetch_report_code),
        .report_object       (fetch_report_object),
        .report_tile_row     (fetch_report_tile_row),
        .report_line         (fetch_report_line),
        .slot_spoiled        (slot_spoiled),
        .array_lost          (hyperram_array_lost),
        .band_status_valid   (band_status_valid),
        .band_status_page    (band_status_page),
        .band_status_band    (band_status_band),
        .band_status_reads   (band_status_reads),
        .band_status_bytes   (band_status_bytes),
        .band_status_lane    (band_status_lane),
        .band_status_places  (band_status_places),
        .band_status_wait    (band_status_wait),
        .band_status_cycles  (band_status_cycles),
        .band_status_spoiled (band_status_spoiled),
        .status_fetch_state  (status_fetch_state),
        .status_fetch_band   (status_fetch_band)
    );

    // spoils and reports
    wire [7:0]  lane_ended;

    rme_scheduler_spoil spoil (
        .clk                  (clk),
        .rst                  (rst),
        .page_begin           (spoil_page_begin),
        .page_slot            (spoil_page_slot),
        .page_bands           (fetch_bands),
        .page_number          (fetch_number),
        .band_pushed          (band_pushed),
        .lane_end_taken       (lane_end_taken),
        .lane_end_waiting     (lane_end_waiting),
        .lane_ended           (lane_ended),
        .corrupt_valid        (corrupt_valid),
        .corrupt_code         (corrupt_code),
        .corrupt_object       (corrupt_object),
        .corrupt_tile_row     (corrupt_tile_row),
        .corrupt_line         (corrupt_line),
        .corrupt_color        (corrupt_color),
        .corrupt_column       (corrupt_column),
        .fetch_spoil_valid    (spoil_request),
        .fetch_spoil_slot     (spoil_page_slot),
        .fetch_spoil_band     (spoil_request_band),
        .fetch_spoil_reason   (spoil_request_reason),
        .fetch_report_valid   (report_request),
        .fetch_report_code    (fetch_report_code),
        .fetch_report_object  (fetch_report_object),
        .fetch_report_tile_row(fetch_report_tile_row),
        .fetch_report_line    (fetch_report_line),
        .slot_spoiled         (slot_spoiled),
        .array_lost           (hyperram_array_lost),
        .spoil_valid          (spoil_valid),
        .spoil_band           (spoil_band),
        .spoil_reason         (spoil_reason),
        .report_valid         (report_valid),
        .report_source        (report_source),
        .report_code          (report_code),
        .report_object        (report_object),
        .report_tile_row      (report_tile_row),
        .report_line          (report_line),
        .report_color         (report_color),
        .report_column        (report_column),
        .report_page          (report_page),
        .report_band          (report_band),
        .status_reports       (status_reports),
        .status_merge_page    (status_merge_page),
        .status_merge_band    (status_merge_band)
    );

    // band finish against its figure
    rme_scheduler_finish finish (
        .clk              (clk),
        .rst              (rst),
        .walk_start       (walk_start),
        .walk_first       (walk_first),
        .walk_done        (walk_done),
        .walk_figure      (budget_finish),
        .ends_start       (ends_start),
        .ends_first       (ends_first),
        .band_pushed      (band_pushed),
        .lane_ended       (lane_ended),
        .merge_handed     (merge_handed),
        .finish_valid     (finish_valid),
        .finish_band      (finish_band),
        .finish_cycles    (finish_cycles),
        .finish_figure    (finish_figure),
        .status_overruns  (status_finish_overruns),
        .status_worst     (status_finish_worst),
        .status_worst_band(status_finish_worst_band)
    );

endmodule

`default_nettype wire
