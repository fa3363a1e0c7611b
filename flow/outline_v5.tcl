# Core outline of release 5.0 in um. Empty until its RTL freeze, so that the
# floorplan computes it from the netlist by the rule (52 % starting
# utilization, 1.5:1).
set core_width  ""
set core_height ""
