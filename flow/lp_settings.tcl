# POWER GRID
# Seven VSS bumps stand over the L against twelve VDD bumps, so each VSS
# bump carries 1.7 times the current of a VDD bump. M9 keeps the release's
# straps, since they are the block's supply pins, and M8 gives VSS 13 of the
# 16 slots a bump pitch, 15 in the south-west box, where VDD keeps only the
# slot under its bump at (25, 25).
set mesh_m8_pattern        {G G G G P G G G P G G G P G G G}
set mesh_m8_corner_pattern {G G G G G G G G P G G G G G G G}

# Each rail's M7 straps 1.8 um apart, against the release's 2.7 um, with as
# many more vias to M6 and M8. At 1.35 um too few tracks were left to route,
# and at 1.8 um too few where the report stream leaves the report macros'
# channel for its pins, so above the southern leg every third strap goes.
set m7_strap {0.544 1.8 2.0}
set m7_thin_north 1

# TIMING ECO
# The routed layout's last round aims at 20 ps of setup slack, since sign-off
# read a few ps less than the round on its own parasitics, and may put SLVT
# cells on the paths that still fall short; the own check holds their share
# to the specification's 25%.
set eco_setup_margin 20
set eco_free_cells {*_SL}
