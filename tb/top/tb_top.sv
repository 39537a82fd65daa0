// Prototype top-level testbench
`timescale 1ns/1fs

`ifndef LEFT_SIDE
`define LEFT_SIDE dut.subsystem.link_left
`endif
`ifndef RIGHT_SIDE
`define RIGHT_SIDE dut.subsystem.link_right
`endif

// Checks that read the real subsystem's RTL hierarchy, which neither the stand-in
// nor the flattened netlist has
`ifndef STUB_SUBSYSTEM
`ifndef NETLIST
`define RTL_HIERARCHY
`endif
`endif

module tb_top;

    import rme_eth_tb_pkg::*;
    `include "registers.svh"

    // Harness in C++
    import "DPI-C" function int  tb_open(input string case_dir, input int seed, input string scenario);
    import "DPI-C" function void tb_fault_rates(input int drop, input int fcs, input int error, input int cut);
    import "DPI-C" function int  tb_page_count();
    import "DPI-C" function void tb_page_info(input int index, output int address, output int bytes,
                                              output int number, output int admitted, output int lines);
    import "DPI-C" function int  tb_host_poll(input real now_ns);
    import "DPI-C" function int  tb_host_byte(input int index);
    import "DPI-C" function int  tb_host_fault();
    import "DPI-C" function int  tb_host_fault_at();
    import "DPI-C" function int  tb_host_done();
    import "DPI-C" function int  tb_host_unacked();
    import "DPI-C" function int  tb_host_restarted();
    import "DPI-C" function int  tb_host_resends();
    import "DPI-C" function void tb_host_rx_begin();
    import "DPI-C" function void tb_host_rx_byte(input int value);
    import "DPI-C" function void tb_host_rx_end(input real now_ns);
    import "DPI-C" function int  tb_image_words();
    import "DPI-C" function void tb_image_segment_list(input int index, output int address, output int value);
    import "DPI-C" function void tb_trigger(input real now_ns, input longint core_cycle, input longint busy);
    import "DPI-C" function void tb_form(input real now_ns, input int page_index);
    import "DPI-C" function void tb_link_clock(input int side, input int bits, input real now_ns);
    import "DPI-C" function void tb_descriptor(input int side, input int page, input int line, input int is_abort,
                                               input longint core_cycle, input real now_ns);
    import "DPI-C" function void tb_reset(input int domain, input real now_ns);
    import "DPI-C" function int  tb_instances_done();
    import "DPI-C" function int  tb_instance_abandoned();
    import "DPI-C" function int  tb_lines_received(input int side);
    import "DPI-C" function int  tb_page_done_events();
    import "DPI-C" function int  tb_refused_events();
    import "DPI-C" function void tb_fail(input string text);
    import "DPI-C" function int  tb_failures();
    import "DPI-C" function void tb_silicon_unmeasured();
    import "DPI-C" function int  tb_finish(input int stuck);
    import "DPI-C" function void tb_check_last_page(input int last_page, input int spoil_line);
    import "DPI-C" function int  tb_object_base(input int index);
    import "DPI-C" function void tb_check_refusal(input int index, input int refusal);
    import "DPI-C" function void tb_page_given_reason(input int index, input int reason);
    import "DPI-C" function void tb_check_page_registers(input int index, input int last_page, input int spoil_line,
                                                         input int corrupt_code, input int corrupt_where);
    import "DPI-C" function void tb_report_sent(input int page, input int source, input int band, input int code,
                                                input int object, input int where);
    import "DPI-C" function void tb_check_latency(input int cycles);
    import "DPI-C" function void tb_check_mac(input int on_wire, input int delivered, input int fcs, input int length,
                                              input int filtered, input int dropped);

    localparam real LINE_NS = 1.0e9 / 7375.0;

    // Run settings
    string   case_dir = "build/toptb/cases/short";
    string   scenario = "clean";
    string   action = "clean";
    int      seed = 1;
    int      timeout_ms = 40;
    int      form_lead_lines = 2;
    int      admit_ms = 2;

    // Socket mode: the host software on two Unix sockets in place of the model's host
    bit      socket_mode = 1'b0;
    string   host_sockets = "";
    string   host_cases = "";
    string   case_root = "build/toptb/cases";
    bit      harness_open = 1'b0;

    // Clocks, each with its own drift
    wire  ref_clk, core_clk, eth_tx_clk, eth_rx_clk, usb_clk;
    wire  hyperram_clk, link_left_clk, link_right_clk;

    clock_source #(.PERIOD_NS(40.0)) ref_source        (.clk(ref_clk));
    clock_source #(.PERIOD_NS(20.0)) core_source       (.clk(core_clk));
    clock_source #(.PERIOD_NS(8.0))  eth_tx_source     (.clk(eth_tx_clk));

    // Edge clock buffer and divider of the HyperRAM PHY and of each link bank
    wire hyperram_divider_rst, hyperram_eclk_stop;
    wire link_left_eclk_stop, link_left_ddr_rst, link_right_eclk_stop, link_right_ddr_rst;

    edge_clock_source #(.PERIOD_NS(5.0)) hyperram_source (
        .stop(hyperram_eclk_stop), .divider_rst(hyperram_divider_rst), .clk(hyperram_clk));
    edge_clock_source #(.PERIOD_NS(5.0)) link_left_source (
        .stop(link_left_eclk_stop), .divider_rst(link_left_ddr_rst), .clk(link_left_clk));
    edge_clock_source #(.PERIOD_NS(5.0)) link_right_source (
        .stop(link_right_eclk_stop), .divider_rst(link_right_ddr_rst), .clk(link_right_clk));

    // Independent meters on every clock the device sees
    clock_meter #(.PERIOD_NS(40.0))    ref_meter        (.clk(ref_clk));
    clock_meter #(.PERIOD_NS(20.0))    core_meter       (.clk(core_clk));
    clock_meter #(.PERIOD_NS(10.0))    hyperram_meter   (.clk(hyperram_clk));
    clock_meter #(.PERIOD_NS(8.0))     eth_tx_meter     (.clk(eth_tx_clk));
    clock_meter #(.PERIOD_NS(8.0))     eth_rx_meter     (.clk(eth_rx_clk));
    clock_meter #(.PERIOD_NS(10.0))    link_left_meter  (.clk(link_left_clk));
    clock_meter #(.PERIOD_NS(10.0))    link_right_meter (.clk(link_right_clk));
    clock_meter #(.PERIOD_NS(16.666)) usb_meter        (.clk(usb_clk));

    // Device under test
    logic        board_rst_n = 1'b0;
    logic [3:0]  pll_locked_raw = 4'h0;
    wire         hyperram_rst;
`ifdef NETLIST
    // Take the holds, which assert with these resets, because synthesis keeps no net
    // of their names
    wire         eth_rx_rst = dut.domain_hold[3];
    wire         eth_tx_rst = dut.domain_hold[2];
    wire         usb_rst    = dut.domain_hold[6];
