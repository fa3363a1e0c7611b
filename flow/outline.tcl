# Core outline in um, entered from the computed figures at RTL freeze. While
# these are empty the floorplan uses the figures it computes.
set core_width  ""
set core_height ""
