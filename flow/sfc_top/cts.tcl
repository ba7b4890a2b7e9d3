# The top's 352 gates are put at the leaves of one tree over all its registers (gate_leaves.tcl): the
# tree builder matches that tree to the lanes' insertion delay, and the lanes are delayed by as much
# as the gates move the registers. The balance that follows moves only the gated branches.
set balance_reference free
set gates_at_leaves 1
# The tree is balanced on its global route (cts_after.tcl), so the stitches are ordered on it too.
set restitch_on_global_route 1
