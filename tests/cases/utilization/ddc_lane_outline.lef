VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO ddc_lane
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 82.944 BY 129.6 ;
END ddc_lane

END LIBRARY
