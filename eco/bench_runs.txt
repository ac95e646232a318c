refresh_owed
refresh_lost
refresh_reset
refresh_crit
