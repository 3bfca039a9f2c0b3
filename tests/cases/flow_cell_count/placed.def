VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN llb_bridge ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 290 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 290 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - tap_0 TAPCELL_ASAP7_75t_L + FIXED ( 2160 2160 ) N ;
    - cell_0 INVx1_ASAP7_75t_L + PLACED ( 3000 2160 ) N ;
    - cell_1 INVx1_ASAP7_75t_L + PLACED ( 4000 2160 ) N ;
    - cell_2 NAND2xp5_ASAP7_75t_L + PLACED ( 5000 2160 ) N ;
    - cell_3 NAND2xp5_ASAP7_75t_L + PLACED ( 6000 2160 ) N ;
    - cell_4 BUFx2_ASAP7_75t_L + PLACED ( 7000 2430 ) FS ;
    - cell_5 BUFx2_ASAP7_75t_L + PLACED ( 9000 2430 ) FS ;
END COMPONENTS
PINS 0 ;
END PINS
END DESIGN
