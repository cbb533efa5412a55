VERSION 5.8 ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
VIAS 0 ;
END VIAS
COMPONENTS 3 ;
    - driver INVx1_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - load NAND2x1_ASAP7_75t_R + PLACED ( 5000 1080 ) N ;
    - spare_00_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 9000 1080 ) N ;
END COMPONENTS
PINS 1 ;
    - in + NET in + DIRECTION INPUT + USE SIGNAL ;
END PINS
SPECIALNETS 1 ;
    - VDD + USE POWER ;
END SPECIALNETS
NETS 3 ;
    - in ( PIN in ) ( driver A ) + USE SIGNAL
      + ROUTED M2 ( 100 1200 ) ( 1100 * ) VIA12 ;
    - a ( driver Y ) ( load A ) + USE SIGNAL
      + ROUTED M2 ( 1200 1200 ) ( 5100 * )
      NEW M1 ( 1200 1200 ) VIA12
      NEW M1 ( 5100 1200 ) VIA12 ;
    - long ( load Y ) ( spare_00_nand2_0 A ) + USE SIGNAL
      + ROUTED M4 ( 5200 1300 ) ( 9100 * ) VIA45
      NEW M5 ( 9100 1300 ) ( * 5000 ) ;
END NETS
END DESIGN
