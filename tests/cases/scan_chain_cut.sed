# The first scan flop in the netlist loses its scan input, so its chain shifts in zeros from there.
0,/\.SI(/ s/\.SI([^)]*)/.SI(1'b0)/
