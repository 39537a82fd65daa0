// Subsystem stand-in for the top-level testbench
`timescale 1ns/1ps

module rme_subsystem (
    input  wire         core_clk,
    input  wire         core_rst,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [3:0]   core_rst_merge,
    input  wire         core_rst_sequencer,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire         hyperram_clk,
    input  wire         hyperram_rst,
    input  wire         eth_tx_clk,
    input  wire         eth_tx_rst,
    input  wire         eth_rx_clk,
    input  wire         eth_rx_rst,
    input  wire         link_left_clk,
    input  wire         link_left_rst,
    input  wire         link_right_clk,
    input  wire         link_right_rst,
    input  wire         core_closing,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire         hyperram_closing,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire         eth_tx_closing,
    input  wire         eth_rx_closing,
    input  wire         link_left_closing,
    output wire         link_left_closed,
    input  wire         link_right_closing,
    output wire         link_right_closed,

    input  wire         reg_valid,
    output logic        reg_ready,
    input  wire         reg_write,
    input  wire  [15:0] reg_addr,
    input  wire  [31:0] reg_wdata,
    output logic        reg_rvalid,
    output logic [31:0] reg_rdata,

    input  wire         encoder_trigger,
    input  wire         top_of_form,

    output wire  [1:0]  hyperram_cs_n,
    output wire         hyperram_ck_enable,
    output wire  [15:0] hyperram_dq_out,
    output wire         hyperram_dq_oe,
    output wire  [1:0]  hyperram_rwds_out,
    output wire         hyperram_rwds_oe,
    input  wire  [15:0] hyperram_dq_in,
    input  wire  [1:0]  hyperram_rwds_in,
    input  wire  [1:0]  hyperram_rwds_edge_in,
    output wire  [7:0]  hyperram_capture_phase,
    input  wire         hyperram_phase_ready,
    input  wire         hyperram_device_ready,

    input  wire  [7:0]  eth_rx_data,
    input  wire         eth_rx_dv,
    input  wire         eth_rx_er,
    output wire  [7:0]  eth_tx_data,
    output wire         eth_tx_en,
    output wire         eth_tx_er,
    output wire         mdc,
    output wire         mdio_out,
    output wire         mdio_oe,
    input  wire         mdio_in,

    output wire  [27:0] link_left_lane_bits,
    output wire  [27:0] link_right_lane_bits,

    output wire  [35:0] trace_probe,
    output wire         active
);

    import "DPI-C" function void stub_core_cycle(input int in_reset);
    import "DPI-C" function void stub_rx_word(input int data, input int first, input int last, input int last_bytes);
    import "DPI-C" function void stub_rx_flush();
    import "DPI-C" function int  stub_tx_word(output int data, output int first, output int last,
                                              output int last_bytes);
    import "DPI-C" function void stub_tx_taken();
    import "DPI-C" function int  stub_register(input int write, input int address, input int data);
    import "DPI-C" function int  stub_page_start(output int number, output int lines);
    import "DPI-C" function void stub_line_start(input int line, output int spoiled, output int last);
    import "DPI-C" function int  stub_word(input int side, input int k, input int color);
    import "DPI-C" function void stub_side_reset(input int side, input int next_line);
    import "DPI-C" function void stub_page_end();
    import "DPI-C" function int  stub_abort_after_reset();
    import "DPI-C" function int  stub_memory_write(output int address, output int value);
    import "DPI-C" function int  stub_line_delay(input int line);
    import "DPI-C" function int  stub_line_skip(input int line);
    import "DPI-C" function int  stub_line_repeat(input int line);
    import "DPI-C" function void stub_latency(input int cycles);

    // Write the download into the HyperRAM model's array directly
    always @(posedge hyperram_clk) begin
        int address, value;
        while (stub_memory_write(address, value) != 0)
            tb_top.hram.memory[address] = 16'(value);
    end

    // HyperRAM unused
    assign hyperram_cs_n          = 2'b11;
    assign hyperram_ck_enable     = 1'b0;
    assign hyperram_dq_out        = 16'd0;
    assign hyperram_dq_oe         = 1'b0;
    assign hyperram_rwds_out      = 2'b00;
    assign hyperram_rwds_oe       = 1'b0;
    assign hyperram_capture_phase = 8'd0;
    assign trace_probe            = 36'd0;

    // MAC
    wire        rx_valid;
    logic       rx_ready;
    wire [31:0] rx_data;
    wire        rx_first;
    wire        rx_last;
    wire [1:0]  rx_last_bytes;
    wire        rx_flush;
    logic       tx_valid;
    wire        tx_ready;
    logic [31:0] tx_data;
    logic       tx_first;
    logic       tx_last;
    logic [1:0] tx_last_bytes;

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
        .rx_fifo_level          (),
        .link_up                (),
        .phy_status             (),
        .count_rx_frames        (),
        .count_rx_fcs_errors    (),
        .count_rx_length_errors (),
        .count_rx_filtered      (),
        .count_rx_dropped       (),
        .count_tx_frames        (),
        .count_tx_pause         (),
        .count_tx_underruns     (),
        .count_tx_dropped       (),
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

    // Link sides
    logic         line_valid [2];
    wire          line_ready [2];
    logic [15:0]  line_page;
    logic [15:0]  line_number;
    logic         line_spoiled;
    logic         line_abort;
    logic         line_last;
    logic         data_valid [2];
    wire          data_ready [2];
    logic [127:0] data_word  [2];
    wire          line_sent  [2];
    wire          side_reset [2];

    rme_link_side #(.SIDE(0)) link_left (
        .core_clk     (core_clk),
        .core_rst     (core_rst),
        .line_valid   (line_valid[0]),
        .line_ready   (line_ready[0]),
        .line_page    (line_page),
        .line_number  (line_number),
        .line_spoiled (line_spoiled),
        .line_abort   (line_abort),
        .line_last    (line_last),
        .data_valid   (data_valid[0]),
        .data_ready   (data_ready[0]),
        .data_word    (data_word[0]),
        .line_sent    (line_sent[0]),
        .side_reset   (side_reset[0]),
        .sent_window  (),
        .link_closing (link_left_closing),
        .link_closed  (link_left_closed),
        .link_clk     (link_left_clk),
        .link_rst     (link_left_rst),
        .lane_bits    (link_left_lane_bits)
    );

    rme_link_side #(.SIDE(1)) link_right (
        .core_clk     (core_clk),
        .core_rst     (core_rst),
        .line_valid   (line_valid[1]),
        .line_ready   (line_ready[1]),
        .line_page    (line_page),
        .line_number  (line_number),
        .line_spoiled (line_spoiled),
        .line_abort   (line_abort),
        .line_last    (line_last),
        .data_valid   (data_valid[1]),
        .data_ready   (data_ready[1]),
        .data_word    (data_word[1]),
        .line_sent    (line_sent[1]),
        .side_reset   (side_reset[1]),
        .sent_window  (),
        .link_closing (link_right_closing),
        .link_closed  (link_right_closed),
        .link_clk     (link_right_clk),
        .link_rst     (link_right_rst),
        .lane_bits    (link_right_lane_bits)
    );

    // Encoder inputs
    logic [2:0] trigger_sync;
    logic [2:0] form_sync;

    always @(posedge core_clk) begin
        trigger_sync <= {trigger_sync[1:0], encoder_trigger};
        form_sync    <= {form_sync[1:0], top_of_form};
    end

    wire trigger_rise = trigger_sync[1] && !trigger_sync[2];
    wire form_rise    = form_sync[1] && !form_sync[2];

    // Line feeder at the sequencer's rate, one transfer a side every two clocks
    typedef enum logic [1:0] {IDLE, PAGE, FEED} state_t;
    state_t      state;
    int          page_lines;
    int          page_number;
    int          next_line;
    bit          trigger_held;
    bit          descriptor_taken [2];
    int          transfers [2];
    bit          phase;
    bit          abort_pending;
    bit          in_reset;
    bit          side_reset_seen [2];
    int          end_wait;
    int          delay;
    int          since_trigger;
    bit          sent_seen [2];
    bit          repeated;

    assign active = (state != IDLE);

    always @(posedge core_clk or posedge core_rst) begin
        if (core_rst) begin
            rx_ready      <= 1'b0;
            tx_valid      <= 1'b0;
            reg_ready     <= 1'b0;
            reg_rvalid    <= 1'b0;
            state         <= IDLE;
            line_valid[0] <= 1'b0;
            line_valid[1] <= 1'b0;
            data_valid[0] <= 1'b0;
            data_valid[1] <= 1'b0;
            trigger_held  <= 1'b0;
            abort_pending <= 1'b0;
            in_reset      <= 1'b1;
            end_wait      <= 0;
            delay         <= 0;
            repeated      <= 1'b0;
        end else begin
            stub_core_cycle(in_reset);
            if (in_reset) begin
                in_reset      <= 1'b0;
                abort_pending <= stub_abort_after_reset() != 0;
            end

            // Download engine behind the MAC
            rx_ready <= 1'b1;
            if (rx_valid && rx_ready)
                stub_rx_word(rx_data, rx_first, rx_last, rx_last_bytes);
            if (rx_flush)
                stub_rx_flush();
            if (!tx_valid || tx_ready) begin
                int data, first, last, bytes;
                if (tx_valid)
                    stub_tx_taken();
                if (stub_tx_word(data, first, last, bytes) != 0) begin
                    tx_valid      <= 1'b1;
                    tx_data       <= data;
                    tx_first      <= first[0];
                    tx_last       <= last[0];
                    tx_last_bytes <= bytes[1:0];
                end else begin
                    tx_valid <= 1'b0;
                end
            end

            // Registers
            reg_ready  <= 1'b1;
            reg_rvalid <= reg_valid && reg_ready;
            if (reg_valid && reg_ready)
                reg_rdata <= stub_register(reg_write, reg_addr, reg_wdata);

            // Abort descriptors after a core reset
            if (abort_pending && state == IDLE) begin
                if (!line_valid[0] && !line_valid[1]) begin
                    line_page     <= 16'd0;
                    line_number   <= 16'd0;
                    line_spoiled  <= 1'b0;
                    line_abort    <= 1'b1;
                    line_last     <= 1'b0;
                    line_valid[0] <= 1'b1;
                    line_valid[1] <= 1'b1;
                end
                for (int side = 0; side < 2; side++)
                    if (line_valid[side] && line_ready[side])
                        line_valid[side] <= 1'b0;
                if ((line_valid[0] && line_ready[0] || !line_valid[0]) &&
                    (line_valid[1] && line_ready[1] || !line_valid[1]) && (line_valid[0] || line_valid[1]))
                    abort_pending <= 1'b0;
            end

            // Page start and triggers
            if (form_rise && state == IDLE && !abort_pending) begin
                int number, lines;
                if (stub_page_start(number, lines) != 0) begin
                    state       <= PAGE;
                    page_number <= number;
                    page_lines  <= lines;
                    next_line   <= 0;
                end
            end
            if (trigger_rise && state == FEED)
                trigger_held <= 1'b1;
            if ((trigger_rise || trigger_held) && state == PAGE && next_line < page_lines &&
                stub_line_skip(next_line) != 0) begin
                trigger_held <= 1'b0;
                next_line    <= next_line + 1;
            end else if ((trigger_rise || trigger_held) && state == PAGE && next_line < page_lines) begin
                int spoiled, last;
                trigger_held <= 1'b0;
                delay        <= stub_line_delay(next_line);
                stub_line_start(next_line, spoiled, last);
                line_page           <= page_number[15:0];
                line_number         <= next_line[15:0];
                line_spoiled        <= spoiled[0];
                line_abort          <= 1'b0;
                line_last           <= last[0];
                line_valid[0]       <= stub_line_delay(next_line) == 0;
                line_valid[1]       <= stub_line_delay(next_line) == 0;
                descriptor_taken[0] <= 1'b0;
                descriptor_taken[1] <= 1'b0;
                transfers[0]        <= 0;
                transfers[1]        <= 0;
                side_reset_seen[0]  <= 1'b0;
                side_reset_seen[1]  <= 1'b0;
                next_line           <= next_line + (stub_line_repeat(next_line) != 0 && !repeated ? 0 : 1);
                repeated            <= stub_line_repeat(next_line) != 0 && !repeated;
                state               <= FEED;
            end

            // Descriptors and data, alternating sides
            if (state == FEED && delay != 0) begin
                delay <= delay - 1;
                if (delay == 1) begin
                    line_valid[0] <= 1'b1;
                    line_valid[1] <= 1'b1;
                end
            end else if (state == FEED) begin
                phase <= !phase;
                for (int side = 0; side < 2; side++) begin
                    if (line_valid[side] && line_ready[side]) begin
                        line_valid[side]       <= 1'b0;
                        descriptor_taken[side] <= 1'b1;
                    end
                    if (data_valid[side] && data_ready[side]) begin
                        data_valid[side] <= 1'b0;
                        transfers[side]  <= transfers[side] + 1;
                    end else if (!data_valid[side] && descriptor_taken[side] && transfers[side] < 256 &&
                                 phase == side[0]) begin
                        for (int color = 0; color < 4; color++)
                            data_word[side][32*color +: 32] <= stub_word(side, transfers[side], color);
                        data_valid[side] <= 1'b1;
                    end
                    if (side_reset[side] && descriptor_taken[side] && !side_reset_seen[side]) begin
                        side_reset_seen[side] <= 1'b1;
                        stub_side_reset(side, next_line);
                        transfers[side]  <= 256;
                        data_valid[side] <= 1'b0;
                    end
                end
                if (transfers[0] == 256 && transfers[1] == 256 && !data_valid[0] && !data_valid[1]) begin
                    state    <= (next_line < page_lines) ? PAGE : IDLE;
                    end_wait <= (next_line < page_lines) ? 0 : 1000;
                end
            end
            // Trigger to both line_sent pulses, in core cycles
            if (trigger_rise && state != IDLE)
                since_trigger <= 0;
            else
                since_trigger <= since_trigger + 1;
            for (int side = 0; side < 2; side++)
                if (line_sent[side])
                    sent_seen[side] <= 1'b1;
            if (sent_seen[0] && sent_seen[1]) begin
                sent_seen[0] <= 1'b0;
                sent_seen[1] <= 1'b0;
                stub_latency(since_trigger);
            end

            if (end_wait != 0) begin
                end_wait <= end_wait - 1;
                if (end_wait == 1)
                    stub_page_end();
            end
        end
    end

endmodule
