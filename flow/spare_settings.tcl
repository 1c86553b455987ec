source flow/fast_settings.tcl

# SPARE CELLS
# Groups stand in columns down the middle of each strip, each SRAM channel and each half of a
# lane column. In each column, rows of groups start and end one row pair inside the free
# stretches and meet at the band's centre, no further apart than the pitch.
set spare_script flow/spare.tcl
set spare_mix_file flow/spare_mix.csv
set spare_pitch_y 16.0
set spare_edge_gap 2.16
set spare_groups 138
set spare_reach 10.0

# PLACEMENT
# The spares hold 2.2% of the grade's cell area on fixed sites, so the target density is lowered
# by that share, to leave the grade's free area around each movable cell.
set place_density 0.57
