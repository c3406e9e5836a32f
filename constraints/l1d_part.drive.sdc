# DRIVERS
# Every input, the clock included, is driven by a port buffer of the top.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
