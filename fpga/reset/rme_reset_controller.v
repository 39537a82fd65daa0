// Reset controller
`default_nettype none

module rme_reset_controller #(
    parameter POR_BITS     = 12,
    parameter STRETCH_BITS = 4,
    parameter HOLD_LEAD    = 4
) (
    input  wire       ref_clk,
    output wire       ref_rst,
    input  wire       board_rst_n,

    input  wire [3:0] pll_locked,
    input  wire       rxc_running,
    input  wire       usb_clk_running,

    input  wire       usb_clk,
    output wire       usb_rst,
    input  wire [6:0] soft_reset,

    input  wire       core_clk,
    output wire       core_rst,
    output wire [3:0] core_rst_merge,
    output wire       core_rst_sequencer,
    input  wire       hyperram_clk,
    output wire       hyperram_rst,
    input  wire       eth_tx_clk,
    output wire       eth_tx_rst,
    input  wire       eth_rx_clk,
    output wire       eth_rx_rst,
    input  wire       link_left_clk,
    output wire       link_left_rst,
    input  wire       link_right_clk,
    output wire       link_right_rst,

    output wire       core_closing,
    output wire       hyperram_closing,
    output wire       eth_tx_closing,
    output wire       eth_rx_closing,
    output wire       usb_closing,
    output wire       link_left_closing,
    input  wire       link_left_closed,
    output wire       link_right_closing,
    input  wire       link_right_closed,

    output wire       link_left_eclk_stop,
    output wire       link_left_ddr_rst,
    output wire       link_right_eclk_stop,
    output wire       link_right_ddr_rst,

    output wire       hyperram_eclk_stop,
    output wire       hyperram_divider_rst,
    output wire       hyperram_device_restart,
    output wire [6:0] domain_hold,
    output wire [3:0] pll_locked_stable
);

    localparam CORE       = 0;
    localparam HYPERRAM   = 1;
    localparam ETH_TX     = 2;
    localparam ETH_RX     = 3;
    localparam LINK_LEFT  = 4;
    localparam LINK_RIGHT = 5;
    localparam USB        = 6;

    // Count out the power-on reset
    // These flops rely on their configuration value, because nothing else
    // exists to reset them.
    /* verilator lint_off PROCASSINIT */
    reg [POR_BITS:0] por_count = {(POR_BITS+1){1'b0}};
    reg              ref_rst_reg = 1'b1;
    reg              por_active = 1'b1;
    /* verilator lint_on PROCASSINIT */

    always @(posedge ref_clk) begin
        if (!por_count[POR_BITS])
            por_count <= por_count + 1'b1;
        ref_rst_reg <= (por_count[POR_BITS:4] == {(POR_BITS-3){1'b0}});
        por_active  <= !por_count[POR_BITS];
    end

    assign ref_rst = ref_rst_reg;

    // Synchronize the board reset
    wire board_rst_sync;

    rme_sync_bit #(.STAGES(2), .WIDTH(1)) board_cross (
        .clk (ref_clk),
        .rst (ref_rst),
        .d   (~board_rst_n),
        .q   (board_rst_sync)
    );

    // Filter each PLL lock
    wire [3:0] locked_sync;
    reg  [7:0] lock_count [0:3];
    reg  [3:0] locked_stable;

    rme_sync_bit #(.STAGES(2), .WIDTH(4)) lock_cross (
        .clk (ref_clk),
        .rst (ref_rst),
        .d   (pll_locked),
        .q   (locked_sync)
    );

    genvar pll;
    generate
        for (pll = 0; pll < 4; pll = pll + 1) begin : lock_filter
            always @(posedge ref_clk or posedge ref_rst) begin
                if (ref_rst) begin
                    lock_count[pll]    <= 8'd0;
                    locked_stable[pll] <= 1'b0;
                end else if (!locked_sync[pll]) begin
                    lock_count[pll]    <= 8'd0;
                    locked_stable[pll] <= 1'b0;
                end else if (lock_count[pll] == 8'hff) begin
                    locked_stable[pll] <= 1'b1;
                end else begin
                    lock_count[pll] <= lock_count[pll] + 1'b1;
                end
            end
        end
    endgenerate

    assign pll_locked_stable = locked_stable;

    // Stretch each register reset request
    wire [6:0] soft_pulse;
    reg  [6:0] soft_active;

    genvar domain;
    generate
        for (domain = 0; domain < 7; domain = domain + 1) begin : soft_request
            reg [STRETCH_BITS-1:0] stretch;

            rme_pulse_sync request_cross (
                .src_clk   (usb_clk),
                .src_rst   (usb_rst),
                .src_pulse (soft_reset[domain]),
                .dst_clk   (ref_clk),
                .dst_rst   (ref_rst),
                .dst_pulse (soft_pulse[domain])
            );

            always @(posedge ref_clk or posedge ref_rst) begin
                if (ref_rst) begin
                    stretch             <= {STRETCH_BITS{1'b0}};
                    soft_active[domain] <= 1'b0;
                end else if (soft_pulse[domain]) begin
                    stretch             <= {STRETCH_BITS{1'b1}};
                    soft_active[domain] <= 1'b1;
                end else if (stretch != {STRETCH_BITS{1'b0}}) begin
                    stretch <= stretch - 1'b1;
                end else begin
                    soft_active[domain] <= 1'b0;
                end
            end
        end
    endgenerate

    // Collect the hold request of every domain
    wire common_hold = por_active | board_rst_sync;
    reg  [6:0] request;
    wire       hyperram_sequence_done;
    reg        hyperram_stop_request;

    always @(posedge ref_clk or posedge ref_rst) begin
        if (ref_rst) begin
            request <= 7'h7f;
        end else begin
            request[CORE]       <= common_hold | ~locked_stable[0] | soft_active[CORE];
            request[HYPERRAM]   <= common_hold | ~locked_stable[0] | soft_active[HYPERRAM] |
                                   hyperram_stop_request | ~hyperram_sequence_done;
            request[ETH_TX]     <= common_hold | ~locked_stable[1] | soft_active[ETH_TX];
            request[ETH_RX]     <= common_hold | ~rxc_running | soft_active[ETH_RX];
            request[LINK_LEFT]  <= common_hold | ~locked_stable[2] | soft_active[LINK_LEFT];
            request[LINK_RIGHT] <= common_hold | ~locked_stable[3] | soft_active[LINK_RIGHT];
            request[USB]        <= common_hold | ~usb_clk_running | soft_active[USB];
        end
    end

    // Raise closing, then apply the hold HOLD_LEAD ref clocks later
    // Every FIFO side facing the domain closes its port on its own clock edge
    // while closing is high, so the domain's reset never cuts a port between
    // the other side's edges. Closing stays high until the hold has fallen.
    // The link sides have their own handshake below and take the request.
    reg  [7*HOLD_LEAD-1:0] lead;
    reg  [6:0]             lead_any;
    reg  [6:0]             lead_ahead;
    wire [6:0]             hold = lead[7*HOLD_LEAD-1 -: 7];
    wire [6:0]             closing_domain = request | lead_any;

    integer stage;

    always @(*) begin
        lead_ahead = 7'h00;
        for (stage = 0; stage < HOLD_LEAD - 1; stage = stage + 1)
            lead_ahead = lead_ahead | lead[7*stage +: 7];
        lead_any = lead_ahead | hold;
    end

    always @(posedge ref_clk or posedge ref_rst) begin
        if (ref_rst)
            lead <= {(7*HOLD_LEAD){1'b1}};
        else
            lead <= {lead[7*(HOLD_LEAD-1)-1:0], request};
    end

    assign core_closing     = closing_domain[CORE];
    assign hyperram_closing = closing_domain[HYPERRAM];
    assign eth_tx_closing   = closing_domain[ETH_TX];
    assign eth_rx_closing   = closing_domain[ETH_RX];
    assign usb_closing      = closing_domain[USB];

    wire link_left_sequence_done;
    wire link_right_sequence_done;

    // Stop the HyperRAM divider behind the hyperram hold
    // CS# and CK leave through gearing that loads only on hyperram_clk, so the
    // divider stops only once the hold has been high for two ref clocks and stays
    // high, after the reset has taken CS# high and CK low at the pins. The request
    // is kept until the stop is applied, so every board reset restarts the divider.
    reg  hyperram_hold_last;
    wire hyperram_hold_next = lead[7*(HOLD_LEAD-2) + HYPERRAM];
    wire hyperram_stop = hyperram_stop_request & hyperram_hold_last & hold[HYPERRAM] &
                         hyperram_hold_next;

    always @(posedge ref_clk or posedge ref_rst) begin
        if (ref_rst) begin
            hyperram_stop_request <= 1'b1;
            hyperram_hold_last    <= 1'b1;
        end else begin
            hyperram_stop_request <= common_hold | ~locked_stable[0] |
                                     (hyperram_stop_request & ~hyperram_stop);
            hyperram_hold_last    <= hold[HYPERRAM];
        end
    end

    // Flag a loss of lock of the upper-left PLL to the HyperRAM PHY
    // The edge clock can stop or glitch before the hold takes CS# high, so the PHY
    // pulses RESET# again and the start-up reports the array lost. The flag falls
    // in the ref clock in which the hyperram hold falls.
    reg upper_left_stable_last;
    reg device_restart;

    always @(posedge ref_clk or posedge ref_rst) begin
        if (ref_rst) begin
            upper_left_stable_last <= 1'b0;
            device_restart         <= 1'b0;
        end else begin
            upper_left_stable_last <= locked_stable[0];
            device_restart         <= (upper_left_stable_last & ~locked_stable[0]) |
                                      (device_restart & (request[HYPERRAM] |
                                       lead_ahead[HYPERRAM]));
        end
    end

    assign hyperram_device_restart = device_restart;

    // Restart the edge clock and divider of each link side and of the HyperRAM PHY
    // The sequence runs for power-up, the board reset and PLL lock, so a domain reset
    // of a link side keeps its forwarded clock running.
    wire link_left_hold;
    wire link_right_hold;

    rme_ddr_clock_sync hyperram_sync (
        .ref_clk   (ref_clk),
        .ref_rst   (ref_rst),
        .hold      (hyperram_stop),
        .eclk_stop (hyperram_eclk_stop),
        .ddr_rst   (hyperram_divider_rst),
        .done      (hyperram_sequence_done)
    );

    rme_ddr_clock_sync link_left_sync (
        .ref_clk   (ref_clk),
        .ref_rst   (ref_rst),
        .hold      (common_hold | ~locked_stable[2]),
        .eclk_stop (link_left_eclk_stop),
        .ddr_rst   (link_left_ddr_rst),
        .done      (link_left_sequence_done)
    );

    rme_ddr_clock_sync link_right_sync (
        .ref_clk   (ref_clk),
        .ref_rst   (ref_rst),
        .hold      (common_hold | ~locked_stable[3]),
        .eclk_stop (link_right_eclk_stop),
        .ddr_rst   (link_right_ddr_rst),
        .done      (link_right_sequence_done)
    );

    // Close each link side's core ports before its link reset
    // closing waits for the last acknowledge to fall, unless the core is held,
    // whose reset also forces the acknowledge. Once raised it stays up until
    // the link hold has been applied, so a short request still ends in a
    // link reset.
    wire [1:0] link_request = {request[LINK_RIGHT] | ~link_right_sequence_done,
                               request[LINK_LEFT] | ~link_left_sequence_done};
    wire [1:0] closed_sync;
    reg  [1:0] closing;
    reg  [1:0] link_hold;

    rme_sync_bit #(.STAGES(2), .WIDTH(2)) closed_cross (
        .clk (ref_clk),
        .rst (ref_rst),
        .d   ({link_right_closed, link_left_closed}),
        .q   (closed_sync)
    );

    wire [1:0] may_close = ~closed_sync | {2{hold[CORE]}};

    always @(posedge ref_clk or posedge ref_rst) begin
        if (ref_rst) begin
            closing   <= 2'b11;
            link_hold <= 2'b11;
        end else begin
            closing   <= (link_request & (closing | may_close)) | (closing & ~link_hold);
            link_hold <= closing & (link_hold | closed_sync);
        end
    end

    assign link_left_closing  = closing[0];
    assign link_right_closing = closing[1];
    assign link_left_hold     = link_hold[0];
    assign link_right_hold    = link_hold[1];

    assign domain_hold = {hold[USB], link_right_hold, link_left_hold, hold[ETH_RX:CORE]};

    // Release every domain in its own clock
    // The core reset leaves in six copies of the last stage, one for each merge unit,
    // one for the line sequencer and one for the rest, because a single net to every
    // core flip-flop led the overused nets in routing around the band RAMs.
    wire [5:0] core_copies;

    rme_reset_sync #(.COPIES(6)) core_release (.clk(core_clk), .rst_in(hold[CORE]), .rst_out(core_copies));

    assign core_rst           = core_copies[0];
    assign core_rst_merge     = core_copies[4:1];
    assign core_rst_sequencer = core_copies[5];

    rme_reset_sync hyperram_release   (.clk(hyperram_clk),   .rst_in(hold[HYPERRAM]),   .rst_out(hyperram_rst));
    rme_reset_sync eth_tx_release     (.clk(eth_tx_clk),     .rst_in(hold[ETH_TX]),   .rst_out(eth_tx_rst));
    rme_reset_sync eth_rx_release     (.clk(eth_rx_clk),     .rst_in(hold[ETH_RX]),   .rst_out(eth_rx_rst));
    rme_reset_sync link_left_release  (.clk(link_left_clk),  .rst_in(link_left_hold), .rst_out(link_left_rst));
    rme_reset_sync link_right_release (.clk(link_right_clk), .rst_in(link_right_hold), .rst_out(link_right_rst));
    rme_reset_sync usb_release        (.clk(usb_clk),        .rst_in(hold[USB]),      .rst_out(usb_rst));

endmodule

`default_nettype wire
