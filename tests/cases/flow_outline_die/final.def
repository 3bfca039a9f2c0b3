VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN llb_bridge ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 192240 95040 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 3479 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 3479 BY 1 STEP 54 0 ;
ROW ROW_335 asap7sc7p5t 2160 92610 FS DO 3479 BY 1 STEP 54 0 ;
COMPONENTS 1 ;
    - cell_0 INVx1_ASAP7_75t_L + PLACED ( 2160 2160 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
END DESIGN
