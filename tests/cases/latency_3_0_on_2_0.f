// Release 3.0's latency base given for a run of the 2.0 RTL at one setup
// multiplier, so the monitor expects 100 cycles from take to chord and sees 90.
+latency_base=28
+latency_multipliers=1
