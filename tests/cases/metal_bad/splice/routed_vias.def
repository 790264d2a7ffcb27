VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
VIAS 1 ;
    - VIA12_case + RECT M1 ( -10 -10 ) ( 10 10 ) + RECT V1 ( -8 -8 ) ( 8 8 ) + RECT M2 ( -10 -10 ) ( 10 10 ) ;
END VIAS
COMPONENTS 3 ;
    - u1 INVx1_ASAP7_75t_R + PLACED ( 1000 1000 ) N ;
    - u2 INVx1_ASAP7_75t_R + PLACED ( 3000 1000 ) N ;
    - spare_g00_inv1_0 INVx1_ASAP7_75t_R + PLACED ( 5000 1000 ) N ;
END COMPONENTS
NETS 3 ;
    - a ( u1 Y ) ( u2 A ) ( spare_g00_inv1_0 A ) + USE SIGNAL
      + ROUTED M2 ( 1000 1000 ) ( 5000 * ) ;
    - spare_g00_low + USE SIGNAL ;
    - b ( spare_g00_inv1_0 Y ) + USE SIGNAL ;
END NETS
END DESIGN
