# rob_bank_compact: the bank partition of the compact derivative (release 2.0), set over the bank's settings
# The core keeps its 378 rows, three stacked SRAMs high, and narrows to 1,450 sites (78.30 um), the
# widest whole number of sites whose die (80.46 x 104.22 um, 8,385.5 um2) stays under the 8,400 um2
# goal. The first synthesis of the 1.1 sources gives 5,113.3 um2 with the seven SRAMs' 1,966.3 um2,
# so cells and SRAMs start at 64.0% of the core, against the derivative's 64.5% within 1%.
set core_utilization 0.645
set first_synthesis_cell_area 3147.0
set site_count 1450

# repair on the routed database
set eco_slew_margin 10
set eco_setup_margin 0
set eco_hold_margin 10
