# the modules that release 1.1 changes stay modules of their own in the top's flat synthesis, so that the netlist
# step can take them apart from the frozen flat netlist
yosys setattr -mod -set keep_hierarchy 1 {drx_matcher$*} {drx_combiner$*} {drx_top_regs$*}
