# laypnr's own command: shift the routing tracks onto the placement grid after the floorplan
align_tracks
