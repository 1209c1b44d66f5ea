VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 60000 ) ;
COMPONENTS 12 ;
    - u_lane\[0\].u_ram fakeram7_128x64 + FIXED ( 60000 20000 ) N ;
    - u_write_buffer BUFx4_ASAP7_75t_L + PLACED ( 55000 40000 ) N ;
    - u_enable_buffer BUFx4_ASAP7_75t_L + PLACED ( 52000 42000 ) N ;
    - u_logic INVx2_ASAP7_75t_L + PLACED ( 40000 40000 ) N ;
    - spare_00_tie0 TIELOx1_ASAP7_75t_L + PLACED ( 44000 30000 ) N ;
    - spare_00_0 BUFx2_ASAP7_75t_L + PLACED ( 45000 30000 ) N ;
    - spare_00_1 OR2x2_ASAP7_75t_L + PLACED ( 46000 30000 ) N ;
    - spare_00_2 INVx2_ASAP7_75t_L + PLACED ( 47000 30000 ) N ;
    - spare_01_tie0 TIELOx1_ASAP7_75t_L + PLACED ( 50000 50000 ) N ;
    - spare_01_0 BUFx2_ASAP7_75t_L + PLACED ( 51000 50000 ) N ;
    - spare_01_1 XOR2x1_ASAP7_75t_L + PLACED ( 52000 50000 ) N ;
    - spare_02_0 BUFx2_ASAP7_75t_L + PLACED ( 56000 41000 ) N ;
END COMPONENTS
NETS 6 ;
    - spare_00_low0 ( spare_00_tie0 L ) ( spare_00_0 A ) ( spare_00_1 A ) ( spare_00_1 B ) ( spare_00_2 A ) + USE SIGNAL ;
    - spare_01_low0 ( spare_01_tie0 L ) ( spare_01_0 A ) ( spare_01_1 A ) ( spare_01_1 B ) + USE SIGNAL ;
    - write_q ( u_write_buffer Y ) ( u_lane\[0\].u_ram we_in ) + USE SIGNAL ;
    - enable_q ( u_enable_buffer Y ) ( u_lane\[0\].u_ram ce_in ) + USE SIGNAL ;
    - logic_out ( u_logic Y ) ( spare_02_0 A ) + USE SIGNAL ;
    - logic_in ( spare_02_0 Y ) ( u_write_buffer A ) ( u_enable_buffer A ) + USE SIGNAL ;
END NETS
END DESIGN
