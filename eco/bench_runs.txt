template
reset_core
crit_latency
