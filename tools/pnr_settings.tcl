# LAYOUT TOOL SETTINGS
# Sourced by every layout stage after the libraries and constraints.

# The repair steps also buffer and upsize against crosstalk, which no limit
# of this block asks for, and which at one top took thousands of buffers.
set_signoff_parts -noise_cures 0
