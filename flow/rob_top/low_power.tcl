# rob_top_low_power: the top of release 1.4, set over the 1.2 top's settings

# power grid
# At sustained load the four banks draw about 42 mW each with no read skipped, and the top about 191 mW
# in all, against 128 mW for the whole-run average that sized the 1.2 grid. With that grid the drop at
# floorplan came to 1.79% on VDD, so the M9 straps widen to 5 um (the widest that keeps 1 um between the
# nets at the 12 um pitch) and the M8 straps, already at the layer's widest 2 um, close to a 6 um
# pitch. The drop at floorplan is then 1.11% on VDD and 1.23% on VSS against 1.5%, with the bumps
# unchanged.
set m8_strap_pitch 6.0
set m9_strap_width 5.0
