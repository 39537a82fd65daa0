// HyperRAM PHY for ECP5
`default_nettype none

module rme_hyperram_phy #(
    parameter RESET_CYCLES = 200,
    parameter READY_CYCLES = 15200
) (
    // 200 MHz from the PLL, and the 100 MHz hyperram clock made from it
    input  wire        hyperram_clk2x,
    input  wire        eclk_stop,
    input  wire        divider_rst,
    output wire        hyperram_clk,
    input  wire        hyperram_rst,
    input  wire        device_restart,

    // Parallel side, hyperram domain
    input  wire [1:0]  cs_n,
    input  wire        ck_enable,
    input  wire [15:0] dq_out,
    input  wire        dq_oe,
    input  wire [1:0]  rwds_out,
    input  wire        rwds_oe,
    output reg  [15:0] dq_in,
    output reg  [1:0]  rwds_in,
    output reg  [1:0]  rwds_edge,
    input  wire [7:0]  capture_phase,
    output reg         phase_ready,
    output reg         device_ready,

    // Pins
    output wire        hyperram_ck,
    output wire        hyperram_cs_n,
    output wire        hyperram_reset_n,
    inout  wire [7:0]  hyperram_dq,
    inout  wire        hyperram_rwds
);

    // ------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------

    // Every pin runs 4:1 gearing on the 200 MHz edge clock, so each pin has
    // four 2.5 ns slots per hyperram clock, in and out.
    wire eclk;

    ECLKSYNCB edge_clock (
        .ECLKI (hyperram_clk2x),
        .STOP  (eclk_stop),
        .ECLKO (eclk)
    );

    CLKDIVF #(
        .DIV ("2.0")
    ) divider (
        .CLKI    (eclk),
        .RST     (divider_rst),
        .ALIGNWD (1'b0),
        .CDIVX   (hyperram_clk)
    );

    // ------------------------------------------------------------------
    // Power-up
    // ------------------------------------------------------------------

    // Pulse RESET# after configuration and again after a device restart
    // The counter starts from its configuration value and no domain reset touches
    // it, because a device reset loses the array. The restart level comes from the
    // ref domain after a loss of lock and holds the counter at zero.
    /* verilator lint_off PROCASSINIT */
    reg [13:0] power_count = 14'd0;
    reg        reset_n_out = 1'b0;
    /* verilator lint_on PROCASSINIT */
    wire       restart_sync;

    rme_sync_bit #(.STAGES(2), .WIDTH(1)) restart_cross (
        .clk (hyperram_clk),
        .rst (1'b0),
        .d   (device_restart),
        .q   (restart_sync)
    );

    always @(posedge hyperram_clk) begin
        if (restart_sync)
            power_count <= 14'd0;
        else if (power_count != READY_CYCLES[13:0])
            power_count <= power_count + 14'd1;
        reset_n_out  <= (power_count >= RESET_CYCLES[13:0]);
        device_ready <= (power_count == READY_CYCLES[13:0]);
    end

    OB reset_buffer (.I(reset_n_out), .O(hyperram_reset_n));

    // ------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------

    // Stretch the bus enables by one clock at the end, because the fabric
    // register and the output gearing differ in latency by up to one clock.
    reg dq_drive;
    reg dq_drive_late;
    reg rwds_drive;
    reg rwds_drive_late;

    always @(posedge hyperram_clk or posedge hyperram_rst) begin
        if (hyperram_rst) begin
            dq_drive        <= 1'b0;
            dq_drive_late   <= 1'b0;
            rwds_drive      <= 1'b0;
            rwds_drive_late <= 1'b0;
        end else begin
            dq_drive        <= dq_oe;
            dq_drive_late   <= dq_drive;
            rwds_drive      <= rwds_oe;
            rwds_drive_late <= rwds_drive;
        end
    end

    // CS# falls or rises at the middle of a clock, each half is two slots
    ODDRX2F cs_ddr (
        .SCLK (hyperram_clk),
        .ECLK (eclk),
        .RST  (1'b0),
        .D0   (cs_n[1]),
        .D1   (cs_n[1]),
        .D2   (cs_n[0]),
        .D3   (cs_n[0]),
        .Q    (hyperram_cs_n)
    );

    // CK is high in the middle two slots, so it rises 90 degrees into the
    // clock and its edges fall in the middle of the DQ bits
    ODDRX2F ck_ddr (
        .SCLK (hyperram_clk),
        .ECLK (eclk),
        .RST  (1'b0),
        .D0   (1'b0),
        .D1   (ck_enable),
        .D2   (ck_enable),
        .D3   (1'b0),
        .Q    (hyperram_ck)
    );

    // ------------------------------------------------------------------
    // Delay taps
    // ------------------------------------------------------------------

    // Every input has the same tap. The capture phase is the tap and the
    // choice of the first or second slot of each beat, trained at start-up.
    reg        capture_late;
    reg  [6:0] tap;
    reg        tap_load_n;
    reg        tap_move;
    reg        tap_down;
    reg  [2:0] step_wait;

    // Step the taps one at a time towards the requested phase
    always @(posedge hyperram_clk or posedge hyperram_rst) begin
        if (hyperram_rst) begin
            capture_late <= 1'b0;
            tap          <= 7'd0;
            tap_load_n   <= 1'b0;
            tap_move     <= 1'b0;
            tap_down     <= 1'b0;
            step_wait    <= 3'd7;
            phase_ready  <= 1'b0;
        end else begin
            tap_load_n  <= 1'b1;
            tap_move    <= 1'b0;
            phase_ready <= 1'b0;
            if (step_wait != 3'd0) begin
                step_wait <= step_wait - 3'd1;
            end else if (capture_phase[7] != capture_late) begin
                capture_late <= capture_phase[7];
                step_wait    <= 3'd3;
            end else if (capture_phase[6:0] != tap) begin
                tap_down  <= (capture_phase[6:0] < tap);
                tap_move  <= 1'b1;
                tap       <= (capture_phase[6:0] < tap) ? tap - 7'd1 : tap + 7'd1;
                step_wait <= 3'd3;
            end else begin
                phase_ready <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------
    // Bidirectional pins and read capture
    // ------------------------------------------------------------------

    wire [8:0] pad_out;
    wire [8:0] pad_in;
    wire [8:0] pad_delayed;
    wire [8:0] slot0;
    wire [8:0] slot1;
    wire [8:0] slot2;
    wire [8:0] slot3;
    // The stepper never moves a tap past either end, so the limit flags go unused
    /* verilator lint_off UNUSEDSIGNAL */
    wire [8:0] tap_limit;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [8:0] pad_drive_n = {~(rwds_drive | rwds_drive_late),
                              {8{~(dq_drive | dq_drive_late)}}};
    wire [8:0] first_data  = {rwds_out[1], dq_out[15:8]};
    wire [8:0] second_data = {rwds_out[0], dq_out[7:0]};

    genvar i;
    generate
        for (i = 0; i < 9; i = i + 1) begin : lane
            ODDRX2F out_ddr (
                .SCLK (hyperram_clk),
                .ECLK (eclk),
                .RST  (1'b0),
                .D0   (first_data[i]),
                .D1   (first_data[i]),
                .D2   (second_data[i]),
                .D3   (second_data[i]),
                .Q    (pad_out[i])
            );

            DELAYF #(
                .DEL_MODE  ("USER_DEFINED"),
                .DEL_VALUE (0)
            ) in_delay (
                .A         (pad_in[i]),
                .LOADN     (tap_load_n),
                .MOVE      (tap_move),
                .DIRECTION (tap_down),
                .Z         (pad_delayed[i]),
                .CFLAG     (tap_limit[i])
            );

            IDDRX2F in_ddr (
                .D       (pad_delayed[i]),
                .SCLK    (hyperram_clk),
                .ECLK    (eclk),
                .RST     (1'b0),
                .ALIGNWD (1'b0),
                .Q0      (slot0[i]),
                .Q1      (slot1[i]),
                .Q2      (slot2[i]),
                .Q3      (slot3[i])
            );
        end

        for (i = 0; i < 8; i = i + 1) begin : dq_pin
            BB buffer (
                .I (pad_out[i]),
                .T (pad_drive_n[i]),
                .O (pad_in[i]),
                .B (hyperram_dq[i])
            );
        end
    endgenerate

    BB rwds_buffer (
        .I (pad_out[8]),
        .T (pad_drive_n[8]),
        .O (pad_in[8]),
        .B (hyperram_rwds)
    );

    // Take the first or the second slot of each beat
    // The RWDS slots not taken lie half a beat from the captured ones and
    // feed the controller's phase detector.
    wire [8:0] first_beat  = capture_late ? slot1 : slot0;
    wire [8:0] second_beat = capture_late ? slot3 : slot2;

    always @(posedge hyperram_clk) begin
        dq_in     <= {first_beat[7:0], second_beat[7:0]};
        rwds_in   <= {first_beat[8], second_beat[8]};
        rwds_edge <= capture_late ? {slot0[8], slot2[8]} : {slot1[8], slot3[8]};
    end

endmodule

`default_nettype wire
