VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN banjul_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12960 7560 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 N DO 200 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - flop_a SDFHx1_ASAP7_75t_L + PLACED ( 1080 1080 ) FS ;
    - flop_b SDFHx1_ASAP7_75t_L + PLACED ( 3240 1080 ) FS ;
    - flop_c SDFHx1_ASAP7_75t_L + PLACED ( 5400 1350 ) N ;
    - flop_plain DFFHQNx1_ASAP7_75t_L + PLACED ( 7560 1350 ) N ;
    - enable_buffer BUFx2_ASAP7_75t_L + PLACED ( 9720 1620 ) FS ;
    - spare_inverter INVx1_ASAP7_75t_L ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 1500 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 6000 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 4000 42 ) N ;
    - scan_out[0] + NET chain_c + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 8000 42 ) N ;
    - alpha_wr_en + NET alpha_wr_en + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 84 12 )
        + PLACED ( 12918 3000 ) N ;
    - sample_en + NET sample_en + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( 0 -16 ) ( 84 16 )
        + PLACED ( 12918 5000 ) N ;
END PINS
NETS 9 ;
    - clk ( PIN clk ) ( flop_a CLK ) ( flop_b CLK ) ( flop_c CLK ) ( flop_plain CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( enable_buffer A ) ( flop_c SE ) + USE SIGNAL ;
    - enable_tree ( enable_buffer Y ) ( flop_a SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_a SI ) + USE SIGNAL ;
    - chain_a ( flop_a QN ) ( flop_b D ) ( flop_plain D ) + USE SIGNAL ;
    - chain_b ( flop_b QN ) ( flop_c D ) + USE SIGNAL ;
    - chain_c ( flop_c QN ) ( PIN scan_out[0] ) ( flop_c SI ) + USE SIGNAL ;
    - alpha_wr_en ( PIN alpha_wr_en ) ( flop_plain QN ) + USE SIGNAL ;
    - sample_en ( PIN sample_en ) ( flop_b SE ) + USE SIGNAL
      + ROUTED M6 ( 12918 5000 ) ( 11000 * ) ;
END NETS
END DESIGN
