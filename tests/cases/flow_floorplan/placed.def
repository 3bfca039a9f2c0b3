VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN llb_bridge ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 3624 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 3624 BY 1 STEP 54 0 ;
ROW ROW_355 asap7sc7p5t 2160 97570 FS DO 3624 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - u_rx_path.g_buffer\[0\].u_buffer.g_bank\[0\].u_sram.u_macro fakeregfile_128x64 + FIXED ( 6480 64240 ) N ;
    - u_rx_path.g_buffer\[0\].u_buffer.g_bank\[1\].u_sram.u_macro fakeregfile_128x64 + FIXED ( 14840 64240 ) FS ;
    - u_core_rst.output_stage\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 50004 20250 ) N ;
    - u_rx_path.word\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 55008 20250 ) N ;
    - core_a SDFHx1_ASAP7_75t_L + PLACED ( 60012 20250 ) N ;
    - phy_b SDFHx1_ASAP7_75t_L + PLACED ( 65016 20250 ) N ;
    - u_sync.capture\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 70020 20250 ) N ;
END COMPONENTS
PINS 9 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -70 ) ( 12 70 )
        + PLACED ( 90000 99930 ) S ;
    - core_rst_n + NET core_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -70 ) ( 12 70 )
        + PLACED ( 88000 99930 ) S ;
    - phy_clk + NET phy_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -70 ) ( 12 70 )
        + PLACED ( 90000 70 ) N ;
    - phy_rst_n + NET phy_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -70 ) ( 12 70 )
        + PLACED ( 88000 70 ) N ;
    - phy_tx_data\[0\] + NET phy_tx_data\[0\] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -70 ) ( 12 70 )
        + PLACED ( 150000 99930 ) S ;
    - scan_in\[0\] + NET scan_in\[0\] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -70 -12 ) ( 70 12 )
        + PLACED ( 70 10000 ) E ;
    - scan_in\[1\] + NET scan_in\[1\] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -70 -12 ) ( 70 12 )
        + PLACED ( 70 12000 ) E ;
    - scan_out\[0\] + NET scan_out\[0\] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -70 -12 ) ( 70 12 )
        + PLACED ( 70 40000 ) E ;
    - scan_out\[1\] + NET scan_out\[1\] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -70 -12 ) ( 70 12 )
        + PLACED ( 70 42000 ) E ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 2160 2160 ) ( 197840 2160 )
      NEW M5 120 + SHAPE STRIPE ( 30000 2160 ) ( 30000 97840 )
      NEW M7 544 + SHAPE STRIPE ( 40000 2160 ) ( 40000 97840 ) ;
END SPECIALNETS
NETS 7 ;
    - core_clk ( PIN core_clk ) ( core_a CLK ) ( u_sync.capture\[0\]$_DFF_P_ CLK )
      ( u_core_rst.output_stage\[0\]$_DFF_P_ CLK ) ( u_rx_path.word\[0\]$_DFF_P_ CLK ) + USE SIGNAL ;
    - phy_clk ( PIN phy_clk ) ( phy_b CLK ) + USE SIGNAL ;
    - scan_in\[0\] ( PIN scan_in\[0\] ) ( core_a SI ) + USE SIGNAL ;
    - core_a_q ( core_a QN ) ( phy_b SI ) ( u_sync.capture\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - scan_out\[0\] ( phy_b QN ) ( PIN scan_out\[0\] ) + USE SIGNAL ;
    - scan_in\[1\] ( PIN scan_in\[1\] ) ( u_sync.capture\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out\[1\] ( u_sync.capture\[0\]$_DFF_P_ QN ) ( PIN scan_out\[1\] ) + USE SIGNAL ;
END NETS
END DESIGN
