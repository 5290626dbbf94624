# Global routing capacity by layer

# Keep the platform's derate on M2 and M3, where the cell pins and their
# access vias take tracks, and derate M4 to M7 less. Those layers carry no
# cell pins, the grid's straps are already counted as blockages, and the
# detailed router routed the layouts clean with the tracks that the uniform
# derate held back.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.15
