# Core outline of release 4.0 in um, frozen at its RTL freeze from the
# figures that the floorplan computed for the frozen netlist (52 % starting
# utilization, 1.5:1). Later netlists keep this outline.
set core_width  2036.64
set core_height 1360.80
