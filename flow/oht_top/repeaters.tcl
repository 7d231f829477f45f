# Routes between the partitions and the east strip run up to 1,000 um, and
# BUFx4 repeaters take 645 ps for 700 um, more than a partition port leaves
# the top. Repair at this level therefore buffers with BUFx8 and stronger.
set_dont_use [get_lib_cells {BUFx2_* BUFx3_* BUFx4_* BUFx4f_* BUFx5_* BUFx6f_*}]
