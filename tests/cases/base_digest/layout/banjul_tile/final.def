VERSION 5.8 ;
DESIGN banjul_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 95958 96120 ) ;
COMPONENTS 1 ;
    - spare_00_0 INVx2_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
END COMPONENTS
END DESIGN
