writes
reset_all
