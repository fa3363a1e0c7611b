# Core outline of release 5.0 in um, frozen at its RTL freeze from the
# figures that the floorplan computed for the frozen netlist (52 % starting
# utilization, 1.5:1). Later netlists keep this outline.
set core_width  1814.88
set core_height 1209.60
