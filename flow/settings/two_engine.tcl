# Two-engine layout settings

# Outline nearest 64% utilization of the frozen RTL's synthesis at 709 ps (floorplan document,
# section Two engines)
set die_width 181.44
set die_height 120.96

# Engine bands: pin channels of 14 placement steps. The AHB gap takes the rest of the core width.
set channel 6.048
