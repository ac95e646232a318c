# Registers whose next state changes in release 1.2, by RTL name

# Forwarded-clock enables and their drain copies of the burst schedule
u_tx_*.run_q
u_tx_*.drain_tail*

# Write delay lines, whose stages load only with a write
u_tx_*.delay_valid*
u_tx_*.delay_slot*
