source flow/spare_settings.tcl

# PLACEMENT
# The dither rings pull each lane's dither logic to its pins on the south edge, where the first
# layout of release 1.5 overflowed one horizontal gcell edge by one track.
set place_routability 1
