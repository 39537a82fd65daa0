// RGMII MAC with pause-frame bridge
`default_nettype none

module rme_eth_mac #(
    parameter [47:0] STATION_MAC    = 48'h02_52_4D_45_00_01,
    parameter [4:0]  PHY_ADDRESS    = 5'd1,
    parameter [15:0] PAUSE_QUANTA   = 16'd4096,
    parameter [15:0] REFRESH_QUANTA = 16'd2048,
    parameter        RX_HIGH_MARK   = 896,
    parameter        RX_LOW_MARK    = 576
) (
    input  wire        core_clk,
    input  wire        core_rst,
    input  wire        core_closing,
    input  wire        eth_rx_clk,
    input  wire        eth_rx_rst,
    input  wire        eth_rx_closing,
    input  wire        eth_tx_clk,
    input  wire        eth_tx_rst,
    input  wire        eth_tx_closing,

    output wire        rx_valid,
    input  wire        rx_ready,
    output wire [31:0] rx_data,
    output wire        rx_first,
    output wire        rx_last,
    output wire [1:0]  rx_last_bytes,
    output wire        rx_flush,

    input  wire        tx_valid,
    output wire        tx_ready,
    input  wire [31:0] tx_data,
    input  wire        tx_first,
    input  wire        tx_last,
    input  wire [1:0]  tx_last_bytes,

    output wire [11:0] rx_fifo_level,
    output wire        link_up,
    output wire [15:0] phy_status,
    output wire [31:0] count_rx_frames,
    output wire [31:0] count_rx_fcs_errors,
    output wire [31:0] count_rx_length_errors,
    output wire [31:0] count_rx_filtered,
    output wire [31:0] count_rx_dropped,
    output wire [31:0] count_tx_frames,
    output wire [31:0] count_tx_pause,
    output wire [31:0] count_tx_underruns,
    output reg  [31:0] count_tx_dropped,

    input  wire [7:0]  phy_rx_data,
    input  wire        phy_rx_dv,
    input  wire        phy_rx_er,
    output wire [7:0]  phy_tx_data,
    output wire        phy_tx_en,
    output wire        phy_tx_er,

    output wire        mdc,
    output wire        mdio_out,
    output wire        mdio_oe,
    input  wire        mdio_in
);

    // Receive path in eth_rx
    wire        rx_fifo_open;
    wire        rx_fifo_ready;
    wire        rx_fifo_valid;
    wire [35:0] rx_fifo_data;
    wire        rx_fifo_commit;
    wire        rx_fifo_discard;
    wire [11:0] rx_fifo_wr_level;
    wire        pause_request;
    wire        rx_event_good;
    wire        rx_event_fcs_error;
    wire        rx_event_length_error;
    wire        rx_event_filtered;
    wire        rx_event_dropped;

    rme_eth_rx #(
        .STATION_MAC (STATION_MAC),
        .LEVEL_WIDTH (12),
        .HIGH_MARK   (RX_HIGH_MARK),
        .LOW_MARK    (RX_LOW_MARK)
    ) receiver (
        .clk                (eth_rx_clk),
        .rst                (eth_rx_rst),
        .phy_rx_data        (phy_rx_data),
        .phy_rx_dv          (phy_rx_dv),
        .phy_rx_er          (phy_rx_er),
        .fifo_open          (rx_fifo_open),
        .fifo_ready         (rx_fifo_ready),
        .fifo_valid         (rx_fifo_valid),
        .fifo_data          (rx_fifo_data),
        .fifo_commit        (rx_fifo_commit),
        .fifo_discard       (rx_fifo_discard),
        .fifo_level         (rx_fifo_wr_level),
        .pause_request      (pause_request),
        .event_good         (rx_event_good),
        .event_fcs_error    (rx_event_fcs_error),
        .event_length_error (rx_event_length_error),
        .event_filtered     (rx_event_filtered),
        .event_dropped      (rx_event_dropped)
    );

    // Receive frame FIFO into core
    wire [35:0] rx_word;

    rme_eth_frame_fifo #(.ADDR_WIDTH(11), .DATA_WIDTH(36)) rx_fifo (
        .wr_clk     (eth_rx_clk),
        .wr_rst     (eth_rx_rst),
        .wr_closing (eth_rx_closing),
        .wr_open    (rx_fifo_open),
        .wr_valid   (rx_fifo_valid),
        .wr_ready   (rx_fifo_ready),
        .wr_data    (rx_fifo_data),
        .wr_commit  (rx_fifo_commit),
        .wr_discard (rx_fifo_discard),
        .wr_level   (rx_fifo_wr_level),
        .rd_clk     (core_clk),
        .rd_rst     (core_rst),
        .rd_closing (core_closing),
        .rd_valid   (rx_valid),
        .rd_ready   (rx_ready),
        .rd_data    (rx_word),
        .rd_level   (rx_fifo_level),
        .rd_flush   (rx_flush)
    );

    assign rx_first      = rx_word[35];
    assign rx_last       = rx_word[34];
    assign rx_last_bytes = rx_word[33:32];
    assign rx_data       = rx_word[31:0];

    // Transmit intake in core
    wire        tx_fifo_open;
    wire        tx_fifo_ready;
    wire        tx_fifo_valid;
    wire [35:0] tx_fifo_data;
    wire        tx_fifo_commit;
    wire        tx_fifo_discard;
    wire        tx_event_dropped;

    rme_eth_tx_queue #(.MAX_WORDS(379)) transmit_queue (
        .clk           (core_clk),
        .rst           (core_rst),
        .tx_valid      (tx_valid),
        .tx_ready      (tx_ready),
        .tx_data       (tx_data),
        .tx_first      (tx_first),
        .tx_last       (tx_last),
        .tx_last_bytes (tx_last_bytes),
        .fifo_open     (tx_fifo_open),
        .fifo_ready    (tx_fifo_ready),
        .fifo_valid    (tx_fifo_valid),
        .fifo_data     (tx_fifo_data),
        .fifo_commit   (tx_fifo_commit),
        .fifo_discard  (tx_fifo_discard),
        .event_dropped (tx_event_dropped)
    );

    // Transmit frame FIFO into eth_tx
    wire        tx_word_valid;
    wire        tx_word_ready;
    wire [35:0] tx_word;

    // The transmitter restarts at a first word by itself, so the flush and
    // levels of this FIFO are left open
    /* verilator lint_off UNUSEDSIGNAL */
    wire [9:0]  tx_fifo_wr_level;
    wire [9:0]  tx_fifo_rd_level;
    wire        tx_fifo_flush;
    /* verilator lint_on UNUSEDSIGNAL */

    rme_eth_frame_fifo #(.ADDR_WIDTH(9), .DATA_WIDTH(36)) tx_fifo (
        .wr_clk     (core_clk),
        .wr_rst     (core_rst),
        .wr_closing (core_closing),
        .wr_open    (tx_fifo_open),
        .wr_valid   (tx_fifo_valid),
        .wr_ready   (tx_fifo_ready),
        .wr_data    (tx_fifo_data),
        .wr_commit  (tx_fifo_commit),
        .wr_discard (tx_fifo_discard),
        .wr_level   (tx_fifo_wr_level),
        .rd_clk     (eth_tx_clk),
        .rd_rst     (eth_tx_rst),
        .rd_closing (eth_tx_closing),
        .rd_valid   (tx_word_valid),
        .rd_ready   (tx_word_ready),
        .rd_data    (tx_word),
        .rd_level   (tx_fifo_rd_level),
        .rd_flush   (tx_fifo_flush)
    );

    // Transmit path in eth_tx
    wire tx_pause_request;
    wire tx_event_frame;
    wire tx_event_pause;
    wire tx_event_underrun;

    rme_sync_bit #(.STAGES(2), .WIDTH(1)) pause_cross (
        .clk (eth_tx_clk),
        .rst (eth_tx_rst),
        .d   (pause_request),
        .q   (tx_pause_request)
    );

    rme_eth_tx #(
        .STATION_MAC    (STATION_MAC),
        .PAUSE_QUANTA   (PAUSE_QUANTA),
        .REFRESH_QUANTA (REFRESH_QUANTA)
    ) transmitter (
        .clk            (eth_tx_clk),
        .rst            (eth_tx_rst),
        .fifo_valid     (tx_word_valid),
        .fifo_ready     (tx_word_ready),
        .fifo_data      (tx_word),
        .pause_request  (tx_pause_request),
        .phy_tx_data    (phy_tx_data),
        .phy_tx_en      (phy_tx_en),
        .phy_tx_er      (phy_tx_er),
        .event_frame    (tx_event_frame),
        .event_pause    (tx_event_pause),
        .event_underrun (tx_event_underrun)
    );

    // PHY status poller
    rme_eth_mdio #(.PHY_ADDRESS(PHY_ADDRESS)) mdio_poller (
        .clk        (core_clk),
        .rst        (core_rst),
        .mdc        (mdc),
        .mdio_out   (mdio_out),
        .mdio_oe    (mdio_oe),
        .mdio_in    (mdio_in),
        .link_up    (link_up),
        .phy_status (phy_status)
    );

    // Counters into core
    rme_eth_event_counter rx_frames_counter (
        .src_clk (eth_rx_clk), .src_rst (eth_rx_rst), .src_closing (eth_rx_closing),
        .event_pulse (rx_event_good),
        .dst_clk (core_clk),   .dst_rst (core_rst),   .count (count_rx_frames)
    );

    rme_eth_event_counter rx_fcs_counter (
        .src_clk (eth_rx_clk), .src_rst (eth_rx_rst), .src_closing (eth_rx_closing),
        .event_pulse (rx_event_fcs_error),
        .dst_clk (core_clk),   .dst_rst (core_rst),   .count (count_rx_fcs_errors)
    );

    rme_eth_event_counter rx_length_counter (
        .src_clk (eth_rx_clk), .src_rst (eth_rx_rst), .src_closing (eth_rx_closing),
        .event_pulse (rx_event_length_error),
        .dst_clk (core_clk),   .dst_rst (core_rst),   .count (count_rx_length_errors)
    );

    rme_eth_event_counter rx_filtered_counter (
        .src_clk (eth_rx_clk), .src_rst (eth_rx_rst), .src_closing (eth_rx_closing),
        .event_pulse (rx_event_filtered),
        .dst_clk (core_clk),   .dst_rst (core_rst),   .count (count_rx_filtered)
    );

    rme_eth_event_counter rx_dropped_counter (
        .src_clk (eth_rx_clk), .src_rst (eth_rx_rst), .src_closing (eth_rx_closing),
        .event_pulse (rx_event_dropped),
        .dst_clk (core_clk),   .dst_rst (core_rst),   .count (count_rx_dropped)
    );

    rme_eth_event_counter tx_frames_counter (
        .src_clk (eth_tx_clk), .src_rst (eth_tx_rst), .src_closing (eth_tx_closing),
        .event_pulse (tx_event_frame),
        .dst_clk (core_clk),   .dst_rst (core_rst),   .count (count_tx_frames)
    );

    rme_eth_event_counter tx_pause_counter (
        .src_clk (eth_tx_clk), .src_rst (eth_tx_rst), .src_closing (eth_tx_closing),
        .event_pulse (tx_event_pause),
        .dst_clk (core_clk),   .dst_rst (core_rst),   .count (count_tx_pause)
    );

    rme_eth_event_counter tx_underrun_counter (
        .src_clk (eth_tx_clk), .src_rst (eth_tx_rst), .src_closing (eth_tx_closing),
        .event_pulse (tx_event_underrun),
        .dst_clk (core_clk),   .dst_rst (core_rst),   .count (count_tx_underruns)
    );

    always @(posedge core_clk or posedge core_rst) begin
        if (core_rst)
            count_tx_dropped <= 32'd0;
        else if (tx_event_dropped)
            count_tx_dropped <= count_tx_dropped + 32'd1;
    end

endmodule

`default_nettype wire
