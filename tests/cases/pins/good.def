VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hqs_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 1 ;
- lane_register SDFHx1_ASAP7_75t_R + PLACED ( 2160 4320 ) N ;
END COMPONENTS
PINS 5 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 10000 42 ) N ;
- enq_data[0] + NET enq_data[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 4000 ) N ;
- enq_data[1] + NET enq_data[1] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 4096 ) N ;
- dec_valid + NET dec_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 19958 5000 ) N ;
- ring_in_strobe + NET ring_in_strobe + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 9000 9958 ) N ;
END PINS
END DESIGN
