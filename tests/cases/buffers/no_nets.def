VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 7 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
    - u_lane.first$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 1000 1000 ) N ;
    - _000001_ INVxp33_ASAP7_75t_R + PLACED ( 3000 1000 ) N ;
    - u_lane.copy\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 15000 15000 ) N ;
    - u_lane.copy\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 16000 15000 ) N ;
    - rebuffer1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 8000 8000 ) N ;
    - input1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 500 1000 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL ;
    - q + NET q + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
END DESIGN
