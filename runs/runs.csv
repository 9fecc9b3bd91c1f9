level,run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit_note
moe_tile,synth_1,synthesis,9,0,,,,1904.6,first synthesis of the flow at 83e2dbf; 15623 cells with 2820 registers; estimate without wires
moe_engine,synth_1,synthesis,,,,,,,first synthesis at fffd9b8; 52267 cells with 17577 registers; 13776 of them INVxp33 behind QN-only flops
moe_engine,synth_2,synthesis,2,0,,,,50734.6,skew lanes of alternating polarity (aa3edb3); 42994 cells with 17577 registers; estimate without wires
moe_tile,place_1,detailed placement,33.8,0,20.0,,,2175.8,83e2dbf; ideal clocks at SS with 5% derates and 30 ps uncertainty; utilization 61.8%
moe_tile,cts_1,clock tree,20.1,0,11.5,,,,83e2dbf; 142 hold buffers; insertion 176 to 214 ps at SS against a 180 ps budget
moe_engine,place_1,detailed placement,72.6,0,41.1,,,,a98ecfb with the scan swap skipping macros; ideal clocks; 62049 cells after repair
