// Event counter with Gray crossing
`default_nettype none

module rme_eth_event_counter #(
    parameter WIDTH = 32
) (
    input  wire             src_clk,
    input  wire             src_rst,
    input  wire             src_closing,
    input  wire             event_pulse,

    input  wire             dst_clk,
    input  wire             dst_rst,
    output reg  [WIDTH-1:0] count
);

    // Count in the source domain
    reg  [WIDTH-1:0] src_count;
    reg  [WIDTH-1:0] src_gray;
    wire [WIDTH-1:0] src_count_next = src_count + {{(WIDTH-1){1'b0}}, event_pulse};

    always @(posedge src_clk or posedge src_rst) begin
        if (src_rst) begin
            src_count <= {WIDTH{1'b0}};
            src_gray  <= {WIDTH{1'b0}};
        end else begin
            src_count <= src_count_next;
            src_gray  <= src_count_next ^ (src_count_next >> 1);
        end
    end

    // Convert back in the destination domain
    function [WIDTH-1:0] gray_to_bin;
        input [WIDTH-1:0] gray;
        integer i;
        begin
            for (i = 0; i < WIDTH; i = i + 1)
                gray_to_bin[i] = ^(gray >> i);
        end
    endfunction

    wire [WIDTH-1:0] dst_gray;

    rme_sync_bit #(.STAGES(2), .WIDTH(WIDTH)) count_cross (
        .clk (dst_clk),
        .rst (dst_rst),
        .d   (src_gray),
        .q   (dst_gray)
    );

    // Keep the count while the source domain closes
    // The source reset clears every bit of the Gray count at once. The closing
    // request is seen here within three clocks (60 ns) of its rise, 160 ns
    // before that reset, and falls with the hold, at least 16 ref clocks after
    // it. The synchronizer has no reset, so that a destination reset during a
    // source reset still sees the request.
    wire src_closing_sync;

    rme_sync_bit #(.STAGES(2), .WIDTH(1)) closing_cross (
        .clk (dst_clk),
        .rst (1'b0),
        .d   (src_closing),
        .q   (src_closing_sync)
    );

    always @(posedge dst_clk or posedge dst_rst) begin
        if (dst_rst)
            count <= {WIDTH{1'b0}};
        else if (!src_closing_sync)
            count <= gray_to_bin(dst_gray);
    end

endmodule

`default_nettype wire
