source flow/spare_settings.tcl

# PLACEMENT
# The dither rings pull each lane's dither logic, about 270 cells, to its pins on the south edge.
# There the first layout overflowed one horizontal gcell edge by one track, so those cells are
# padded by two sites on each side. Routability-driven placement also removed the overflow, but
# spread the FIR and took 290 more flops to the largest size in repair.
set place_padding {*.u_dither.* 2}

# LEAKAGE RECOVERY
# After the routed ECO, logic cells with more than this setup slack (ps) take a higher
# threshold where every path through them keeps it. On release 1.5's first layouts this took
# SS leakage from 1.14 to 1.03 mW and worst slack from 15.4 to 14.5 ps.
set leakage_recovery_margin 20
