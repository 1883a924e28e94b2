# Filler cells

source flow/lib.tcl
read_db [stage_db 5_2_route]

# Fill every row gap with fillers and decaps. Each gap takes the flavour of
# its neighbours, so all three flavours are offered (DPL-0050 otherwise).
filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage 5_3_fill
