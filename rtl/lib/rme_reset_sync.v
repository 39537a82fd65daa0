// Reset synchronizer
`default_nettype none

module rme_reset_sync #(
    parameter COPIES = 1
) (
    input  wire              clk,
    input  wire              rst_in,
    output wire [COPIES-1:0] rst_out
);

    reg [2:0] release_chain;

    (* keep *)
    always @(posedge clk or posedge rst_in) begin
        if (rst_in)
            release_chain <= 3'b000;
        else
            release_chain <= {release_chain[1:0], 1'b1};
    end

    assign rst_out[0] = ~release_chain[2];

    // Further copies of the last stage
    // Each copy is asserted with rst_in and released on the same edge as the chain's
    // last stage. The keep on both always blocks stops Yosys merging the copies.
    genvar copy;
    generate
        for (copy = 1; copy < COPIES; copy = copy + 1) begin : last_stage
            reg released;

            (* keep *)
            always @(posedge clk or posedge rst_in) begin
                if (rst_in)
                    released <= 1'b0;
                else
                    released <= release_chain[1];
            end

            assign rst_out[copy] = ~released;
        end
    endgenerate

endmodule

`default_nettype wire
