// MAC four-state check after reset
`timescale 1ns/1ps
`default_nettype none

module rme_eth_mac_xcheck;

    reg core_clk   = 1'b0;
    reg eth_tx_clk = 1'b0;
    reg eth_rx_clk = 1'b0;

    always #10    core_clk   = ~core_clk;
    always #4     eth_tx_clk = ~eth_tx_clk;
    always #4.001 eth_rx_clk = ~eth_rx_clk;

    reg core_rst   = 1'b1;
    reg eth_tx_rst = 1'b1;
    reg eth_rx_rst = 1'b1;

    reg        tx_valid = 1'b0;
    reg [31:0] tx_data  = 32'd0;
    reg        tx_first = 1'b0;
    reg        tx_last  = 1'b0;

    wire        rx_valid;
    wire [31:0] rx_data;
    wire        rx_first;
    wire        rx_last;
    wire [1:0]  rx_last_bytes;
    wire        rx_flush;
    wire        tx_ready;
    wire [11:0] rx_fifo_level;
    wire        link_up;
    wire [15:0] phy_status;
    wire [31:0] count_rx_frames;
    wire [31:0] count_rx_fcs_errors;
    wire [31:0] count_rx_length_errors;
    wire [31:0] count_rx_filtered;
    wire [31:0] count_rx_dropped;
    wire [31:0] count_tx_frames;
    wire [31:0] count_tx_pause;
    wire [31:0] count_tx_underruns;
    wire [31:0] count_tx_dropped;
    wire [7:0]  phy_tx_data;
    wire        phy_tx_en;
    wire        phy_tx_er;
    wire        mdc;
    wire        mdio_out;
    wire        mdio_oe;

    rme_eth_mac dut (
        .core_clk (core_clk), .core_rst (core_rst), .core_closing (core_rst),
        .eth_rx_clk (eth_rx_clk), .eth_rx_rst (eth_rx_rst), .eth_rx_closing (eth_rx_rst),
        .eth_tx_clk (eth_tx_clk), .eth_tx_rst (eth_tx_rst), .eth_tx_closing (eth_tx_rst),
        .rx_valid (rx_valid), .rx_ready (1'b1), .rx_data (rx_data), .rx_first (rx_first),
        .rx_last (rx_last), .rx_last_bytes (rx_last_bytes), .rx_flush (rx_flush),
        .tx_valid (tx_valid), .tx_ready (tx_ready), .tx_data (tx_data), .tx_first (tx_first),
        .tx_last (tx_last), .tx_last_bytes (2'd0),
        .rx_fifo_level (rx_fifo_level), .link_up (link_up), .phy_status (phy_status),
        .count_rx_frames (count_rx_frames), .count_rx_fcs_errors (count_rx_fcs_errors),
        .count_rx_length_errors (count_rx_length_errors), .count_rx_filtered (count_rx_filtered),
        .count_rx_dropped (count_rx_dropped), .count_tx_frames (count_tx_frames),
        .count_tx_pause (count_tx_pause), .count_tx_underruns (count_tx_underruns),
        .count_tx_dropped (count_tx_dropped),
        .phy_rx_data (8'h00), .phy_rx_dv (1'b0), .phy_rx_er (1'b0),
        .phy_tx_data (phy_tx_data), .phy_tx_en (phy_tx_en), .phy_tx_er (phy_tx_er),
        .mdc (mdc), .mdio_out (mdio_out), .mdio_oe (mdio_oe), .mdio_in (1'b1)
    );

    integer errors = 0;
    integer words  = 0;

    // Control outputs must be known from the first reset onward
    wire [7:0] control = {rx_valid, rx_flush, tx_ready, link_up, mdc, mdio_oe, phy_tx_en, phy_tx_er};

    always @(negedge core_clk) begin
        if (^control === 1'bx || ^rx_fifo_level === 1'bx || ^count_rx_frames === 1'bx ||
            ^count_tx_frames === 1'bx || ^count_tx_dropped === 1'bx) begin
            if (errors < 5)
                $display("ERROR %0t: unknown control output %b", $time, control);
            errors = errors + 1;
        end
        if (rx_valid && (^{rx_first, rx_last} === 1'bx)) begin
            $display("ERROR %0t: unknown frame flags with rx_valid", $time);
            errors = errors + 1;
        end
    end

    always @(negedge eth_tx_clk) begin
        if (phy_tx_en && (^phy_tx_data === 1'bx)) begin
            $display("ERROR %0t: unknown transmit byte", $time);
            errors = errors + 1;
        end
    end

    initial begin
        $display("rme_eth_mac_xcheck: start");
        #101;
        @(posedge eth_tx_clk) eth_tx_rst <= 1'b0;
        @(posedge eth_rx_clk) eth_rx_rst <= 1'b0;
        @(posedge core_clk) core_rst <= 1'b0;

        // Send one short frame through the transmit path
        @(posedge core_clk);
        while (words < 4) begin
            tx_valid <= 1'b1;
            tx_first <= (words == 0);
            tx_last  <= (words == 3);
            tx_data  <= words;
            @(posedge core_clk);
            if (tx_ready)
                words = words + 1;
        end
        tx_valid <= 1'b0;
        #20000;
        $display("rme_eth_mac_xcheck: %0d transmit frames, %0d pause frames, link_up %b",
                 count_tx_frames, count_tx_pause, link_up);
        if (count_tx_frames != 1)
            errors = errors + 1;
        if (errors != 0) begin
            $display("FAIL rme_eth_mac_xcheck: %0d errors", errors);
            $fatal(1);
        end
        $display("PASS rme_eth_mac_xcheck");
        $finish;
    end

endmodule

`default_nettype wire
