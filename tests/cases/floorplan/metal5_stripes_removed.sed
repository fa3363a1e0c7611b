# The grid without its Metal5 stripes over the standard cells: every 2 um
# Metal5 stripe is taken out of the special nets.
/NEW Metal5 2000 + SHAPE STRIPE/d
