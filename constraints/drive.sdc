# Every input of either level is driven from a register or buffer placed at the neighbouring pin edge.
# A mid-size LVT buffer stands for it.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
