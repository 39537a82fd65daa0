// Band merge subsystem
`default_nettype none

module rme_subsystem (
    input  wire        core_clk,
    input  wire        core_rst,
    input  wire [3:0]  core_rst_merge,
    input  wire        core_rst_sequencer,
    input  wire        hyperram_clk,
    input  wire        hyperram_rst,
    input  wire        eth_tx_clk,
    input  wire        eth_tx_rst,
    input  wire        eth_rx_clk,
    input  wire        eth_rx_rst,
    input  wire        link_left_clk,
    input  wire        link_left_rst,
    input  wire        link_right_clk,
    input  wire        link_right_rst,

    // closing requests ahead of each domain reset, not synchronized
    input  wire        core_closing,
    input  wire        hyperram_closing,
    input  wire        eth_tx_closing,
    input  wire        eth_rx_closing,

    // link closing requests, not synchronized, and their acknowledges, core domain
    input  wire        link_left_closing,
    output wire        link_left_closed,
    input  wire        link_right_closing,
    output wire        link_right_closed,

    // register bus, core domain
    input  wire        reg_valid,
    output wire        reg_ready,
    input  wire        reg_write,
    input  wire [15:0] reg_addr,
    input  wire [31:0] reg_wdata,
    output wire        reg_rvalid,
    output wire [31:0] reg_rdata,

    // press inputs, not synchronized
    input  wire        encoder_trigger,
    input  wire        top_of_form,

    // HyperRAM PHY, hyperram domain
    output wire [1:0]  hyperram_cs_n,
    output wire        hyperram_ck_enable,
    output wire [15:0] hyperram_dq_out,
    output wire        hyperram_dq_oe,
    output wire [1:0]  hyperram_rwds_out,
    output wire        hyperram_rwds_oe,
    input  wire [15:0] hyperram_dq_in,
    input  wire [1:0]  hyperram_rwds_in,
    input  wire [1:0]  hyperram_rwds_edge_in,
    output wire [7:0]  hyperram_capture_phase,
    input  wire        hyperram_phase_ready,
    input  wire        hyperram_device_ready,

    // RGMII bytes, eth_rx and eth_tx domains
    input  wire [7:0]  eth_rx_data,
    input  wire        eth_rx_dv,
    input  wire        eth_rx_er,
    output wire [7:0]  eth_tx_data,
    output wire        eth_tx_en,
    output wire        eth_tx_er,
    output wire        mdc,
    output wire        mdio_out,
    output wire        mdio_oe,
    input  wire        mdio_in,

    // head link serializers, link domains
    output wire [27:0] link_left_lane_bits,
    output wire [27:0] link_right_lane_bits,

    // trace and activity
    output wire [35:0] trace_probe,
    output wire        active
);

    // Units give more status than the registers map, and the download port never
    // reads, so unused status and response bits are waived for this file.
    /* verilator lint_off UNUSEDSIGNAL */

    // HyperRAM controller with its three request ports
    wire [2:0]  hr_req_valid;
    wire [2:0]  hr_req_ready;
    wire [2:0]  hr_req_write;
    wire [62:0] hr_req_addr;
    wire [23:0] hr_req_words;
    wire [2:0]  hr_wr_valid;
    wire [2:0]  hr_wr_ready;
    wire [95:0] hr_wr_data;
    wire [2:0]  hr_rd_valid;
    wire [2:0]  hr_rd_ready;
    wire [95:0] hr_rd_data;
    wire [2:0]  hr_rd_last;
    wire [2:0]  hr_rd_error;
    wire [2:0]  hr_done_valid;
    wire [2:0]  hr_done_error;
    wire        hr_other_open;
    wire        hr1_req_own;
    wire        hr_other_hold;
    wire        hr_status_ready;
    wire        hr_array_lost;
    wire        dir_clear_marked;
    wire        dir_clear_started;
    wire        hr_init_failed;
    wire [7:0]  hr_capture_phase;
    wire [3:0]  hr_capture_latency;
    wire [7:0]  hr_eye_width;
    wire        hr_double_latency;
    wire        hr_response_dropped;

    rme_hyperram hyperram (
        .core_clk                (core_clk),
        .core_rst                (core_rst),
        .core_closing            (core_closing),
        .hyperram_clk            (hyperram_clk),
        .hyperram_rst            (hyperram_rst),
        .hyperram_closing        (hyperram_closing),
        .req_valid               (hr_req_valid),
        .req_ready               (hr_req_ready),
        .req_write               (hr_req_write),
        .req_addr                (hr_req_addr),
        .req_words               (hr_req_words),
        .wr_valid                (hr_wr_valid),
        .wr_ready                (hr_wr_ready),
        .wr_data                 (hr_wr_data),
        .rd_valid                (hr_rd_valid),
        .rd_ready                (hr_rd_ready),
        .rd_data                 (hr_rd_data),
        .rd_last                 (hr_rd_last),
        .rd_error                (hr_rd_error),
        .done_valid              (hr_done_valid),
        .done_error              (hr_done_error),
        .other_open              (hr_other_open),
        .port1_own               (hr1_req_own),
        .other_hold              (hr_other_hold),
        .status_ready            (hr_status_ready),
        .device_reset_detected   (hr_array_lost),
        .device_reset_kept       (dir_clear_marked),
        .status_init_failed      (hr_init_failed),
        .status_capture_phase    (hr_capture_phase),
        .status_capture_latency  (hr_capture_latency),
        .status_eye_width        (hr_eye_width),
        .status_double_latency   (hr_double_latency),
        .status_response_dropped (hr_response_dropped),
        .phy_cs_n                (hyperram_cs_n),
        .phy_ck_enable           (hyperram_ck_enable),
        .phy_dq_out              (hyperram_dq_out),
        .phy_dq_oe               (hyperram_dq_oe),
        .phy_rwds_out            (hyperram_rwds_out),
        .phy_rwds_oe             (hyperram_rwds_oe),
        .phy_dq_in               (hyperram_dq_in),
        .phy_rwds_in             (hyperram_rwds_in),
        .phy_rwds_edge_in        (hyperram_rwds_edge_in),
        .phy_capture_phase       (hyperram_capture_phase),
        .phy_phase_ready         (hyperram_phase_ready),
        .phy_device_ready        (hyperram_device_ready)
    );

    // Hold the doubled latency flag until a core reset
    reg hr_double_latency_seen;

    always @(posedge core_clk or posedge core_rst) begin
        if (core_rst)
            hr_double_latency_seen <= 1'b0;
        else if (hr_double_latency)
            hr_double_latency_seen <= 1'b1;
    end

    // Register block
    wire        print_enable;
    wire [47:0] mac_address;
    wire        queue_valid;
    wire [31:0] queue_address;
    wire [31:0] queue_bytes;
    wire [31:0] status_interval;

    // Ethernet MAC
    wire        rx_valid;
    wire        rx_ready;
    wire [31:0] rx_data;
    wire        rx_first;
    wire        rx_last;
    wire [1:0]  rx_last_bytes;
    wire        rx_flush;
    wire        tx_valid;
    wire        tx_ready;
    wire [31:0] tx_data;
    wire        tx_first;
    wire        tx_last;
    wire [1:0]  tx_last_bytes;
    wire [11:0] mac_rx_level;
    wire        mac_link_up;
    wire [15:0] mac_phy_status;
    wire [287:0] mac_counters;

    rme_eth_mac mac (
        .core_clk               (core_clk),
        .core_rst               (core_rst),
        .core_closing           (core_closing),
        .eth_rx_clk             (eth_rx_clk),
        .eth_rx_rst             (eth_rx_rst),
        .eth_rx_closing         (eth_rx_closing),
        .eth_tx_clk             (eth_tx_clk),
        .eth_tx_rst             (eth_tx_rst),
        .eth_tx_closing         (eth_tx_closing),
        .rx_valid               (rx_valid),
        .rx_ready               (rx_ready),
        .rx_data                (rx_data),
        .rx_first               (rx_first),
        .rx_last                (rx_last),
        .rx_last_bytes          (rx_last_bytes),
        .rx_flush               (rx_flush),
        .tx_valid               (tx_valid),
        .tx_ready               (tx_ready),
        .tx_data                (tx_data),
        .tx_first               (tx_first),
        .tx_last                (tx_last),
        .tx_last_bytes          (tx_last_bytes),
        .rx_fifo_level          (mac_rx_level),
        .link_up                (mac_link_up),
        .phy_status             (mac_phy_status),
        .count_rx_frames        (mac_counters[31:0]),
        .count_rx_fcs_errors    (mac_counters[63:32]),
        .count_rx_length_errors (mac_counters[95:64]),
        .count_rx_filtered      (mac_counters[127:96]),
        .count_rx_dropped       (mac_counters[159:128]),
        .count_tx_frames        (mac_counters[191:160]),
        .count_tx_pause         (mac_counters[223:192]),
        .count_tx_underruns     (mac_counters[255:224]),
        .count_tx_dropped       (mac_counters[287:256]),
        .phy_rx_data            (eth_rx_data),
        .phy_rx_dv              (eth_rx_dv),
        .phy_rx_er              (eth_rx_er),
        .phy_tx_data            (eth_tx_data),
        .phy_tx_en              (eth_tx_en),
        .phy_tx_er              (eth_tx_er),
        .mdc                    (mdc),
        .mdio_out               (mdio_out),
        .mdio_oe                (mdio_oe),
        .mdio_in                (mdio_in)
    );

    // Object directory
    wire        dir_busy;
    wire        d_req_valid, d_req_ready;
    wire [2:0]  d_req_op;
    wire [10:0] d_req_object;
    wire [20:0] d_req_address, d_req_size;
    wire        d_rsp_valid, d_rsp_ok;
    wire [71:0] d_rsp_entry;
    wire        s_req_valid, s_req_ready;
    wire [2:0]  s_req_op;
    wire [10:0] s_req_object;
    wire [20:0] s_req_address, s_req_size;
    wire        s_rsp_valid, s_rsp_ok;
    wire [71:0] s_rsp_entry;
    wire        f_req_valid, f_req_ready;
    wire [2:0]  f_req_op;
    wire [10:0] f_req_object;
    wire [20:0] f_req_address, f_req_size;
    wire        f_rsp_valid, f_rsp_ok;
    wire [71:0] f_rsp_entry;

    // The controller reports the array lost at power-up too, because the device then
    // holds its default configuration, so this one pulse also clears the directory
    // RAM whatever it powered up with. The controller keeps the report until the
    // directory has marked its clear, so a core reset before the mark repeats the pulse.
    rme_directory directory (
        .clk           (core_clk),
        .rst           (core_rst),
        .clear         (hr_array_lost),
        .busy          (dir_busy),
        .clear_marked  (dir_clear_marked),
        .clear_started (dir_clear_started),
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
        .s_req_address (s_req_address),
        .s_req_size    (s_req_size),
        .s_rsp_valid   (s_rsp_valid),
        .s_rsp_ok      (s_rsp_ok),
        .s_rsp_entry   (s_rsp_entry),
        .f_req_valid   (f_req_valid),
        .f_req_ready   (f_req_ready),
        .f_req_op      (f_req_op),
        .f_req_object  (f_req_object),
        .f_req_address (f_req_address),
        .f_req_size    (f_req_size),
        .f_rsp_valid   (f_rsp_valid),
        .f_rsp_ok      (f_rsp_ok),
        .f_rsp_entry   (f_rsp_entry)
    );

    // Status events to the download engine
    wire        event_valid;
    wire        event_ready;
    wire [3:0]  event_code;
    wire [31:0] event_argument0;
    wire [31:0] event_argument1;
    wire [31:0] event_argument2;

    // Download protocol engine
    wire        object_end_seen;
    wire        session_active;
    wire        need_session;
    wire [15:0] session_number;
    wire [47:0] host_address;
    wire [31:0] expected_sequence;
    wire [31:0] refused_in_session;
    wire [2:0]  last_refusal;
    wire [31:0] count_accepted;
    wire [31:0] count_refused;
    wire [31:0] count_dropped;
    wire [31:0] count_replays;
    wire [31:0] count_write_errors;
    wire [31:0] count_status;
    wire [31:0] count_merged;
    wire [3:0]  busy_valid;
    wire [91:0] busy_begin;
    wire [95:0] busy_end;
    wire [95:0] busy_bytes;

    genvar slot;
    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : busy_range
            assign busy_bytes[24*slot +: 24] = busy_end[24*slot +: 24] -
                                               {1'b0, busy_begin[23*slot +: 23]};
        end
    endgenerate

    wire [20:0] download_req_addr;

    rme_download download (
        .clk                   (core_clk),
        .rst                   (core_rst),
        .station_mac           (mac_address),
        .reset_status_interval (status_interval[23:0]),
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
        .ram_req_valid         (hr_req_valid[2]),
        .ram_req_ready         (hr_req_ready[2]),
        .ram_req_write         (hr_req_write[2]),
        .ram_req_addr          (download_req_addr),
        .ram_req_words         (hr_req_words[23:16]),
        .ram_wr_valid          (hr_wr_valid[2]),
        .ram_wr_ready          (hr_wr_ready[2]),
        .ram_wr_data           (hr_wr_data[95:64]),
        .ram_done_valid        (hr_done_valid[2]),
        .ram_done_error        (hr_done_error[2]),
        .page_busy_valid       (busy_valid),
        .page_busy_address     (busy_begin),
        .page_busy_bytes       (busy_bytes),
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

    assign hr_req_addr[62:42] = download_req_addr;
    assign hr_rd_ready[2]     = 1'b1;

    // Page scheduler, walker and band fetcher
    wire [7:0]   lane_in_valid;
    wire [7:0]   lane_in_ready;
    wire [255:0] lane_in_data;
    wire [15:0]  lane_in_kind;
    wire [87:0]  lane_in_space;
    wire [31:0]  lane_end_taken;
    wire [7:0]   lane_end_waiting;
    wire [7:0]   merge_handed;
    wire         finish_valid;
    wire [12:0]  finish_band;
    wire [23:0]  finish_cycles;
    wire [15:0]  finish_figure;
    wire [15:0]  status_finish_overruns;
    wire [15:0]  status_finish_worst;
    wire [12:0]  status_finish_worst_band;
    wire [7:0]   corrupt_valid;
    wire [31:0]  corrupt_code;
    wire [87:0]  corrupt_object;
    wire [95:0]  corrupt_tile_row;
    wire [31:0]  corrupt_line;
    wire [15:0]  corrupt_color;
    wire [39:0]  corrupt_column;

    wire         page_valid;
    wire         page_ready;
    wire [15:0]  page_number;
    wire [12:0]  page_bands;
    wire         spoil_valid;
    wire [12:0]  spoil_band;
    wire [3:0]   spoil_reason;
    wire         page_done_valid;
    wire [15:0]  page_done_number;
    wire         page_done_spoiled;
    wire [3:0]   page_done_reason;
    wire [15:0]  page_done_line;

    wire [1:0]   status_queue_count;
    wire         status_queue_full;
    wire         status_queue_overflow;
    wire [3:0]   status_admission_state;
    wire [1:0]   status_pages_admitted;
    wire [15:0]  status_admitted_number;
    wire         status_waiting;
    wire [10:0]  status_wait_object;
    wire [15:0]  status_retries;
    wire [15:0]  status_release_faults;
    wire         refuse_valid;
    wire [15:0]  refuse_number;
    wire [3:0]   refuse_reason;
    wire [1:0]   refuse_outcome;
    wire [15:0]  refuse_detail;
    wire         band_status_valid;
    wire [15:0]  band_status_page;
    wire [12:0]  band_status_band;
    wire [31:0]  band_status_reads;
    wire [31:0]  band_status_bytes;
    wire [23:0]  band_status_lane;
    wire [8:0]   band_status_places;
    wire [23:0]  band_status_wait;
    wire [23:0]  band_status_cycles;
    wire         band_status_spoiled;
    wire [3:0]   status_fetch_state;
    wire [12:0]  status_fetch_band;
    wire [15:0]  status_merge_page;
    wire [12:0]  status_merge_band;
    wire         report_valid;
    wire [3:0]   report_source;
    wire [3:0]   report_code;
    wire [10:0]  report_object;
    wire [11:0]  report_tile_row;
    wire [3:0]   report_line;
    wire [1:0]   report_color;
    wire [4:0]   report_column;
    wire [15:0]  report_page;
    wire [12:0]  report_band;
    wire [15:0]  status_reports;

    rme_scheduler scheduler (
        .clk                    (core_clk),
        .rst                    (core_rst),
        .queue_valid            (queue_valid),
        .queue_address          (queue_address[22:0]),
        .queue_size             (queue_bytes[23:0]),
        .object_end_seen        (object_end_seen),
        .hyperram_array_lost    (hr_array_lost),
        .hr0_req_valid          (hr_req_valid[0]),
        .hr0_req_ready          (hr_req_ready[0]),
        .hr0_req_write          (hr_req_write[0]),
        .hr0_req_addr           (hr_req_addr[20:0]),
        .hr0_req_words          (hr_req_words[7:0]),
        .hr0_wr_valid           (hr_wr_valid[0]),
        .hr0_wr_data            (hr_wr_data[31:0]),
        .hr0_rd_valid           (hr_rd_valid[0]),
        .hr0_rd_ready           (hr_rd_ready[0]),
        .hr0_rd_data            (hr_rd_data[31:0]),
        .hr0_rd_last            (hr_rd_last[0]),
        .hr0_rd_error           (hr_rd_error[0]),
        .hr1_req_valid          (hr_req_valid[1]),
        .hr1_req_ready          (hr_req_ready[1]),
        .hr1_req_write          (hr_req_write[1]),
        .hr1_req_addr           (hr_req_addr[41:21]),
        .hr1_req_words          (hr_req_words[15:8]),
        .hr1_wr_valid           (hr_wr_valid[1]),
        .hr1_wr_data            (hr_wr_data[63:32]),
        .hr1_rd_valid           (hr_rd_valid[1]),
        .hr1_rd_ready           (hr_rd_ready[1]),
        .hr1_rd_data            (hr_rd_data[63:32]),
        .hr1_rd_last            (hr_rd_last[1]),
        .hr1_rd_error           (hr_rd_error[1]),
        .hr_other_open          (hr_other_open),
        .hr1_req_own            (hr1_req_own),
        .hr_other_hold          (hr_other_hold),
        .s_req_valid            (s_req_valid),
        .s_req_ready            (s_req_ready),
        .s_req_op               (s_req_op),
        .s_req_object           (s_req_object),
        .s_req_address          (s_req_address),
        .s_req_size             (s_req_size),
        .s_rsp_valid            (s_rsp_valid),
        .s_rsp_ok               (s_rsp_ok),
        .s_rsp_entry            (s_rsp_entry),
        .f_req_valid            (f_req_valid),
        .f_req_ready            (f_req_ready),
        .f_req_op               (f_req_op),
        .f_req_object           (f_req_object),
        .f_req_address          (f_req_address),
        .f_req_size             (f_req_size),
        .f_rsp_valid            (f_rsp_valid),
        .f_rsp_ok               (f_rsp_ok),
        .f_rsp_entry            (f_rsp_entry),
        .lane_in_valid          (lane_in_valid),
        .lane_in_ready          (lane_in_ready),
        .lane_in_data           (lane_in_data),
        .lane_in_kind           (lane_in_kind),
        .lane_in_space          (lane_in_space),
        .lane_end_taken         (lane_end_taken),
        .lane_end_waiting       (lane_end_waiting),
        .merge_handed           (merge_handed),
        .corrupt_valid          (corrupt_valid),
        .corrupt_code           (corrupt_code),
        .corrupt_object         (corrupt_object),
        .corrupt_tile_row       (corrupt_tile_row),
        .corrupt_line           (corrupt_line),
        .corrupt_color          (corrupt_color),
        .corrupt_column         (corrupt_column),
        .page_valid             (page_valid),
        .page_ready             (page_ready),
        .page_number            (page_number),
        .page_bands             (page_bands),
        .spoil_valid            (spoil_valid),
        .spoil_band             (spoil_band),
        .spoil_reason           (spoil_reason),
        .page_done_valid        (page_done_valid),
        .page_done_number       (page_done_number),
        .page_done_spoiled      (page_done_spoiled),
        .page_done_reason       (page_done_reason),
        .page_done_line         (page_done_line),
        .busy_valid             (busy_valid),
        .busy_begin             (busy_begin),
        .busy_end               (busy_end),
        .status_queue_count     (status_queue_count),
        .status_queue_full      (status_queue_full),
        .status_queue_overflow  (status_queue_overflow),
        .status_admission_state (status_admission_state),
        .status_pages_admitted  (status_pages_admitted),
        .status_admitted_number (status_admitted_number),
        .status_waiting         (status_waiting),
        .status_wait_object     (status_wait_object),
        .status_retries         (status_retries),
        .status_release_faults  (status_release_faults),
        .refuse_valid           (refuse_valid),
        .refuse_number          (refuse_number),
        .refuse_reason          (refuse_reason),
        .refuse_outcome         (refuse_outcome),
        .refuse_detail          (refuse_detail),
        .band_status_valid      (band_status_valid),
        .band_status_page       (band_status_page),
        .band_status_band       (band_status_band),
        .band_status_reads      (band_status_reads),
        .band_status_bytes      (band_status_bytes),
        .band_status_lane       (band_status_lane),
        .band_status_places     (band_status_places),
        .band_status_wait       (band_status_wait),
        .band_status_cycles     (band_status_cycles),
        .band_status_spoiled    (band_status_spoiled),
        .finish_valid           (finish_valid),
        .finish_band            (finish_band),
        .finish_cycles          (finish_cycles),
        .finish_figure          (finish_figure),
        .status_finish_overruns (status_finish_overruns),
        .status_finish_worst    (status_finish_worst),
        .status_finish_worst_band(status_finish_worst_band),
        .status_fetch_state     (status_fetch_state),
        .status_fetch_band      (status_fetch_band),
        .status_merge_page      (status_merge_page),
        .status_merge_band      (status_merge_band),
        .report_valid           (report_valid),
        .report_source          (report_source),
        .report_code            (report_code),
        .report_object          (report_object),
        .report_tile_row        (report_tile_row),
        .report_line            (report_line),
        .report_color           (report_color),
        .report_column          (report_column),
        .report_page            (report_page),
        .report_band            (report_band),
        .status_reports         (status_reports)
    );

    // Decoder lanes, one per band line
    wire [31:0]  lane_merge_valid;
    wire [31:0]  lane_merge_ready;
    wire [127:0] lane_merge_pixels;
    wire [63:0]  lane_merge_mask;
    wire [103:0] lane_merge_x;
    wire [7:0]   lane_merge_mode;
    wire [7:0]   lane_merge_end;
    wire [7:0]   lane_merge_band_last;
    wire [127:0] lane_busy_cycles;

    genvar lane;
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : lanes
            rme_decoder_lane decoder (
                .clk              (core_clk),
                .rst              (core_rst),
                .lane_in_valid    (lane_in_valid[lane]),
                .lane_in_ready    (lane_in_ready[lane]),
                .lane_in_data     (lane_in_data[32*lane +: 32]),
                .lane_in_kind     (lane_in_kind[2*lane +: 2]),
                .lane_in_space    (lane_in_space[11*lane +: 11]),
                .merge_valid      (lane_merge_valid[4*lane +: 4]),
                .merge_ready      (lane_merge_ready[4*lane +: 4]),
                .merge_pixels     (lane_merge_pixels[16*lane +: 16]),
                .merge_mask       (lane_merge_mask[8*lane +: 8]),
                .merge_x          (lane_merge_x[13*lane +: 13]),
                .merge_mode       (lane_merge_mode[lane]),
                .merge_end        (lane_merge_end[lane]),
                .merge_band_last  (lane_merge_band_last[lane]),
                .end_waiting      (lane_end_waiting[lane]),
                .corrupt_valid    (corrupt_valid[lane]),
                .corrupt_code     (corrupt_code[4*lane +: 4]),
                .corrupt_object   (corrupt_object[11*lane +: 11]),
                .corrupt_tile_row (corrupt_tile_row[12*lane +: 12]),
                .corrupt_line     (corrupt_line[4*lane +: 4]),
                .corrupt_color    (corrupt_color[2*lane +: 2]),
                .corrupt_column   (corrupt_column[5*lane +: 5]),
                .lane_busy_cycles (lane_busy_cycles[16*lane +: 16])
            );
        end
    endgenerate

    // Place, clip and merge units, one per color, and the band store
    wire [31:0]   store_merge_rd_en;
    wire [31:0]   store_merge_rd_buffer;
    wire [287:0]  store_merge_rd_addr;
    wire [1023:0] store_merge_rd_data;
    wire [31:0]   store_merge_wr_en;
    wire [31:0]   store_merge_wr_buffer;
    wire [287:0]  store_merge_wr_addr;
    wire [1023:0] store_merge_wr_data0;
    wire [1023:0] store_merge_wr_data1;
    wire [1:0]    merge_release;

    // Band end markers taken by each color unit, for the fetcher's band accounting
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : end_taken
            assign lane_end_taken[4*lane +: 4] = lane_merge_valid[4*lane +: 4] &
                                                 lane_merge_ready[4*lane +: 4] &
                                                 {4{lane_merge_end[lane]}};
        end
    endgenerate

    genvar color;
    generate
        for (color = 0; color < 4; color = color + 1) begin : colors
            wire [7:0] unit_valid;
            wire [7:0] unit_ready;

            for (lane = 0; lane < 8; lane = lane + 1) begin : streams
                assign unit_valid[lane] = lane_merge_valid[4*lane + color];
                assign lane_merge_ready[4*lane + color] = unit_ready[lane];
            end

            rme_merge_unit merge (
                .clk             (core_clk),
                .rst             (core_rst_merge[color]),
                .merge_valid     (unit_valid),
                .merge_ready     (unit_ready),
                .merge_pixels    (lane_merge_pixels),
                .merge_mask      (lane_merge_mask),
                .merge_x         (lane_merge_x),
                .merge_mode      (lane_merge_mode),
                .merge_end       (lane_merge_end),
                .buffer_release  (merge_release),
                .buffer_handed   (merge_handed[2*color +: 2]),
                .store_rd_en     (store_merge_rd_en[8*color +: 8]),
                .store_rd_buffer (store_merge_rd_buffer[8*color +: 8]),
                .store_rd_addr   (store_merge_rd_addr[72*color +: 72]),
                .store_rd_data   (store_merge_rd_data[256*color +: 256]),
                .store_wr_en     (store_merge_wr_en[8*color +: 8]),
                .store_wr_buffer (store_merge_wr_buffer[8*color +: 8]),
                .store_wr_addr   (store_merge_wr_addr[72*color +: 72]),
                .store_wr_data0  (store_merge_wr_data0[256*color +: 256]),
                .store_wr_data1  (store_merge_wr_data1[256*color +: 256])
            );
        end
    endgenerate

    wire         seq_rd_en;
    wire         seq_rd_buffer;
    wire [2:0]   seq_rd_line;
    wire [35:0]  seq_rd_addr;
    wire [127:0] seq_rd_data;
    wire         seq_wr_en;
    wire         seq_wr_buffer;
    wire         seq_wr_all;
    wire [2:0]   seq_wr_line;
    wire [35:0]  seq_wr_addr;

    rme_band_store band_store (
        .clk             (core_clk),
        .merge_rd_en     (store_merge_rd_en),
        .merge_rd_buffer (store_merge_rd_buffer),
        .merge_rd_addr   (store_merge_rd_addr),
        .merge_rd_data   (store_merge_rd_data),
        .merge_wr_en     (store_merge_wr_en),
        .merge_wr_buffer (store_merge_wr_buffer),
        .merge_wr_addr   (store_merge_wr_addr),
        .merge_wr_data0  (store_merge_wr_data0),
        .merge_wr_data1  (store_merge_wr_data1),
        .seq_rd_en       (seq_rd_en),
        .seq_rd_buffer   (seq_rd_buffer),
        .seq_rd_line     (seq_rd_line),
        .seq_rd_addr     (seq_rd_addr),
        .seq_rd_data     (seq_rd_data),
        .seq_wr_en       (seq_wr_en),
        .seq_wr_buffer   (seq_wr_buffer),
        .seq_wr_all      (seq_wr_all),
        .seq_wr_line     (seq_wr_line),
        .seq_wr_addr     (seq_wr_addr)
    );

    // Line sequencer and the two link sides
    wire         left_line_valid, left_line_ready;
    wire [15:0]  left_line_page, left_line_number;
    wire         left_line_spoiled, left_line_abort, left_line_last;
    wire         left_data_valid, left_data_ready;
    wire [127:0] left_data_word;
    wire         left_line_sent, left_side_reset, left_sent_window;
    wire         right_line_valid, right_line_ready;
    wire [15:0]  right_line_page, right_line_number;
    wire         right_line_spoiled, right_line_abort, right_line_last;
    wire         right_data_valid, right_data_ready;
    wire [127:0] right_data_word;
    wire         right_line_sent, right_side_reset, right_sent_window;

    wire [31:0]  status_lines_sent;
    wire [15:0]  status_latency_max;
    wire [15:0]  status_page;
    wire [15:0]  status_line;
    wire         status_line_spoiled;
    wire [15:0]  status_spoil_page;
    wire [3:0]   status_spoil_reason;
    wire [15:0]  status_spoil_line;
    wire [31:0]  status_trigger_count;
    wire [15:0]  status_top_of_form_count;
    wire [15:0]  status_triggers_dropped;
    wire [2:0]   status_pages_queued;
    wire         status_page_printing;

    rme_line_sequencer sequencer (
        .clk                      (core_clk),
        .rst                      (core_rst_sequencer),
        .encoder_trigger          (encoder_trigger),
        .top_of_form              (top_of_form),
        .print_enable             (print_enable),
        .page_valid               (page_valid),
        .page_ready               (page_ready),
        .page_number              (page_number),
        .page_bands               (page_bands),
        .spoil_valid              (spoil_valid),
        .spoil_band               (spoil_band),
        .spoil_reason             (spoil_reason),
        .array_lost               (hr_array_lost),
        .page_done_valid          (page_done_valid),
        .page_done_number         (page_done_number),
        .page_done_spoiled        (page_done_spoiled),
        .page_done_reason         (page_done_reason),
        .page_done_line           (page_done_line),
        .merge_handed             (merge_handed),
        .merge_release            (merge_release),
        .store_rd_en              (seq_rd_en),
        .store_rd_buffer          (seq_rd_buffer),
        .store_rd_line            (seq_rd_line),
        .store_rd_addr            (seq_rd_addr),
        .store_rd_data            (seq_rd_data),
        .store_wr_en              (seq_wr_en),
        .store_wr_buffer          (seq_wr_buffer),
        .store_wr_all             (seq_wr_all),
        .store_wr_line            (seq_wr_line),
        .store_wr_addr            (seq_wr_addr),
        .left_line_valid          (left_line_valid),
        .left_line_ready          (left_line_ready),
        .left_line_page           (left_line_page),
        .left_line_number         (left_line_number),
        .left_line_spoiled        (left_line_spoiled),
        .left_line_abort          (left_line_abort),
        .left_line_last           (left_line_last),
        .left_data_valid          (left_data_valid),
        .left_data_ready          (left_data_ready),
        .left_data_word           (left_data_word),
        .left_line_sent           (left_line_sent),
        .left_side_reset          (left_side_reset),
        .left_sent_window         (left_sent_window),
        .right_line_valid         (right_line_valid),
        .right_line_ready         (right_line_ready),
        .right_line_page          (right_line_page),
        .right_line_number        (right_line_number),
        .right_line_spoiled       (right_line_spoiled),
        .right_line_abort         (right_line_abort),
        .right_line_last          (right_line_last),
        .right_data_valid         (right_data_valid),
        .right_data_ready         (right_data_ready),
        .right_data_word          (right_data_word),
        .right_line_sent          (right_line_sent),
        .right_side_reset         (right_side_reset),
        .right_sent_window        (right_sent_window),
        .latency_clear            (1'b0),
        .status_lines_sent        (status_lines_sent),
        .status_latency_max       (status_latency_max),
        .status_page              (status_page),
        .status_line              (status_line),
        .status_line_spoiled      (status_line_spoiled),
        .status_spoil_page        (status_spoil_page),
        .status_spoil_reason      (status_spoil_reason),
        .status_spoil_line        (status_spoil_line),
        .status_trigger_count     (status_trigger_count),
        .status_top_of_form_count (status_top_of_form_count),
        .status_triggers_dropped  (status_triggers_dropped),
        .status_pages_queued      (status_pages_queued),
        .status_page_printing     (status_page_printing)
    );

    rme_link_side #(.SIDE(0)) link_left (
        .core_clk     (core_clk),
        .core_rst     (core_rst),
        .line_valid   (left_line_valid),
        .line_ready   (left_line_ready),
        .line_page    (left_line_page),
        .line_number  (left_line_number),
        .line_spoiled (left_line_spoiled),
        .line_abort   (left_line_abort),
        .line_last    (left_line_last),
        .data_valid   (left_data_valid),
        .data_ready   (left_data_ready),
        .data_word    (left_data_word),
        .line_sent    (left_line_sent),
        .side_reset   (left_side_reset),
        .sent_window  (left_sent_window),
        .link_closing (link_left_closing),
        .link_closed  (link_left_closed),
        .link_clk     (link_left_clk),
        .link_rst     (link_left_rst),
        .lane_bits    (link_left_lane_bits)
    );

    rme_link_side #(.SIDE(1)) link_right (
        .core_clk     (core_clk),
        .core_rst     (core_rst),
        .line_valid   (right_line_valid),
        .line_ready   (right_line_ready),
        .line_page    (right_line_page),
        .line_number  (right_line_number),
        .line_spoiled (right_line_spoiled),
        .line_abort   (right_line_abort),
        .line_last    (right_line_last),
        .data_valid   (right_data_valid),
        .data_ready   (right_data_ready),
        .data_word    (right_data_word),
        .line_sent    (right_line_sent),
        .side_reset   (right_side_reset),
        .sent_window  (right_sent_window),
        .link_closing (link_right_closing),
        .link_closed  (link_right_closed),
        .link_clk     (link_right_clk),
        .link_rst     (link_right_rst),
        .lane_bits    (link_right_lane_bits)
    );

    // Page results held for the registers
    reg [15:0] last_page;
    reg        last_spoiled;
    reg [3:0]  last_reason;
    reg [15:0] spoil_line;
    reg [15:0] refusal_page;
    reg [3:0]  refusal_outcome;
    reg [15:0] refusal_detail;
    reg [3:0]  corrupt_report_code;
    reg [10:0] corrupt_report_object;
    reg [31:0] corrupt_report_where;
    reg [31:0] band_reads;
    reg [31:0] band_bytes;
    reg [31:0] band_lane_cycles;
    reg [31:0] band_hyperram_wait;

    always @(posedge core_clk or posedge core_rst) begin
        if (core_rst) begin
            last_page             <= 16'd0;
            last_spoiled          <= 1'b0;
            last_reason           <= 4'd0;
            spoil_line            <= 16'd0;
            refusal_page          <= 16'd0;
            refusal_outcome       <= 4'd0;
            refusal_detail        <= 16'd0;
            corrupt_report_code   <= 4'd0;
            corrupt_report_object <= 11'd0;
            corrupt_report_where  <= 32'd0;
            band_reads            <= 32'd0;
            band_bytes            <= 32'd0;
            band_lane_cycles      <= 32'd0;
            band_hyperram_wait    <= 32'd0;
        end else begin
            if (page_done_valid) begin
                last_page    <= page_done_number;
                last_spoiled <= page_done_spoiled;
                last_reason  <= page_done_reason;
                spoil_line   <= page_done_line;
            end
            if (refuse_valid) begin
                refusal_page    <= refuse_number;
                refusal_outcome <= {2'd0, refuse_outcome};
                refusal_detail  <= refuse_detail;
            end
            if (report_valid) begin
                corrupt_report_code   <= report_code;
                corrupt_report_object <= report_object;
                corrupt_report_where  <= {4'd0, report_tile_row, 4'd0, report_line,
                                          1'b0, report_color, report_column};
            end
            if (band_status_valid) begin
                band_reads         <= band_status_reads;
                band_bytes         <= band_status_bytes;
                band_lane_cycles   <= {8'd0, band_status_lane};
                band_hyperram_wait <= {8'd0, band_status_wait};
            end
        end
    end

    // Report the lost array when its clear starts, so the clear that a sweep resumes
    // after a core reset reports it again, because the reset cleared EVENTS and the
    // event queue after the controller's report had been acknowledged
    wire array_lost_event = dir_clear_started;

    // Status events, one pending per source, sent to the host in a fixed order
    reg        pending_done;
    reg        pending_corrupt;
    reg        pending_lost;
    reg        pending_refused;
    reg [31:0] done_argument0, done_argument1, done_argument2;
    reg [31:0] corrupt_argument0, corrupt_argument1, corrupt_argument2;
    reg [31:0] refused_argument0, refused_argument1, refused_argument2;

    wire send_done    = pending_done;
    wire send_corrupt = !pending_done && pending_corrupt;
    wire send_lost    = !pending_done && !pending_corrupt && pending_lost;
    wire send_refused = !pending_done && !pending_corrupt && !pending_lost && pending_refused;

    assign event_valid     = pending_done || pending_corrupt || pending_lost || pending_refused;
    assign event_code      = send_done ? 4'd2 : send_corrupt ? 4'd3 : send_lost ? 4'd4 : 4'd5;
    assign event_argument0 = send_done ? done_argument0 : send_corrupt ? corrupt_argument0 :
                             send_lost ? 32'd0 : refused_argument0;
    assign event_argument1 = send_done ? done_argument1 : send_corrupt ? corrupt_argument1 :
                             send_lost ? 32'd0 : refused_argument1;
    assign event_argument2 = send_done ? done_argument2 : send_corrupt ? corrupt_argument2 :
                             send_lost ? 32'd0 : refused_argument2;

    wire event_taken = event_valid && event_ready;

    always @(posedge core_clk or posedge core_rst) begin
        if (core_rst) begin
            pending_done    <= 1'b0;
            pending_corrupt <= 1'b0;
            pending_lost    <= 1'b0;
            pending_refused <= 1'b0;
        end else begin
            if (page_done_valid)
                pending_done <= 1'b1;
            else if (event_taken && send_done)
                pending_done <= 1'b0;
            if (report_valid)
                pending_corrupt <= 1'b1;
            else if (event_taken && send_corrupt)
                pending_corrupt <= 1'b0;
            if (array_lost_event)
                pending_lost <= 1'b1;
            else if (event_taken && send_lost)
                pending_lost <= 1'b0;
            if (refuse_valid)
                pending_refused <= 1'b1;
            else if (event_taken && send_refused)
                pending_refused <= 1'b0;
        end
    end

    always @(posedge core_clk) begin
        if (page_done_valid) begin
            done_argument0 <= {16'd0, page_done_number};
            done_argument1 <= {24'd0, page_done_reason, 3'd0, page_done_spoiled};
            done_argument2 <= {16'd0, page_done_line};
        end
        if (report_valid) begin
            corrupt_argument0 <= {28'd0, report_code};
            corrupt_argument1 <= {21'd0, report_object};
            corrupt_argument2 <= {4'd0, report_tile_row, 4'd0, report_line, 1'b0, report_color,
                                  report_column};
        end
        if (refuse_valid) begin
            refused_argument0 <= {16'd0, refuse_number};
            refused_argument1 <= {28'd0, refuse_reason};
            refused_argument2 <= {16'd0, refuse_detail};
        end
    end

    rme_registers registers (
        .clk                (core_clk),
        .rst                (core_rst),
        .reg_valid          (reg_valid),
        .reg_ready          (reg_ready),
        .reg_write          (reg_write),
        .reg_addr           (reg_addr),
        .reg_wdata          (reg_wdata),
        .reg_rvalid         (reg_rvalid),
        .reg_rdata          (reg_rdata),
        .print_enable       (print_enable),
        .mac_address        (mac_address),
        .queue_valid        (queue_valid),
        .queue_address      (queue_address),
        .queue_bytes        (queue_bytes),
        .status_interval    (status_interval),
        .session_active     (session_active),
        .waiting_session    (need_session),
        .directory_busy     (dir_busy),
        .link_up            (mac_link_up),
        .hyperram_ready     (hr_status_ready),
        .page_printing      (status_page_printing),
        .page_admitted      (status_pages_admitted != 2'd0),
        .pages_queued       (status_queue_count),
        .queue_full         (status_queue_full),
        .event_page_done    (page_done_valid),
        .event_page_spoiled (page_done_valid && page_done_spoiled),
        .event_page_refused (refuse_valid),
        .event_corrupt      (report_valid),
        .event_array_lost   (array_lost_event),
        .last_page          (last_page),
        .last_spoiled       (last_spoiled),
        .last_reason        (last_reason),
        .spoil_line         (spoil_line),
        .refusal_page       (refusal_page),
        .refusal_outcome    (refusal_outcome),
        .corrupt_code       (corrupt_report_code),
        .corrupt_object     (corrupt_report_object),
        .corrupt_where      (corrupt_report_where),
        .lines_sent         (status_lines_sent),
        .max_latency        ({16'd0, status_latency_max}),
        .triggers           (status_trigger_count),
        .position_line      (status_line),
        .position_page      (status_page),
        .band_reads         (band_reads),
        .band_bytes         (band_bytes),
        .band_lane_cycles   (band_lane_cycles),
        .band_hyperram_wait (band_hyperram_wait),
        .finish_overrun     ({status_finish_overruns, status_finish_worst}),
        .finish_overrun_band(status_finish_worst_band),
        .expected_sequence  (expected_sequence),
        .frames_accepted    (count_accepted),
        .frames_refused     (count_refused),
        .frames_dropped     (count_dropped),
        .replays_sent       (count_replays),
        .mac_counters       (mac_counters),
        .hyperram_status    ({hr_eye_width, hr_capture_phase, 4'd0, hr_capture_latency,
                              4'd0, hr_response_dropped, hr_double_latency_seen, hr_init_failed,
                              hr_status_ready})
    );

    // Trace probe and activity
    assign trace_probe = {lane_in_valid, lane_in_ready, page_valid, spoil_valid,
                          page_done_valid, left_line_valid, right_line_valid,
                          left_line_sent, right_line_sent, rx_valid, tx_valid,
                          hr_req_valid, hr_rd_valid, dir_busy, session_active,
                          report_valid, refuse_valid, band_status_valid};
    assign active = status_pages_queued != 3'd0;

    /* verilator lint_on UNUSEDSIGNAL */

endmodule

`default_nettype wire
