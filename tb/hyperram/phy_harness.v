// HyperRAM PHY timing harness
`default_nettype none

module phy_harness (
    input  wire       ref_clk,
    output wire       hyperram_ck,
    output wire       hyperram_cs_n,
    output wire       hyperram_reset_n,
    inout  wire [7:0] hyperram_dq,
    inout  wire       hyperram_rwds,
    output reg        harness_out
);

    // Clocks from the generated PLL, reset until it locks
    wire clk2x;
    wire clk;
    wire locked;
    wire rst;

    hyperram_harness_pll pll (
        .ref_clk (ref_clk),
        .clk2x   (clk2x),
        .locked  (locked)
    );

    rme_reset_sync reset (
        .clk     (clk),
        .rst_in  (~locked),
        .rst_out (rst)
    );

    // Pseudo-random command and level inputs
    reg [31:0] pattern;

    always @(posedge clk or posedge rst) begin
        if (rst)
            pattern <= 32'h1;
        else
            pattern <= {pattern[30:0], pattern[31] ^ pattern[21] ^ pattern[1] ^ pattern[0]};
    end

    wire [1:0]  cs_n;
    wire        ck_enable;
    wire [15:0] dq_out;
    wire        dq_oe;
    wire [1:0]  rwds_out;
    wire        rwds_oe;
    wire [15:0] dq_in;
    wire [1:0]  rwds_in;
    wire [1:0]  rwds_edge;
    wire [7:0]  capture_phase;
    wire        phase_ready;
    wire        device_ready;
    wire        cmd_ready;
    wire        rsp_valid;
    wire [34:0] rsp_data;
    wire        rsp_first;
    wire        ready;
    wire        device_reset;
    wire        init_failed;
    wire [3:0]  capture_latency;
    wire [7:0]  eye_width;
    wire        double_latency;
    wire        response_dropped;

    rme_hyperram_sequencer sequencer (
        .clk               (clk),
        .rst               (rst),
        .cmd_valid         (pattern[3]),
        .cmd_ready         (cmd_ready),
        .cmd_data          (pattern),
        .cmd_first         (pattern[7]),
        .cmd_level         (pattern[17:8]),
        .cmd_flush         (pattern[30] & pattern[29] & pattern[28]),
        .rsp_valid         (rsp_valid),
        .rsp_ready         (pattern[5]),
        .rsp_data          (rsp_data),
        .rsp_first         (rsp_first),
        .rsp_level         (pattern[27:18]),
        .rsp_flush         (pattern[31] & pattern[26] & pattern[25]),
        .phy_cs_n          (cs_n),
        .phy_ck_enable     (ck_enable),
        .phy_dq_out        (dq_out),
        .phy_dq_oe         (dq_oe),
        .phy_rwds_out      (rwds_out),
        .phy_rwds_oe       (rwds_oe),
        .phy_dq_in         (dq_in),
        .phy_rwds_in       (rwds_in),
        .phy_rwds_edge_in  (rwds_edge),
        .phy_capture_phase (capture_phase),
        .phy_phase_ready   (phase_ready),
        .phy_device_ready  (device_ready),
        .ready             (ready),
        .device_reset      (device_reset),
        .init_failed       (init_failed),
        .capture_latency   (capture_latency),
        .eye_width         (eye_width),
        .double_latency    (double_latency),
        .response_dropped  (response_dropped)
    );

    rme_hyperram_phy phy (
        .hyperram_clk2x   (clk2x),
        .divider_rst      (~locked),
        .hyperram_clk     (clk),
        .hyperram_rst     (rst),
        .device_restart   (1'b0),
        .cs_n             (cs_n),
        .ck_enable        (ck_enable),
        .dq_out           (dq_out),
        .dq_oe            (dq_oe),
        .rwds_out         (rwds_out),
        .rwds_oe          (rwds_oe),
        .dq_in            (dq_in),
        .rwds_in          (rwds_in),
        .rwds_edge        (rwds_edge),
        .capture_phase    (capture_phase),
        .phase_ready      (phase_ready),
        .device_ready     (device_ready),
        .hyperram_ck      (hyperram_ck),
        .hyperram_cs_n    (hyperram_cs_n),
        .hyperram_reset_n (hyperram_reset_n),
        .hyperram_dq      (hyperram_dq),
        .hyperram_rwds    (hyperram_rwds)
    );

    // Fold every result into one pin so that nothing is trimmed
    always @(posedge clk)
        harness_out <= ^{cmd_ready, rsp_valid, rsp_data, rsp_first, ready, device_reset,
                         init_failed, capture_latency, eye_width, double_latency,
                         response_dropped};

endmodule

`default_nettype wire
