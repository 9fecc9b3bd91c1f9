VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO moe_tile
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 85.698 BY 44.28 ;
END moe_tile

END LIBRARY
