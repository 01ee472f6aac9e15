# NETLIST UPDATE
# laypnr's update_netlist gives the loaded layout the logic of a new
# netlist. It keeps every cell that still serves, proves nets equal where
# the two netlists differ in form, hangs new registers and clock gates on
# the nets of the existing clock tree that carry their clock, and leaves new
# cells near their logic but not yet legal. It returns the number of nets
# whose pins changed.
proc take_netlist {netlist} {
  return [update_netlist $netlist]
}
