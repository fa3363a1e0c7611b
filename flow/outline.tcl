# Core outline in um, frozen at RTL freeze from the figures that the
# floorplan computed for the frozen netlist (52 % starting utilization,
# 1.5:1). Later netlists keep this outline.
set core_width  1853.76
set core_height 1236.06
