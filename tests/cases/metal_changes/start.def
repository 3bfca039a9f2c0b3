VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 5000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 185 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - flop SDFHx1_ASAP7_75t_L + PLACED ( 1080 0 ) N ;
    - spare_00_nand2x1 NAND2x1_ASAP7_75t_L + PLACED ( 3240 0 ) N ;
    - spare_00_tielox1 TIELOx1_ASAP7_75t_L + PLACED ( 4320 0 ) N ;
    - gate NAND2x1_ASAP7_75t_L + PLACED ( 5400 0 ) N ;
END COMPONENTS
PINS 1 ;
    - in + NET in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 2500 ) N ;
END PINS
NETS 4 ;
    - in ( PIN in ) ( gate A ) + USE SIGNAL
      + ROUTED M4 ( 0 2500 ) ( 5400 * ) ;
    - data ( gate Y ) ( flop D ) + USE SIGNAL
      + ROUTED M2 ( 5400 270 ) ( 1080 * ) ;
    - spare_00_low ( spare_00_tielox1 L ) ( spare_00_nand2x1 A ) ( spare_00_nand2x1 B ) + USE SIGNAL
      + ROUTED M2 ( 4320 270 ) ( 3240 * ) ;
    - other ( gate B ) ( flop SI ) + USE SIGNAL
      + ROUTED M3 ( 5400 0 ) ( * 900 ) ;
END NETS
END DESIGN
