# Whole-design synthesis for the LFE5U-85F
yosys -import

set build $::env(FLOW_BUILD)
set sources [lsort [split [exec find rtl fpga -name *.v] "\n"]]

# Read the silicon source and the prototype wrappers
foreach source $sources {
    read_verilog -DSYNTHESIS $source
}

# Keep each color's band store apart while mapping: flat, Yosys merges the four
# colors' identical read select registers into one that fans out to all 64 band
# RAMs, the most overused nets of the routing congestion record
setattr -mod -set keep_hierarchy 1 rme_band_store_color

# Map to the ECP5 fabric, then flatten with no pass between that could merge cells.
# The hierarchical utilisation flow sets flow_keep_hierarchy and keeps every unit.
synth_ecp5 -nowidelut -top rme_top
if {![info exists flow_keep_hierarchy]} {
    setattr -mod -unset keep_hierarchy rme_band_store_color
    flatten
}
tee -o $build/utilization.txt stat
write_json $build/rme_top.json
