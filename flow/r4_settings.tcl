# Release 4.0 keeps release 3.0's grid, timing round and thresholds.
source flow/lp_settings.tcl

# Scan chains are ordered again by clock-tree leaf once the trees stand.
set scan_order_by_leaf 1
