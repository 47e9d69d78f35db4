# Procedures of the clock tree stage (flow/cts.tcl), one file for each
# correction of the builder's tree, in the order that the stage applies them.
# The ECO reads the port register alignment from here too.
#
#   tree_nets.tcl       walks of the built tree that the others share
#   gate_roots.tcl      gated root buffers beside their gates (both levels)
#   copy_gates.tcl      clock gates whose registers copy each other on one
#                       buffer of their own (top, CLOCK_COPY_GATES_UM)
#   far_sinks.tcl       far groups of sinks split from their leaf (both levels)
#   far_branches.tcl    far buffers moved to a nearer branch of their level (top)
#   wide_branches.tcl   a level of its own for wide branch nets (top,
#                       CLOCK_BRANCH_SPAN_UM)
#   leaf_balance.tcl    delay on early leaves (both levels, CLOCK_SPREAD_PS)
#   launch_leaves.tcl   delay on leaves that launch hold misses (top,
#                       CLOCK_PULL_PASSES)
#   port_registers.tcl  port registers moved nearer the mean arrival (top,
#                       PORT_ALIGN_PS, and the ECO's ECO_PORT_ALIGN_PS)
foreach part {tree_nets gate_roots copy_gates far_sinks far_branches wide_branches
        leaf_balance launch_leaves port_registers} {
    source $::env(FLOW_DIR)/clock/$part.tcl
}
