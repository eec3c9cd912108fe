
# compact derivative, release 1.6
# outline from the patched copy's first synthesis, 15,137.3 um2 of cells and
# macros at 70% and 1.3, each side rounded down to whole sites and rows so
# that the starting utilization stays at or above 70.0%
set core_utilization 0.70
set core_width 128.952
set core_height 167.4

# macros
# narrower channels widen the column by the east pins for the crossbar side
set macro_channel 5.4
set strip_bottom_weight 0.5

# placement
set place_density 0.70
