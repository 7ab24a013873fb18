# ============================================================================
# fastroute.tcl
# Top signal layers and global routing capacity
# ============================================================================

# Clock trunks take the upper layers, as the long data nets do.
set_routing_layers -signal Metal1-TopMetal1 -clock Metal4-TopMetal1

# Metal1 is left mostly to cell pins and Metal2 to pin access.
#
# Global routing ends about 13,000 tracks over the derated capacity, all but
# a few hundred of them in the 61 um ingress strip between 0.4 and 1.5 mm up
# (picture in the run records). The strip carries every net between the
# west edge, the test pins on the south edge, the north margin and the west
# partitions' pins, about 420 mm of vertical wire. Its vertical layers keep
# about 20 of their 33 tracks per 7.2 um gcell after derating, against a
# demand of 26 to 32. With no derating above Metal1 the same routes end 23
# tracks over, on Metal1 alone, so the demand fits the tracks, and the
# detailed router finishes the strip with no violation. The derating is kept
# because it holds Metal2 free for pin access everywhere else.
set_global_routing_layer_adjustment Metal1    0.80
set_global_routing_layer_adjustment Metal2    0.65
set_global_routing_layer_adjustment Metal3    0.50
set_global_routing_layer_adjustment Metal4    0.15
set_global_routing_layer_adjustment Metal5    0.15
set_global_routing_layer_adjustment TopMetal1 0.15
