VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN moe_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 424980 283230 ) ;
PINS 2 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER M9 ( -1000 -140544 ) ( 1000 140544 ) + FIXED ( 212490 141615 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT + LAYER M9 ( -1000 -140544 ) ( 1000 140544 ) + FIXED ( 215490 141615 ) N ;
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
END DESIGN
