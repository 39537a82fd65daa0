# Prototype core flattened after proc, for the reset domain check
yosys -import

set build $::env(FLOW_BUILD)
set sources [lsort [split [exec find rtl fpga -name *.v] "\n"]]

# Read the silicon source and the wrappers below the I/O cells
foreach source $sources {
    if {$source eq "fpga/rme_top.v" || [string match fpga/hyperram/* $source] ||
        [string match fpga/ethernet/* $source] || [string match fpga/link/* $source]} {
        continue
    }
    read_verilog -DSYNTHESIS $source
}

# Keep every flop with its own asynchronous control, with no mapping
hierarchy -check -top rme_prototype
yosys proc
flatten
opt_clean
write_json $build/prototype.json
