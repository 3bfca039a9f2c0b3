VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN llb_bridge ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 58320 58320 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_199 asap7sc7p5t 2160 55890 FS DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - u_rx_path.g_buffer\[0\].u_buffer.g_bank\[0\].u_sram.u_macro fakeregfile_128x64 + FIXED ( 2160 22560 ) N ;
    - cell_0 INVx1_ASAP7_75t_L ;
END COMPONENTS
PINS 0 ;
END PINS
END DESIGN
