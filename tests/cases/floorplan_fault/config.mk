# Deliberately wrong partition settings: the floorplan check must reject them
export DESIGN_NAME = user_demod
export SYNTH_HIERARCHICAL = 1
export PARTITION_UTILIZATION = 0.70
export MACRO_HALO = 0
export MAX_ROUTING_LAYER = TopMetal1
