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

    // Reset handshake
    // Each side is reset by its own domain only. The destination takes the
    // count as found while either side is busy, and the source sends only
    // while the destination reports itself open.
    wire src_busy;
    wire src_echo;
    wire dst_busy;
    wire dst_echo;
    wire src_busy_sync;
    wire dst_busy_sync;

    rme_reset_handshake src_handshake (
        .clk           (src_clk),
        .rst           (src_rst),
        .far_busy      (dst_busy),
        .far_echo      (dst_echo),
        .busy          (src_busy),
        .echo          (src_echo),
        .far_busy_sync (dst_busy_sync)
    );

    // The echo crosses in one stage more than the count, so that the
    // destination leaves its hold only after the pulses sent before the
    // source saw its reset have reached it, even when the count resolves a
    // clock late
    rme_reset_handshake #(.ECHO_STAGES(4)) dst_handshake (
        .clk           (dst_clk),
        .rst           (dst_rst),
        .far_busy      (src_busy),
        .far_echo      (src_echo),
        .busy          (dst_busy),
        .echo          (dst_echo),
        .far_busy_sync (src_busy_sync)
    );

    wire dst_hold = dst_busy | src_busy_sync;

    // Source side
    // Pulses cross as a 2-bit Gray count, at most two ahead of the count the
    // destination has taken. Pulses that cannot be sent are held in a count
    // of up to 15.
    reg  [1:0] sent;
    reg  [3:0] held;
    reg  [2:0] recent;
    reg        dst_open;
    reg        dst_open_seen;
    reg  [1:0] taken;
    wire [1:0] taken_at_src;
    wire       dst_open_at_src;

    rme_sync_bit #(.STAGES(2), .WIDTH(3)) taken_cross (
        .clk (src_clk),
        .rst (src_rst),
        .d   ({dst_open, taken}),
        .q   ({dst_open_at_src, taken_at_src})
    );

    wire       src_open  = !src_busy && !dst_busy_sync && dst_open_at_src;
    wire [1:0] sent_bin  = {sent[1], ^sent};
    wire [1:0] taken_bin = {taken_at_src[1], ^taken_at_src};
    wire       src_send  = src_open && (sent_bin - taken_bin) < 2'd2 && (src_pulse || held != 4'd0);

    // Hold again the pulses sent in the three clocks before the destination
    // was seen closed, because the destination takes those sent after its
    // reset into its count without a pulse and dst_open may resolve a clock
    // late. A pulse of the third clock that left before the reset cannot have
    // been shown yet, because the destination needs four of its clocks to show
    // it and its clock must be less than four times as fast as the source's.
    wire       src_closed = dst_open_seen && !dst_open_at_src;
    wire [4:0] held_next  = {1'b0, held} + {4'd0, src_pulse} - {4'd0, src_send} +
                            (src_closed ? {4'd0, recent[0]} + {4'd0, recent[1]} +
                                          {4'd0, recent[2]} : 5'd0);

    always @(posedge src_clk or posedge src_rst) begin
        if (src_rst) begin
            sent          <= 2'd0;
            held          <= 4'd0;
            recent        <= 3'd0;
            dst_open_seen <= 1'b0;
        end else begin
            if (src_send)
                sent <= {sent[0], ~sent[1]};
            held          <= held_next[4] ? 4'd15 : held_next[3:0];
            recent        <= {recent[1:0], src_send};
            dst_open_seen <= dst_open_at_src;
        end
    end

    // Destination side
    // The count crosses in one stage more than the busy flag, so that the
    // count cleared by a source reset is always seen while holding. Its
    // synchronizer has no reset, so that the count taken in the first clock
    // after a destination reset is the one the source has sent.
    wire [1:0] sent_at_dst;

    rme_sync_bit #(.STAGES(3), .WIDTH(2)) sent_cross (
        .clk (dst_clk),
        .rst (1'b0),
        .d   (sent),
        .q   (sent_at_dst)
    );

    always @(posedge dst_clk or posedge dst_rst) begin
        if (dst_rst) begin
            dst_open  <= 1'b0;
            taken     <= 2'd0;
            dst_pulse <= 1'b0;
        end else begin
            dst_open  <= !dst_hold;
            dst_pulse <= !dst_hold && taken != sent_at_dst;
            if (dst_hold)
                taken <= sent_at_dst;
            else if (taken != sent_at_dst)
                taken <= {taken[0], ~taken[1]};
        end
    end

endmodule

`default_nettype wire
