VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN net_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 60000 ) ;
COMPONENTS 14 ;
    - FILLER_0_3 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 2160 2160 ) N ;
    - _1_ INVx1_ASAP7_75t_L + PLACED ( 10044 2160 ) N ;
    - _2_ TIEHIx1_ASAP7_75t_L + PLACED ( 40014 2160 ) N ;
    - clkbuf_0_clk BUFx4_ASAP7_75t_L + SOURCE TIMING + PLACED ( 5022 2430 ) FS ;
    - g_lane\[0\].g_alpha\[0\].u_alpha_ram.u_macro fakeram7_64x256 + FIXED ( 40000 10000 ) N ;
    - g_lane\[0\].g_alpha\[2\].u_alpha_ram.u_macro fakeram7_64x256 + FIXED ( 140000 10000 ) N ;
    - g_lane\[0\].u_mem_if.alpha_data_q\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L + PLACED ( 30024 2160 ) N ;
    - g_lane\[0\].u_tile banjul_tile + FIXED ( 20000 10000 ) N ;
    - hold3 BUFx4_ASAP7_75t_L + SOURCE TIMING + PLACED ( 28026 2430 ) FS ;
    - input1 BUFx2_ASAP7_75t_SL + SOURCE TIMING + PLACED ( 5022 2160 ) N ;
    - max_length4 BUFx2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 35046 2160 ) N ;
    - rebuffer2 BUFx2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 12042 2160 ) N ;
    - rebuffer5 BUFx2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 90018 2160 ) N ;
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
NETS 13 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK
      + ROUTED M4 ( 36 5022 ) ( 5022 * ) ;
    - clknet_0_clk ( clkbuf_0_clk Y ) ( u_hub.head\[0\]$_DFF_P_ CLK ) ( g_lane\[0\].u_mem_if.alpha_data_q\[0\]$_DFFE_PP_ CLK )
      ( g_lane\[0\].u_tile clk ) ( g_lane\[0\].g_alpha\[0\].u_alpha_ram.u_macro clk ) + USE CLOCK
      + ROUTED M5 ( 5100 2400 ) ( 40000 * ) VIA45
      NEW M4 ( 40000 2400 ) ( * 12000 ) ;
    - in_data[0] ( PIN in_data[0] ) ( input1 A ) + USE SIGNAL ;
    - net1 ( input1 Y ) ( _1_ A ) + USE SIGNAL
      + ROUTED M2 ( 5100 2200 ) ( 10100 * ) ;
    - net2 ( _1_ Y ) ( rebuffer2 A ) + USE SIGNAL ;
    - net3 ( rebuffer2 Y ) ( u_hub.head\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - net4 ( g_lane\[0\].u_tile alpha_wr_data[0] ) ( hold3 A ) + USE SIGNAL
      + ROUTED M3 ( 20000 18000 ) ( * 2430 ) VIA23
      NEW M2 ( 20000 2430 ) ( 28026 * ) ;
    - net5 ( hold3 Y ) ( g_lane\[0\].u_mem_if.alpha_data_q\[0\]$_DFFE_PP_ D ) + USE SIGNAL
      + ROUTED M2 ( 28026 2160 ) ( 30024 * ) ;
    - net6 ( g_lane\[0\].u_mem_if.alpha_data_q\[0\]$_DFFE_PP_ QN ) ( max_length4 A ) ( rebuffer5 A ) + USE SIGNAL
      + ROUTED M2 ( 30024 2200 ) ( 35046 * )
      NEW M6 ( 35046 2200 ) ( 90018 3000 ) ;
    - net7 ( max_length4 Y ) ( g_lane\[0\].g_alpha\[0\].u_alpha_ram.u_macro wd_in\[0\] ) + USE SIGNAL
      + ROUTED M4 ( 35046 2160 ) ( * 10000 ) ;
    - net8 ( u_hub.head\[0\]$_DFF_P_ QN ) ( g_lane\[0\].u_tile in_a ) + USE SIGNAL
      + ROUTED M3 ( 14040 2160 ) ( * 12000 ) RECT ( -10 -10 10 10 ) ;
    - net9 ( _2_ H ) ( g_lane\[0\].g_alpha\[0\].u_alpha_ram.u_macro we_in ) + USE SIGNAL ;
    - net10 ( rebuffer5 Y ) ( g_lane\[0\].g_alpha\[2\].u_alpha_ram.u_macro wd_in\[0\] ) + USE SIGNAL
      + ROUTED M7 ( 90018 2160 ) ( 140000 * ) ;
END NETS
END DESIGN
