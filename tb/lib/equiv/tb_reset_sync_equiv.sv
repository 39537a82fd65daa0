// Reset synchronizer copies against an earlier single synchronizer
`default_nettype none

module tb_reset_sync_equiv #(
    parameter COPIES = 6
) (
    input wire clk,
    input wire rst_in
);

    wire              reference_rst;
    wire [COPIES-1:0] copies_rst;

    rme_reset_sync_ref reference (
        .clk     (clk),
        .rst_in  (rst_in),
        .rst_out (reference_rst)
    );

    rme_reset_sync #(.COPIES(COPIES)) copies (
        .clk     (clk),
        .rst_in  (rst_in),
        .rst_out (copies_rst)
    );

    // Start from an asserted reset, as the reset controller's hold does
    reg first = 1'b1;

    always @(posedge clk)
        first <= 1'b0;

    // Every copy asserts and releases with the reference
    always @(*) begin
        if (first)
            assume (rst_in);
        assert (copies_rst == {COPIES{reference_rst}});
    end

endmodule

`default_nettype wire
