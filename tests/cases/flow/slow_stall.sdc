# A stall net loaded far past its drive, which must take its endpoints below the ECO reserve.
set_load 200 [get_nets head_pop]
