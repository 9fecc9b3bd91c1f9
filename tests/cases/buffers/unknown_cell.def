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
    - rebuffer1 BUFx3_ASAP7_75t_R + SOURCE TIMING + PLACED ( 8000 8000 ) N ;
    - input1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 500 1000 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL ;
    - q + NET q + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 6 ;
    - clk ( PIN clk ) ( u_lane.first$_DFF_P_ CLK ) ( u_lane.copy\[0\]$_DFF_P_ CLK )
      ( u_lane.copy\[1\]$_DFF_P_ CLK ) + USE CLOCK ;
    - d ( PIN d ) ( input1 A ) + USE SIGNAL ;
    - net1 ( input1 Y ) ( u_lane.first$_DFF_P_ D ) + USE SIGNAL ;
    - n1 ( u_lane.first$_DFF_P_ QN ) ( _000001_ A ) + USE SIGNAL ;
    - n2 ( _000001_ Y ) ( rebuffer1 A ) + USE SIGNAL
      + ROUTED M2 ( 3000 1000 ) ( 8000 * ) ;
    - net2 ( rebuffer1 Y ) ( u_lane.copy\[0\]$_DFF_P_ D ) ( u_lane.copy\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - q ( u_lane.copy\[0\]$_DFF_P_ QN ) ( PIN q ) + USE SIGNAL ;
END NETS
END DESIGN
