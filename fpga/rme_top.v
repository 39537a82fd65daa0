// Band merge prototype top level
`default_nettype none

module rme_top (
    input  wire       ref_clk_ul,
    input  wire       ref_clk_ur,
    input  wire       ref_clk_ll,
    input  wire       ref_clk_lr,
    input  wire       board_rst_n,

    input  wire       encoder_trigger,
    input  wire       top_of_form,
    output wire [2:0] status_led,

    inout  wire [7:0] hyperram_dq,
    inout  wire       hyperram_rwds,
    output wire       hyperram_cs_n,
    output wire       hyperram_ck,
    output wire       hyperram_reset_n,

    input  wire       rgmii_rxc,
    input  wire [3:0] rgmii_rxd,
    input  wire       rgmii_rx_ctl,
    output wire       rgmii_txc,
    output wire [3:0] rgmii_txd,
    output wire       rgmii_tx_ctl,
    output wire       mdc,
    inout  wire       mdio,

    input  wire       usb_clkout,
    inout  wire [7:0] usb_data,
    input  wire       usb_rxf_n,
    input  wire       usb_txe_n,
    output wire       usb_rd_n,
    output wire       usb_wr_n,
    output wire       usb_oe_n,

    output wire [6:0] link_left,
    output wire [6:0] link_right
);

    // Upper-left PLL: 200 MHz for the HyperRAM edge clock, core 50 MHz
    // Settings are from ecppll. The unused PLL outputs stay unconnected.
    /* verilator lint_off PINMISSING */
    wire ref_clk = ref_clk_ul;
    wire hyperram_clk2x;
    wire core_clk;
    wire pll_ul_locked;

    (* FREQUENCY_PIN_CLKI = "25" *)
    (* FREQUENCY_PIN_CLKOP = "200" *)
    (* FREQUENCY_PIN_CLKOS = "50" *)
    (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
    (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA       ("DISABLED"),
        .INTFB_WAKE       ("DISABLED"),
        .STDBY_ENABLE     ("DISABLED"),
        .DPHASE_SOURCE    ("DISABLED"),
        .OUTDIVIDER_MUXA  ("DIVA"),
        .OUTDIVIDER_MUXB  ("DIVB"),
        .OUTDIVIDER_MUXC  ("DIVC"),
        .OUTDIVIDER_MUXD  ("DIVD"),
        .CLKI_DIV         (1),
        .CLKOP_ENABLE     ("ENABLED"),
        .CLKOP_DIV        (3),
        .CLKOP_CPHASE     (1),
        .CLKOP_FPHASE     (0),
        .CLKOS_ENABLE     ("ENABLED"),
        .CLKOS_DIV        (12),
        .CLKOS_CPHASE     (1),
        .CLKOS_FPHASE     (0),
        .FEEDBK_PATH      ("CLKOP"),
        .CLKFB_DIV        (8)
    ) pll_upper_left (
        .RST          (1'b0),
        .STDBY        (1'b0),
        .CLKI         (ref_clk_ul),
        .CLKOP        (hyperram_clk2x),
        .CLKOS        (core_clk),
        .CLKFB        (hyperram_clk2x),
        .PHASESEL0    (1'b0),
        .PHASESEL1    (1'b0),
        .PHASEDIR     (1'b1),
        .PHASESTEP    (1'b1),
        .PHASELOADREG (1'b1),
        .PLLWAKESYNC  (1'b0),
        .ENCLKOP      (1'b0),
        .ENCLKOS      (1'b0),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0),
        .LOCK         (pll_ul_locked)
    );

    // Upper-right PLL: eth_tx 125 MHz and its 90 degree copy for TXC
    wire eth_tx_clk;
    wire eth_tx_clk90;
    wire pll_ur_locked;

    (* FREQUENCY_PIN_CLKI = "25" *)
    (* FREQUENCY_PIN_CLKOP = "125" *)
    (* FREQUENCY_PIN_CLKOS = "125" *)
    (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
    (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA       ("DISABLED"),
        .INTFB_WAKE       ("DISABLED"),
        .STDBY_ENABLE     ("DISABLED"),
        .DPHASE_SOURCE    ("DISABLED"),
        .OUTDIVIDER_MUXA  ("DIVA"),
        .OUTDIVIDER_MUXB  ("DIVB"),
        .OUTDIVIDER_MUXC  ("DIVC"),
        .OUTDIVIDER_MUXD  ("DIVD"),
        .CLKI_DIV         (1),
        .CLKOP_ENABLE     ("ENABLED"),
        .CLKOP_DIV        (5),
        .CLKOP_CPHASE     (2),
        .CLKOP_FPHASE     (0),
        .CLKOS_ENABLE     ("ENABLED"),
        .CLKOS_DIV        (5),
        .CLKOS_CPHASE     (3),
        .CLKOS_FPHASE     (2),
        .FEEDBK_PATH      ("CLKOP"),
        .CLKFB_DIV        (5)
    ) pll_upper_right (
        .RST          (1'b0),
        .STDBY        (1'b0),
        .CLKI         (ref_clk_ur),
        .CLKOP        (eth_tx_clk),
        .CLKOS        (eth_tx_clk90),
        .CLKFB        (eth_tx_clk),
        .PHASESEL0    (1'b0),
        .PHASESEL1    (1'b0),
        .PHASEDIR     (1'b1),
        .PHASESTEP    (1'b1),
        .PHASELOADREG (1'b1),
        .PLLWAKESYNC  (1'b0),
        .ENCLKOP      (1'b0),
        .ENCLKOS      (1'b0),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0),
        .LOCK         (pll_ur_locked)
    );

    // Lower PLLs: 200 MHz edge clock of each link side
    wire link_left_pll_clk;
    wire link_right_pll_clk;
    wire pll_ll_locked;
    wire pll_lr_locked;

    (* FREQUENCY_PIN_CLKI = "25" *)
    (* FREQUENCY_PIN_CLKOP = "200" *)
    (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
    (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA       ("DISABLED"),
        .INTFB_WAKE       ("DISABLED"),
        .STDBY_ENABLE     ("DISABLED"),
        .DPHASE_SOURCE    ("DISABLED"),
        .OUTDIVIDER_MUXA  ("DIVA"),
        .OUTDIVIDER_MUXB  ("DIVB"),
        .OUTDIVIDER_MUXC  ("DIVC"),
        .OUTDIVIDER_MUXD  ("DIVD"),
        .CLKI_DIV         (1),
        .CLKOP_ENABLE     ("ENABLED"),
        .CLKOP_DIV        (3),
        .CLKOP_CPHASE     (1),
        .CLKOP_FPHASE     (0),
        .FEEDBK_PATH      ("CLKOP"),
        .CLKFB_DIV        (8)
    ) pll_lower_left (
        .RST          (1'b0),
        .STDBY        (1'b0),
        .CLKI         (ref_clk_ll),
        .CLKOP        (link_left_pll_clk),
        .CLKFB        (link_left_pll_clk),
        .PHASESEL0    (1'b0),
        .PHASESEL1    (1'b0),
        .PHASEDIR     (1'b1),
        .PHASESTEP    (1'b1),
        .PHASELOADREG (1'b1),
        .PLLWAKESYNC  (1'b0),
        .ENCLKOP      (1'b0),
        .ENCLKOS      (1'b0),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0),
        .LOCK         (pll_ll_locked)
    );

    (* FREQUENCY_PIN_CLKI = "25" *)
    (* FREQUENCY_PIN_CLKOP = "200" *)
    (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
    (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA       ("DISABLED"),
        .INTFB_WAKE       ("DISABLED"),
        .STDBY_ENABLE     ("DISABLED"),
        .DPHASE_SOURCE    ("DISABLED"),
        .OUTDIVIDER_MUXA  ("DIVA"),
        .OUTDIVIDER_MUXB  ("DIVB"),
        .OUTDIVIDER_MUXC  ("DIVC"),
        .OUTDIVIDER_MUXD  ("DIVD"),
        .CLKI_DIV         (1),
        .CLKOP_ENABLE     ("ENABLED"),
        .CLKOP_DIV        (3),
        .CLKOP_CPHASE     (1),
        .CLKOP_FPHASE     (0),
        .FEEDBK_PATH      ("CLKOP"),
        .CLKFB_DIV        (8)
    ) pll_lower_right (
        .RST          (1'b0),
        .STDBY        (1'b0),
        .CLKI         (ref_clk_lr),
        .CLKOP        (link_right_pll_clk),
        .CLKFB        (link_right_pll_clk),
        .PHASESEL0    (1'b0),
        .PHASESEL1    (1'b0),
        .PHASEDIR     (1'b1),
        .PHASESTEP    (1'b1),
        .PHASELOADREG (1'b1),
        .PLLWAKESYNC  (1'b0),
        .ENCLKOP      (1'b0),
        .ENCLKOS      (1'b0),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0),
        .LOCK         (pll_lr_locked)
    );

    /* verilator lint_on PINMISSING */

    // Edge clocks and 100 MHz fabric clocks of banks 6 and 3
    wire link_left_eclk;
    wire link_left_clk;
    wire link_left_eclk_stop;
    wire link_left_ddr_rst;
    wire link_right_eclk;
    wire link_right_clk;
    wire link_right_eclk_stop;
    wire link_right_ddr_rst;

    // Bank 7 takes the left side's ECLK0 and CLKDIV0 for the HyperRAM PHY, so bank 6
    // enters through the edge clock bridge, which moves it to ECLK1 and CLKDIV1.
    wire link_left_bridge_clk;

    ECLKBRIDGECS link_left_bridge (
        .CLK0   (link_left_pll_clk),
        .CLK1   (link_left_pll_clk),
        .SEL    (1'b0),
        .ECSOUT (link_left_bridge_clk)
    );

    ECLKSYNCB link_left_eclk_sync (
        .ECLKI (link_left_bridge_clk),
        .STOP  (link_left_eclk_stop),
        .ECLKO (link_left_eclk)
    );

    CLKDIVF #(.DIV("2.0")) link_left_divider (
        .CLKI    (link_left_eclk),
        .RST     (link_left_ddr_rst),
        .ALIGNWD (1'b0),
        .CDIVX   (link_left_clk)
    );

    ECLKSYNCB link_right_eclk_sync (
        .ECLKI (link_right_pll_clk),
        .STOP  (link_right_eclk_stop),
        .ECLKO (link_right_eclk)
    );

    CLKDIVF #(.DIV("2.0")) link_right_divider (
        .CLKI    (link_right_eclk),
        .RST     (link_right_ddr_rst),
        .ALIGNWD (1'b0),
        .CDIVX   (link_right_clk)
    );

    // Clocks taken from the PHY and the FT232H
    wire usb_clk    = usb_clkout;

    // HyperRAM PHY, which makes the 100 MHz hyperram clock from the edge clock
    wire        hyperram_clk;
    wire        hyperram_divider_rst;
    wire        hyperram_eclk_stop;
    wire        hyperram_device_restart;
    wire        hyperram_rst;
    wire [1:0]  hyperram_phy_cs_n;
    wire        hyperram_phy_ck_enable;
    wire [15:0] hyperram_phy_dq_out;
    wire        hyperram_phy_dq_oe;
    wire [1:0]  hyperram_phy_rwds_out;
    wire        hyperram_phy_rwds_oe;
    wire [15:0] hyperram_phy_dq_in;
    wire [1:0]  hyperram_phy_rwds_in;
    wire [1:0]  hyperram_phy_rwds_edge;
    wire [7:0]  hyperram_phy_capture_phase;
    wire        hyperram_phy_phase_ready;
    wire        hyperram_phy_device_ready;

    rme_hyperram_phy hyperram_phy (
        .hyperram_clk2x   (hyperram_clk2x),
        .eclk_stop        (hyperram_eclk_stop),
        .divider_rst      (hyperram_divider_rst),
        .hyperram_clk     (hyperram_clk),
        .hyperram_rst     (hyperram_rst),
        .device_restart   (hyperram_device_restart),
        .cs_n             (hyperram_phy_cs_n),
        .ck_enable        (hyperram_phy_ck_enable),
        .dq_out           (hyperram_phy_dq_out),
        .dq_oe            (hyperram_phy_dq_oe),
        .rwds_out         (hyperram_phy_rwds_out),
        .rwds_oe          (hyperram_phy_rwds_oe),
        .dq_in            (hyperram_phy_dq_in),
        .rwds_in          (hyperram_phy_rwds_in),
        .rwds_edge        (hyperram_phy_rwds_edge),
        .capture_phase    (hyperram_phy_capture_phase),
        .phase_ready      (hyperram_phy_phase_ready),
        .device_ready     (hyperram_phy_device_ready),
        .hyperram_ck      (hyperram_ck),
        .hyperram_cs_n    (hyperram_cs_n),
        .hyperram_reset_n (hyperram_reset_n),
        .hyperram_dq      (hyperram_dq),
        .hyperram_rwds    (hyperram_rwds)
    );

    // RGMII PHY and MDIO
    wire       eth_rx_clk;
    wire [7:0] eth_rx_data;
    wire       eth_rx_dv;
    wire       eth_rx_er;
    wire [7:0] eth_tx_data;
    wire       eth_tx_en;
    wire       eth_tx_er;
    wire       mdio_out;
    wire       mdio_oe;
    wire       mdio_in;

    rme_rgmii_phy rgmii_phy (
        .rgmii_rxc    (rgmii_rxc),
        .rgmii_rxd    (rgmii_rxd),
        .rgmii_rx_ctl (rgmii_rx_ctl),
        .rgmii_txc    (rgmii_txc),
        .rgmii_txd    (rgmii_txd),
        .rgmii_tx_ctl (rgmii_tx_ctl),
        .eth_rx_clk   (eth_rx_clk),
        .phy_rx_data  (eth_rx_data),
        .phy_rx_dv    (eth_rx_dv),
        .phy_rx_er    (eth_rx_er),
        .eth_tx_clk   (eth_tx_clk),
        .eth_tx_clk90 (eth_tx_clk90),
        .phy_tx_data  (eth_tx_data),
        .phy_tx_en    (eth_tx_en),
        .phy_tx_er    (eth_tx_er)
    );

    assign mdio    = mdio_oe ? mdio_out : 1'bz;
    assign mdio_in = mdio;

    // Link PHYs
    wire [27:0] link_left_lane_bits;
    wire [27:0] link_right_lane_bits;

    rme_link_phy link_left_phy (
        .eclk      (link_left_eclk),
        .sclk      (link_left_clk),
        .rst       (link_left_ddr_rst),
        .lane_bits (link_left_lane_bits),
        .lane_pad  (link_left)
    );

    rme_link_phy link_right_phy (
        .eclk      (link_right_eclk),
        .sclk      (link_right_clk),
        .rst       (link_right_ddr_rst),
        .lane_bits (link_right_lane_bits),
        .lane_pad  (link_right)
    );

    // Prototype core
    wire [7:0] usb_data_out;
    wire       usb_data_oe;

    assign usb_data = usb_data_oe ? usb_data_out : 8'bz;

    rme_prototype prototype (
        .ref_clk                    (ref_clk),
        .board_rst_n                (board_rst_n),
        .pll_locked_raw             ({pll_lr_locked, pll_ll_locked, pll_ur_locked, pll_ul_locked}),
        .core_clk                   (core_clk),
        .hyperram_clk               (hyperram_clk),
        .eth_tx_clk                 (eth_tx_clk),
        .eth_rx_clk                 (eth_rx_clk),
        .link_left_clk              (link_left_clk),
        .link_right_clk             (link_right_clk),
        .usb_clk                    (usb_clk),
        .link_left_eclk_stop        (link_left_eclk_stop),
        .link_left_ddr_rst          (link_left_ddr_rst),
        .link_right_eclk_stop       (link_right_eclk_stop),
        .link_right_ddr_rst         (link_right_ddr_rst),
        .hyperram_divider_rst       (hyperram_divider_rst),
        .hyperram_eclk_stop         (hyperram_eclk_stop),
        .hyperram_device_restart    (hyperram_device_restart),
        .hyperram_rst               (hyperram_rst),
        .encoder_trigger            (encoder_trigger),
        .top_of_form                (top_of_form),
        .status_led                 (status_led),
        .hyperram_phy_cs_n          (hyperram_phy_cs_n),
        .hyperram_phy_ck_enable     (hyperram_phy_ck_enable),
        .hyperram_phy_dq_out        (hyperram_phy_dq_out),
        .hyperram_phy_dq_oe         (hyperram_phy_dq_oe),
        .hyperram_phy_rwds_out      (hyperram_phy_rwds_out),
        .hyperram_phy_rwds_oe       (hyperram_phy_rwds_oe),
        .hyperram_phy_dq_in         (hyperram_phy_dq_in),
        .hyperram_phy_rwds_in       (hyperram_phy_rwds_in),
        .hyperram_phy_rwds_edge     (hyperram_phy_rwds_edge),
        .hyperram_phy_capture_phase (hyperram_phy_capture_phase),
        .hyperram_phy_phase_ready   (hyperram_phy_phase_ready),
        .hyperram_phy_device_ready  (hyperram_phy_device_ready),
        .eth_rx_data                (eth_rx_data),
        .eth_rx_dv                  (eth_rx_dv),
        .eth_rx_er                  (eth_rx_er),
        .eth_tx_data                (eth_tx_data),
        .eth_tx_en                  (eth_tx_en),
        .eth_tx_er                  (eth_tx_er),
        .mdc                        (mdc),
        .mdio_out                   (mdio_out),
        .mdio_oe                    (mdio_oe),
        .mdio_in                    (mdio_in),
        .link_left_lane_bits        (link_left_lane_bits),
        .link_right_lane_bits       (link_right_lane_bits),
        .usb_data_in                (usb_data),
        .usb_data_out               (usb_data_out),
        .usb_data_oe                (usb_data_oe),
        .usb_rxf_n                  (usb_rxf_n),
        .usb_txe_n                  (usb_txe_n),
        .usb_rd_n                   (usb_rd_n),
        .usb_wr_n                   (usb_wr_n),
        .usb_oe_n                   (usb_oe_n)
    );

endmodule

`default_nettype wire
