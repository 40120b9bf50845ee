# Rows are cut back by the halo round every SRAM, which keeps cells off the
# pin edge that the macro's own wiring needs.
set halo $::env(TXP_MACRO_HALO)
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 10
