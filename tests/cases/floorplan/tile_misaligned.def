VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN moe_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3780 2160 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 40 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1080 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 540 1350 FS DO 40 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 540 810 ) FS ;
    - flop_2 SDFHx1_ASAP7_75t_L + PLACED ( 540 1080 ) N ;
    - flop_3 SDFHx1_ASAP7_75t_L + PLACED ( 540 1350 ) FS ;
    - chain_inverter INVx1_ASAP7_75t_R + PLACED ( 2160 540 ) N ;
END COMPONENTS
PINS 6 ;
    - west_act[0] + NET west_act[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -35 -12 ) ( 35 12 ) + FIXED ( 35 1200 ) N ;
    - east_act[0] + NET east_act[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -35 -12 ) ( 35 12 ) + FIXED ( 3745 1416 ) N ;
    - north_sum[0] + NET north_sum[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 1308 2118 ) N ;
    - south_sum[0] + NET south_sum[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 1308 42 ) N ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 1884 2118 ) N ;
    - scan_out + NET scan_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 2076 2118 ) N ;
END PINS
NETS 8 ;
    - west_act[0] ( PIN west_act[0] ) ( flop_0 D ) + USE SIGNAL ;
    - north_sum[0] ( PIN north_sum[0] ) ( flop_1 D ) ( flop_2 D ) + USE SIGNAL ;
    - scan_in ( PIN scan_in ) ( flop_0 SI ) + USE SIGNAL ;
    - east_act[0] ( PIN east_act[0] ) ( flop_0 QN ) ( flop_1 SI ) + USE SIGNAL ;
    - net_1 ( flop_1 QN ) ( chain_inverter A ) ( flop_3 D ) + USE SIGNAL ;
    - net_2 ( chain_inverter Y ) ( flop_2 SI ) + USE SIGNAL ;
    - south_sum[0] ( PIN south_sum[0] ) ( flop_2 QN ) ( flop_3 SI ) + USE SIGNAL ;
    - scan_out ( PIN scan_out ) ( flop_3 QN ) + USE SIGNAL ;
END NETS
END DESIGN
