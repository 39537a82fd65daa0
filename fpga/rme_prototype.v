// Band merge prototype core
`default_nettype none

module rme_prototype (
    input  wire        ref_clk,
    input  wire        board_rst_n,
    input  wire [3:0]  pll_locked_raw,

    input  wire        core_clk,
    input  wire        hyperram_clk,
    input  wire        eth_tx_clk,
    input  wire        eth_rx_clk,
    input  wire        link_left_clk,
    input  wire        link_right_clk,
    input  wire        usb_clk,

    output wire        link_left_eclk_stop,
    output wire        link_left_ddr_rst,
    output wire        link_right_eclk_stop,
    output wire        link_right_ddr_rst,
    output wire        hyperram_divider_rst,
    output wire        hyperram_eclk_stop,
    output wire        hyperram_device_restart,
    output wire        hyperram_rst,

    input  wire        encoder_trigger,
    input  wire        top_of_form,
    output wire [2:0]  status_led,

    output wire [1:0]  hyperram_phy_cs_n,
    output wire        hyperram_phy_ck_enable,
    output wire [15:0] hyperram_phy_dq_out,
    output wire        hyperram_phy_dq_oe,
    output wire [1:0]  hyperram_phy_rwds_out,
    output wire        hyperram_phy_rwds_oe,
    input  wire [15:0] hyperram_phy_dq_in,
    input  wire [1:0]  hyperram_phy_rwds_in,
    input  wire [1:0]  hyperram_phy_rwds_edge,
    output wire [7:0]  hyperram_phy_capture_phase,
    input  wire        hyperram_phy_phase_ready,
    input  wire        hyperram_phy_device_ready,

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

    output wire [27:0] link_left_lane_bits,
    output wire [27:0] link_right_lane_bits,

    input  wire [7:0]  usb_data_in,
    output wire [7:0]  usb_data_out,
    output wire        usb_data_oe,
    input  wire        usb_rxf_n,
    input  wire        usb_txe_n,
    output wire        usb_rd_n,
    output wire        usb_wr_n,
    output wire        usb_oe_n
);

    // Clock-activity monitors
    wire ref_rst;
    wire rxc_present;
    wire rxc_running;
    wire usb_clk_present;
    wire usb_clk_running;

    rme_clock_monitor #(.RUN_CYCLES(2500)) rxc_monitor (
        .monitored_clk (eth_rx_clk),
        .ref_clk       (ref_clk),
        .ref_rst       (ref_rst),
        .present       (rxc_present),
        .running       (rxc_running)
    );

    rme_clock_monitor #(.RUN_CYCLES(2500)) usb_clk_monitor (
        .monitored_clk (usb_clk),
        .ref_clk       (ref_clk),
        .ref_rst       (ref_rst),
        .present       (usb_clk_present),
        .running       (usb_clk_running)
    );

    // Reset controllers
    wire       core_rst;
    wire [3:0] core_rst_merge;
    wire       core_rst_sequencer;
    wire       eth_rx_rst;
    wire       eth_tx_rst;
    wire       link_left_rst;
    wire       link_right_rst;
    wire       core_closing;
    wire       hyperram_closing;
    wire       eth_tx_closing;
    wire       eth_rx_closing;
    wire       usb_closing;
    wire       link_left_closing;
    wire       link_left_closed;
    wire       link_right_closing;
    wire       link_right_closed;
    wire       usb_rst;
    wire [6:0] soft_reset;
    wire [6:0] domain_hold;
    wire [3:0] pll_locked;

    rme_reset_controller reset_controller (
        .ref_clk              (ref_clk),
        .ref_rst              (ref_rst),
        .board_rst_n          (board_rst_n),
        .pll_locked           (pll_locked_raw),
        .rxc_running          (rxc_running),
        .usb_clk_running      (usb_clk_running),
        .usb_clk              (usb_clk),
        .usb_rst              (usb_rst),
        .soft_reset           (soft_reset),
        .core_clk             (core_clk),
        .core_rst             (core_rst),
        .core_rst_merge       (core_rst_merge),
        .core_rst_sequencer   (core_rst_sequencer),
        .hyperram_clk         (hyperram_clk),
        .hyperram_rst         (hyperram_rst),
        .eth_tx_clk           (eth_tx_clk),
        .eth_tx_rst           (eth_tx_rst),
        .eth_rx_clk           (eth_rx_clk),
        .eth_rx_rst           (eth_rx_rst),
        .link_left_clk        (link_left_clk),
        .link_left_rst        (link_left_rst),
        .link_right_clk       (link_right_clk),
        .link_right_rst       (link_right_rst),
        .core_closing         (core_closing),
        .hyperram_closing     (hyperram_closing),
        .eth_tx_closing       (eth_tx_closing),
        .eth_rx_closing       (eth_rx_closing),
        .usb_closing          (usb_closing),
        .link_left_closing    (link_left_closing),
        .link_left_closed     (link_left_closed),
        .link_right_closing   (link_right_closing),
        .link_right_closed    (link_right_closed),
        .link_left_eclk_stop  (link_left_eclk_stop),
        .link_left_ddr_rst    (link_left_ddr_rst),
        .link_right_eclk_stop (link_right_eclk_stop),
        .link_right_ddr_rst   (link_right_ddr_rst),
        .hyperram_eclk_stop   (hyperram_eclk_stop),
        .hyperram_divider_rst (hyperram_divider_rst),
        .hyperram_device_restart (hyperram_device_restart),
        .domain_hold          (domain_hold),
        .pll_locked_stable    (pll_locked)
    );

    // Status seen by the host port
    wire [14:0] status_sync;

    rme_sync_bit #(.STAGES(2), .WIDTH(15)) status_cross (
        .clk (usb_clk),
        .rst (usb_rst),
        .d   ({domain_hold, usb_clk_running, usb_clk_present, rxc_running, rxc_present, pll_locked}),
        .q   (status_sync)
    );

    wire [31:0] status_word = {17'd0, status_sync};

    // USB host port
    wire        reg_valid;
    wire        reg_ready;
    wire        reg_write;
    wire [15:0] reg_addr;
    wire [31:0] reg_wdata;
    wire        reg_rvalid;
    wire [31:0] reg_rdata;
    wire        trace_arm;
    wire        trace_force;
    wire [12:0] trace_post;
    wire [35:0] trace_mask;
    wire [35:0] trace_value;
    wire [3:0]  trace_state;
    wire [12:0] trace_trigger_address;
    wire [12:0] trace_end_address;
    wire        trace_read_en;
    wire [12:0] trace_read_address;
    wire [35:0] trace_read_data;

    rme_host_port host_port (
        .usb_clk               (usb_clk),
        .usb_rst               (usb_rst),
        .usb_closing           (usb_closing),
        .pad_data_in           (usb_data_in),
        .pad_data_out          (usb_data_out),
        .pad_data_oe           (usb_data_oe),
        .pad_rxf_n             (usb_rxf_n),
        .pad_txe_n             (usb_txe_n),
        .pad_rd_n              (usb_rd_n),
        .pad_wr_n              (usb_wr_n),
        .pad_oe_n              (usb_oe_n),
        /* verilator lint_off PINCONNECTEMPTY */
        .pad_siwu_n            (),  // SIWU# is tied high on the board
        /* verilator lint_on PINCONNECTEMPTY */
        .core_clk              (core_clk),
        .core_rst              (core_rst),
        .core_closing          (core_closing),
        .reg_valid             (reg_valid),
        .reg_ready             (reg_ready),
        .reg_write             (reg_write),
        .reg_addr              (reg_addr),
        .reg_wdata             (reg_wdata),
        .reg_rvalid            (reg_rvalid),
        .reg_rdata             (reg_rdata),
        .soft_reset            (soft_reset),
        .status_word           (status_word),
        .trace_arm             (trace_arm),
        .trace_force           (trace_force),
        .trace_post            (trace_post),
        .trace_mask            (trace_mask),
        .trace_value           (trace_value),
        .trace_state           (trace_state),
        .trace_trigger_address (trace_trigger_address),
        .trace_end_address     (trace_end_address),
        .trace_read_en         (trace_read_en),
        .trace_read_address    (trace_read_address),
        .trace_read_data       (trace_read_data)
    );

    // Trace capture
    wire [35:0] trace_probe;

    rme_trace_capture trace_capture (
        .clk             (core_clk),
        .rst             (core_rst),
        .probe           (trace_probe),
        .usb_clk         (usb_clk),
        .usb_rst         (usb_rst),
        .usb_closing     (usb_closing),
        .arm             (trace_arm),
        .force_trigger   (trace_force),
        .post_count      (trace_post),
        .trigger_mask    (trace_mask),
        .trigger_value   (trace_value),
        .state           (trace_state),
        .trigger_address (trace_trigger_address),
        .end_address     (trace_end_address),
        .read_en         (trace_read_en),
        .read_address    (trace_read_address),
        .read_data       (trace_read_data)
    );

    // Subsystem
    wire subsystem_active;

    rme_subsystem subsystem (
        .core_clk               (core_clk),
        .core_rst               (core_rst),
        .core_rst_merge         (core_rst_merge),
        .core_rst_sequencer     (core_rst_sequencer),
        .hyperram_clk           (hyperram_clk),
        .hyperram_rst           (hyperram_rst),
        .eth_tx_clk             (eth_tx_clk),
        .eth_tx_rst             (eth_tx_rst),
        .eth_rx_clk             (eth_rx_clk),
        .eth_rx_rst             (eth_rx_rst),
        .link_left_clk          (link_left_clk),
        .link_left_rst          (link_left_rst),
        .link_right_clk         (link_right_clk),
        .link_right_rst         (link_right_rst),
        .core_closing           (core_closing),
        .hyperram_closing       (hyperram_closing),
        .eth_tx_closing         (eth_tx_closing),
        .eth_rx_closing         (eth_rx_closing),
        .link_left_closing      (link_left_closing),
        .link_left_closed       (link_left_closed),
        .link_right_closing     (link_right_closing),
        .link_right_closed      (link_right_closed),
        .reg_valid              (reg_valid),
        .reg_ready              (reg_ready),
        .reg_write              (reg_write),
        .reg_addr               (reg_addr),
        .reg_wdata              (reg_wdata),
        .reg_rvalid             (reg_rvalid),
        .reg_rdata              (reg_rdata),
        .encoder_trigger        (encoder_trigger),
        .top_of_form            (top_of_form),
        .hyperram_cs_n          (hyperram_phy_cs_n),
        .hyperram_ck_enable     (hyperram_phy_ck_enable),
        .hyperram_dq_out        (hyperram_phy_dq_out),
        .hyperram_dq_oe         (hyperram_phy_dq_oe),
        .hyperram_rwds_out      (hyperram_phy_rwds_out),
        .hyperram_rwds_oe       (hyperram_phy_rwds_oe),
        .hyperram_dq_in         (hyperram_phy_dq_in),
        .hyperram_rwds_in       (hyperram_phy_rwds_in),
        .hyperram_rwds_edge_in  (hyperram_phy_rwds_edge),
        .hyperram_capture_phase (hyperram_phy_capture_phase),
        .hyperram_phase_ready   (hyperram_phy_phase_ready),
        .hyperram_device_ready  (hyperram_phy_device_ready),
        .eth_rx_data            (eth_rx_data),
        .eth_rx_dv              (eth_rx_dv),
        .eth_rx_er              (eth_rx_er),
        .eth_tx_data            (eth_tx_data),
        .eth_tx_en              (eth_tx_en),
        .eth_tx_er              (eth_tx_er),
        .mdc                    (mdc),
        .mdio_out               (mdio_out),
        .mdio_oe                (mdio_oe),
        .mdio_in                (mdio_in),
        .link_left_lane_bits    (link_left_lane_bits),
        .link_right_lane_bits   (link_right_lane_bits),
        .trace_probe            (trace_probe),
        .active                 (subsystem_active)
    );

    // Status LEDs
    assign status_led[0] = &pll_locked;
    assign status_led[1] = rxc_running;
    assign status_led[2] = subsystem_active;

endmodule

`default_nettype wire
