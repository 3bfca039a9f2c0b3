VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12000 4860 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 140 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 140 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
    - spare_00_tiehix1 TIEHIx1_ASAP7_75t_L + PLACED ( 2160 2160 ) N ;
    - spare_00_tielox1 TIELOx1_ASAP7_75t_L + PLACED ( 2322 2160 ) N ;
    - spare_00_invx2 INVx2_ASAP7_75t_L + PLACED ( 2484 2160 ) N ;
    - spare_00_bufx2 BUFx2_ASAP7_75t_L + PLACED ( 2700 2160 ) N ;
    - spare_00_nand2x1 NAND2x1_ASAP7_75t_L + PLACED ( 2970 2160 ) N ;
    - spare_00_sdfhx1 SDFHx1_ASAP7_75t_L + PLACED ( 2160 2430 ) FS ;
    - driver_a INVx2_ASAP7_75t_L + PLACED ( 8000 2160 ) N ;
    - load_a NAND2x1_ASAP7_75t_L + PLACED ( 8500 2160 ) N ;
    - flop_a SDFHx1_ASAP7_75t_L + PLACED ( 8000 2430 ) FS ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL ;
    - scan_out + NET scan_out + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 11 ;
    - spare_00_high ( spare_00_tiehix1 H ) ( spare_00_bufx2 A ) + USE SIGNAL ;
    - spare_00_low ( spare_00_tielox1 L ) ( spare_00_nand2x1 A ) ( spare_00_nand2x1 B ) ( spare_00_sdfhx1 D ) + USE SIGNAL ;
    - spare_00_bufx2_out ( spare_00_bufx2 Y ) ( spare_00_invx2 A ) + USE SIGNAL ;
    - clk ( PIN clk ) ( spare_00_sdfhx1 CLK ) ( flop_a CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( spare_00_sdfhx1 SE ) ( flop_a SE ) + USE SIGNAL ;
    - scan_in ( PIN scan_in ) ( flop_a SI ) + USE SIGNAL ;
    - chain_0 ( flop_a QN ) ( spare_00_sdfhx1 SI ) ( driver_a A ) + USE SIGNAL ;
    - scan_out ( PIN scan_out ) ( spare_00_sdfhx1 QN ) + USE SIGNAL ;
    - func_a ( driver_a Y ) ( load_a A ) + USE SIGNAL ;
    - func_b ( load_a Y ) ( flop_a D ) + USE SIGNAL ;
    - func_c ( load_a B ) + USE SIGNAL ;
END NETS
END DESIGN
