// ECP5 cell models for netlist simulation

// Look up the LUT output in one step. This LUT4 replaces the Yosys model, whose
// three intermediate vectors in each of the 51,000 LUTs make Verilator emit more
// C++ than can be compiled in reasonable time. Verilator keeps the first of two
// modules of one name, so this one must come before the include below.
module LUT4 (
    input  wire A,
    input  wire B,
    input  wire C,
    input  wire D,
    output wire Z
);
    parameter [15:0] INIT = 16'h0000;

    assign Z = INIT[{D, C, B, A}];
endmodule

// Take every other cell from the models that Yosys installs (the include path is
// set by the testbench Makefile). cells_sim.v itself is not read, because its DP16KD
// is an empty black box; dp16kd.v beside this file takes its place.
/* verilator lint_off MODDUP */
`include "common_sim.vh"
`include "ccu2c_sim.vh"
/* verilator lint_on MODDUP */
