set_max_transition 320 [current_design]
