VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN llb_bridge ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 91044 47520 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1606 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 1606 BY 1 STEP 54 0 ;
ROW ROW_159 asap7sc7p5t 2160 45090 FS DO 1606 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - u_rx_path.g_buffer\[0\].u_buffer.g_bank\[0\].u_sram.u_macro fakeregfile_128x64 + FIXED ( 4320 11760 ) N ;
    - u_rx_path.g_buffer\[0\].u_buffer.g_bank\[1\].u_sram.u_macro fakeregfile_128x64 + FIXED ( 12680 11760 ) FN ;
    - u_rx_path.g_buffer\[0\].u_buffer.g_bank\[2\].u_sram.u_macro fakeregfile_128x64 + FIXED ( 25360 11760 ) N ;
    - u_rx_path.g_buffer\[0\].u_buffer.g_bank\[3\].u_sram.u_macro fakeregfile_128x64 + FIXED ( 33720 11760 ) FN ;
    - u_rx_path.g_buffer\[1\].u_buffer.g_bank\[0\].u_sram.u_macro fakeregfile_128x64 + FIXED ( 46400 11760 ) N ;
    - u_rx_path.g_buffer\[1\].u_buffer.g_bank\[1\].u_sram.u_macro fakeregfile_128x64 + FIXED ( 54760 11760 ) FN ;
    - u_rx_path.g_buffer\[1\].u_buffer.g_bank\[2\].u_sram.u_macro fakeregfile_128x64 + FIXED ( 67440 11760 ) N ;
    - u_rx_path.g_buffer\[1\].u_buffer.g_bank\[3\].u_sram.u_macro fakeregfile_128x64 + FIXED ( 75800 11760 ) FN ;
END COMPONENTS
PINS 0 ;
END PINS
END DESIGN
