# Prototype core netlist for simulation
yosys -import

set build $::env(FLOW_BUILD)
set sources [lsort [split [exec find rtl fpga -name *.v] "\n"]]

# Read the sources as the whole-design flow does
foreach source $sources {
    read_verilog -DSYNTHESIS $source
}

# Map the core alone to the ECP5 fabric with each color's band store kept apart,
# then flattened, as the whole-design flow does
setattr -mod -set keep_hierarchy 1 rme_band_store_color
synth_ecp5 -nowidelut -top rme_prototype
setattr -mod -unset keep_hierarchy rme_band_store_color
flatten
tee -o $build/netlist_utilization.txt stat

# Write the gate-level netlist
write_verilog -noattr $build/rme_prototype_netlist.v
