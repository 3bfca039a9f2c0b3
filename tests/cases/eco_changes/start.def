VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12000 3240 ) ;
ROW ROW_0 asap7sc7p5t 540 1080 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 1350 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1620 N DO 200 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
    - _100_ AOI21xp33_ASAP7_75t_L + PLACED ( 1000 1080 ) N ;
    - _101_ OAI22xp33_ASAP7_75t_L + PLACED ( 2000 1080 ) N ;
    - _102_ NAND2xp5_ASAP7_75t_L + PLACED ( 3000 1080 ) N ;
    - _103_ INVx1_ASAP7_75t_L + PLACED ( 4000 1080 ) N ;
    - _104_ AOI22xp33_ASAP7_75t_L + PLACED ( 5000 1350 ) FS ;
    - _105_ AOI21xp33_ASAP7_75t_SL + PLACED ( 9000 1080 ) N ;
    - hold1 BUFx2_ASAP7_75t_L + PLACED ( 6000 1350 ) FS ;
    - rebuffer7 BUFx2_ASAP7_75t_L + PLACED ( 7000 1350 ) FS ;
    - u_unit.state\[0\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L + PLACED ( 1000 1620 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 8000 1080 ) N ;
END COMPONENTS
PINS 1 ;
    - out + NET n4 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 11000 3240 ) S ;
END PINS
NETS 5 ;
    - n1 ( _100_ Y ) ( _102_ A ) + USE SIGNAL
      + ROUTED M2 ( 1000 1100 ) ( 3000 * )
      NEW M3 ( 3000 1100 ) ( * 1300 ) ;
    - n2 ( _101_ Y ) ( _103_ A ) + USE SIGNAL
      + ROUTED M2 ( 2000 1100 ) ( 4000 * ) ;
    - n3 ( hold1 Y ) ( u_unit.state\[0\]$_SDFF_PP0_ SI ) + USE SIGNAL
      + ROUTED M2 ( 6000 1370 ) ( 1000 * )
      NEW M3 ( 1000 1370 ) ( * 1640 ) ;
    - n4 ( _103_ Y ) ( PIN out ) + USE SIGNAL
      + ROUTED M4 ( 4000 1100 ) ( 11000 * )
      NEW M5 ( 11000 1100 ) ( * 3240 ) ;
    - n5 ( rebuffer7 Y ) ( _104_ A1 ) + USE SIGNAL
      + ROUTED M2 ( 7000 1370 ) ( 5000 * ) ;
END NETS
END DESIGN
