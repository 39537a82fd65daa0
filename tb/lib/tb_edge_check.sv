// Clock-edge check
`timescale 1ns/1ps

module tb_edge_check #(
    parameter string NAME        = "edge check",
    parameter int    WIDTH       = 1,
    parameter int    INPUT_WIDTH = 1
) (
    input  wire                   clk,
    input  wire                   rst,
    input  wire [WIDTH-1:0]       watched,
    input  wire [INPUT_WIDTH-1:0] inputs,
    output integer                faults,
    output integer                changes
);

    initial begin
        faults  = 0;
        changes = 0;
    end

    // Note the last clock edge, input change and reset change
    realtime edge_time  = -1.0;
    realtime input_time = -1.0;
    realtime reset_time = -1.0;

    always @(posedge clk)
        edge_time = $realtime;

    always @(inputs)
        input_time = $realtime;

    always @(rst)
        reset_time = $realtime;

    // Judge each change one picosecond later, once every process of its time step has run.
    // A change is allowed at an edge of this clock, with a change of the inputs that drive
    // the outputs through logic, or at and during this domain's own reset.
    always @(watched) begin : judge
        realtime          changed;
        logic [WIDTH-1:0] value;
        changed = $realtime;
        value   = watched;
        #0.001;
        changes = changes + 1;
        if (!rst && changed != edge_time && changed != input_time && changed != reset_time) begin
            faults = faults + 1;
            if (faults <= 5)
                $display("%s: outputs changed to %h between clock edges at %0.3f ns, last edge at %0.3f ns",
                         NAME, value, changed, edge_time);
        end
    end

endmodule
