# POWER GRID
# Seven VSS bumps stand over the L against twelve VDD bumps, so each VSS
# bump carries 1.7 times the current of a VDD bump. VSS takes 11 of the 16
# M8 and M9 slots a bump pitch, all five under each of its bumps, and VDD
# keeps the three under each of its own.
set mesh_pattern        {G G G G P G G P P P G G P G G G}
