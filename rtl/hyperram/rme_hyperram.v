// HyperRAM controller
`default_nettype none

module rme_hyperram #(
    parameter        LATENCY   = 6,
    parameter [15:0] CR0_VALUE = 16'h8F17,
    parameter        TRACKING  = 1,
    parameter        KEEPALIVE_CLOCKS = 262144,
    parameter        MOVE_SPACING = 4096,
    parameter        HOP_MOVES = 8,
    parameter [4:0]  OTHER_SETTLE = 5'd16
) (
    input  wire        core_clk,
    input  wire        core_rst,
    input  wire        core_closing,
    input  wire        hyperram_clk,
    input  wire        hyperram_rst,
    input  wire        hyperram_closing,

    // Request ports, core domain
    input  wire [2:0]  req_valid,
    output wire [2:0]  req_ready,
    input  wire [2:0]  req_write,
    input  wire [62:0] req_addr,
    input  wire [23:0] req_words,
    input  wire [2:0]  wr_valid,
    output wire [2:0]  wr_ready,
    input  wire [95:0] wr_data,
    output wire [2:0]  rd_valid,
    input  wire [2:0]  rd_ready,
    output wire [95:0] rd_data,
    output wire [2:0]  rd_last,
    output wire [2:0]  rd_error,
    output wire [2:0]  done_valid,
    output wire [2:0]  done_error,

    // Ports 1 and 2 may start a burst, port 1's request is not held back, and
    // ports 1 and 2 are held to one burst on the device
    input  wire        other_open,
    input  wire        port1_own,
    input  wire        other_hold,

    // Status, core domain
    output wire        status_ready,
    output wire        device_reset_detected,
    input  wire        device_reset_kept,
    output wire        status_init_failed,
    output wire [7:0]  status_capture_phase,
    output wire [3:0]  status_capture_latency,
    output wire [7:0]  status_eye_width,
    output wire        status_double_latency,
    output wire        status_response_dropped,

    // PHY parallel side, hyperram domain
    output wire [1:0]  phy_cs_n,
    output wire        phy_ck_enable,
    output wire [15:0] phy_dq_out,
    output wire        phy_dq_oe,
    output wire [1:0]  phy_rwds_out,
    output wire        phy_rwds_oe,
    input  wire [15:0] phy_dq_in,
    input  wire [1:0]  phy_rwds_in,
    input  wire [1:0]  phy_rwds_edge_in,
    output wire [7:0]  phy_capture_phase,
    input  wire        phy_phase_ready,
    input  wire        phy_device_ready
);

    // Command FIFO, core to hyperram
    wire        cmd_wr_valid;
    wire        cmd_wr_ready;
    wire [31:0] cmd_wr_data;
    wire        cmd_wr_first;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [9:0]  cmd_wr_level;
    /* verilator lint_on UNUSEDSIGNAL */
    wire        cmd_wr_flush;
    wire        cmd_rd_valid;
    wire        cmd_rd_ready;
    wire [31:0] cmd_rd_data;
    wire        cmd_rd_first;
    wire [9:0]  cmd_rd_level;
    wire        cmd_rd_flush;

    rme_async_fifo #(
        .DATA_WIDTH (32),
        .ADDR_WIDTH (9)
    ) command_fifo (
        .wr_clk   (core_clk),
        .wr_rst   (core_rst),
        .wr_closing (core_closing),
        .wr_valid (cmd_wr_valid),
        .wr_ready (cmd_wr_ready),
        .wr_data  (cmd_wr_data),
        .wr_first (cmd_wr_first),
        .wr_level (cmd_wr_level),
        .wr_flush (cmd_wr_flush),
        .rd_clk   (hyperram_clk),
        .rd_rst   (hyperram_rst),
        .rd_closing (hyperram_closing),
        .rd_valid (cmd_rd_valid),
        .rd_ready (cmd_rd_ready),
        .rd_data  (cmd_rd_data),
        .rd_first (cmd_rd_first),
        .rd_level (cmd_rd_level),
        .rd_flush (cmd_rd_flush)
    );

    // Response FIFO, hyperram to core
    wire        rsp_wr_valid;
    wire        rsp_wr_ready;
    wire [34:0] rsp_wr_data;
    wire        rsp_wr_first;
    wire [9:0]  rsp_wr_level;
    wire        rsp_wr_flush;
    wire        rsp_rd_valid;
    wire        rsp_rd_ready;
    wire [34:0] rsp_rd_data;
    wire        rsp_rd_first;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [9:0]  rsp_rd_level;
    /* verilator lint_on UNUSEDSIGNAL */
    wire        rsp_rd_flush;

    rme_async_fifo #(
        .DATA_WIDTH (35),
        .ADDR_WIDTH (9)
    ) response_fifo (
        .wr_clk   (hyperram_clk),
        .wr_rst   (hyperram_rst),
        .wr_closing (hyperram_closing),
        .wr_valid (rsp_wr_valid),
        .wr_ready (rsp_wr_ready),
        .wr_data  (rsp_wr_data),
        .wr_first (rsp_wr_first),
        .wr_level (rsp_wr_level),
        .wr_flush (rsp_wr_flush),
        .rd_clk   (core_clk),
        .rd_rst   (core_rst),
        .rd_closing (core_closing),
        .rd_valid (rsp_rd_valid),
        .rd_ready (rsp_rd_ready),
        .rd_data  (rsp_rd_data),
        .rd_first (rsp_rd_first),
        .rd_level (rsp_rd_level),
        .rd_flush (rsp_rd_flush)
    );

    // Controller state into the core domain
    // The status fields change only while the controller is not ready, so
    // they are read only while the synchronized ready is high.
    wire        sequencer_ready;
    wire        sequencer_device_reset;
    wire        sequencer_init_failed;
    wire [7:0]  sequencer_capture_phase;
    wire [3:0]  sequencer_latency;
    wire [7:0]  sequencer_eye_width;
    wire        sequencer_double_latency;
    wire        sequencer_response_dropped;
    wire        ready_sync;
    wire [21:0] status_sync;

    rme_sync_bit #(.STAGES(2), .WIDTH(1)) ready_cross (
        .clk (core_clk),
        .rst (core_rst),
        .d   (sequencer_ready),
        .q   (ready_sync)
    );

    rme_sync_bit #(.STAGES(2), .WIDTH(22)) status_cross (
        .clk (core_clk),
        .rst (core_rst),
        .d   ({sequencer_response_dropped, sequencer_init_failed, sequencer_capture_phase,
               sequencer_latency, sequencer_eye_width}),
        .q   (status_sync)
    );

    // Hand the lost array to the core as a level
    // The level has no reset, so that a hyperram reset during the handshake
    // neither drops a report nor makes one. The core pulses device_reset_detected
    // once when it sees the level, but acknowledges it only when device_reset_kept
    // says that the report's effect outlives a core reset (the directory has written
    // the mark of its clear walk). A core reset before that clears the core side
    // only, so the core takes the level again after its release and pulses once more.
    // The next report needs a whole start-up, long after the acknowledge has fallen.
    /* verilator lint_off PROCASSINIT */
    reg  array_lost = 1'b0;
    /* verilator lint_on PROCASSINIT */
    reg  array_lost_seen;
    reg  array_lost_taken;
    wire array_lost_sync;
    wire array_lost_taken_sync;

    always @(posedge hyperram_clk)
        array_lost <= sequencer_device_reset | (array_lost & ~array_lost_taken_sync);

    rme_sync_bit #(.STAGES(2), .WIDTH(1)) lost_cross (
        .clk (core_clk),
        .rst (core_rst),
        .d   (array_lost),
        .q   (array_lost_sync)
    );

    always @(posedge core_clk or posedge core_rst)
        if (core_rst) begin
            array_lost_seen  <= 1'b0;
            array_lost_taken <= 1'b0;
        end else begin
            array_lost_seen  <= array_lost_sync;
            array_lost_taken <= array_lost_sync &
                                (array_lost_taken | (array_lost_seen & device_reset_kept));
        end

    rme_sync_bit #(.STAGES(2), .WIDTH(1)) taken_cross (
        .clk (hyperram_clk),
        .rst (hyperram_rst),
        .d   (array_lost_taken),
        .q   (array_lost_taken_sync)
    );

    assign device_reset_detected = array_lost_sync & ~array_lost_seen;

    rme_pulse_sync double_latency_cross (
        .src_clk   (hyperram_clk),
        .src_rst   (hyperram_rst),
        .src_pulse (sequencer_double_latency),
        .dst_clk   (core_clk),
        .dst_rst   (core_rst),
        .dst_pulse (status_double_latency)
    );

    assign status_ready            = ready_sync;
    assign status_response_dropped = status_sync[21];
    assign status_init_failed      = status_sync[20];
    assign status_capture_phase    = status_sync[19:12];
    assign status_capture_latency  = status_sync[11:8];
    assign status_eye_width        = status_sync[7:0];

    // Core domain
    rme_hyperram_arbiter #(
        .OTHER_SETTLE (OTHER_SETTLE)
    ) arbiter (
        .clk              (core_clk),
        .rst              (core_rst),
        .req_valid        (req_valid),
        .req_ready        (req_ready),
        .req_write        (req_write),
        .req_addr         (req_addr),
        .req_words        (req_words),
        .wr_valid         (wr_valid),
        .wr_ready         (wr_ready),
        .wr_data          (wr_data),
        .rd_valid         (rd_valid),
        .rd_ready         (rd_ready),
        .rd_data          (rd_data),
        .rd_last          (rd_last),
        .rd_error         (rd_error),
        .done_valid       (done_valid),
        .done_error       (done_error),
        .other_open       (other_open),
        .port1_own        (port1_own),
        .other_hold       (other_hold),
        .controller_ready (ready_sync),
        .cmd_valid        (cmd_wr_valid),
        .cmd_ready        (cmd_wr_ready),
        .cmd_data         (cmd_wr_data),
        .cmd_first        (cmd_wr_first),
        .cmd_flush        (cmd_wr_flush),
        .rsp_valid        (rsp_rd_valid),
        .rsp_ready        (rsp_rd_ready),
        .rsp_data         (rsp_rd_data),
        .rsp_first        (rsp_rd_first),
        .rsp_flush        (rsp_rd_flush)
    );

    // Let the tracking's own reads and hops start only while ports 1 and 2 may.
    // Register the window first, because it comes from a compare that can glitch.
    reg  other_open_reg;
    wire other_open_sync;

    always @(posedge core_clk or posedge core_rst)
        if (core_rst)
            other_open_reg <= 1'b0;
        else
            other_open_reg <= other_open;

    rme_sync_bit #(.STAGES(2), .WIDTH(1)) window_cross (
        .clk (hyperram_clk),
        .rst (hyperram_rst),
        .d   (other_open_reg),
        .q   (other_open_sync)
    );

    // Hyperram domain
    rme_hyperram_sequencer #(
        .LATENCY     (LATENCY),
        .CR0_VALUE   (CR0_VALUE),
        .FIFO_DEPTH  (512),
        .LEVEL_WIDTH (10),
        .TRACKING    (TRACKING),
        .KEEPALIVE_CLOCKS (KEEPALIVE_CLOCKS),
        .MOVE_SPACING (MOVE_SPACING),
        .HOP_MOVES   (HOP_MOVES)
    ) sequencer (
        .clk               (hyperram_clk),
        .rst               (hyperram_rst),
        .cmd_valid         (cmd_rd_valid),
        .cmd_ready         (cmd_rd_ready),
        .cmd_data          (cmd_rd_data),
        .cmd_first         (cmd_rd_first),
        .cmd_level         (cmd_rd_level),
        .cmd_flush         (cmd_rd_flush),
        .rsp_valid         (rsp_wr_valid),
        .rsp_ready         (rsp_wr_ready),
        .rsp_data          (rsp_wr_data),
        .rsp_first         (rsp_wr_first),
        .rsp_level         (rsp_wr_level),
        .rsp_flush         (rsp_wr_flush),
        .phy_cs_n          (phy_cs_n),
        .phy_ck_enable     (phy_ck_enable),
        .phy_dq_out        (phy_dq_out),
        .phy_dq_oe         (phy_dq_oe),
        .phy_rwds_out      (phy_rwds_out),
        .phy_rwds_oe       (phy_rwds_oe),
        .phy_dq_in         (phy_dq_in),
        .phy_rwds_in       (phy_rwds_in),
        .phy_rwds_edge_in  (phy_rwds_edge_in),
        .phy_capture_phase (phy_capture_phase),
        .phy_phase_ready   (phy_phase_ready),
        .phy_device_ready  (phy_device_ready),
        .track_window      (other_open_sync),
        .ready             (sequencer_ready),
        .device_reset      (sequencer_device_reset),
        .init_failed       (sequencer_init_failed),
        .capture_phase     (sequencer_capture_phase),
        .capture_latency   (sequencer_latency),
        .eye_width         (sequencer_eye_width),
        .double_latency    (sequencer_double_latency),
        .response_dropped  (sequencer_response_dropped)
    );

endmodule

`default_nettype wire
