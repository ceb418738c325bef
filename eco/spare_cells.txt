# Spare cells of the edges-dropped flag
# role            cell
drops_01          spare_2552_275_nand0
drops_23          spare_2552_275_nand1
drops_45          spare_2585_226_nand0
drops_67          spare_2585_226_nand1
drops_89          spare_2585_226_aoi210
none_03           spare_2552_275_nor0
none_47           spare_2552_275_nor1
drops_07          spare_2585_226_oai210
stage_valid_3     spare_2552_275_inv0
capture_none      spare_2552_275_oai210
capture           spare_2552_275_aoi220
flag              spare_2552_275_flop0
output_start_low  spare_4113_427_inv0
word0_bit31       spare_4113_427_nor0
