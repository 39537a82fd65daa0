# Whole-design synthesis with the hierarchy kept
yosys -import

# Add -noflatten to the flow's own synth_ecp5 call, then run the flow script as it is
rename synth_ecp5 flow_synth_ecp5
proc synth_ecp5 {args} {
    flow_synth_ecp5 -noflatten {*}$args
}
set flow_keep_hierarchy 1
source fpga/flow/synth.tcl
