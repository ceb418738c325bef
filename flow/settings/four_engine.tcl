# Four-engine layout settings

# Outline of release 1.2 (floorplan document, section Outline)
set die_width 233.28
set die_height 155.52

# Engine bands: pin channels and the AHB gap between the north bands
set channel 7.344
set ahb_gap 19.44

# Pins where release 1.2 has them
set pin_positions flow/pin_positions.tcl
