VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN moe_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 424980 283230 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 7830 BY 1 STEP 54 0 ;
ROW ROW_144_2 asap7sc7p5t 35424 39960 N DO 280 BY 1 STEP 54 0 ;
ROW ROW_646 asap7sc7p5t 1080 175500 N DO 7830 BY 1 STEP 54 0 ;
ROW ROW_1040_1 asap7sc7p5t 1080 281880 N DO 909 BY 1 STEP 54 0 ;
ROW ROW_144_4 asap7sc7p5t 119232 39960 N DO 280 BY 1 STEP 54 0 ;
ROW ROW_144_5 asap7sc7p5t 169776 39960 N DO 288 BY 1 STEP 54 0 ;
ROW ROW_144_7 asap7sc7p5t 204336 39960 N DO 280 BY 1 STEP 54 0 ;
ROW ROW_144_9 asap7sc7p5t 238464 39960 N DO 688 BY 1 STEP 54 0 ;
ROW ROW_144_11 asap7sc7p5t 294624 39960 N DO 1424 BY 1 STEP 54 0 ;
ROW ROW_144_13 asap7sc7p5t 390528 39960 N DO 618 BY 1 STEP 54 0 ;
REGIONS 4 ;
    - skew_row_0 ( 1080 258390 ) ( 41040 282150 ) ;
    - skew_row_1 ( 1080 204120 ) ( 41040 258390 ) ;
    - skew_row_2 ( 1080 150120 ) ( 41040 204120 ) ;
    - skew_row_3 ( 1080 63180 ) ( 41040 150120 ) ;
END REGIONS
COMPONENTS 38 ;
    - u_accum.g_rf\[0\].u_rf.u_macro fakeregfile_128x64 + FIXED ( 186408 30240 ) N ;
    - u_accum.g_rf\[1\].u_rf.u_macro fakeregfile_128x64 + FIXED ( 194872 30240 ) FN ;
    - u_accum.g_rf\[2\].u_rf.u_macro fakeregfile_128x64 + FIXED ( 220536 30240 ) N ;
    - u_accum.g_rf\[3\].u_rf.u_macro fakeregfile_128x64 + FIXED ( 229000 30240 ) FN ;
    - u_accum.g_rf\[4\].u_rf.u_macro fakeregfile_128x64 + FIXED ( 276696 30240 ) N ;
    - u_accum.g_rf\[5\].u_rf.u_macro fakeregfile_128x64 + FIXED ( 285160 30240 ) FN ;
    - u_accum.g_rf\[6\].u_rf.u_macro fakeregfile_128x64 + FIXED ( 372600 30240 ) N ;
    - u_accum.g_rf\[7\].u_rf.u_macro fakeregfile_128x64 + FIXED ( 381064 30240 ) FN ;
    - u_assign.g_pair\[0\].g_bank\[0\].u_map.u_macro fakeram7_64x28 + FIXED ( 171288 12960 ) FN ;
    - u_assign.g_pair\[0\].g_bank\[1\].u_map.u_macro fakeram7_64x28 + FIXED ( 203202 12960 ) N ;
    - u_assign.g_pair\[1\].g_bank\[0\].u_map.u_macro fakeram7_64x28 + FIXED ( 171288 4320 ) FN ;
    - u_assign.g_pair\[1\].g_bank\[1\].u_map.u_macro fakeram7_64x28 + FIXED ( 203202 4320 ) N ;
    - u_dispatch.g_abuf\[0\].g_bank\[0\].u_abuf.u_macro fakeram7_64x256 + FIXED ( 1080 15120 ) FN ;
    - u_dispatch.g_abuf\[0\].g_bank\[1\].u_abuf.u_macro fakeram7_64x256 + FIXED ( 51624 15120 ) N ;
    - u_dispatch.g_abuf\[1\].g_bank\[0\].u_abuf.u_macro fakeram7_64x256 + FIXED ( 84874 15120 ) FN ;
    - u_dispatch.g_abuf\[1\].g_bank\[1\].u_abuf.u_macro fakeram7_64x256 + FIXED ( 135432 15120 ) N ;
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
    - PHY_EDGE_ROW_0_Left_182 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
    - PHY_EDGE_ROW_144_5_Left_2748 TAPCELL_ASAP7_75t_R + FIXED ( 169776 39960 ) N ;
    - TAP_TAPCELL_ROW_646_5032 TAPCELL_ASAP7_75t_R + FIXED ( 325404 175500 ) N ;
    - u_skew.g_row\[0\].act_line\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 2160 270000 ) N ;
    - u_skew.valid_line\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 60000 120000 ) N ;
    - input1 BUFx2_ASAP7_75t_R + PLACED ( 250020 39960 ) N ;
END COMPONENTS
PINS 19 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER M9 ( -1000 -140544 ) ( 1000 140544 ) + FIXED ( 212490 141615 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT + LAYER M9 ( -1000 -140544 ) ( 1000 140544 ) + FIXED ( 215490 141615 ) N ;
    - act_valid + NET act_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 1260 120 ) N ;
    - act_data[0] + NET act_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 1932 120 ) N ;
    - wgt_valid + NET wgt_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 85068 120 ) N ;
    - wgt_data[255] + NET wgt_data[255] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 168540 120 ) N ;
    - asg_valid + NET asg_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 172140 120 ) N ;
    - res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 338364 120 ) N ;
    - res_data[71] + NET res_data[71] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 373548 120 ) N ;
    - psel + NET psel + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 374028 120 ) N ;
    - paddr[0] + NET paddr[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 375468 120 ) N ;
    - prdata[31] + NET prdata[31] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 412620 120 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 413100 120 ) N ;
    - pclk + NET pclk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 413580 120 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 414060 120 ) N ;
    - presetn + NET presetn + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 414540 120 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 415020 120 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 415500 120 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 423660 120 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 390528 64530 ) ( 423900 64530 )
      NEW M7 288 + SHAPE STRIPE ( 422280 1334 ) ( 422280 282080 )
      NEW M8 2000 + SHAPE STRIPE ( 4080 281080 ) ( 422424 281080 )
      NEW M9 2000 + SHAPE STRIPE ( 419080 1071 ) ( 419080 282159 ) ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 390528 64800 ) ( 423900 64800 )
      NEW M7 288 + SHAPE STRIPE ( 420480 1064 ) ( 420480 279080 )
      NEW M8 2000 + SHAPE STRIPE ( 1080 278080 ) ( 423080 278080 )
      NEW M9 2000 + SHAPE STRIPE ( 422080 1071 ) ( 422080 282159 ) ;
END SPECIALNETS
GROUPS 2 ;
    - skew_row_0 u_skew.g_row\[0\].act_line\[0\]$_DFF_P_ + REGION skew_row_0 ;
    - skew_row_3 u_skew.valid_line\[0\]$_DFF_P_ + REGION skew_row_3 ;
END GROUPS
END DESIGN
