// Download engine testbench top
`default_nettype none

module tb_rme_download_top (
    input  wire        clk,
    input  wire        rst,
    input  wire        dir_clear,
    output wire        dir_busy,

    input  wire [47:0] station_mac,
    input  wire [23:0] reset_status_interval,

    input  wire        rx_valid,
    output wire        rx_ready,
    input  wire [31:0] rx_data,
    input  wire        rx_first,
    input  wire        rx_last,
    input  wire [1:0]  rx_last_bytes,
    input  wire        rx_flush,

    output wire        tx_valid,
    input  wire        tx_ready,
    output wire [31:0] tx_data,
    output wire        tx_first,
    output wire        tx_last,
    output wire [1:0]  tx_last_bytes,

    output wire        ram_req_valid,
    input  wire        ram_req_ready,
    output wire        ram_req_write,
    output wire [20:0] ram_req_addr,
    output wire [7:0]  ram_req_words,
    output wire        ram_wr_valid,
    input  wire        ram_wr_ready,
    output wire [31:0] ram_wr_data,
    input  wire        ram_done_valid,
    input  wire        ram_done_error,

    input  wire [3:0]  page_busy_valid,
    input  wire [91:0] page_busy_address,
    input  wire [95:0] page_busy_bytes,

    input  wire        event_valid,
    output wire        event_ready,
    input  wire [3:0]  event_code,
    input  wire [31:0] event_argument0,
    input  wire [31:0] event_argument1,
    input  wire [31:0] event_argument2,

    // directory ports S and F, driven by the testbench
    input  wire        s_req_valid,
    output wire        s_req_ready,
    input  wire [2:0]  s_req_op,
    input  wire [10:0] s_req_object,
    output wire        s_rsp_valid,
    output wire        s_rsp_ok,
    output wire [71:0] s_rsp_entry,
    input  wire        f_req_valid,
    output wire        f_req_ready,
    input  wire [10:0] f_req_object,
    output wire        f_rsp_valid,
    output wire [71:0] f_rsp_entry,

    output wire        engine_idle,
    output wire        engine_take,
    output wire        reply_push,
    output wire [1:0]  reply_kind,
    output wire [31:0] reply_sequence,
    output wire [15:0] reply_session,
    output wire        object_end_seen,
    output wire        session_active,
    output wire        need_session,
    output wire [15:0] session_number,
    output wire [47:0] host_address,
    output wire [31:0] expected_sequence,
    output wire [31:0] refused_in_session,
    output wire [2:0]  last_refusal,
    output wire [31:0] count_accepted,
    output wire [31:0] count_refused,
    output wire [31:0] count_dropped,
    output wire [31:0] count_replays,
    output wire [31:0] count_write_errors,
    output wire [31:0] count_status,
    output wire [31:0] count_merged
);

    wire        d_req_valid;
    wire        d_req_ready;
    wire [2:0]  d_req_op;
    wire [10:0] d_req_object;
    wire [20:0] d_req_address;
    wire [20:0] d_req_size;
    wire        d_rsp_valid;
    wire        d_rsp_ok;
    wire [71:0] d_rsp_entry;
    wire        f_rsp_ok;

    rme_download engine (
        .clk                   (clk),
        .rst                   (rst),
        .station_mac           (station_mac),
        .reset_status_interval (reset_status_interval),
        .rx_valid              (rx_valid),
        .rx_ready              (rx_ready),
        .rx_data               (rx_data),
        .rx_first              (rx_first),
        .rx_last               (rx_last),
        .rx_last_bytes         (rx_last_bytes),
        .rx_flush              (rx_flush),
        .tx_valid              (tx_valid),
        .tx_ready              (tx_ready),
        .tx_data               (tx_data),
        .tx_first              (tx_first),
        .tx_last               (tx_last),
        .tx_last_bytes         (tx_last_bytes),
        .dir_busy              (dir_busy),
        .dir_req_valid         (d_req_valid),
        .dir_req_ready         (d_req_ready),
        .dir_req_op            (d_req_op),
        .dir_req_object        (d_req_object),
        .dir_req_address       (d_req_address),
        .dir_req_size          (d_req_size),
        .dir_rsp_valid         (d_rsp_valid),
        .dir_rsp_ok            (d_rsp_ok),
        .dir_rsp_entry         (d_rsp_entry),
        .ram_req_valid         (ram_req_valid),
        .ram_req_ready         (ram_req_ready),
        .ram_req_write         (ram_req_write),
        .ram_req_addr          (ram_req_addr),
        .ram_req_words         (ram_req_words),
        .ram_wr_valid          (ram_wr_valid),
        .ram_wr_ready          (ram_wr_ready),
        .ram_wr_data           (ram_wr_data),
        .ram_done_valid        (ram_done_valid),
        .ram_done_error        (ram_done_error),
        .page_busy_valid       (page_busy_valid),
        .page_busy_address     (page_busy_address),
        .page_busy_bytes       (page_busy_bytes),
        .event_valid           (event_valid),
        .event_ready           (event_ready),
        .event_code            (event_code),
        .event_argument0       (event_argument0),
        .event_argument1       (event_argument1),
        .event_argument2       (event_argument2),
        .object_end_seen       (object_end_seen),
        .session_active        (session_active),
        .need_session          (need_session),
        .session_number        (session_number),
        .host_address          (host_address),
        .expected_sequence     (expected_sequence),
        .refused_in_session    (refused_in_session),
        .last_refusal          (last_refusal),
        .count_accepted        (count_accepted),
        .count_refused         (count_refused),
        .count_dropped         (count_dropped),
        .count_replays         (count_replays),
        .count_write_errors    (count_write_errors),
        .count_status          (count_status),
        .count_merged          (count_merged)
    );

    rme_directory directory (
        .clk           (clk),
        .rst           (rst),
        .clear         (dir_clear),
        .busy          (dir_busy),
        .clear_marked  (),
        .clear_started (),
        .d_req_valid   (d_req_valid),
        .d_req_ready   (d_req_ready),
        .d_req_op      (d_req_op),
        .d_req_object  (d_req_object),
        .d_req_address (d_req_address),
        .d_req_size    (d_req_size),
        .d_rsp_valid   (d_rsp_valid),
        .d_rsp_ok      (d_rsp_ok),
        .d_rsp_entry   (d_rsp_entry),
        .s_req_valid   (s_req_valid),
        .s_req_ready   (s_req_ready),
        .s_req_op      (s_req_op),
        .s_req_object  (s_req_object),
        .s_req_address (21'd0),
        .s_req_size    (21'd0),
        .s_rsp_valid   (s_rsp_valid),
        .s_rsp_ok      (s_rsp_ok),
        .s_rsp_entry   (s_rsp_entry),
        .f_req_valid   (f_req_valid),
        .f_req_ready   (f_req_ready),
        .f_req_op      (3'd0),
        .f_req_object  (f_req_object),
        .f_req_address (21'd0),
        .f_req_size    (21'd0),
        .f_rsp_valid   (f_rsp_valid),
        .f_rsp_ok      (f_rsp_ok),
        .f_rsp_entry   (f_rsp_entry)
    );

    // The engine is between frames when it waits for the next whole frame
    assign engine_idle = engine.state == 4'd0;

    // Frames handed from the frame buffer to processing, and replies as they are queued
    assign engine_take    = engine.handoff;
    assign reply_push     = engine.reply_valid;
    assign reply_kind     = engine.reply_kind;
    assign reply_sequence = engine.reply_sequence;
    assign reply_session  = engine.reply_session;

endmodule

`default_nettype wire
