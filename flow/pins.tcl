# Pins by side

# Put every signal pin where release 1.2 has it, so that the block drops into the place of the
# 1.41 GHz block: node input west between the bands, cluster output east above the keep-out, AHB-Lite
# north in the gap between the bands, core clock, reset and scan south, and no pin along the keep-out
source flow/pin_positions.tcl
