// HyperRAM device at the pins
`timescale 1ns/1ps
`default_nettype none

// Answers register reads and takes register writes, enough for the start-up
// training, the CR0 check and the settle reads. Memory bursts are linear. A word
// that was never written reads unknown, as an array does at power-up. Read beats
// leave CLOCK_TO_OUT after the CK edge that calls for them, and DQ and RWDS are
// released RELEASE after CS# rises.
module hyperram_pins #(
    parameter real CLOCK_TO_OUT = 5.0,
    parameter real RELEASE      = 0.0,
    parameter      WORDS        = 1 << 20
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
    reg        selected;

    assign dq   = (dq_on && selected)   ? dq_value   : 8'bz;
    assign rwds = (rwds_on && selected) ? rwds_value : 1'bz;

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
    integer    words_written;

    reg [15:0] memory [0:WORDS-1];
    reg [1:0]  written [0:WORDS-1];

    initial begin
        cr0     = CR0_DEFAULT;
        dq_on   = 1'b0;
        rwds_on = 1'b0;
        bursts  = 0;
        words_written = 0;
        pulses  = 0;
        first_pulse = 1000;
        dq_value   = 8'h00;
        rwds_value = 1'b0;
        selected   = 1'b0;
    end

    // Lose the configuration on a reset pulse
    always @(negedge reset_n)
        cr0 = CR0_DEFAULT;

    // Flag the latency on RWDS from the start of a burst
    always @(negedge cs_n) begin
        pulses      = 0;
        first_pulse = 1000;
        doubled     = cr0[3];
        selected    = 1'b1;
        dq_on       = 1'b0;
        rwds_value <= #(CLOCK_TO_OUT) doubled;
        rwds_on    <= #(CLOCK_TO_OUT) 1'b1;
    end

    // Release the bus RELEASE after CS# rises, 0 ns unless +release_ns sets it,
    // which is the shortest CS#-high-to-high-Z time that a device may have
    // A beat due to leave after the release is never driven, because the device
    // is deselected by then.
    real release_ns;

    initial begin
        release_ns = RELEASE;
        if ($value$plusargs("release_ns=%f", release_ns))
            ;
        $display("  HyperRAM model: DQ and RWDS released %0.2f ns after CS# rises, read beats %0.2f ns after CK",
                 release_ns, CLOCK_TO_OUT);
    end

    always @(posedge cs_n) begin
        selected <= #(release_ns) 1'b0;
        dq_on    <= #(release_ns) 1'b0;
        rwds_on  <= #(release_ns) 1'b0;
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
                        value = memory[address % WORDS];
                    dq_value   <= #(CLOCK_TO_OUT) (ck ? value[15:8] : value[7:0]);
                    dq_on      <= #(CLOCK_TO_OUT) 1'b1;
                    rwds_value <= #(CLOCK_TO_OUT) ck;
                    if (!ck)
                        address = address + 22'd1;
                end else if (!is_register) begin
                    // RWDS high masks the byte
                    if (ck && rwds === 1'b0) begin
                        memory[address % WORDS][15:8] = dq;
                        written[address % WORDS][1]   = 1'b1;
                    end else if (!ck && rwds === 1'b0) begin
                        memory[address % WORDS][7:0] = dq;
                        written[address % WORDS][0]  = 1'b1;
                    end else if (rwds !== 1'b1) begin
                        memory[address % WORDS] = 16'hxxxx;
                    end
                    if (!ck) begin
                        address = address + 22'd1;
                        words_written = words_written + 1;
                    end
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
