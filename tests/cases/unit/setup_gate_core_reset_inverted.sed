# The core reset inverted in the enable of the setup unit's clock gate, the
# survivor of the 3.0 mutant draw (number 94): the gate stays closed through
# a core reset at idle, and the setup reset test must fail on it.
/u_cg_setup (/,/);/ s/\.enable      (run || rst_core)/.enable      (run || !rst_core)/
