// Level synchronizer with late resolution
// Stands in for rme_sync_bit in testbenches. A bit of the first stage whose
// input changed since the last edge may keep its old value for one more edge,
// at random, as a flip-flop that goes metastable can resolve either way. Each
// bit resolves on its own, so a word that changes in several bits at once can
// be taken as a value that it never held. The seed comes from +skew_seed.
`default_nettype none

module rme_sync_bit #(
    parameter STAGES = 2,
    parameter WIDTH  = 1
) (
    input  wire             clk,
    input  wire             rst,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

    reg [WIDTH-1:0] stage [0:STAGES-1];
    reg [WIDTH-1:0] last_d;
    reg [WIDTH-1:0] late;
    reg [31:0]      random;

    integer i;
    integer seed;
    integer percent;

    initial begin
        if (!$value$plusargs("skew_seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("skew_percent=%d", percent))
            percent = 50;
        random = 32'(seed) ^ $urandom;
        if (random == 32'd0)
            random = 32'h1234_5678;
        last_d = {WIDTH{1'b0}};
    end

    // Step a xorshift generator for each bit
    function automatic [31:0] step(input [31:0] value);
        reg [31:0] next;
        begin
            next = value ^ (value << 13);
            next = next ^ (next >> 17);
            step = next ^ (next << 5);
        end
    endfunction

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            for (i = 0; i < STAGES; i = i + 1)
                stage[i] <= {WIDTH{1'b0}};
            last_d <= d;
        end else begin
            // Pick the changed bits that resolve late at this edge
            for (i = 0; i < WIDTH; i = i + 1) begin
                random  = step(random);
                late[i] = (d[i] != last_d[i]) && ((random % 100) < 32'(percent));
            end
            stage[0] <= (d & ~late) | (stage[0] & late);
            for (i = 1; i < STAGES; i = i + 1)
                stage[i] <= stage[i-1];
            last_d <= d;
        end
    end

    assign q = stage[STAGES-1];

endmodule

`default_nettype wire
