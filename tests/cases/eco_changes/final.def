VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12000 3240 ) ;
ROW ROW_0 asap7sc7p5t 540 1080 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 1350 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1620 N DO 200 BY 1 STEP 54 0 ;
COMPONENTS 13 ;
    - _100_ AOI21xp5_ASAP7_75t_L + PLACED ( 1000 1080 ) N ;
    - eco_replace__101_ OA22x2_ASAP7_75t_L + PLACED ( 2000 1080 ) N ;
    - eco_replace__101__inverter INVx1_ASAP7_75t_L + PLACED ( 2486 1080 ) N ;
    - eco_replace__999_ INVx1_ASAP7_75t_L + PLACED ( 2700 1620 ) N ;
    - _102_ NAND2x1_ASAP7_75t_L + PLACED ( 3000 1080 ) N ;
    - _103_ INVx1_ASAP7_75t_L + PLACED ( 4054 1080 ) N ;
    - _104_ AOI22xp5_ASAP7_75t_L + PLACED ( 5108 1350 ) FS ;
    - _105_ AOI21xp33_ASAP7_75t_SL + PLACED ( 9000 1080 ) N ;
    - hold1 BUFx2_ASAP7_75t_L + PLACED ( 6000 1350 ) FS ;
    - hold2 BUFx2_ASAP7_75t_L + PLACED ( 6500 1620 ) N ;
    - rebuffer12 BUFx4_ASAP7_75t_L + PLACED ( 2500 1620 ) N ;
    - u_unit.state\[0\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L + PLACED ( 1000 1620 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 8054 1080 ) N ;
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
    - n2 ( eco_replace__101__inverter Y ) ( _103_ A ) + USE SIGNAL
      + ROUTED M2 ( 2486 1100 ) ( 4054 * ) ;
    - n3 ( hold1 Y ) ( u_unit.state\[0\]$_SDFF_PP0_ SI ) + USE SIGNAL
      + ROUTED M3   ( 1000 1370 ) ( * 1640 )
      NEW   M2 ( 6000 1370 )  ( 1000 * ) ;
    - n4 ( _103_ Y ) ( PIN out ) + USE SIGNAL
      + ROUTED M4 ( 4054 1100 ) ( 11000 * )
      NEW M5 ( 11000 1100 ) ( * 3240 ) ;
    - n6 ( rebuffer12 Y ) ( _102_ B ) + USE SIGNAL
      + ROUTED M2 ( 2500 1640 ) ( 3000 * )
      NEW M3 ( 3000 1640 ) ( * 1100 ) ;
END NETS
END DESIGN