`else
    wire         eth_rx_rst = dut.eth_rx_rst;
    wire         eth_tx_rst = dut.eth_tx_rst;
    wire         usb_rst    = dut.usb_rst;
`endif
    wire         encoder_trigger, top_of_form;
    wire [2:0]   status_led;
    wire [1:0]   hyperram_phy_cs_n;
    wire         hyperram_phy_ck_enable;
    wire [15:0]  hyperram_phy_dq_out;
    wire         hyperram_phy_dq_oe;
    wire [1:0]   hyperram_phy_rwds_out;
    wire         hyperram_phy_rwds_oe;
    wire [15:0]  hyperram_phy_dq_in;
    wire [1:0]   hyperram_phy_rwds_in;
    wire [1:0]   hyperram_phy_rwds_edge;
    wire [7:0]   hyperram_phy_capture_phase;
    wire         hyperram_phy_phase_ready;
    wire         hyperram_phy_device_ready;
    logic [7:0]  eth_rx_data;
    logic        eth_rx_dv, eth_rx_er;
    wire [7:0]   eth_tx_data;
    wire         eth_tx_en, eth_tx_er;
    wire         mdc, mdio_out, mdio_oe, mdio_in;
    wire [27:0]  link_left_lane_bits, link_right_lane_bits;
    wire [7:0]   usb_data_in, usb_data_out;
    wire         usb_data_oe, usb_rxf_n, usb_txe_n, usb_rd_n, usb_wr_n, usb_oe_n;

    rme_prototype dut (
        .ref_clk                    (ref_clk),
        .board_rst_n                (board_rst_n),
        .pll_locked_raw             (pll_locked_raw),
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
        .usb_data_in                (usb_data_in),
        .usb_data_out               (usb_data_out),
        .usb_data_oe                (usb_data_oe),
        .usb_rxf_n                  (usb_rxf_n),
        .usb_txe_n                  (usb_txe_n),
        .usb_rd_n                   (usb_rd_n),
        .usb_wr_n                   (usb_wr_n),
        .usb_oe_n                   (usb_oe_n)
    );

    // Device models
    hyperram_model hram (
        .clk           (hyperram_clk),
        .cs_n          (hyperram_phy_cs_n),
        .ck_enable     (hyperram_phy_ck_enable),
        .dq_out        (hyperram_phy_dq_out),
        .dq_oe         (hyperram_phy_dq_oe),
        .rwds_out      (hyperram_phy_rwds_out),
        .rwds_oe       (hyperram_phy_rwds_oe),
        .dq_in         (hyperram_phy_dq_in),
        .rwds_in       (hyperram_phy_rwds_in),
        .rwds_edge     (hyperram_phy_rwds_edge),
        .capture_phase (hyperram_phy_capture_phase),
        .phase_ready   (hyperram_phy_phase_ready),
        .device_ready  (hyperram_phy_device_ready)
    );

    rme_eth_phy_model phy (
        .rx_clk   (eth_rx_clk),
        .rx_data  (eth_rx_data),
        .rx_dv    (eth_rx_dv),
        .rx_er    (eth_rx_er),
        .lossy    (1'b0),
        .tx_clk   (eth_tx_clk),
        .tx_data  (eth_tx_data),
        .tx_en    (eth_tx_en),
        .tx_er    (eth_tx_er),
        .mdc      (mdc),
        .mdio_out (mdio_out),
        .mdio_oe  (mdio_oe),
        .mdio_in  (mdio_in)
    );

    ft232h_model usb (
        .clkout         (usb_clk),
        .data_to_fpga   (usb_data_in),
        .data_from_fpga (usb_data_out),
        .fpga_drives    (usb_data_oe),
        .rxf_n          (usb_rxf_n),
        .txe_n          (usb_txe_n),
        .rd_n           (usb_rd_n),
        .wr_n           (usb_wr_n),
        .oe_n           (usb_oe_n),
        .siwu_n         (1'b1)
    );

    encoder_model encoder (
        .trigger     (encoder_trigger),
        .top_of_form (top_of_form)
    );

    real usb_ppm = 0.0;

    // Run seed for the clock drifts
    logic [31:0] drift_state = 32'h2545_F491;

    function automatic real drift_ppm();
        drift_state = drift_state ^ (drift_state << 13);
        drift_state = drift_state ^ (drift_state >> 17);
        drift_state = drift_state ^ (drift_state << 5);
        return (real'(drift_state % 20001) - 10000.0) / 100.0;
    endfunction

    task automatic fail_now(input string text);
        tb_fail(text);
    endtask

    // ------------------------------------------------------------------
    // Activity seen by the harness
    // ------------------------------------------------------------------

    longint core_cycles = 0;
    longint hram_busy = 0;
    bit     powered = 1'b0;
    int     form_page = 0;

    always @(posedge core_clk)
        core_cycles <= core_cycles + 1;

    always @(posedge hyperram_clk)
        if (hyperram_phy_cs_n != 2'b11)
            hram_busy <= hram_busy + 1;

    // Band finish against the figure in its budget entry
    int     finish_bands = 0;
    int     finish_overruns = 0;
    int     finish_margin = 65536;
    int     finish_margin_band = -1;
    int     finish_overruns_expected = 0;
    int     finish_overrun_band_expected = -1;

`ifdef RTL_HIERARCHY
    always @(posedge core_clk)
        if (dut.subsystem.finish_valid) begin
            int margin;
            margin = int'(dut.subsystem.finish_figure) - int'(dut.subsystem.finish_cycles);
            finish_bands++;

            // Show the bands near the finish limit
            if (int'(dut.subsystem.finish_figure) >= 50000)
                $display("band finish: band %0d in %0d cycles against its figure of %0d", dut.subsystem.finish_band,
                         dut.subsystem.finish_cycles, dut.subsystem.finish_figure);
            if (margin < finish_margin) begin
                finish_margin = margin;
                finish_margin_band = int'(dut.subsystem.finish_band);
            end
            if (margin < 0) begin
                finish_overruns++;
                if (int'(dut.subsystem.finish_band) != finish_overrun_band_expected)
                    tb_fail($sformatf("band %0d overran its finish figure, not expected", dut.subsystem.finish_band));
                $display("band %0d finished in %0d cycles, over its figure of %0d", dut.subsystem.finish_band,
                         dut.subsystem.finish_cycles, dut.subsystem.finish_figure);
            end
        end
`endif

    // Print the finish monitor's events with +finish_trace
`ifdef RTL_HIERARCHY
    bit finish_trace = 1'b0;
    longint finish_clock = 0;
    initial finish_trace = $test$plusargs("finish_trace");

    always @(posedge core_clk) begin
        finish_clock <= finish_clock + 1;
        if (finish_trace) begin
            if (dut.subsystem.scheduler.finish.walk_start)
                $display("finish trace %0d: walk start band %0d, bands pushed %0d, ended %0d", finish_clock,
                         dut.subsystem.scheduler.walk_band, dut.subsystem.scheduler.finish.pushed,
                         dut.subsystem.scheduler.finish.ended_count);
            if (dut.subsystem.scheduler.finish.walk_done)
                $display("finish trace %0d: walk done, figure %0d", finish_clock,
                         dut.subsystem.scheduler.finish.walk_figure);
            if (dut.subsystem.scheduler.finish.ends_start)
                $display("finish trace %0d: band ends of a stopped page, bands pushed %0d", finish_clock,
                         dut.subsystem.scheduler.finish.pushed);
            if (dut.subsystem.scheduler.finish.start_now)
                $display("finish trace %0d: start band %0d", finish_clock,
                         dut.subsystem.scheduler.finish.head_band);
            if (|dut.subsystem.lane_end_taken)
                $display("finish trace %0d: end markers taken %08h", finish_clock, dut.subsystem.lane_end_taken);
            if (|dut.subsystem.merge_release)
                $display("finish trace %0d: release %b", finish_clock, dut.subsystem.merge_release);
            if (dut.subsystem.scheduler.finish.band_ended)
                $display("finish trace %0d: band ended, head %0d, measured %0d, started %0d, parity %0d, half free %0d",
                         finish_clock, dut.subsystem.scheduler.finish.head_band,
                         dut.subsystem.scheduler.finish.head_measured, dut.subsystem.scheduler.finish.started,
                         dut.subsystem.scheduler.finish.parity, dut.subsystem.scheduler.finish.half_free);
            if (dut.subsystem.finish_valid)
                $display("finish trace %0d: band %0d finished in %0d cycles, figure %0d", finish_clock,
                         dut.subsystem.finish_band, dut.subsystem.finish_cycles, dut.subsystem.finish_figure);
        end
    end
`endif

    // Finish monitor entries: each band's entry is written into the SRAM macro before
    // the lanes end the band and at least two clocks before it is read for the finish,
    // and the fetcher stays within the 2,048 entries
    bit     figure_written [2048];
    longint figure_write_cycle [2048];
    longint figure_margin_least = -1;
    int     figure_ahead_most = 0;

    // Pages handed to the line sequencer and their outcome, for the count of bands measured
    int     pages_handed = 0;
    int     bands_handed = 0;
    int     pages_done_clean = 0;
    int     pages_done_spoiled = 0;

`ifdef RTL_HIERARCHY
    always @(posedge core_clk)
        if (dut.core_rst) begin
            foreach (figure_written[entry])
                figure_written[entry] = 1'b0;
        end else begin
            int index;
            int ahead;
            if (dut.subsystem.scheduler.finish.figures.wr_en) begin
                index = int'(dut.subsystem.scheduler.finish.figures.wr_addr);
                figure_written[index] = 1'b1;
                figure_write_cycle[index] = core_cycles;
            end
            if (dut.subsystem.scheduler.finish.band_ended) begin
                longint margin;
                index = int'(dut.subsystem.scheduler.finish.ended_count[10:0]);
                margin = core_cycles - figure_write_cycle[index];
                if (!figure_written[index])
                    tb_fail($sformatf("finish monitor: band %0d ended without its entry written",
                                      dut.subsystem.scheduler.finish.head_band));
                else if (margin < 2)
                    tb_fail($sformatf("finish monitor: entry of band %0d read %0d clocks after its write",
                                      dut.subsystem.scheduler.finish.head_band, margin));
                if (figure_margin_least < 0 || margin < figure_margin_least)
                    figure_margin_least = margin;
                figure_written[index] = 1'b0;
            end
            ahead = int'(dut.subsystem.scheduler.finish.pushed - dut.subsystem.scheduler.finish.ended_count);
            if (ahead > figure_ahead_most)
                figure_ahead_most = ahead;
            if (ahead >= 2048)
                tb_fail($sformatf("finish monitor: fetcher %0d bands ahead of the lanes", ahead));
            if (dut.subsystem.page_valid && dut.subsystem.page_ready) begin
                pages_handed++;
                bands_handed += int'(dut.subsystem.page_bands);
            end
            if (dut.subsystem.page_done_valid) begin
                if (dut.subsystem.page_done_spoiled)
                    pages_done_spoiled++;
                else
                    pages_done_clean++;
            end
        end
`endif

    // Bursts of HyperRAM ports 1 and 2 in flight as a band's walk starts, and as the
    // fetcher or walker ends a long wait under the hold. At most two may be, one on the
    // device and one behind it, and together they must complete within the one burst
    // and its write data that the finish figure counts (538 HyperRAM clocks) and the
    // FIFO crossings both ways. A wait that a hold of the phase tracking lengthened is
    // counted apart, because the figure holds those separately.
    localparam int WALK_OTHER_CYCLES = 269 + 14;

    int other_limit = WALK_OTHER_CYCLES;
    int walk_starts = 0;
    int walk_other_most = 0;
    int wait_ends = 0;
    int wait_other_busy = 0;
    int other_start_changes = 0;
    int other_left = 0;
    int other_cycles = 0;
    int other_longest = 0;
    int other_tracked = 0;
    string other_label = "";
    longint other_holds_start = 0;
    longint tracking_holds = 0;
    bit other_open_last = 1'b0;

    // A lower limit can be given to see the check fail, never a higher one
    initial begin
        int limit;
        if ($value$plusargs("other_limit_cycles=%d", limit) && limit < WALK_OTHER_CYCLES)
            other_limit = limit;
    end

`ifdef RTL_HIERARCHY
    always @(posedge hyperram_clk)
        if (dut.subsystem.hyperram.sequencer.track_move || dut.subsystem.hyperram.sequencer.hop_go ||
            dut.subsystem.hyperram.sequencer.keepalive_go || dut.subsystem.hyperram.sequencer.state == 4'd14)
            tracking_holds <= tracking_holds + 1;

    always @(posedge core_clk) begin
        int in_flight;
        bit other_push;
        bit other_pop;

        // Count the bursts as they stand after this clock. A burst that completes in
        // it is done, and one that the arbiter takes in it is in flight, but neither
        // shows in other_count until the next clock.
        other_push = dut.subsystem.hyperram.arbiter.order_push && dut.subsystem.hyperram.arbiter.pick_other;
        other_pop  = dut.subsystem.hyperram.arbiter.order_pop && dut.subsystem.hyperram.arbiter.head_other;
        in_flight  = int'(dut.subsystem.hyperram.arbiter.other_count) + int'(other_push) - int'(other_pop);

        if (other_left != 0) begin
            other_cycles++;
            if (dut.subsystem.hyperram.arbiter.order_pop && dut.subsystem.hyperram.arbiter.head_other)
                other_left--;
            if (tracking_holds != other_holds_start) begin
                other_tracked++;
                other_left = 0;
            end else if (other_left == 0 || other_cycles > other_limit) begin
                if (other_cycles > other_longest)
                    other_longest = other_cycles;
                if (other_cycles > other_limit)
                    tb_fail($sformatf("bursts of ports 1 and 2 in flight as %s not done within %0d cycles",
                                      other_label, other_limit));
                other_left = 0;
            end
        end

        if (dut.subsystem.scheduler.walk_start) begin
            walk_starts++;
            if (in_flight > walk_other_most)
                walk_other_most = in_flight;
            if (in_flight > 2)
                tb_fail($sformatf("%0d bursts of ports 1 and 2 in flight as band %0d starts", in_flight,
                                  dut.subsystem.scheduler.walk_band));
            if (other_left == 0 && (other_push || other_pop))
                other_start_changes++;
            if (other_left == 0 && in_flight != 0) begin
                other_left     = in_flight;
                other_label    = $sformatf("band %0d starts", dut.subsystem.scheduler.walk_band);
                other_cycles   = 0;
                other_holds_start = tracking_holds;
            end
            if (!dut.subsystem.hr_other_hold)
                tb_fail($sformatf("ports 1 and 2 not held as band %0d starts", dut.subsystem.scheduler.walk_band));
        end

        // The long wait ends in the clock after the band's own request
        if (other_open_last && !dut.subsystem.hr_other_open && dut.subsystem.hr_other_hold) begin
            wait_ends++;
            if (in_flight > 2)
                tb_fail($sformatf("%0d bursts of ports 1 and 2 in flight as a long wait ends", in_flight));
            if (in_flight != 0)
                wait_other_busy++;
            if (other_left == 0 && (other_push || other_pop))
                other_start_changes++;
            if (other_left == 0 && in_flight != 0) begin
                other_left     = in_flight;
                other_label    = $sformatf("a long wait ends at core cycle %0d", core_cycles);
                other_cycles   = 0;
                other_holds_start = tracking_holds;
            end
        end
        other_open_last <= dut.subsystem.hr_other_open;
    end
`endif

    // A glitch is left out of the harness's trigger list, because the device must not see it
    always @(posedge encoder_trigger)
        if (!encoder.glitch_high)
            tb_trigger($realtime, core_cycles, hram_busy);

    always @(posedge top_of_form)
        tb_form($realtime, form_page);

    always @(posedge link_left_clk)
        tb_link_clock(0, int'(link_left_lane_bits), $realtime);

    always @(posedge link_right_clk)
        tb_link_clock(1, int'(link_right_lane_bits), $realtime);

    // First row of each line: the descriptor taken by the side
`ifndef NETLIST
    always @(posedge core_clk) begin
        if (`LEFT_SIDE.line_valid && `LEFT_SIDE.line_ready)
            tb_descriptor(0, int'(`LEFT_SIDE.line_page), int'(`LEFT_SIDE.line_number), int'(`LEFT_SIDE.line_abort),
                          core_cycles, $realtime);
        if (`RIGHT_SIDE.line_valid && `RIGHT_SIDE.line_ready)
            tb_descriptor(1, int'(`RIGHT_SIDE.line_page), int'(`RIGHT_SIDE.line_number),
                          int'(`RIGHT_SIDE.line_abort), core_cycles, $realtime);
    end
`endif

    // Resets of one domain after power-up
`ifdef NETLIST
    // Take the link sides' holds, which assert with their resets, because synthesis
    // keeps no net of either link reset's name
    wire [6:0] domain_rst = {usb_rst, dut.domain_hold[5:4], eth_rx_rst, eth_tx_rst, hyperram_rst,
                             dut.core_rst};
`else
    wire [6:0] domain_rst = {usb_rst, dut.link_right_rst, dut.link_left_rst, eth_rx_rst, eth_tx_rst,
                             hyperram_rst, dut.core_rst};
`endif
    realtime release_time [7];
    bit      eth_tx_cut = 1'b0;
    int      resends_before = 0;

    int      domain_resets [7];

    always @(posedge eth_tx_rst)
        if (powered && eth_tx_en)
            eth_tx_cut = 1'b1;

    for (genvar domain = 0; domain < 7; domain++) begin : reset_watch
        always @(posedge domain_rst[domain])
            if (powered) begin
                domain_resets[domain]++;
                tb_reset(domain, $realtime);
                $display("  traffic at the reset: frame on the Ethernet wire %0d (byte %0d), engine sending %0d, HyperRAM burst %0d, FT232H bytes waiting %0d/%0d",
                         phy.sending, phy.send_index, eth_tx_en, hyperram_phy_cs_n != 2'b11,
                         usb.to_device.size(), usb.to_host.size());
            end
        always @(negedge domain_rst[domain])
            release_time[domain] = $realtime;
    end

    // Fail any edge clock stop or divider reset after power-up
    always @(posedge link_left_eclk_stop or posedge link_left_ddr_rst or posedge link_right_eclk_stop or
             posedge link_right_ddr_rst)
        if (powered)
            fail_now($sformatf("link edge clock start-up ran after power-up (STOP %b%b, divider reset %b%b)",
                               link_left_eclk_stop, link_right_eclk_stop, link_left_ddr_rst, link_right_ddr_rst));

    // ------------------------------------------------------------------
    // Host download over RGMII
    // ------------------------------------------------------------------

    bit download_enable = 1'b0;
    bit hold_frames     = 1'b0;
    int frames_on_wire  = 0;

    // Start a frame's preamble as the eth_rx hold ends, so that the receiver
    // sees it from its first cycle after the release
    bit eth_rx_first_frame = 1'b0;

    // The frame on the wire is cut at the reset, which drops it anyway, so that the
    // next one can start at the release
    always @(posedge dut.domain_hold[3])
        if (powered && download_enable) begin
            hold_frames = 1'b1;
            if (phy.sending)
                phy.abort_current = 1'b1;
        end

    always @(negedge dut.domain_hold[3])
        if (powered && hold_frames) begin
            hold_frames = 1'b0;
            eth_rx_first_frame = 1'b1;
        end

    initial begin
        eth_frame frame;
        int length;
        int fault;
        forever begin
            if (eth_rx_first_frame) begin
                eth_rx_first_frame = 1'b0;
                length = 0;
                if (!phy.sending && phy.send_q.size() == 0)
                    length = tb_host_poll($realtime);
                $display("eth_rx hold ended at %.3f us: frame of %0d bytes started at once", $realtime / 1000.0,
                         length);
                if (length != 0) begin
                    frame = new();
                    for (int i = 0; i < length; i++)
                        frame.data.push_back(8'(tb_host_byte(i)));
                    frames_on_wire++;
                    phy.send_q.push_back(frame);
                end
            end
            @(posedge eth_rx_clk or posedge eth_rx_first_frame);
            if (eth_rx_first_frame)
                continue;
            if (!download_enable || hold_frames || phy.sending || phy.send_q.size() != 0)
                continue;
            length = tb_host_poll($realtime);
            if (length == 0)
                continue;
            frame = new();
            for (int i = 0; i < length; i++)
                frame.data.push_back(8'(tb_host_byte(i)));
            fault = tb_host_fault();
            case (fault)
                1: continue;
                2: frame.bad_fcs = 1'b1;
                3: frame.error_at = tb_host_fault_at();
                4: frame.cut_at = tb_host_fault_at();
                default: ;
            endcase
            frames_on_wire++;
            phy.send_q.push_back(frame);
        end
    end

    // Engine frames back to the host
    initial begin
        eth_frame frame;
        forever begin
            @(posedge eth_tx_clk);
            while (phy.tx_seen.size() != 0) begin
                frame = phy.tx_seen.pop_front();
                tb_host_rx_begin();
                foreach (frame.data[i])
                    tb_host_rx_byte(int'(frame.data[i]));
                tb_host_rx_end($realtime);
                if (socket_mode)
                    socket_frame_out();
            end
        end
    end

    // Compare the HyperRAM array with the case's image
    task automatic check_image();
        int words, address, value, errors;
        words  = tb_image_words();
        errors = 0;
        for (int i = 0; i < words; i++) begin
            tb_image_segment_list(i, address, value);
            if (hram.memory[address] !== 16'(value)) begin
                errors++;
                if (errors <= 5)
                    fail_now($sformatf("HyperRAM word 0x%06x holds %04x, image %04x", address,
                                       hram.memory[address], 16'(value)));
            end
        end
        $display("image check: %0d device words compared with hyperram.bin, %0d differ", words, errors);
    endtask

    // ------------------------------------------------------------------
    // Register path through the FT232H
    // ------------------------------------------------------------------

    bit usb_busy = 1'b0;

    function automatic byte unsigned crc8_step(byte unsigned crc, byte unsigned value);
        byte unsigned c;
        c = crc ^ value;
        for (int i = 0; i < 8; i++)
            c = c[7] ? ((c << 1) ^ 8'h07) : (c << 1);
        return c;
    endfunction

    task automatic usb_send(byte unsigned bytes [$]);
        byte unsigned crc;
        crc = 0;
        foreach (bytes[i]) begin
            usb.to_device.push_back(bytes[i]);
            crc = crc8_step(crc, bytes[i]);
        end
        usb.to_device.push_back(crc);
    endtask

    task automatic usb_command(input byte unsigned opcode, input logic [15:0] address, input logic [31:0] value,
                               output byte unsigned frame [$]);
        frame = '{8'hA5, opcode, address[15:8], address[7:0]};
        if (opcode == 8'h01 || opcode == 8'h03)
            frame = {frame, value[31:24], value[23:16], value[15:8], value[7:0]};
    endtask

    // One response, or none within the time-out
    task automatic usb_response(input real timeout_ns, output bit answered, output byte unsigned status,
                                output logic [31:0] data);
        realtime deadline;
        byte unsigned crc, value;
        answered = 1'b0;
        status   = 8'hFF;
        data     = 32'd0;
        deadline = $realtime + timeout_ns;
        while ($realtime < deadline) begin
            @(posedge usb_clk);
            while (usb.to_host.size() != 0 && usb.to_host[0] != 8'h5A) begin
                fail_now($sformatf("host port: stray response byte %02x", usb.to_host[0]));
                void'(usb.to_host.pop_front());
            end
            if (usb.to_host.size() >= 7)
                break;
        end
        if (usb.to_host.size() < 7)
            return;
        crc = 0;
        for (int i = 0; i < 7; i++) begin
            value = usb.to_host.pop_front();
            if (i == 1)
                status = value;
            if (i >= 2 && i < 6)
                data = {data[23:0], value};
            if (i < 6)
                crc = crc8_step(crc, value);
            else if (value != crc)
                fail_now("host port: response CRC mismatch");
        end
        answered = 1'b1;
    endtask

    task automatic usb_acquire();
        while (usb_busy)
            @(posedge usb_clk);
        usb_busy = 1'b1;
    endtask

    task automatic usb_access(input byte unsigned opcode, input logic [15:0] address, input logic [31:0] value,
                              output logic [31:0] data);
        byte unsigned frame [$];
        byte unsigned status;
        bit answered;
        usb_acquire();
        usb_command(opcode, address, value, frame);
        usb_send(frame);
        usb_response(200000.0, answered, status, data);
        usb_busy = 1'b0;
        if (!answered)
            fail_now($sformatf("host port: no response to opcode %0d at %04x", opcode, address));
        else if (status != 0)
            fail_now($sformatf("host port: status %0d for opcode %0d at %04x", status, opcode, address));
    endtask

    task automatic reg_write(input logic [15:0] address, input logic [31:0] value);
        logic [31:0] data;
        usb_access(8'h01, address, value, data);
    endtask

    task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
        usb_access(8'h02, address, 32'd0, data);
    endtask

    task automatic local_write(input logic [15:0] address, input logic [31:0] value);
        logic [31:0] data;
        usb_access(8'h03, address, value, data);
    endtask

    task automatic local_read(input logic [15:0] address, output logic [31:0] data);
        usb_access(8'h04, address, 32'd0, data);
    endtask

    // Reset one domain through the local reset register
    task automatic request_reset(input int domain);
        $display("reset request for domain %0d at %.3f us", domain, $realtime / 1000.0);
        local_write(16'h0004, 32'(1) << domain);
    endtask

    // A register read that waits in the FT232H while the core is in reset, so the
    // bus master issues it in the first cycles after the release
    always @(posedge dut.core_rst) begin
        if (powered && !socket_mode) begin
            byte unsigned frame [$];
            byte unsigned status;
            bit answered;
            logic [31:0] data;
            usb_acquire();
            usb_command(8'h02, REG_IDENTIFICATION, 32'd0, frame);
            usb_send(frame);
            usb_response(200000.0, answered, status, data);
            usb_busy = 1'b0;
            $display("register read queued during the core reset: status %0d, data %08x, %.3f us after release",
                     status, data, ($realtime - release_time[0]) / 1000.0);
            if (!answered || status != 0 || data != IDENTIFICATION_VALUE)
                fail_now("register read across the core reset not answered correctly");
        end
    end

    // After a usb reset: any response left from before it, then zeros and an
    // identification read that waits in the FT232H for the release
    bit usb_reset_check = 1'b0;
    bit usb_reset_done  = 1'b0;

    always @(posedge usb_rst) begin
        if (powered && usb_reset_check) begin
            byte unsigned frame [$];
            byte unsigned status;
            bit answered;
            logic [31:0] data;
            int waiting;
            waiting = usb.to_host.size();
            $display("usb reset: %0d response bytes of the access in flight already sent", waiting);
            if (waiting >= 7) begin
                usb_response(1.0, answered, status, data);
                if (status != 0 || data != IDENTIFICATION_VALUE)
                    fail_now("access finished before the usb reset answered wrongly");
            end
            usb.purge_to_host();
            repeat (8)
                usb.to_device.push_back(8'h00);
            usb_command(8'h04, 16'h0000, 32'd0, frame);
            usb_send(frame);
            usb_response(400000.0, answered, status, data);
            $display("local read queued during the usb reset: answered %0d, status %0d, data %08x, %.3f us after release",
                     answered, status, data, ($realtime - release_time[6]) / 1000.0);
            if (!answered || status != 0 || data != 32'h524D_4531)
                fail_now("identification read after the usb reset not answered correctly");
            #(50000.0);
            if (usb.to_host.size() != 0)
                fail_now($sformatf("%0d response bytes after the usb reset for an access in flight",
                                   usb.to_host.size()));
            usb_reset_done = 1'b1;
        end
    end

    // ------------------------------------------------------------------
    // Scenario
    // ------------------------------------------------------------------

    task automatic wait_download(input real limit_us);
        realtime deadline = $realtime + limit_us * 1000.0;
        while (tb_host_done() == 0 && $realtime < deadline)
            #1000;
        if (tb_host_done() == 0)
            fail_now("time-out waiting for the download");
    endtask

    task automatic queue_page(input int index);
        int address, bytes, number, admitted, lines;
        tb_page_info(index, address, bytes, number, admitted, lines);
        $display("queue page %0d at %06x, %0d bytes, %0d lines, at %.1f us", number, address, bytes, lines,
                 $realtime / 1000.0);
        reg_write(REG_PAGE_ADDRESS, address);
        reg_write(REG_PAGE_BYTES, bytes);
        reg_write(REG_PAGE_QUEUE, 32'd1);
    endtask

    // Wait until the page at the head is admitted, then give top-of-form a few
    // lines later so that its first band is merged in time
    realtime admitted_time = 0;

    task automatic wait_admitted(input realtime limit);
        logic [31:0] status;
        status = 32'd0;
        while (!status[STATUS_ADMITTED] && $realtime < limit) begin
            #(5000.0);
            reg_read(REG_STATUS, status);
        end
        if (!status[STATUS_ADMITTED])
            fail_now("page not admitted");
        admitted_time = $realtime;
        $display("page admitted by %.1f us (STATUS %08x)", $realtime / 1000.0, status);
    endtask

    task automatic start_page(input int index, input realtime queued);
        int address, bytes, number, admitted, lines, done_before;
        logic [31:0] last_page, spoil_line;
        realtime deadline;
        tb_page_info(index, address, bytes, number, admitted, lines);
        if (!admitted)
            return;
        wait_admitted(queued + admit_ms * 1.0e6);
        while ($realtime < admitted_time + form_lead_lines * LINE_NS)
            #1000;
        begin
            logic [31:0] reads, bytes_read, lane_cycles, status;
            reg_read(REG_BAND_READS, reads);
            reg_read(REG_BAND_BYTES, bytes_read);
            reg_read(REG_BAND_LANE_CYCLES, lane_cycles);
            reg_read(REG_STATUS, status);
            $display("before top-of-form: last band fetched %0d reads, %0d bytes, busiest lane %0d cycles; STATUS %08x",
                     reads, bytes_read, lane_cycles, status);
        end
        done_before = tb_page_done_events();
        form_page = index;
        encoder.form_request = 1'b1;
        wait (!encoder.form_request);
        #(100.0);
        deadline = $realtime + (lines + 4) * LINE_NS;
        while (tb_instances_done() == 0 && $realtime < deadline)
            #1000;
        if (tb_instances_done() == 0)
            fail_now($sformatf("time-out printing page %0d", number));

        // Page-done status frame, then the registers it loads
        deadline = $realtime + 2.0e6;
        while (tb_page_done_events() == done_before && $realtime < deadline && tb_instance_abandoned() == 0)
            #1000;
        if (tb_instance_abandoned() == 0) begin
            logic [31:0] reads, bytes_read, lane_cycles, wait_cycles;
            reg_read(REG_LAST_PAGE, last_page);
            reg_read(REG_SPOIL_LINE, spoil_line);
            tb_check_last_page(int'(last_page), int'(spoil_line));
            reg_read(REG_BAND_READS, reads);
            reg_read(REG_BAND_BYTES, bytes_read);
            reg_read(REG_BAND_LANE_CYCLES, lane_cycles);
            reg_read(REG_BAND_WAIT, wait_cycles);
            $display("last band fetched: %0d reads, %0d bytes, busiest lane %0d cycles, %0d cycles waiting for HyperRAM",
                     reads, bytes_read, lane_cycles, wait_cycles);
        end
    endtask

    // Wait for the line of the current page that the trigger count reaches
    task automatic wait_line(input int line);
        longint target = encoder.triggers + line;
        while (encoder.triggers < target)
            #1000;
    endtask

    task automatic print_all(input string hook);
        realtime queued;
        longint forms_before;
        for (int index = 0; index < tb_page_count(); index++) begin
            int address, bytes, number, admitted, lines;
            tb_page_info(index, address, bytes, number, admitted, lines);
            queue_page(index);
            queued = $realtime;
            if (!admitted) begin
                int refused = tb_refused_events();
                logic [31:0] refusal;
                while (tb_refused_events() == refused && $realtime < queued + 2.0e6)
                    #1000;
                if (tb_refused_events() != refused) begin
                    reg_read(REG_REFUSAL, refusal);
                    tb_check_refusal(index, int'(refusal));
                end
                continue;
            end
            forms_before = encoder.forms;
            fork
                start_page(index, queued);
                begin
                    if (hook == "reset_hyperram") begin
                        wait (admitted_time > queued);
                        #(20000.0);
                        request_reset(1);
                    end else if (hook == "reset_core" || hook == "reset_link_left" || hook == "reset_link_right") begin
                        wait (encoder.forms > forms_before);
                        wait_line(4);
                        #(4000.0);
                        request_reset(hook == "reset_core" ? 0 : (hook == "reset_link_left" ? 4 : 5));
                    end
                end
            join
        end
    endtask

    task automatic wait_events();
        realtime deadline = $realtime + 2.0e6;
        while ($realtime < deadline && tb_page_done_events() < expected_done)
            #1000;
        #(50000.0);
    endtask

    int       expect_latency = 0;

`ifdef RTL_HIERARCHY
    // ------------------------------------------------------------------
    // Corrupt report margin
    // ------------------------------------------------------------------

    // A lane's corrupt report must come before the last color takes its band end
    // marker, and the spoil must reach the line sequencer before the sequencer
    // takes that band. The sequencer waits 16 cycles after a hand-over for it.
    localparam int REPORT_MARGIN = 1;

    longint   margin_cycle = 0;
    longint   report_cycle [8];
    bit       report_open [8];
    bit [3:0] end_seen [8];
    int       reports_timed = 0;
    int       spoils_checked = 0;
    int       spoils_next_page = 0;
    logic [15:0] spoil_page_q = 16'd0;
    longint   spoil_from = -1;
    longint   handover_from = -1;
    longint   spoil_latency = -1;
    longint   handover_latency = -1;
    longint   margin_least = -1;
    int       reports_together_most = 0;
    longint   reports_together_cycle = -1;

    // Every band's last end marker against its hand-over, which must come at
    // least 6 clocks of the merge path and the sequencer's 16-clock wait later
    localparam int HANDOVER_LEAST = 22;
    int       ends_taken [32];
    int       bands_ended = 0;
    longint   band_end_cycle [$];
    int       handovers_timed = 0;
    longint   handover_least = -1;
    longint   handover_most = -1;

    // Each lane's state is kept with blocking assignments, so a report and the
    // last end marker in the same clock give a margin of 0.
    always @(posedge core_clk) begin
        margin_cycle++;
        if (!dut.core_rst && $countones(dut.subsystem.corrupt_valid) > reports_together_most) begin
            reports_together_most = $countones(dut.subsystem.corrupt_valid);
            reports_together_cycle = margin_cycle;
        end
        // pack the fields as the status event table gives them
        if (!dut.core_rst && dut.subsystem.report_valid)
            tb_report_sent(int'(dut.subsystem.report_page), int'(dut.subsystem.report_source),
                           int'(dut.subsystem.report_band), int'(dut.subsystem.report_code),
                           int'(dut.subsystem.report_object),
                           (int'(dut.subsystem.report_tile_row) << 16) | (int'(dut.subsystem.report_line) << 8) |
                           (int'(dut.subsystem.report_color) << 5) | int'(dut.subsystem.report_column));
        for (int lane = 0; lane < 8; lane++) begin
            longint margin;
            if (dut.core_rst) begin
                report_open[lane] = 1'b0;
                end_seen[lane]    = 4'd0;
                continue;
            end
            if (dut.subsystem.corrupt_valid[lane]) begin
                report_open[lane]  = 1'b1;
                report_cycle[lane] = margin_cycle;
                if (spoil_from < 0 && spoil_latency < 0)
                    spoil_from = margin_cycle;
            end
            end_seen[lane] = end_seen[lane] | dut.subsystem.lane_end_taken[4*lane +: 4];
            if (end_seen[lane] == 4'hF) begin
                end_seen[lane] = 4'd0;
                if (report_open[lane]) begin
                    margin = margin_cycle - report_cycle[lane];
                    if (handover_latency < 0)
                        handover_from = margin_cycle;
                    reports_timed++;
                    if (margin_least < 0 || margin < margin_least)
                        margin_least = margin;
                    if (margin < REPORT_MARGIN)
                        fail_now($sformatf("lane %0d: corrupt report only %0d core cycles before its band end marker, at least %0d needed",
                                           lane, margin, REPORT_MARGIN));
                    report_open[lane] = 1'b0;
                end
            end
        end

        // time each band from its last end marker to its hand-over
        if (dut.core_rst) begin
            for (int stream = 0; stream < 32; stream++)
                ends_taken[stream] = 0;
            bands_ended = 0;
            band_end_cycle.delete();
        end else begin
            int least_ends;
            least_ends = 1 << 30;
            for (int stream = 0; stream < 32; stream++) begin
                ends_taken[stream] += int'(dut.subsystem.lane_end_taken[stream]);
                if (ends_taken[stream] < least_ends)
                    least_ends = ends_taken[stream];
            end
            if (least_ends > bands_ended) begin
                bands_ended = least_ends;
                band_end_cycle.push_back(margin_cycle);
            end
            if (dut.subsystem.sequencer.hand_over && dut.subsystem.sequencer.merge_found &&
                band_end_cycle.size() != 0) begin
                longint latency;
                latency = margin_cycle - band_end_cycle.pop_front();
                handovers_timed++;
                if (handover_least < 0 || latency < handover_least)
                    handover_least = latency;
                if (latency > handover_most)
                    handover_most = latency;
                if (latency < HANDOVER_LEAST)
                    fail_now($sformatf("band handed over %0d core cycles after its last end marker, at least %0d needed",
                                       latency, HANDOVER_LEAST));
            end
        end

        // measure the report-to-spoil and end-to-hand-over paths
        if (!dut.core_rst && spoil_from >= 0 && dut.subsystem.sequencer.spoil_valid_q) begin
            spoil_latency = margin_cycle - spoil_from;
            spoil_from = -1;
        end
        if (!dut.core_rst && handover_from >= 0 && dut.subsystem.sequencer.hand_over) begin
            handover_latency = margin_cycle - handover_from;
            handover_from = -1;
        end

        // a spoil must name a band of its page not yet taken. The spoil unit moves to the
        // next page once every lane has passed the last band, while the sequencer still
        // merges until that band is handed over, so the spoil can name the page after
        // the sequencer's merging page.
        if (!dut.core_rst && dut.subsystem.sequencer.spoil_valid_q && dut.subsystem.sequencer.window_found) begin
            logic [1:0] next_slot;
            next_slot = dut.subsystem.sequencer.window_slot + 2'd1;
            spoils_checked++;
            if (spoil_page_q == dut.subsystem.sequencer.queue_number[dut.subsystem.sequencer.window_slot]) begin
                if (dut.subsystem.sequencer.spoil_band_q < dut.subsystem.sequencer.window_handed)
                    fail_now($sformatf("spoil of band %0d reached the line sequencer after %0d bands were taken",
                                       dut.subsystem.sequencer.spoil_band_q, dut.subsystem.sequencer.window_handed));
            end else if (spoil_page_q != dut.subsystem.sequencer.queue_number[next_slot]) begin
                fail_now($sformatf("spoil of page %0d reached the line sequencer while it merges page %0d",
                                   spoil_page_q,
                                   dut.subsystem.sequencer.queue_number[dut.subsystem.sequencer.window_slot]));
            end else if (dut.subsystem.sequencer.spoil_band_q < dut.subsystem.sequencer.queue_handed[next_slot]) begin
                fail_now($sformatf("spoil of band %0d of the next page reached the line sequencer after %0d of its bands were taken",
                                   dut.subsystem.sequencer.spoil_band_q,
                                   dut.subsystem.sequencer.queue_handed[next_slot]));
            end else begin
                spoils_next_page++;
            end
        end
        spoil_page_q = dut.subsystem.status_merge_page;
    end
`endif

    int expected_done = 0;

    task automatic finish(input bit stuck);
        int failures;
        string verdict;
        failures = tb_finish(stuck);
        for (int domain = 0; domain < 7; domain++)
            if (domain_resets[domain] != 0)
                $display("domain %0d reset %0d times after power-up", domain, domain_resets[domain]);
        $display("clocks (set, measured ppm): ref %.2f %.2f, core %.2f %.2f, hyperram %.2f %.2f, eth_tx %.2f %.2f, eth_rx %.2f %.2f, link_left %.2f %.2f, link_right %.2f %.2f, usb %.2f %.2f",
                 ref_source.ppm, ref_meter.ppm(), core_source.ppm, core_meter.ppm(), hyperram_source.ppm,
                 hyperram_meter.ppm(), eth_tx_source.ppm, eth_tx_meter.ppm(), phy.ppm, eth_rx_meter.ppm(),
                 link_left_source.ppm, link_left_meter.ppm(), link_right_source.ppm, link_right_meter.ppm(),
                 usb_ppm, usb_meter.ppm());
        check_clock("ref", ref_meter.ppm(), ref_source.ppm, ref_meter.shortest, ref_meter.longest, 40.0);
        check_clock("core", core_meter.ppm(), core_source.ppm, core_meter.shortest, core_meter.longest, 20.0);
        check_clock("hyperram", hyperram_meter.ppm(), hyperram_source.ppm, hyperram_meter.shortest,
                    hyperram_meter.longest, 10.0);
        check_clock("eth_tx", eth_tx_meter.ppm(), eth_tx_source.ppm, eth_tx_meter.shortest, eth_tx_meter.longest,
                    8.0);
        check_clock("eth_rx", eth_rx_meter.ppm(), phy.ppm, network_rxc_stopped ? 8.0 : eth_rx_meter.shortest,
                    network_rxc_stopped ? 8.0 : eth_rx_meter.longest, 8.0, network_rxc_stopped);
        check_clock("usb", usb_meter.ppm(), usb_ppm, usb_meter.shortest, usb_meter.longest, 16.666);
        // A link reset must not stop its fabric clock or clock lane (RR-6), so
        // every period is checked in every scenario
        check_clock("link_left", link_left_meter.ppm(), link_left_source.ppm, link_left_meter.shortest,
                    link_left_meter.longest, 10.0);
        check_clock("link_right", link_right_meter.ppm(), link_right_source.ppm, link_right_meter.shortest,
                    link_right_meter.longest, 10.0);
        $display("HyperRAM model: %0d bursts, %0d refresh collisions, %0d errors", hram.bursts, hram.collisions,
                 hram.errors);
`ifdef RTL_HIERARCHY
        $display("band finish: %0d bands measured, smallest margin %0d cycles in band %0d, overrun count %0d",
                 finish_bands, finish_margin, finish_margin_band, dut.subsystem.status_finish_overruns);
        if (finish_overruns != finish_overruns_expected ||
            int'(dut.subsystem.status_finish_overruns) != finish_overruns_expected)
            tb_fail($sformatf("%0d bands finished later than their finish figure, %0d expected", finish_overruns,
                              finish_overruns_expected));
        // A spoiled page or a core reset leaves bands unmeasured by design
        if (domain_resets[0] == 0 && pages_done_spoiled == 0 && pages_done_clean == pages_handed) begin
            $display("finish monitor: %0d of %0d bands measured, entries read at least %0d clocks after their write, fetcher at most %0d bands ahead",
                     finish_bands, bands_handed, figure_margin_least, figure_ahead_most);
            if (finish_bands != bands_handed)
                tb_fail($sformatf("finish monitor: %0d of %0d bands measured", finish_bands, bands_handed));
        end else begin
            $display("finish monitor: %0d bands measured, not checked against the %0d bands handed over (%0d pages, %0d done clean, %0d spoiled, %0d core resets), fetcher at most %0d bands ahead",
                     finish_bands, bands_handed, pages_handed, pages_done_clean, pages_done_spoiled, domain_resets[0],
                     figure_ahead_most);
        end
        $display("band starts: %0d walks, at most %0d bursts of ports 1 and 2 in flight at a walk start",
                 walk_starts, walk_other_most);
        $display("long waits: %0d ended under the hold, %0d with bursts of ports 1 and 2 in flight, done within %0d cycles (limit %0d), %0d lengthened by the phase tracking",
                 wait_ends, wait_other_busy, other_longest, other_limit, other_tracked);
        $display("  ports 1 and 2 at those starts: %0d with a burst taken or completed in the starting clock",
                 other_start_changes);
`endif
        if (hram.errors != 0)
            tb_fail("HyperRAM model reported protocol errors");
        if (phy.errors != 0)
            tb_fail("PHY model reported errors on the transmit side or MDIO");
        if (usb.errors != 0)
            tb_fail("FT232H model reported bus errors");
`ifdef RTL_HIERARCHY
        if (reports_timed != 0 || spoils_checked != 0)
            $display("corrupt reports: %0d timed against their band end, least margin %0d core cycles (at least %0d), %0d spoils checked against the bands taken, %0d of them for the sequencer's next page",
                     reports_timed, margin_least, REPORT_MARGIN, spoils_checked, spoils_next_page);
        if (spoil_latency >= 0 || handover_latency >= 0)
            $display("corrupt reports: first report to sequencer spoil %0d core cycles, its band end to hand-over %0d",
                     spoil_latency, handover_latency);
        if (reports_together_most != 0)
            $display("corrupt reports: at most %0d lanes reported in one clock, first at core cycle %0d",
                     reports_together_most, reports_together_cycle);
        if (handovers_timed != 0)
            $display("band hand-over: %0d bands from the last end marker to the hand-over, least %0d core cycles, most %0d (at least %0d)",
                     handovers_timed, handover_least, handover_most, HANDOVER_LEAST);
`endif
        failures = tb_failures();
        $display("simulated %.3f ms", $realtime / 1.0e6);
        verdict = failures == 0 ? $sformatf("PASS tb_top %s", scenario)
                                : $sformatf("FAIL tb_top %s: %0d errors", scenario, failures);
        $display("%s", verdict);
        if (socket_mode)
            tb_sock_end(verdict, now_ps());
        $finish;
    endtask

    // Average within 0.5 ppm of the setting (16.666 ns nominal for usb), every
    // period within 1 ps of it, and the setting within 100 ppm
    task automatic check_clock(input string name, input real measured, input real set, input realtime shortest,
                               input realtime longest, input real period, input bit stopped = 1'b0);
        real nominal = (name == "usb") ? 16.666 : period;
        real want = nominal * (1.0 + set * 1.0e-6);
        if (!stopped && (measured - set > 0.5 || set - measured > 0.5))
            tb_fail($sformatf("clock %s runs at %.2f ppm, set %.2f", name, measured, set));
        if (shortest < want - 0.0011 || longest > want + 0.0011)
            tb_fail($sformatf("clock %s periods %.4f to %.4f ns, set %.4f", name, shortest, longest, want));
        if (set > 100.0 || set < -100.0)
            tb_fail($sformatf("clock %s set to %.2f ppm, outside 100 ppm", name, set));
    endtask

    `include "scenarios_network.svh"

    // Watchdog, in socket mode only when it is asked for, because the host sets the pace
    initial begin
        if (!$value$plusargs("timeout_ms=%d", timeout_ms) && $test$plusargs("host_sockets="))
            timeout_ms = 0;
        wait (timeout_ms != 0);
        #(real'(timeout_ms) * 1.0e6);
        tb_fail($sformatf("time-out after %0d ms", timeout_ms));
        finish(1'b1);
    end

    // Progress
    initial begin
        forever begin
            #(1.0e6);
            $display("[%.1f ms] frames on the wire %0d, host done %0d, link frames left %0d right %0d, triggers %0d",
                     $realtime / 1.0e6, frames_on_wire, tb_host_done(), tb_lines_received(0),
                     tb_lines_received(1), encoder.triggers);
        end
    end

    initial begin
        logic [31:0] data;
        int usb_latency_us = 0;
        int core_ref_ppm = 0;
        void'($value$plusargs("case=%s", case_dir));
        void'($value$plusargs("seed=%d", seed));
        if ($value$plusargs("host_sockets=%s", host_sockets)) begin
            socket_mode = 1'b1;
            scenario = "socket";
            form_lead_lines = 8;
            usb_latency_us = 1000;
            void'($value$plusargs("host_cases=%s", host_cases));
            void'($value$plusargs("case_root=%s", case_root));
        end
        void'($value$plusargs("scenario=%s", scenario));
        void'($value$plusargs("form_lead_lines=%d", form_lead_lines));
        void'($value$plusargs("admit_ms=%d", admit_ms));
        void'($value$plusargs("usb_latency_us=%d", usb_latency_us));
        usb.latency_ns = 1000.0 * usb_latency_us;
        if (socket_mode)
            $display("tb_top: scenario %s in socket mode on %s, cases '%s', seed %0d, FT232H latency timer %0d us",
                     scenario, host_sockets, host_cases, seed, usb_latency_us);
        else
            $display("tb_top: scenario %s, case %s, seed %0d", scenario, case_dir, seed);

        // Take the reset of the plain scenario on a spot page
        action = scenario;
        if (scenario == "spot_reset_core" || scenario == "spot_reset_hyperram")
            action = scenario.substr(5, scenario.len() - 1);
        if (socket_mode ? tb_open_cases(case_root, host_cases, seed, scenario) != 0
                               : tb_open(case_dir, seed, scenario) != 0) begin
            $display("FAIL tb_top %s: case not readable", scenario);
            $finish;
        end
        harness_open = 1'b1;
`ifdef NETLIST
        // Refuse the scenarios whose own checks read the RTL hierarchy
        if (scenario == "trace_capture" || scenario == "trace_edges" || scenario == "trigger_drop") begin
            $display("FAIL tb_top %s: the scenario reads the RTL hierarchy, which the netlist does not have",
                     scenario);
            $finish;
        end
        tb_silicon_unmeasured();
        $display("netlist: not checked are the silicon time of each line, the band finish figures, the port hold at each walk start and the corrupt report margins");
`endif

        // Drift every clock from the seed
        drift_state = drift_state ^ seed;
        void'(drift_ppm());
        ref_source.ppm        = drift_ppm();
        core_source.ppm       = drift_ppm();
        hyperram_source.ppm   = drift_ppm();
        eth_tx_source.ppm     = drift_ppm();
        link_left_source.ppm  = drift_ppm();
        link_right_source.ppm = drift_ppm();
        phy.ppm               = drift_ppm();
        usb_ppm               = drift_ppm();
        usb.half_period       = 8.333 * (1.0 + usb_ppm * 1.0e-6);

        // Set the core clock this many ppm from the ref clock, on the side that stays
        // within 100 ppm, so that the ref edges walk across the core clock's period
        if ($value$plusargs("core_ref_ppm=%d", core_ref_ppm))
            core_source.ppm = ref_source.ppm + (ref_source.ppm + core_ref_ppm > 100.0 ? -core_ref_ppm : core_ref_ppm);
        ref_source.phase_ns        = 20.0 + drift_ppm() / 5.0;
        core_source.phase_ns       = 10.0 + drift_ppm() / 10.0;
        hyperram_source.phase_ns   = 2.5 + drift_ppm() / 40.0;
        eth_tx_source.phase_ns     = 4.0 + drift_ppm() / 25.0;
        link_left_source.phase_ns  = 2.5 + drift_ppm() / 40.0;
        link_right_source.phase_ns = 2.5 + drift_ppm() / 40.0;
        ref_source.started        = 1'b1;
        core_source.started       = 1'b1;
        hyperram_source.started   = 1'b1;
        eth_tx_source.started     = 1'b1;
        link_left_source.started  = 1'b1;
        link_right_source.started = 1'b1;
        hram.seed = 32'(seed) * 32'd2654435761 + 32'd1;
        if (scenario == "stall")
            hram.collision_percent = 100;
        if (scenario == "ethernet_errors")
            tb_fault_rates(4, 4, 2, 2);
        encoder.enable = 1'b1;

        // Power up
        #(2000.0);
        board_rst_n = 1'b1;
        pll_locked_raw = 4'hF;
        wait (domain_rst == 7'd0);
        powered = 1'b1;
        ref_meter.restart();
        core_meter.restart();
        hyperram_meter.restart();
        eth_tx_meter.restart();
        eth_rx_meter.restart();
        link_left_meter.restart();
        link_right_meter.restart();
        usb_meter.restart();
        $display("every domain out of reset at %.1f us", $realtime / 1000.0);

        // The host on the sockets drives the rest of the run, and its finish command ends it
        if (socket_mode)
            wait (1'b0);
        local_read(16'h0000, data);
        if (data != 32'h524D_4531)
            fail_now($sformatf("identification %08x", data));
        local_read(16'h0008, data);
        $display("host port status %08x, LEDs %03b", data, status_led);
        if (status_led[1:0] != 2'b11)
            fail_now($sformatf("LEDs %03b after power-up, PLL and RXC LEDs must be on", status_led));
        if (data[3:0] != 4'hF || data[14:8] != 7'd0)
            fail_now($sformatf("status word %08x: PLL or domain hold wrong", data));

        // Wait for the HyperRAM start-up and the directory clear it causes
        begin
            realtime limit = $realtime + 2.0e6;
            data = 32'd0;
            while ((!data[4] || data[2]) && $realtime < limit) begin
                reg_read(REG_STATUS, data);
                if (!data[4] || data[2])
                    #(5000.0);
            end
            $display("engine ready at %.1f us: STATUS %08x", $realtime / 1000.0, data);
            if (!data[4] || data[2])
                fail_now("HyperRAM not ready or directory busy 2 ms after power-up");
            reg_read(REG_HYPERRAM_STATUS, data);
            $display("HYPERRAM_STATUS %08x", data);

            // Hold the run to the round trip it was set up for
            if ($value$plusargs("expect_latency=%d", expect_latency) &&
                int'(data[11:8]) != expect_latency)
                fail_now($sformatf("read round trip %0d beats at start-up, the run expects %0d",
                                   data[11:8], expect_latency));
        end

        // Usb reset with a core register read in flight
        if (scenario == "reset_usb") begin
            byte unsigned frame [$];
            byte unsigned status;
            bit answered;
            usb_reset_check = 1'b1;
            usb_acquire();
            usb_command(8'h03, 16'h0004, 32'h40, frame);
            usb_send(frame);
            usb_command(8'h02, REG_IDENTIFICATION, 32'd0, frame);
            usb_send(frame);
            usb_response(100000.0, answered, status, data);
            if (!answered || status != 0)
                fail_now("reset request write not answered");
            wait (usb_reset_done);
            usb_busy = 1'b0;
        end

        // Download with the scenario's disturbance
        download_enable = 1'b1;
        $display("download started at %.1f us", $realtime / 1000.0);
        fork
            begin
                if (scenario == "reset_eth_rx") begin
                    wait (frames_on_wire >= 10 && phy.sending && phy.send_index > 40 && phy.send_index < 200);
                    request_reset(3);
                    $display("eth_rx reset: frame on the wire %0d at byte %0d", phy.sending, phy.send_index);
                end else if (action == "reset_core") begin
                    phy.allow_bad_tx = 1'b1;
                end else if (scenario == "reset_eth_tx") begin
                    // Repeat the reset until one cuts an engine frame on the wire
                    wait (frames_on_wire >= 10);
                    phy.allow_bad_tx = 1'b1;
                    for (int attempt = 0; attempt < 40 && !eth_tx_cut && !tb_host_done(); attempt++) begin
                        @(negedge phy.sending);
                        #(500.0 * (attempt % 12));
                        request_reset(2);
                        wait (!domain_rst[2]);
                    end
                    $display("eth_tx reset cut an engine frame: %0d", eth_tx_cut);
                    if (!eth_tx_cut)
                        fail_now("no eth_tx reset met an engine frame on the wire");

                    // Resets back to back once the last frame is out, so that the final
                    // acknowledge is lost and only the host's time-out can finish
                    while (tb_host_unacked() > 1 && tb_host_done() == 0)
                        @(posedge eth_rx_clk);
                    resends_before = tb_host_resends();
                    for (int attempt = 0; attempt < 12 && !tb_host_done(); attempt++) begin
                        request_reset(2);
                        wait (!domain_rst[2]);
                    end
                    if (tb_host_done())
                        $display("final acknowledge received: it escaped the resets, time-out not exercised");
                    else
                        $display("final acknowledge lost to the resets");
                    while (tb_host_done() == 0)
                        #(1000.0);
                    $display("host resends after the final resets: %0d", tb_host_resends() - resends_before);
                end
            end
        join_none
        wait_download(real'(timeout_ms) * 1000.0);
        check_image();
        if (scenario == "reset_eth_tx")
            $display("PHY model: %0d cut engine frames on the wire", phy.tx_bad_frames);

        // Receive counters against the frames put on the wire
        if (scenario == "ethernet_errors") begin
            logic [31:0] delivered, fcs, length, filtered, dropped;
            reg_read(16'h0400, delivered);
            reg_read(16'h0404, fcs);
            reg_read(16'h0408, length);
            reg_read(16'h040C, filtered);
            reg_read(16'h0410, dropped);
            tb_check_mac(frames_on_wire, int'(delivered), int'(fcs), int'(length), int'(filtered), int'(dropped));
        end

        // Print every page of the queue
        if (is_page_scenario(scenario))
            run_page_scenario(scenario);
        if (scenario == "idle_stream")
            network_idle_stream();
        if (is_outcome_scenario(scenario))
            run_outcome_scenario(scenario);
        if (is_memory_scenario(scenario))
            run_memory_scenario(scenario);
        if (is_status_scenario(scenario))
            run_status_scenario(scenario);
        if (is_spoil_scenario(scenario))
            run_spoil_scenario(scenario);
        if (scenario == "ten_reports" || is_status_scenario(scenario))
            ;
        else if (network_scenario(scenario))
            network_print();
        else if (drift_scenario(scenario))
            drift_print();
        else
            print_all(action);
        if (action == "reset_core") begin
            while (!tb_host_restarted() && $realtime < 30.0e6)
                #1000;
            wait_download(20000.0);
            $display("session restarted, printing the page again");
            print_all("");
        end else if (action == "reset_hyperram") begin
            $display("printing the page again from the retained objects");
            print_all("");
        end
        for (int index = 0; index < tb_page_count(); index++) begin
            int address, bytes, number, admitted, lines;
            tb_page_info(index, address, bytes, number, admitted, lines);
            expected_done += admitted;
        end
        if (action == "reset_hyperram")
            expected_done *= 2;
        expected_done *= network_page_prints;
        expected_done += page_extra_done;
        wait_events();
        reg_read(REG_MAX_LATENCY, data);
        tb_check_latency(int'(data));
        reg_read(REG_LINES_SENT, data);
        $display("LINES_SENT %0d", data);
        reg_read(REG_HYPERRAM_STATUS, data);
        $display("HYPERRAM_STATUS %08x", data);
        finish(1'b0);
    end

    `include "scenarios_page.svh"
    `include "scenarios_drift.svh"
    `include "scenarios_outcomes.svh"
    `include "scenarios_memory.svh"
    `include "scenarios_status.svh"
    `include "scenarios_spoil.svh"
    `include "socket_mode.svh"

endmodule
