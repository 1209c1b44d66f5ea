VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cell_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 60000 ) ;
COMPONENTS 15 ;
    - FILLER_0_3 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 2160 2160 ) N ;
    - PHY_EDGE_ROW_0_Left_2 TAPCELL_ASAP7_75t_L + SOURCE DIST + PLACED ( 2268 2160 ) N ;
    - TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_L + SOURCE DIST + PLACED ( 2376 2160 ) N ;
    - _1_ INVx1_ASAP7_75t_L + PLACED ( 10044 2160 ) N ;
    - _2_ TIEHIx1_ASAP7_75t_L + PLACED ( 40014 2160 ) N ;
    - clkbuf_0_clk BUFx4_ASAP7_75t_L + SOURCE TIMING + PLACED ( 5022 2430 ) FS ;
    - g_lane\[0\].g_alpha\[0\].u_alpha_ram.u_macro fakeram7_64x256 + FIXED ( 40000 10000 ) N ;
    - g_lane\[0\].u_mem_if.alpha_data_q\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L + PLACED ( 30024 2160 ) N ;
    - g_lane\[0\].u_tile banjul_tile + FIXED ( 20000 10000 ) N ;
    - hold3 BUFx4_ASAP7_75t_L + SOURCE TIMING + PLACED ( 28026 2430 ) FS ;
    - input1 BUFx2_ASAP7_75t_SL + SOURCE TIMING + PLACED ( 5022 2160 ) N ;
    - max_length4 BUFx2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 35046 2160 ) N ;
    - rebuffer2 BUFx2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 12042 2160 ) N ;
    - remap1 AO21x1_ASAP7_75t_L + SOURCE TIMING + PLACED ( 15012 2430 ) FS ;
    - u_hub.head\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 14040 2160 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -36 -36 ) ( 36 36 )
        + PLACED ( 36 5022 ) N ;
    - in_data[0] + NET in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -36 -36 ) ( 36 36 )
        + PLACED ( 36 2214 ) N ;
END PINS
NETS 12 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - clknet_0_clk ( clkbuf_0_clk Y ) ( u_hub.head\[0\]$_DFF_P_ CLK ) ( g_lane\[0\].u_mem_if.alpha_data_q\[0\]$_DFFE_PP_ CLK )
      ( g_lane\[0\].u_tile clk ) ( g_lane\[0\].g_alpha\[0\].u_alpha_ram.u_macro clk ) + USE CLOCK
      + ROUTED M5 ( 5100 2400 ) ( 40000 * ) ;
    - in_data[0] ( PIN in_data[0] ) ( input1 A ) + USE SIGNAL ;
    - net1 ( input1 Y ) ( _1_ A ) + USE SIGNAL
      + ROUTED M2 ( 5100 2200 ) ( 10100 * ) ;
    - net2 ( _1_ Y ) ( rebuffer2 A ) + USE SIGNAL ;
    - net3 ( rebuffer2 Y ) ( u_hub.head\[0\]$_DFF_P_ D ) + USE SIGNAL ;
