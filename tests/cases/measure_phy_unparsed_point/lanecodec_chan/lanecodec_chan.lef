# Outline of the channel partition alone, for the measurement cases
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO lanecodec_chan
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 78.624 BY 68.85 ;
END lanecodec_chan
END LIBRARY
