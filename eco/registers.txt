# Registers whose next state changes in release 1.1, by RTL name

# Refresh state machine and debt of both compositors
u_comp_*.refresh_state*
u_comp_*.slot_first
u_comp_*.slot_refa
u_comp_*.rfc_need*
u_comp_*.rfc_room
u_comp_*.clear_seen
u_comp_*.ref_owed*
u_comp_*.ref_lost

# REFRESH register: clear toggles, read data of its fields, responses
u_cfg.lost_toggle*
u_cfg.r_data[0]
u_cfg.r_data[1]
u_cfg.r_data[2]
u_cfg.r_data[3]
u_cfg.r_data[8]
u_cfg.r_data[9]
u_cfg.r_data[10]
u_cfg.r_data[11]
u_cfg.r_data[16]
u_cfg.r_data[17]
u_cfg.r_resp*
u_cfg.b_resp*
