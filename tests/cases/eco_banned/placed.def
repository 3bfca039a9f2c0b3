VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_banned ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 290 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 290 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_aoi AOI21xp33_ASAP7_75t_L + PLACED ( 3000 2160 ) N ;
    - u_aoi_kept AOI21xp5_ASAP7_75t_L + PLACED ( 4000 2160 ) N ;
    - u_compound A2O1A1Ixp33_ASAP7_75t_L + PLACED ( 5000 2160 ) N ;
    - u_nand NAND2xp33_ASAP7_75t_L + PLACED ( 6000 2160 ) N ;
    - u_state.q_reg DFFHQNx1_ASAP7_75t_SL + PLACED ( 3000 2430 ) FS ;
    - tap_0 TAPCELL_ASAP7_75t_L + FIXED ( 2160 2160 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
END DESIGN
