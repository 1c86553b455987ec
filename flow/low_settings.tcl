source flow/spare_settings.tcl

# PLACEMENT
# The dither rings pull each lane's dither logic, about 270 cells, to its pins on the south edge.
# There the first layout overflowed one horizontal gcell edge by one track, so those cells are
# padded by two sites on each side. Routability-driven placement also removed the overflow, but
# spread the FIR and took 290 more flops to the largest size in repair.
set place_padding {*.u_dither.* 2}

# LEAKAGE RECOVERY
# After the routed ECO, logic cells with more than this setup slack (ps) take a higher
# threshold where every path through them keeps it. At 20 ps SS leakage fell from 1.14 to
# 1.04 mW, but the sign-off's slack came out at +2.6 ps on the reset-to-readback path, 12.6 ps
# below the flow's, so the margin keeps that gap and more.
set leakage_recovery_margin 35
