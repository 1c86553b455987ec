# FLOORPLAN
# Release 1.1 adds the dead-band compare and the hold count to the sequencer, which sits in the
# shared band. At the grade's period the band's horizontal tracks overflowed by one at the
# border of lanes 0 and 1, so the band gets one more row pair. Its centre moves up by one, so
# that its lower edge stays off the clk_adc trunk at mid-height.
set band_height 15.12
set band_middle 0.56

# PLACEMENT
# The sequencer's cells still crowded one M6 edge of the band one track over its adjusted
# capacity, with the band taller and with routability-driven placement. A lower target density
# spreads them.
set place_density 0.58
