VERSION 5.8 ;
DESIGN block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M5 120 + SHAPE STRIPE ( 4000 1000 ) ( 4000 19000 )
      NEW M5 120 + SHAPE STRIPE ( 12000 1000 ) ( 12000 19000 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1000 270 ) ( 19000 270 ) ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M5 120 + SHAPE STRIPE ( 8000 1000 ) ( 8000 19000 )
      NEW M5 120 + SHAPE STRIPE ( 16000 1000 ) ( 16000 19000 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1000 1350 ) ( 19000 1350 ) ;
END SPECIALNETS
NETS 1 ;
    - a ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED M2 ( 1000 2000 ) ( 6000 * ) ;
END NETS
END DESIGN
