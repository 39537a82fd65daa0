// Whole-design four-state check after reset
`timescale 1ns/1ps
`default_nettype none

`define PROTO tb_rme_top_x.dut.prototype
`define SUB   tb_rme_top_x.dut.prototype.subsystem
`define HR    tb_rme_top_x.dut.prototype.subsystem.hyperram
`define RESET tb_rme_top_x.dut.prototype.reset_controller

// Check a signal, or a field only while its qualifier is high
`define CHECK(sig) check(`"sig`", ^(sig));
`define CHECK_IF(qualifier, sig) if ((qualifier) !== 1'b0) check(`"sig`", ^{qualifier, sig});

module tb_rme_top_x;

    // Run the 25 MHz reference, RXC from the PHY and CLKOUT from the FT232H
    reg ref_clk = 1'b0;
    reg rxc     = 1'b0;
    reg usb_clk = 1'b0;

    always #20     ref_clk = ~ref_clk;
    always #4.0004 rxc     = ~rxc;
    always #8.3335 usb_clk = ~usb_clk;

    // Quiet board inputs
    reg       board_rst_n = 1'b0;
    reg       encoder_trigger = 1'b0;
    reg       top_of_form = 1'b0;
    reg [3:0] rgmii_rxd = 4'd0;
    reg       rgmii_rx_ctl = 1'b0;
    reg       usb_rxf_n = 1'b1;
    reg       usb_txe_n = 1'b0;

    wire [2:0] status_led;
    wire [7:0] hyperram_dq;
    wire       hyperram_rwds;
    wire       hyperram_cs_n;
    wire       hyperram_ck;
    wire       hyperram_reset_n;
    wire       rgmii_txc;
    wire [3:0] rgmii_txd;
    wire       rgmii_tx_ctl;
    wire       mdc;
    wire       mdio;
    wire [7:0] usb_data;
    wire       usb_rd_n;
    wire       usb_wr_n;
    wire       usb_oe_n;
    wire [6:0] link_left;
    wire [6:0] link_right;

    // Apply the pulls of the pin constraints, which give DQ none
    pulldown (hyperram_rwds);
    pullup   (mdio);
    pullup   (usb_data[0]);
    pullup   (usb_data[1]);
    pullup   (usb_data[2]);
    pullup   (usb_data[3]);
    pullup   (usb_data[4]);
    pullup   (usb_data[5]);
    pullup   (usb_data[6]);
    pullup   (usb_data[7]);

    // FT232H drives its data while OE# is low: the head of its queue, or 00 when empty
    reg [7:0] usb_to_device [0:255];
    integer   usb_head = 0;
    integer   usb_tail = 0;
    reg [7:0] usb_to_host [0:15];
    integer   usb_received = 0;

    wire [7:0] usb_byte = (usb_head == usb_tail) ? 8'h00 : usb_to_device[usb_head % 256];

    assign usb_data = (usb_oe_n === 1'b0) ? usb_byte : 8'bz;

    rme_top dut (
        .ref_clk_ul       (ref_clk),
        .ref_clk_ur       (ref_clk),
        .ref_clk_ll       (ref_clk),
        .ref_clk_lr       (ref_clk),
        .board_rst_n      (board_rst_n),
        .encoder_trigger  (encoder_trigger),
        .top_of_form      (top_of_form),
        .status_led       (status_led),
        .hyperram_dq      (hyperram_dq),
        .hyperram_rwds    (hyperram_rwds),
        .hyperram_cs_n    (hyperram_cs_n),
        .hyperram_ck      (hyperram_ck),
        .hyperram_reset_n (hyperram_reset_n),
        .rgmii_rxc        (rxc),
        .rgmii_rxd        (rgmii_rxd),
        .rgmii_rx_ctl     (rgmii_rx_ctl),
        .rgmii_txc        (rgmii_txc),
        .rgmii_txd        (rgmii_txd),
        .rgmii_tx_ctl     (rgmii_tx_ctl),
        .mdc              (mdc),
        .mdio             (mdio),
        .usb_clkout       (usb_clk),
        .usb_data         (usb_data),
        .usb_rxf_n        (usb_rxf_n),
        .usb_txe_n        (usb_txe_n),
        .usb_rd_n         (usb_rd_n),
        .usb_wr_n         (usb_wr_n),
        .usb_oe_n         (usb_oe_n),
        .link_left        (link_left),
        .link_right       (link_right)
    );

    hyperram_pins device (
        .ck      (hyperram_ck),
        .cs_n    (hyperram_cs_n),
        .reset_n (hyperram_reset_n),
        .dq      (hyperram_dq),
        .rwds    (hyperram_rwds)
    );

    // ------------------------------------------------------------------
    // Unknown-value bookkeeping
    // ------------------------------------------------------------------

    localparam NAMES = 256;

    reg [8*96-1:0] unknown_name [0:NAMES-1];
    integer        unknown_count = 0;
    integer        miss_count = 0;
    integer        checks = 0;
    integer        n;
    reg            listed;

    // Signals with a reported design fault, still checked and reported as MISS
    localparam KNOWN = 1;

    reg [8*96-1:0] known_name [0:KNOWN-1];
    reg            known_seen [0:KNOWN-1];
    integer        k;

    initial begin
        known_name[0] = "";
        for (k = 0; k < KNOWN; k = k + 1)
            known_seen[k] = 1'b0;
    end

    function known_miss(input [8*96-1:0] name);
        integer i;
        begin
            known_miss = 1'b0;
            for (i = 0; i < KNOWN; i = i + 1)
                if (known_name[i] != "" && known_name[i] == name) begin
                    known_miss    = 1'b1;
                    known_seen[i] = 1'b1;
                end
        end
    endfunction

    task check(input [8*96-1:0] name, input parity);
        begin
            checks = checks + 1;
            if (parity === 1'bx) begin
                listed = 1'b0;
                for (n = 0; n < unknown_count + miss_count && n < NAMES; n = n + 1)
                    if (unknown_name[n] == name)
                        listed = 1'b1;
                if (!listed) begin
                    if (unknown_count + miss_count < NAMES)
                        unknown_name[unknown_count + miss_count] = name;
                    if (known_miss(name)) begin
                        miss_count = miss_count + 1;
                        $display("  MISS %0s unknown at %0.3f us (known miss)", name, $realtime / 1000.0);
                    end else begin
                        unknown_count = unknown_count + 1;
                        $display("  error: %0s unknown at %0.3f us", name, $realtime / 1000.0);
                    end
                end
            end
        end
    endtask

    // ------------------------------------------------------------------
    // Domain releases
    // ------------------------------------------------------------------

    wire ref_live      = (`RESET.ref_rst === 1'b0);
    wire core_live     = (`PROTO.core_rst === 1'b0);
    wire hyperram_live = (`PROTO.hyperram_rst === 1'b0);
    wire eth_tx_live   = (`PROTO.eth_tx_rst === 1'b0);
    wire eth_rx_live   = (`PROTO.eth_rx_rst === 1'b0);
    wire left_live     = (`PROTO.link_left_rst === 1'b0);
    wire right_live    = (`PROTO.link_right_rst === 1'b0);
    wire usb_live      = (`PROTO.usb_rst === 1'b0);
    wire all_live      = ref_live && core_live && hyperram_live && eth_tx_live && eth_rx_live &&
                         left_live && right_live && usb_live;

    // Time from which the pins are checked
    reg pins_live = 1'b0;

    // ------------------------------------------------------------------
    // Resets and the reference domain
    // ------------------------------------------------------------------

    // The hold register takes its reset value at the first reference edge, so the
    // domain resets are checked from the second edge on
    integer ref_edges = 0;

    always @(posedge ref_clk) begin
        ref_edges = ref_edges + 1;
        `CHECK(`RESET.ref_rst)
    end

    always @(posedge ref_clk) if (ref_edges > 1) begin
        `CHECK(`PROTO.core_rst)
        `CHECK(`PROTO.hyperram_rst)
        `CHECK(`PROTO.eth_tx_rst)
        `CHECK(`PROTO.eth_rx_rst)
        `CHECK(`PROTO.link_left_rst)
        `CHECK(`PROTO.link_right_rst)
        `CHECK(`PROTO.usb_rst)
    end

    always @(posedge ref_clk) if (ref_live) begin
        `CHECK(`RESET.hold)
        `CHECK(`RESET.closing)
        `CHECK(`RESET.link_hold)
        `CHECK(`RESET.locked_stable)
        `CHECK(`RESET.soft_active)
        `CHECK(`PROTO.rxc_present)
        `CHECK(`PROTO.rxc_running)
        `CHECK(`PROTO.usb_clk_present)
        `CHECK(`PROTO.usb_clk_running)
        `CHECK(`PROTO.hyperram_eclk_stop)
        `CHECK(`PROTO.hyperram_divider_rst)
        `CHECK(`PROTO.link_left_eclk_stop)
        `CHECK(`PROTO.link_left_ddr_rst)
        `CHECK(`PROTO.link_right_eclk_stop)
        `CHECK(`PROTO.link_right_ddr_rst)
    end

    // ------------------------------------------------------------------
    // Core domain, at the unit boundaries inside the subsystem
    // ------------------------------------------------------------------

    always @(posedge `PROTO.core_clk) if (core_live) begin
        // HyperRAM ports and status
        `CHECK(`SUB.hr_req_valid)
        `CHECK(`SUB.hr_req_ready)
        `CHECK(`SUB.hr_wr_valid)
        `CHECK(`SUB.hr_wr_ready)
        `CHECK(`SUB.hr_rd_valid)
        `CHECK(`SUB.hr_rd_ready)
        `CHECK(`SUB.hr_done_valid)
        `CHECK(`SUB.hr_other_open)
        `CHECK(`SUB.hr1_req_own)
        `CHECK(`SUB.hr_other_hold)
        `CHECK(`SUB.hr_status_ready)
        `CHECK(`SUB.hr_array_lost)
        `CHECK(`SUB.hr_init_failed)
        `CHECK_IF(`SUB.hr_req_valid[0], `SUB.hr_req_write[0])
        `CHECK_IF(`SUB.hr_req_valid[1], `SUB.hr_req_write[1])
        `CHECK_IF(`SUB.hr_req_valid[2], `SUB.hr_req_write[2])
        `CHECK_IF(`SUB.hr_rd_valid[0], `SUB.hr_rd_last[0])
        `CHECK_IF(`SUB.hr_rd_valid[1], `SUB.hr_rd_last[1])
        `CHECK_IF(`SUB.hr_done_valid[2], `SUB.hr_done_error[2])
        `CHECK(`HR.cmd_wr_valid)
        `CHECK(`HR.cmd_wr_ready)
        `CHECK(`HR.rsp_rd_valid)
        `CHECK(`HR.rsp_rd_ready)

        // MAC streams
        `CHECK(`SUB.rx_valid)
        `CHECK(`SUB.rx_ready)
        `CHECK(`SUB.rx_flush)
        `CHECK(`SUB.tx_valid)
        `CHECK(`SUB.tx_ready)
        `CHECK(`SUB.mac_link_up)
        `CHECK_IF(`SUB.rx_valid, `SUB.rx_first)
        `CHECK_IF(`SUB.rx_valid, `SUB.rx_last)
        `CHECK_IF(`SUB.tx_valid, `SUB.tx_first)
        `CHECK_IF(`SUB.tx_valid, `SUB.tx_last)

        // Directory ports
        `CHECK(`SUB.dir_busy)
        `CHECK(`SUB.d_req_valid)
        `CHECK(`SUB.d_req_ready)
        `CHECK(`SUB.d_rsp_valid)
        `CHECK(`SUB.s_req_valid)
        `CHECK(`SUB.s_req_ready)
        `CHECK(`SUB.s_rsp_valid)
        `CHECK(`SUB.f_req_valid)
        `CHECK(`SUB.f_req_ready)
        `CHECK(`SUB.f_rsp_valid)
        `CHECK_IF(`SUB.d_req_valid, `SUB.d_req_op)
        `CHECK_IF(`SUB.s_req_valid, `SUB.s_req_op)
        `CHECK_IF(`SUB.f_req_valid, `SUB.f_req_op)
        `CHECK_IF(`SUB.d_rsp_valid, `SUB.d_rsp_ok)
        `CHECK_IF(`SUB.s_rsp_valid, `SUB.s_rsp_ok)
        `CHECK_IF(`SUB.f_rsp_valid, `SUB.f_rsp_ok)

        // Download engine
        `CHECK(`SUB.event_valid)
        `CHECK(`SUB.event_ready)
        `CHECK(`SUB.object_end_seen)
        `CHECK(`SUB.session_active)
        `CHECK(`SUB.need_session)
        `CHECK(`SUB.busy_valid)

        // Scheduler, lanes and merge units
        `CHECK(`SUB.queue_valid)
        `CHECK(`SUB.print_enable)
        `CHECK(`SUB.lane_in_valid)
        `CHECK(`SUB.lane_in_ready)
        `CHECK(`SUB.lane_end_taken)
        `CHECK(`SUB.merge_handed)
        `CHECK(`SUB.merge_release)
        `CHECK(`SUB.finish_valid)
        `CHECK(`SUB.corrupt_valid)
        `CHECK(`SUB.page_valid)
        `CHECK(`SUB.page_ready)
        `CHECK(`SUB.spoil_valid)
        `CHECK(`SUB.page_done_valid)
        `CHECK(`SUB.refuse_valid)
        `CHECK(`SUB.band_status_valid)
        `CHECK(`SUB.report_valid)
        `CHECK(`SUB.lane_merge_valid)
        `CHECK(`SUB.lane_merge_ready)
        `CHECK(`SUB.status_pages_queued)
        `CHECK(`SUB.status_queue_count)

        // Band store enables
        `CHECK(`SUB.store_merge_rd_en)
        `CHECK(`SUB.store_merge_wr_en)
        `CHECK(`SUB.seq_rd_en)
        `CHECK(`SUB.seq_wr_en)

        // Line sequencer to the link sides
        `CHECK(`SUB.left_line_valid)
        `CHECK(`SUB.left_line_ready)
        `CHECK(`SUB.left_data_valid)
        `CHECK(`SUB.left_data_ready)
        `CHECK(`SUB.left_line_sent)
        `CHECK(`SUB.left_side_reset)
        `CHECK(`SUB.left_sent_window)
        `CHECK(`SUB.right_line_valid)
        `CHECK(`SUB.right_line_ready)
        `CHECK(`SUB.right_data_valid)
        `CHECK(`SUB.right_data_ready)
        `CHECK(`SUB.right_line_sent)
        `CHECK(`SUB.right_side_reset)
        `CHECK(`SUB.right_sent_window)
        `CHECK(`SUB.link_left_closed)
        `CHECK(`SUB.link_right_closed)

        // Register bus, trace probes and status pins
        `CHECK(`PROTO.reg_valid)
        `CHECK(`PROTO.reg_ready)
        `CHECK(`PROTO.reg_rvalid)
        `CHECK_IF(`PROTO.reg_valid, `PROTO.reg_write)
        `CHECK(`PROTO.trace_probe)
        `CHECK(`PROTO.mdio_oe)
        `CHECK_IF(`PROTO.mdio_oe, `PROTO.mdio_out)
        `CHECK(`PROTO.mdc)
        `CHECK(`PROTO.status_led)
    end

    // ------------------------------------------------------------------
    // HyperRAM domain, controller to PHY
    // ------------------------------------------------------------------

    always @(posedge `PROTO.hyperram_clk) if (hyperram_live) begin
        `CHECK(`HR.cmd_rd_valid)
        `CHECK(`HR.cmd_rd_ready)
        `CHECK(`HR.cmd_rd_flush)
        `CHECK(`HR.rsp_wr_valid)
        `CHECK(`HR.rsp_wr_ready)
        `CHECK(`HR.rsp_wr_flush)
        `CHECK(`HR.sequencer_ready)
        `CHECK(`HR.sequencer_init_failed)
        `CHECK(`HR.sequencer_device_reset)
        `CHECK_IF(`HR.sequencer.reg_word_valid, `HR.sequencer.reg_word)
        `CHECK(`PROTO.hyperram_phy_cs_n)
        `CHECK(`PROTO.hyperram_phy_ck_enable)
        `CHECK(`PROTO.hyperram_phy_dq_oe)
        `CHECK(`PROTO.hyperram_phy_rwds_oe)
        `CHECK(`PROTO.hyperram_phy_capture_phase)
        `CHECK(`PROTO.hyperram_phy_phase_ready)
        `CHECK(`PROTO.hyperram_phy_device_ready)
        `CHECK_IF(`PROTO.hyperram_phy_dq_oe, `PROTO.hyperram_phy_dq_out)
        `CHECK_IF(`PROTO.hyperram_phy_rwds_oe, `PROTO.hyperram_phy_rwds_out)
    end

    // ------------------------------------------------------------------
    // Ethernet, USB and link domains
    // ------------------------------------------------------------------

    always @(posedge `PROTO.eth_tx_clk) if (eth_tx_live) begin
        `CHECK(`PROTO.eth_tx_en)
        `CHECK(`PROTO.eth_tx_er)
        `CHECK_IF(`PROTO.eth_tx_en, `PROTO.eth_tx_data)
    end

    always @(posedge `PROTO.eth_rx_clk) if (eth_rx_live) begin
        `CHECK(`PROTO.eth_rx_dv)
        `CHECK(`PROTO.eth_rx_er)
    end

    always @(posedge usb_clk) if (usb_live) begin
        `CHECK(`PROTO.soft_reset)
        `CHECK(`PROTO.trace_arm)
        `CHECK(`PROTO.trace_force)
        `CHECK(`PROTO.trace_state)
        `CHECK(`PROTO.trace_read_en)
        `CHECK(`PROTO.status_sync)
    end

    always @(posedge `PROTO.link_left_clk) if (left_live)
        `CHECK(`PROTO.link_left_lane_bits)

    always @(posedge `PROTO.link_right_clk) if (right_live)
        `CHECK(`PROTO.link_right_lane_bits)

    // ------------------------------------------------------------------
    // Pins, in the middle of every output slot once every reset has ended
    // ------------------------------------------------------------------

    // HyperRAM and link pads change on edge-clock edges, 2.5 ns apart
    always @(dut.hyperram_phy.eclk) if (pins_live) begin
        #1.25;
        `CHECK(hyperram_cs_n)
        `CHECK(hyperram_ck)
        `CHECK(hyperram_reset_n)
        `CHECK(dut.hyperram_phy.pad_drive_n)
        `CHECK_IF(!dut.hyperram_phy.pad_drive_n[0], hyperram_dq)
        `CHECK_IF(!dut.hyperram_phy.pad_drive_n[8], hyperram_rwds)
    end

    always @(dut.link_left_eclk) if (pins_live) begin
        #1.25;
        `CHECK(link_left)
    end

    always @(dut.link_right_eclk) if (pins_live) begin
        #1.25;
        `CHECK(link_right)
    end

    // Flag read data taken from a released HyperRAM bus, which only a capture after
    // the device has let go of DQ can give
    integer port;
    integer data_bit;
    reg     floating;

    always @(posedge `PROTO.core_clk) if (core_live)
        for (port = 0; port < 3; port = port + 1)
            if (`SUB.hr_rd_valid[port] === 1'b1) begin
                floating = 1'b0;
                for (data_bit = 0; data_bit < 32; data_bit = data_bit + 1)
                    if (`SUB.hr_rd_data[32 * port + data_bit] === 1'bz)
                        floating = 1'b1;
                check("hyperram read data from a released bus", floating ? 1'bx : 1'b0);
            end

    // Count the frames sent on RGMII
    integer frames_sent = 0;

    always @(posedge `PROTO.eth_tx_en)
        frames_sent = frames_sent + 1;

    // Sample RGMII transmit a quarter period after each eth_tx edge
    always @(dut.eth_tx_clk) if (pins_live) begin
        #2.0;
        `CHECK(rgmii_txc)
        `CHECK(rgmii_tx_ctl)
        `CHECK_IF(rgmii_tx_ctl, rgmii_txd)
    end

    always @(posedge usb_clk) if (pins_live) begin
        `CHECK(usb_rd_n)
        `CHECK(usb_wr_n)
        `CHECK(usb_oe_n)
        `CHECK(dut.usb_data_oe)
        `CHECK_IF(dut.usb_data_oe, usb_data)
    end

    always @(posedge ref_clk) if (pins_live) begin
        `CHECK(status_led)
        `CHECK(mdc)
        `CHECK(dut.mdio_oe)
        `CHECK_IF(dut.mdio_oe, mdio)
    end


    // ------------------------------------------------------------------
    // FT232H at the pins
    // ------------------------------------------------------------------

    integer traffic_errors = 0;
    integer usb_accesses = 0;
    integer frames_received = 0;

    // Move a byte on each strobe that meets its flag, and update the flag and data
    // 5 ns after the edge, as the FT232H does
    reg usb_take;

    always @(posedge usb_clk) begin
        usb_take = (usb_rd_n === 1'b0) && (usb_oe_n === 1'b0) && (usb_rxf_n === 1'b0);
        if (usb_wr_n === 1'b0 && usb_txe_n === 1'b0) begin
            if (usb_received < 16)
                usb_to_host[usb_received] = usb_data;
            usb_received = usb_received + 1;
        end
        #5;
        if (usb_take)
            usb_head = usb_head + 1;
        usb_rxf_n = (usb_head == usb_tail);
    end

    function [7:0] crc8_step(input [7:0] crc, input [7:0] value);
        integer i;
        reg [7:0] c;
        begin
            c = crc ^ value;
            for (i = 0; i < 8; i = i + 1)
                c = c[7] ? ((c << 1) ^ 8'h07) : (c << 1);
            crc8_step = c;
        end
    endfunction

    reg [7:0] usb_crc;

    task usb_push(input [7:0] value);
        begin
            usb_to_device[usb_tail % 256] = value;
            usb_tail = usb_tail + 1;
            usb_crc = crc8_step(usb_crc, value);
        end
    endtask

    // One command and its response: opcode 1 and 3 write, 2 and 4 read
    task usb_access(input [7:0] opcode, input [15:0] address, input [31:0] value, output [31:0] data);
        integer i;
        realtime deadline;
        reg [7:0] crc;
        begin
            usb_received = 0;
            usb_accesses = usb_accesses + 1;
            usb_crc = 8'h00;
            usb_push(8'hA5);
            usb_push(opcode);
            usb_push(address[15:8]);
            usb_push(address[7:0]);
            if (opcode == 8'h01 || opcode == 8'h03) begin
                usb_push(value[31:24]);
                usb_push(value[23:16]);
                usb_push(value[15:8]);
                usb_push(value[7:0]);
            end
            usb_push(usb_crc);
            deadline = $realtime + 100000.0;
            while (usb_received < 7 && $realtime < deadline)
                @(posedge usb_clk);
            data = 32'hxxxx_xxxx;
            crc = 8'h00;
            for (i = 0; i < 6; i = i + 1)
                crc = crc8_step(crc, usb_to_host[i]);
            if (usb_received != 7 || usb_to_host[0] !== 8'h5A || usb_to_host[1] !== 8'h00 ||
                usb_to_host[6] !== crc) begin
                $display("  error: host port access %h at %h answered with %0d bytes, status %h", opcode, address,
                         usb_received, usb_to_host[1]);
                traffic_errors = traffic_errors + 1;
            end else begin
                data = {usb_to_host[2], usb_to_host[3], usb_to_host[4], usb_to_host[5]};
            end
        end
    endtask

    // ------------------------------------------------------------------
    // RGMII receive at the pins
    // ------------------------------------------------------------------

    // Frame bytes from the destination address to the end of the data
    reg [7:0] frame [0:1599];
    integer   frame_length;
    reg       bad_rx_ctl = 1'b0;

    function [31:0] crc32_step(input [31:0] crc, input [7:0] value);
        integer i;
        reg [31:0] c;
        begin
            c = crc ^ {24'd0, value};
            for (i = 0; i < 8; i = i + 1)
                c = c[0] ? ((c >> 1) ^ 32'hEDB88320) : (c >> 1);
            crc32_step = c;
        end
    endfunction

    // Broadcast download frame with its 16-byte header and data of 0, 1, 2 and so on
    task frame_build(input [7:0] kind, input [15:0] length, input [31:0] number, input [15:0] object,
                     input [31:0] argument, input [31:0] first_word);
        integer i;
        begin
            for (i = 0; i < 6; i = i + 1)
                frame[i] = 8'hFF;
            frame[6] = 8'h02; frame[7] = 8'h00; frame[8] = 8'h00; frame[9] = 8'h00; frame[10] = 8'h00;
            frame[11] = 8'h10;
            frame[12] = 8'h88; frame[13] = 8'hB5;
            frame[14] = kind; frame[15] = 8'h00; frame[16] = length[15:8]; frame[17] = length[7:0];
            frame[18] = number[31:24]; frame[19] = number[23:16]; frame[20] = number[15:8];
            frame[21] = number[7:0];
            frame[22] = 8'h00; frame[23] = 8'h05;
            frame[24] = object[15:8]; frame[25] = object[7:0];
            frame[26] = argument[31:24]; frame[27] = argument[23:16]; frame[28] = argument[15:8];
            frame[29] = argument[7:0];
            for (i = 0; i < length; i = i + 1)
                frame[30 + i] = (i < 4) ? first_word[31 - 8 * i -: 8] : i[7:0];
            frame_length = 30 + length;
            while (frame_length < 60) begin
                frame[frame_length] = 8'h00;
                frame_length = frame_length + 1;
            end
        end
    endtask

    // Download frames of the case, each a 32-bit length and its payload
    reg [7:0] case_frames [0:(1 << 17) - 1];
    integer   case_bytes = 0;

    // Broadcast frame around one payload of the case
    task frame_from_case(input integer offset, input integer length);
        integer i;
        begin
            for (i = 0; i < 6; i = i + 1)
                frame[i] = 8'hFF;
            frame[6] = 8'h02; frame[7] = 8'h00; frame[8] = 8'h00; frame[9] = 8'h00; frame[10] = 8'h00;
            frame[11] = 8'h10;
            frame[12] = 8'h88; frame[13] = 8'hB5;
            for (i = 0; i < length; i = i + 1)
                frame[14 + i] = case_frames[offset + i];
            frame_length = 14 + length;
            while (frame_length < 60) begin
                frame[frame_length] = 8'h00;
                frame_length = frame_length + 1;
            end
        end
    endtask

    // One byte on both edges, each nibble set up 2 ns ahead of its edge
    task rgmii_byte(input [7:0] value, input dv);
        begin
            @(negedge rxc);
            #2.0;
            rgmii_rxd    = value[3:0];
            rgmii_rx_ctl = bad_rx_ctl ? 1'bx : dv;
            @(posedge rxc);
            #2.0;
            rgmii_rxd    = value[7:4];
            rgmii_rx_ctl = dv;
        end
    endtask

    task frame_send;
        integer i;
        reg [31:0] crc;
        begin
            crc = 32'hFFFFFFFF;
            for (i = 0; i < 7; i = i + 1)
                rgmii_byte(8'h55, 1'b1);
            rgmii_byte(8'hD5, 1'b1);
            for (i = 0; i < frame_length; i = i + 1) begin
                rgmii_byte(frame[i], 1'b1);
                crc = crc32_step(crc, frame[i]);
            end
            crc = ~crc;
            for (i = 0; i < 4; i = i + 1)
                rgmii_byte(crc[8 * i +: 8], 1'b1);
            for (i = 0; i < 12; i = i + 1)
                rgmii_byte(8'h00, 1'b0);
        end
    endtask

    // ------------------------------------------------------------------
    // Traffic after the start-up
    // ------------------------------------------------------------------

    localparam [15:0] REG_ID                = 16'h0000;
    localparam [15:0] REG_STATUS            = 16'h0008;
    localparam [15:0] REG_EVENTS            = 16'h000C;
    localparam [15:0] REG_PAGE_ADDRESS      = 16'h0100;
    localparam [15:0] REG_PAGE_BYTES        = 16'h0104;
    localparam [15:0] REG_PAGE_QUEUE        = 16'h0108;
    localparam [15:0] REG_LAST_PAGE         = 16'h0110;
    localparam [15:0] REG_SPOIL_LINE        = 16'h0114;
    localparam [15:0] REG_LINES_SENT        = 16'h0200;
    localparam [15:0] REG_MAX_LATENCY       = 16'h0204;
    localparam [15:0] REG_TRIGGERS          = 16'h0208;
    localparam [15:0] REG_BAND_READS        = 16'h0210;
    localparam [15:0] REG_BAND_BYTES        = 16'h0214;
    localparam [15:0] REG_BAND_LANE_CYCLES  = 16'h0218;
    localparam [15:0] REG_FINISH_OVERRUN    = 16'h0220;
    localparam [15:0] REG_EXPECTED_SEQUENCE = 16'h0300;
    localparam [15:0] REG_ACCEPTED          = 16'h0304;
    localparam [15:0] REG_DROPPED           = 16'h030C;
    localparam [15:0] REG_STATUS_INTERVAL   = 16'h0314;
    localparam [15:0] REG_PAUSE_SENT        = 16'h0418;
    localparam [15:0] LOCAL_RESET           = 16'h0004;
    localparam [31:0] FIRST_SEQUENCE        = 32'h0000_0100;

    task expect_value(input [8*40-1:0] name, input [31:0] value, input [31:0] want);
        begin
            $display("  %0s %h", name, value);
            if (value !== want) begin
                $display("  error: %0s %h, expected %h", name, value, want);
                traffic_errors = traffic_errors + 1;
            end
        end
    endtask

    task reg_read(input [15:0] address, output [31:0] data);
        usb_access(8'h02, address, 32'd0, data);
    endtask

    task reg_write(input [15:0] address, input [31:0] value);
        reg [31:0] data;
        usb_access(8'h01, address, value, data);
    endtask

    // Skip the later phases once anything has failed, to keep a failing run short
    reg stopped = 1'b0;

    task checkpoint(input [8*40-1:0] phase);
        if (!stopped && (unknown_count != 0 || traffic_errors != 0 || left_frames.errors != 0 ||
                         right_frames.errors != 0)) begin
            stopped = 1'b1;
            $display("  stopped after the %0s at %0.3f us", phase, $realtime / 1000.0);
        end
    endtask

    task setup;
        reg [31:0] data;
        realtime deadline;
        integer frames_before;
        begin
            // Register accesses over the host port, once the directory clear has ended
            usb_access(8'h04, 16'h0000, 32'd0, data);
            expect_value("identification", data, 32'h524D_4531);
            data = 32'd0;
            deadline = $realtime + 200000.0;
            while ((data[4] !== 1'b1 || data[2] !== 1'b0) && $realtime < deadline) begin
                usb_access(8'h02, REG_STATUS, 32'd0, data);
            end
            expect_value("STATUS", data & 32'h16, 32'h12);

            // The power-up start-up finds CR0 at its reset value, so it reports the
            // array lost, and the core reset of power-up is flagged as well
            usb_access(8'h02, REG_EVENTS, 32'd0, data);
            expect_value("EVENTS", data, 32'h30);
            usb_access(8'h01, REG_EVENTS, 32'h30, data);
            usb_access(8'h01, REG_STATUS_INTERVAL, 32'h0001_2345, data);
            usb_access(8'h02, REG_STATUS_INTERVAL, 32'd0, data);
            expect_value("STATUS_INTERVAL", data, 32'h0001_2345);
            $display("  register accesses done at %0.3f us", $realtime / 1000.0);

            // Session start and one object of 64 bytes on RGMII
            frames_before = frames_sent;
            frame_build(8'h01, 16'd0, FIRST_SEQUENCE, 16'd0, 32'd0, 32'd0);
            frame_send;
            frame_build(8'h02, 16'd4, FIRST_SEQUENCE + 1, 16'd7, 32'h0010_0000, 32'd64);
            frame_send;
            if ($test$plusargs("bad_rx_ctl"))
                bad_rx_ctl = 1'b1;
            frame_build(8'h03, 16'd64, FIRST_SEQUENCE + 2, 16'd7, 32'd0, 32'h0001_0203);
            frame_send;
            bad_rx_ctl = 1'b0;
            frame_build(8'h04, 16'd0, FIRST_SEQUENCE + 3, 16'd7, 32'd0, 32'd0);
            frame_send;
            frames_received = 4;
            $display("  object download sent on RGMII by %0.3f us", $realtime / 1000.0);
            deadline = $realtime + 100000.0;
            data = 32'd0;
            while (data !== FIRST_SEQUENCE + 4 && $realtime < deadline)
                usb_access(8'h02, REG_EXPECTED_SEQUENCE, 32'd0, data);
            expect_value("EXPECTED_SEQUENCE", data, FIRST_SEQUENCE + 4);
            usb_access(8'h02, REG_ACCEPTED, 32'd0, data);
            expect_value("ACCEPTED", data, 32'd4);
            $display("  %0d engine frames on RGMII during the download", frames_sent - frames_before);
            checkpoint("first download");

            // Reset the left link side alone through the host port's reset register
            if (!stopped) begin
                usb_access(8'h03, LOCAL_RESET, 32'h10, data);
                wait (`PROTO.link_left_rst === 1'b1);
                $display("  link_left reset at %0.3f us", $realtime / 1000.0);
                wait (`PROTO.link_left_rst === 1'b0);
                $display("  link_left released at %0.3f us", $realtime / 1000.0);
            end
        end
    endtask

    // Send every download frame of the case on RGMII, then wait until the engine
    // has confirmed the last one
    integer    page_address;
    integer    page_bytes;
    integer    poison;
    integer    case_frames_sent = 0;

    task download_case;
        integer    offset;
        integer    length;
        reg [31:0] first;
        reg [31:0] number;
        reg [31:0] data;
        reg [31:0] accepted_before;
        reg [31:0] dropped_before;
        realtime   deadline;
        begin
            reg_read(REG_ACCEPTED, accepted_before);
            reg_read(REG_DROPPED, dropped_before);
            page_address = -1;
            page_bytes = 0;
            offset = 0;
            while (offset + 4 <= case_bytes) begin
                length = {case_frames[offset], case_frames[offset + 1], case_frames[offset + 2],
                          case_frames[offset + 3]};
                offset = offset + 4;
                number = {case_frames[offset + 4], case_frames[offset + 5], case_frames[offset + 6],
                          case_frames[offset + 7]};
                if (case_frames_sent == 0)
                    first = number;

                // Collect the page from its page data frames
                if (case_frames[offset] == 8'h06) begin
                    if (page_address < 0)
                        page_address = {case_frames[offset + 12], case_frames[offset + 13],
                                        case_frames[offset + 14], case_frames[offset + 15]};
                    page_bytes = page_bytes + length - 16;
                end

                frame_from_case(offset, length);
                frame_send;
                offset = offset + length;
                case_frames_sent = case_frames_sent + 1;
            end
            frames_received = frames_received + case_frames_sent;
            $display("  %0d download frames of the case sent on RGMII by %0.3f us, page at %h, %0d bytes",
                     case_frames_sent, $realtime / 1000.0, page_address, page_bytes);

            deadline = $realtime + 200000.0;
            data = 32'd0;
            while (data !== first + case_frames_sent && $realtime < deadline)
                reg_read(REG_EXPECTED_SEQUENCE, data);
            expect_value("EXPECTED_SEQUENCE", data, first + case_frames_sent);
            reg_read(REG_ACCEPTED, data);
            expect_value("ACCEPTED", data, accepted_before + case_frames_sent);
            reg_read(REG_DROPPED, data);
            expect_value("DROPPED", data, dropped_before);
            reg_read(REG_PAUSE_SENT, data);
            $display("  %0d pause frames sent, %0d HyperRAM words written", data, device.words_written);
            compare_image;

            // Make one byte of the array unknown for the bad object check
            if ($value$plusargs("poison=%h", poison)) begin
                device.memory[poison / 2][(poison % 2) ? 7 : 15 -: 8] = 8'hxx;
                $display("  HyperRAM byte %h made unknown", poison);
            end
        end
    endtask

    // Compare the HyperRAM array with the model's image after the download. The
    // first byte of a word is in [15:8]. A byte of the image that the download
    // never wrote must be zero, because the image fills the gaps between objects
    // with zeros.
    reg [7:0] image [0:(1 << 17) - 1];
    integer   image_bytes = 0;

    task compare_image;
        integer segments;
        integer segment;
        integer offset;
        integer address;
        integer length;
        integer i;
        integer differ;
        integer compared;
        reg [7:0] value;
        begin
            differ = 0;
            compared = 0;
            segments = {image[4], image[5], image[6], image[7]};
            offset = 8;
            for (segment = 0; segment < segments && offset + 8 <= image_bytes; segment = segment + 1) begin
                address = {image[offset], image[offset + 1], image[offset + 2], image[offset + 3]};
                length = {image[offset + 4], image[offset + 5], image[offset + 6], image[offset + 7]};
                offset = offset + 8;
                for (i = 0; i < length; i = i + 1) begin
                    value = device.memory[(address + i) / 2][((address + i) % 2) ? 7 : 15 -: 8];
                    if (device.written[(address + i) / 2][((address + i) % 2) ? 0 : 1] !== 1'b1)
                        value = 8'h00;
                    else
                        compared = compared + 1;
                    if (value !== image[offset + i]) begin
                        if (differ < 4)
                            $display("  error: HyperRAM byte %h is %h, the model's image has %h", address + i, value,
                                     image[offset + i]);
                        differ = differ + 1;
                    end
                end
                offset = offset + length;
            end
            if ({image[0], image[1], image[2], image[3]} !== "RMEH" || segment != segments || offset != image_bytes) begin
                $display("  error: cannot parse the HyperRAM image (%0d of %0d segments, %0d of %0d bytes)", segment,
                         segments, offset, image_bytes);
                traffic_errors = traffic_errors + 1;
            end
            $display("  HyperRAM array against the model's image: %0d bytes in %0d segments, %0d of them written, %0d differ",
                     offset - 8 - 8 * segments, segments, compared, differ);
            if (differ != 0)
                traffic_errors = traffic_errors + 1;
        end
    endtask

    // ------------------------------------------------------------------
    // Page
    // ------------------------------------------------------------------

    // Link frames of both sides against the model's lines
    link_frames #(.SIDE(0)) left_frames (
        .clk       (`PROTO.link_left_clk),
        .rst       (`PROTO.link_left_rst),
        .lane_bits (`PROTO.link_left_lane_bits)
    );

    link_frames #(.SIDE(1)) right_frames (
        .clk       (`PROTO.link_right_clk),
        .rst       (`PROTO.link_right_rst),
        .lane_bits (`PROTO.link_right_lane_bits)
    );

    real    trigger_us = 20.0;

    // Count the bands of a page that the line sequencer takes from the merge units
    integer bands_handed = 0;

    always @(posedge `PROTO.core_clk)
        if (core_live && `SUB.sequencer.hand_over === 1'b1 && `SUB.sequencer.merge_found === 1'b1) begin
            $display("  band %0d taken by the line sequencer at %0.3f us", bands_handed, $realtime / 1000.0);
            bands_handed = bands_handed + 1;
        end

    // Lines equal to the model's and one or two abort frames since the last reset
    task check_frames(input [8*40-1:0] phase, input integer lines);
        begin
            if (left_frames.matched != lines || left_frames.window_aborts < 1 || left_frames.window_aborts > 2 ||
                right_frames.matched != lines || right_frames.window_aborts < 1 || right_frames.window_aborts > 2) begin
                $display("  error: after the %0s the left side sent %0d lines equal to the model's and %0d abort frames, the right side %0d and %0d, expected %0d lines and 1 or 2 aborts",
                         phase, left_frames.matched, left_frames.window_aborts, right_frames.matched,
                         right_frames.window_aborts, lines);
                traffic_errors = traffic_errors + 1;
            end
        end
    endtask
    integer page_lines;

    task pulse_trigger;
        begin
            encoder_trigger = 1'b1;
            #1000 encoder_trigger = 1'b0;
        end
    endtask

    // Queue the page, start it once its first band is merged, and give one trigger a line
    task print_page;
        reg [31:0] data;
        reg [31:0] last_page;
        realtime   deadline;
        realtime   admitted_at;
        integer    line;
        begin
            page_lines = left_frames.expected_frames - 1;
            reg_write(REG_PAGE_ADDRESS, page_address);
            reg_write(REG_PAGE_BYTES, page_bytes);
            reg_write(REG_PAGE_QUEUE, 32'd1);
            $display("  page %0d queued at %0.3f us", left_frames.page_number, $realtime / 1000.0);

            deadline = $realtime + 200000.0;
            data = 32'd0;
            while (data[6] !== 1'b1 && $realtime < deadline)
                reg_read(REG_STATUS, data);
            expect_value("STATUS, page admitted", data & 32'h40, 32'h40);
            admitted_at = $realtime;

            // The first trigger must not come before the line sequencer has taken the
            // first band
            deadline = $realtime + 600000.0;
            while (bands_handed == 0 && $realtime < deadline)
                #100;
            if (bands_handed == 0) begin
                $display("  error: no band handed to the line sequencer by %0.3f us", $realtime / 1000.0);
                traffic_errors = traffic_errors + 1;
            end
            $display("  page admitted by %0.3f us, first band merged at %0.3f us", admitted_at / 1000.0,
                     $realtime / 1000.0);
            checkpoint("admission");

            if (!stopped) begin
                #1000 top_of_form = 1'b1;
                #1000 top_of_form = 1'b0;
                for (line = 0; line < page_lines; line = line + 1) begin
                    #(trigger_us * 500.0);
                    pulse_trigger;
                    #(trigger_us * 500.0 - 1000.0);
                end
                $display("  %0d triggers given %0.1f us apart, the last at %0.3f us", page_lines, trigger_us,
                         ($realtime - trigger_us * 500.0) / 1000.0);

                // Both sides send the abort frame after their reset, then every line
                deadline = $realtime + 200000.0;
                while ((left_frames.next_line <= page_lines || right_frames.next_line <= page_lines) &&
                       $realtime < deadline)
                    #1000;
                $display("  line frames: left %0d, right %0d, of %0d, at %0.3f us", left_frames.next_line - 1,
                         right_frames.next_line - 1, page_lines, $realtime / 1000.0);

                deadline = $realtime + 100000.0;
                data = 32'd0;
                while (data[0] !== 1'b1 && $realtime < deadline)
                    reg_read(REG_EVENTS, data);
                expect_value("EVENTS, page done", data & 32'h3, 32'h1);
                reg_read(REG_LAST_PAGE, last_page);
                expect_value("LAST_PAGE", last_page, {16'd0, left_frames.page_number});
                reg_read(REG_SPOIL_LINE, data);
                $display("  SPOIL_LINE %0d", data[15:0]);
                reg_read(REG_BAND_READS, data);
                $display("  last band fetched: %0d reads", data);
                reg_read(REG_BAND_BYTES, data);
                $display("  last band fetched: %0d bytes", data);
                reg_read(REG_BAND_LANE_CYCLES, data);
                $display("  last band fetched: busiest lane %0d cycles", data);
                reg_read(REG_LINES_SENT, data);
                expect_value("LINES_SENT", data, page_lines);
                reg_read(REG_TRIGGERS, data);
                expect_value("TRIGGERS", data, page_lines);
                reg_read(REG_MAX_LATENCY, data);
                $display("  MAX_LATENCY %0d core cycles", data);
                reg_read(REG_FINISH_OVERRUN, data);
                expect_value("FINISH_OVERRUN", data, 32'd0);
                check_frames("page", page_lines);
                checkpoint("page");
            end
        end
    endtask

    // ------------------------------------------------------------------
    // Reset of the core domain after the page
    // ------------------------------------------------------------------

    task reset_core;
        reg [31:0] data;
        realtime   deadline;
        begin
            left_frames.open_window;
            right_frames.open_window;
            usb_access(8'h03, LOCAL_RESET, 32'h01, data);
            wait (`PROTO.core_rst === 1'b1);
            $display("  core reset at %0.3f us", $realtime / 1000.0);
            wait (`PROTO.core_rst === 1'b0);
            $display("  core released at %0.3f us", $realtime / 1000.0);

            // The register block answers at once, the directory sweeps for 41 us
            reg_read(REG_ID, data);
            expect_value("ID after the core reset", data, 32'h524D_4501);
            reg_read(REG_EVENTS, data);
            expect_value("EVENTS after the core reset", data, 32'h20);
            deadline = $realtime + 100000.0;
            data = 32'h4;
            while (data[2] !== 1'b0 && $realtime < deadline)
                reg_read(REG_STATUS, data);
            expect_value("STATUS after the sweep", data & 32'h17, 32'h12);
            $display("  directory sweep ended by %0.3f us", $realtime / 1000.0);
            checkpoint("core reset");
        end
    endtask

    // ------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------

    real    window_us = 20.0;
    real    limit_us = 4000.0;
    realtime released_at;
    realtime started_at;
    reg [8*256-1:0] snapshot_file;
    reg [8*512-1:0] frames_file;
    reg [8*512-1:0] image_file;
    integer         file;

    initial begin
        if ($value$plusargs("window_us=%f", window_us))
            ;
        if ($value$plusargs("limit_us=%f", limit_us))
            ;
        if ($value$plusargs("trigger_us=%f", trigger_us))
            ;
        $display("tb_rme_top_x: rme_top in four states, quiet inputs until the HyperRAM start-up, SRAM contents unknown");

        // Load the case's download frames
        if ($value$plusargs("frames=%s", frames_file)) begin
            file = $fopen(frames_file, "rb");
            if (file != 0) begin
                case_bytes = $fread(case_frames, file);
                $fclose(file);
            end
        end
        if ($value$plusargs("image=%s", image_file)) begin
            file = $fopen(image_file, "rb");
            if (file != 0) begin
                image_bytes = $fread(image, file);
                $fclose(file);
            end
        end
        if (case_bytes <= 0 || image_bytes <= 0 || !left_frames.loaded || !right_frames.loaded || left_frames.expected_frames < 2 ||
            left_frames.expected_frames != right_frames.expected_frames) begin
            $display("FAIL tb_rme_top_x: case files missing or unreadable (+frames=%0s, %0d bytes, +image=%0s, %0d bytes, %0d and %0d link frames)",
                     frames_file, case_bytes, image_file, image_bytes, left_frames.expected_frames, right_frames.expected_frames);
            $finish(1);
        end
        $display("  case: %0d bytes of download frames, page %0d with %0d lines", case_bytes, left_frames.page_number,
                 left_frames.expected_frames - 1);

        // Hold the board reset for 2 us
        #2000 board_rst_n = 1'b1;

        // Wait for every domain and the HyperRAM start-up
        wait (all_live);
        released_at = $realtime;
        pins_live = 1'b1;
        $display("  every reset released at %0.3f us", released_at / 1000.0);
        wait (`SUB.hr_status_ready === 1'b1);
        started_at = $realtime;
        $display("  HyperRAM start-up ended at %0.3f us: init_failed %b, capture phase %h, latency %0d, eye %0d",
                 started_at / 1000.0, `SUB.hr_init_failed, `SUB.hr_capture_phase,
                 `SUB.hr_capture_latency, `SUB.hr_eye_width);
        $fflush;

        // Register accesses, a download and a reset of one link side, then the
        // case's download, its page, a reset of the core and the window
        setup;
        if (!stopped)
            download_case;
        checkpoint("case download");
        if (!stopped)
            print_page;
        if (!stopped)
            reset_core;
        if (!stopped)
            #(window_us * 1000.0);

        // Expect the abort frames of the core reset and no further line
        if (!stopped)
            check_frames("core reset", page_lines);

        // Write every value of the design once, for the census of unknown registers
        if ($value$plusargs("snapshot=%s", snapshot_file)) begin
            $dumpfile(snapshot_file);
            $dumpvars(0, tb_rme_top_x.dut);
            #0.001;
            $dumpflush;
        end
        $display("  ended at %0.3f us, %0d HyperRAM bursts, %0d Ethernet frames received and %0d sent, %0d host port accesses, %0d signal checks",
                 $realtime / 1000.0, device.bursts, frames_received, frames_sent, usb_accesses, checks);
        $display("  link frames since the last reset of each side: left %0d lines equal to the model and %0d aborts, right %0d and %0d, %0d lane CRCs checked, %0d frames cut by a reset",
                 left_frames.matched, left_frames.aborts, right_frames.matched, right_frames.aborts,
                 6 * (left_frames.crc_checked + right_frames.crc_checked), left_frames.cut + right_frames.cut);
        for (n = 0; n < unknown_count + miss_count && n < NAMES; n = n + 1)
            $display("  unknown: %0s", unknown_name[n]);
        for (k = 0; k < KNOWN; k = k + 1)
            if (known_name[k] != "" && !known_seen[k] && !stopped) begin
                $display("  error: %0s is listed as a known miss but stayed known", known_name[k]);
                unknown_count = unknown_count + 1;
            end
        if (unknown_count != 0) begin
            $display("FAIL tb_rme_top_x: %0d signals unknown after reset", unknown_count);
            $finish(1);
        end
        if (traffic_errors + left_frames.errors + right_frames.errors != 0) begin
            $display("FAIL tb_rme_top_x: %0d traffic errors, %0d link frame errors", traffic_errors,
                     left_frames.errors + right_frames.errors);
            $finish(1);
        end
        if (miss_count != 0)
            $display("MISS tb_rme_top_x: %0d known misses, no other signal unknown", miss_count);
        else
            $display("PASS tb_rme_top_x");
        $finish(0);
    end

    // Stop at the simulated-time limit
    initial begin
        #1;
        #(limit_us * 1000.0 - 1.0);
        $display("FAIL tb_rme_top_x: time limit of %0.0f us reached (resets released %b, HyperRAM ready %b)",
                 limit_us, all_live, `SUB.hr_status_ready);
        $finish(1);
    end

    // Report progress
    initial forever begin
        #50000;
        $display("  %0d us simulated", $time / 1000);
        $fflush;
    end

endmodule

`default_nettype wire
