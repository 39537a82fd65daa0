// Reset handshake, one side of a crossing
`default_nettype none

module rme_reset_handshake #(
    parameter ECHO_STAGES = 2
) (
    input  wire clk,
    input  wire rst,
    input  wire far_busy,
    input  wire far_echo,
    output reg  busy,
    output reg  echo,
    output wire far_busy_sync
);

    wire far_echo_sync;

    // The synchronizers and the echo have no reset, so that a side in reset
    // still answers the far side and sees its answer at once on release
    rme_sync_bit #(.STAGES(2), .WIDTH(1)) busy_cross (
        .clk (clk),
        .rst (1'b0),
        .d   (far_busy),
        .q   (far_busy_sync)
    );

    rme_sync_bit #(.STAGES(ECHO_STAGES), .WIDTH(1)) echo_cross (
        .clk (clk),
        .rst (1'b0),
        .d   (far_echo),
        .q   (far_echo_sync)
    );

    // Echo the far busy flag in the clock that starts the hold
    always @(posedge clk)
        echo <= far_busy_sync;

    // Stay busy from the own reset until the far side echoes it
    always @(posedge clk or posedge rst) begin
        if (rst)
            busy <= 1'b1;
        else if (far_echo_sync)
            busy <= 1'b0;
    end

endmodule

`default_nettype wire
