
# compact derivative, release 1.6
# outline from the patched copy's first synthesis, 15,137.3 um2 of cells and
# macros at 70% and 1.3, each side rounded down to whole sites and rows so
# that the starting utilization stays at or above 70.0%
set core_utilization 0.70
set core_width 128.952
set core_height 167.4
set core_utilization_floor 0.70

# macros
# narrower channels widen the column by the east pins for the crossbar side
set macro_channel 5.4
set strip_bottom_weight 0.5

# power grid
# with 5.4 um channels a VSS strap of the release's M5 pattern falls on the
# row ends of each sideband channel, where the taps block its vias, so the
# pattern moves by half its pitch. The straps that then cross a sideband
# macro's edge lose their vias to its M4 pins, and the others keep them.
set m5_offset 1.65

# placement
set place_density 0.70

# scan
# a chain link from a register whose output also feeds logic runs through
# synthesis's inverters and repair's buffers, nine deep in the final layout
set scan_link_depth 12

# spares
# they go in after placement and before the clock tree
set spare_before_tree 1
