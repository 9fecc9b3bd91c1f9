VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN moe_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 424980 283230 ) ;
REGIONS 2 ;
    - skew_row_0 ( 1080 258390 ) ( 41040 282150 ) ;
    - skew_row_3 ( 1080 63180 ) ( 41040 150120 ) ;
END REGIONS
COMPONENTS 21 ;
    - u_tile_0_0 moe_tile + FIXED ( 51264 236352 ) N ;
    - u_tile_0_1 moe_tile + FIXED ( 146880 236352 ) N ;
    - u_tile_0_2 moe_tile + FIXED ( 242496 236352 ) N ;
    - u_tile_0_3 moe_tile + FIXED ( 338112 236352 ) N ;
    - u_tile_1_0 moe_tile + FIXED ( 51264 182208 ) N ;
    - u_tile_1_1 moe_tile + FIXED ( 146880 182208 ) N ;
    - u_tile_1_2 moe_tile + FIXED ( 242496 182208 ) N ;
    - u_tile_1_3 moe_tile + FIXED ( 338112 182208 ) N ;
    - u_tile_2_0 moe_tile + FIXED ( 51264 128064 ) N ;
    - u_tile_2_1 moe_tile + FIXED ( 146880 128064 ) N ;
    - u_tile_2_2 moe_tile + FIXED ( 242496 128064 ) N ;
    - u_tile_2_3 moe_tile + FIXED ( 338112 128064 ) N ;
    - u_tile_3_0 moe_tile + FIXED ( 51264 73920 ) N ;
    - u_tile_3_1 moe_tile + FIXED ( 146880 73920 ) N ;
    - u_tile_3_2 moe_tile + FIXED ( 242496 73920 ) N ;
    - u_tile_3_3 moe_tile + FIXED ( 338112 73920 ) N ;
    - u_dispatch.g_abuf\[0\].g_bank\[0\].u_abuf.u_macro fakeram7_64x256 + FIXED ( 1080 15120 ) FN ;
    - u_accum.g_rf\[0\].u_rf.u_macro fakeregfile_128x64 + FIXED ( 186408 30240 ) N ;
    - u_skew.g_row\[0\].act_line\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 2160 270000 ) N ;
    - u_skew.valid_line\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 21060 100440 ) N ;
    - input1 BUFx2_ASAP7_75t_R + PLACED ( 185638 40500 ) N ;
END COMPONENTS
PINS 4 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER M9 ( -800 -140544 ) ( 800 140544 ) + FIXED ( 212490 141615 ) N ;
    - act_data[0] + NET act_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 1932 120 ) N ;
    - res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 300012 120 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 400020 120 ) N ;
END PINS
GROUPS 1 ;
    - skew_row_0 u_skew.g_row\[0\].act_line\[0\]$_DFF_P_ + REGION skew_row_0 ;
END GROUPS
END DESIGN
