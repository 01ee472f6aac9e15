# Release 4.0 keeps release 3.0's grid, timing round and thresholds.
source flow/lp_settings.tcl

# Scan chains are ordered again by clock-tree leaf once the trees stand.
set scan_order_by_leaf 1

# Every load of a REVISION bit stays on the bit's own tie cell, so that a
# metal spin changes the whole bit.
set revision_tie_cells {u_regs.g_revision_bit*.u_bit/u_tie_*}
