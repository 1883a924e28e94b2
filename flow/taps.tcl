# Tap and end cap cells

source flow/lib.tcl
read_db [stage_db 2_2_pins]

# Rows are cut around each macro, then every row piece gets end caps and taps
# on a checkerboard, so no cell is more than half the pitch from a tap.
set tap_pitch 25
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell -distance $tap_pitch -tapcell_master $tap_cell -endcap_master $tap_cell

save_stage 2_3_taps
