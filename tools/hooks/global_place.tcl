# laypnr's placer takes a seed of its own, pinned so that runs repeat
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
    -random_seed $::env(PLACE_SEED)
