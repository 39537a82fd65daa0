// Pulse synchronizer
`default_nettype none

module rme_pulse_sync (
    input  wire src_clk,
    input  wire src_rst,
    input  wire src_pulse,
    input  wire dst_clk,
    input  wire dst_rst,
    output reg  dst_pulse
);

    // Source side
    // Each side is reset by its own domain only. After a source reset src_live
    // stays low until the destination has seen it low, so the cleared toggle
    // always reaches the destination inside that window and is not taken for
    // a pulse. The toggle moves only while the destination echoes that it is
    // primed, and a pulse that waits for the echo is held and sent once.
    wire echo_at_src;
    reg  dst_echo;
    reg  src_live;
    reg  toggle;
    reg  pulse_wait;

    // The echo synchronizer has no reset, so that a source reset does not
    // read as an echo that has already fallen
    rme_sync_bit #(.STAGES(2), .WIDTH(1)) echo_cross (
        .clk (src_clk),
        .rst (1'b0),
        .d   (dst_echo),
        .q   (echo_at_src)
    );

    wire src_open = src_live & echo_at_src;

    always @(posedge src_clk or posedge src_rst) begin
        if (src_rst) begin
            src_live   <= 1'b0;
            toggle     <= 1'b0;
            pulse_wait <= 1'b0;
        end else begin
            if (!echo_at_src)
                src_live <= 1'b1;
            if (src_open && (src_pulse || pulse_wait))
                toggle <= ~toggle;
            pulse_wait <= ~src_open & (src_pulse | pulse_wait);
        end
    end

    // Destination side
    // The toggle crosses in one stage more than src_live, and an edge counts
    // only while src_live has been high for two samples. After a destination
    // reset the toggle stands at either value, so edges count only once
    // toggle_seen holds a real sample.
    wire toggle_sync;
    wire live_sync;
    reg  live_seen;
    reg  toggle_seen;
    reg  [3:0] primed;

    rme_sync_bit #(.STAGES(3), .WIDTH(1)) toggle_cross (
        .clk (dst_clk),
        .rst (dst_rst),
        .d   (toggle),
        .q   (toggle_sync)
    );

    rme_sync_bit #(.STAGES(2), .WIDTH(1)) live_cross (
        .clk (dst_clk),
        .rst (dst_rst),
        .d   (src_live),
        .q   (live_sync)
    );

    wire dst_open = primed[3] & live_sync & live_seen;

    always @(posedge dst_clk or posedge dst_rst) begin
        if (dst_rst) begin
            live_seen   <= 1'b0;
            toggle_seen <= 1'b0;
            primed      <= 4'd0;
            dst_echo    <= 1'b0;
            dst_pulse   <= 1'b0;
        end else begin
            live_seen   <= live_sync;
            toggle_seen <= toggle_sync;
            primed      <= {primed[2:0], 1'b1};
            dst_echo    <= dst_open;
            dst_pulse   <= dst_open & (toggle_sync ^ toggle_seen);
        end
    end

endmodule

`default_nettype wire
