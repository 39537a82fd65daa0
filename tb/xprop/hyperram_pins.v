// HyperRAM device at the pins
`timescale 1ns/1ps
`default_nettype none

// Answers register reads and takes register writes, enough for the start-up
// training, the CR0 check and the settle reads. Memory writes are accepted and
// dropped, and memory reads return unknown data, as an array does at power-up.
// Read beats leave CLOCK_TO_OUT after the CK edge that calls for them.
module hyperram_pins #(
    parameter real CLOCK_TO_OUT = 5.0
) (
    input  wire       ck,
    input  wire       cs_n,
    input  wire       reset_n,
    inout  wire [7:0] dq,
    inout  wire       rwds
);

    localparam [15:0] CR0_DEFAULT = 16'h8F1F;
    localparam [15:0] ID0_VALUE   = 16'h0C81;

    reg [15:0] cr0;
    reg        dq_on;
    reg  [7:0] dq_value;
    reg        rwds_on;
    reg        rwds_value;

    assign dq   = dq_on   ? dq_value   : 8'bz;
    assign rwds = rwds_on ? rwds_value : 1'bz;

    integer    pulses;
    integer    first_pulse;
    integer    bursts;
    reg [47:0] ca;
    reg        is_read;
    reg        is_register;
    reg        doubled;
    reg [21:0] address;
    reg [15:0] write_word;
    reg [15:0] value;

    initial begin
        cr0     = CR0_DEFAULT;
        dq_on   = 1'b0;
        rwds_on = 1'b0;
        bursts  = 0;
        pulses  = 0;
        first_pulse = 1000;
        dq_value   = 8'h00;
        rwds_value = 1'b0;
    end

    // Lose the configuration on a reset pulse
    always @(negedge reset_n)
        cr0 = CR0_DEFAULT;

    // Flag the latency on RWDS from the start of a burst
    always @(negedge cs_n) begin
        pulses      = 0;
        first_pulse = 1000;
        doubled     = cr0[3];
        rwds_value <= #(CLOCK_TO_OUT) doubled;
        rwds_on    <= #(CLOCK_TO_OUT) 1'b1;
    end

    // Release the bus after CS# rises
    always @(posedge cs_n) begin
        dq_on   <= #(CLOCK_TO_OUT) 1'b0;
        rwds_on <= #(CLOCK_TO_OUT) 1'b0;
    end

    // Take CA on the first three CK pulses, then the data beats
    always @(ck) begin
        if (cs_n === 1'b0 && (ck === 1'b0 || ck === 1'b1)) begin
            if (ck)
                pulses = pulses + 1;
            if (pulses >= 1 && pulses <= 3) begin
                ca = {ca[39:0], dq};
                if (pulses == 3 && !ck) begin
                    is_read     = ca[47];
                    is_register = ca[46];
                    address     = {ca[37:16], ca[2:0]};
                    bursts      = bursts + 1;
                    if (is_register && !is_read)
                        first_pulse = 4;
                    else
                        first_pulse = (doubled ? 2 : 1) * ((cr0[7:4] == 4'd0) ? 5 : 6) + 3;
                    if (is_read)
                        rwds_value <= #(CLOCK_TO_OUT) 1'b0;
                    else
                        rwds_on <= #(CLOCK_TO_OUT) 1'b0;
                end
            end else if (pulses > 3 && pulses >= first_pulse) begin
                if (is_read) begin
                    if (is_register)
                        value = (address[11:0] == 12'h800) ? cr0 : ID0_VALUE;
                    else
                        value = 16'hxxxx;
                    dq_value   <= #(CLOCK_TO_OUT) (ck ? value[15:8] : value[7:0]);
                    dq_on      <= #(CLOCK_TO_OUT) 1'b1;
                    rwds_value <= #(CLOCK_TO_OUT) ck;
                    if (!ck)
                        address = address + 22'd1;
                end else if (is_register && pulses == 4) begin
                    if (ck)
                        write_word[15:8] = dq;
                    else begin
                        write_word[7:0] = dq;
                        if (address[11:0] == 12'h800)
                            cr0 = write_word;
                    end
                end
            end
        end
    end

endmodule

`default_nettype wire
