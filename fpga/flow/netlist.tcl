# Prototype core netlist for simulation
yosys -import

set build $::env(FLOW_BUILD)
set sources [lsort [split [exec find rtl fpga -name *.v] "\n"]]

# Read the sources as the whole-design flow does
foreach source $sources {
    read_verilog -DSYNTHESIS $source
}

# Map the core alone to the ECP5 fabric, flattened
synth_ecp5 -nowidelut -top rme_prototype
tee -o $build/netlist_utilization.txt stat

# Write the gate-level netlist
write_verilog -noattr $build/rme_prototype_netlist.v
