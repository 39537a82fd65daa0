// ECP5 clock and I/O cell models for the four-state run
`timescale 1ns/1ps

// These cells are missing from the HyperRAM testbench's models. The PLL
// measures its input period, stays silent and unlocked for LOCK_CYCLES input
// cycles, then starts CLKOP and CLKOS on an input edge with the divider and
// phase settings of the instance.
module EHXPLLL #(
    parameter CLKI_DIV        = 1,
    parameter CLKFB_DIV       = 1,
    parameter CLKOP_DIV       = 8,
    parameter CLKOS_DIV       = 8,
    parameter CLKOS2_DIV      = 8,
    parameter CLKOS3_DIV      = 8,
    parameter CLKOP_ENABLE    = "ENABLED",
    parameter CLKOS_ENABLE    = "DISABLED",
    parameter CLKOS2_ENABLE   = "DISABLED",
    parameter CLKOS3_ENABLE   = "DISABLED",
    parameter CLKOP_CPHASE    = 0,
    parameter CLKOS_CPHASE    = 0,
    parameter CLKOS2_CPHASE   = 0,
    parameter CLKOS3_CPHASE   = 0,
    parameter CLKOP_FPHASE    = 0,
    parameter CLKOS_FPHASE    = 0,
    parameter CLKOS2_FPHASE   = 0,
    parameter CLKOS3_FPHASE   = 0,
    parameter FEEDBK_PATH     = "CLKOP",
    parameter CLKOP_TRIM_POL  = "RISING",
    parameter CLKOP_TRIM_DELAY = 0,
    parameter CLKOS_TRIM_POL  = "RISING",
    parameter CLKOS_TRIM_DELAY = 0,
    parameter OUTDIVIDER_MUXA = "DIVA",
    parameter OUTDIVIDER_MUXB = "DIVB",
    parameter OUTDIVIDER_MUXC = "DIVC",
    parameter OUTDIVIDER_MUXD = "DIVD",
    parameter PLL_LOCK_MODE   = 0,
    parameter PLL_LOCK_DELAY  = 200,
    parameter STDBY_ENABLE    = "DISABLED",
    parameter REFIN_RESET     = "DISABLED",
    parameter SYNC_ENABLE     = "DISABLED",
    parameter INT_LOCK_STICKY = "ENABLED",
    parameter PLLRST_ENA      = "DISABLED",
    parameter INTFB_WAKE      = "DISABLED",
    parameter DPHASE_SOURCE   = "DISABLED",
    parameter LOCK_CYCLES     = 250
) (
    input      CLKI,
    input      CLKFB,
    input      PHASESEL1,
    input      PHASESEL0,
    input      PHASEDIR,
    input      PHASESTEP,
    input      PHASELOADREG,
    input      STDBY,
    input      PLLWAKESYNC,
    input      RST,
    input      ENCLKOP,
    input      ENCLKOS,
    input      ENCLKOS2,
    input      ENCLKOS3,
    output reg CLKOP,
    output reg CLKOS,
    output reg CLKOS2,
    output reg CLKOS3,
    output reg LOCK,
    output reg INTLOCK,
    output reg REFCLK,
    output reg CLKINTFB
);

    realtime last_rise;
    realtime input_period;
    realtime op_period;
    realtime vco_period;
    realtime os_period;
    realtime os_offset;
    integer  rises;
    reg      running;

    initial begin
        {CLKOP, CLKOS, CLKOS2, CLKOS3, LOCK, INTLOCK, REFCLK, CLKINTFB} = 8'd0;
        rises   = 0;
        running = 1'b0;
    end

    // Measure the input and lock after LOCK_CYCLES cycles
    always @(posedge CLKI) begin
        if (rises > 0)
            input_period = $realtime - last_rise;
        last_rise = $realtime;
        rises = rises + 1;
        if (rises == LOCK_CYCLES) begin
            op_period  = input_period * CLKI_DIV / CLKFB_DIV;
            vco_period = op_period / CLKOP_DIV;
            os_period  = vco_period * CLKOS_DIV;
            os_offset  = vco_period * ((CLKOS_CPHASE - CLKOP_CPHASE) + (CLKOS_FPHASE - CLKOP_FPHASE) / 8.0);
            while (os_offset < 0)
                os_offset = os_offset + os_period;
            running = 1'b1;
        end
        if (rises == LOCK_CYCLES + 4) begin
            LOCK    = 1'b1;
            INTLOCK = 1'b1;
        end
    end

    // Run both outputs from the lock edge
    always @(posedge running)
        if (CLKOP_ENABLE == "ENABLED")
            forever begin
                CLKOP = 1'b1;
                #(op_period / 2.0) CLKOP = 1'b0;
                #(op_period / 2.0);
            end

    always @(posedge running)
        if (CLKOS_ENABLE == "ENABLED") begin
            #(os_offset);
            forever begin
                CLKOS = 1'b1;
                #(os_period / 2.0) CLKOS = 1'b0;
                #(os_period / 2.0);
            end
        end

endmodule

// Edge clock bridge switch
module ECLKBRIDGECS (input CLK0, input CLK1, input SEL, output ECSOUT);
    assign ECSOUT = SEL ? CLK1 : CLK0;
endmodule

// Fixed input delay of 25 ps a tap
module DELAYG #(parameter DEL_MODE = "USER_DEFINED", parameter DEL_VALUE = 0) (input A, output Z);
    reg delayed;
    initial delayed = 1'b0;
    always @(A)
        delayed <= #(DEL_VALUE * 0.025) A;
    assign Z = delayed;
endmodule

// Single-rate input gearing, with the rising-edge sample in Q0 and the falling-edge
// sample after it in Q1, both presented at the next rising edge
module IDDRX1F #(parameter GSR = "ENABLED") (input D, input SCLK, input RST, output reg Q0, output reg Q1);
    reg rise_sample;
    reg fall_sample;
    initial {rise_sample, fall_sample, Q0, Q1} = 4'd0;
    always @(negedge SCLK)
        fall_sample <= D;
    always @(posedge SCLK) begin
        Q0 <= rise_sample;
        Q1 <= fall_sample;
        rise_sample <= D;
    end
endmodule

// Single-rate output gearing, sending D0 while SCLK is high and D1 while it is low,
// one clock after they are taken
module ODDRX1F #(parameter GSR = "ENABLED") (input D0, input D1, input SCLK, input RST, output Q);
    reg [1:0] taken;
    reg [1:0] word;
    initial {taken, word} = 4'd0;
    always @(posedge SCLK) begin
        word  <= taken;
        taken <= {D1, D0};
    end
    assign Q = SCLK ? word[0] : word[1];
endmodule
