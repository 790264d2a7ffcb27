VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mxe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 268920 179280 ) ;
TRACKS X 12 DO 5603 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 3735 STEP 48 LAYER M5 ;
COMPONENTS 1 ;
    - u_sram fakeram_256x64 + FIXED ( 2160 135096 ) S ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -21 -72 ) ( 21 72 )
        + PLACED ( 130000 72 ) N ;
END PINS
BLOCKAGES 2 ;
    - LAYER M5 RECT ( 84036 82080 ) ( 88500 179280 ) ;
    - PLACEMENT RECT ( 82134 82080 ) ( 97134 97080 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M5 120 + SHAPE STRIPE ( 83652 2544 ) ( 83652 176712 )
      NEW M5 120 + SHAPE STRIPE ( 89052 2544 ) ( 89052 176712 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M5 120 + SHAPE STRIPE ( 83460 2160 ) ( 83460 177096 )
      NEW M5 120 + SHAPE STRIPE ( 88860 2160 ) ( 88860 177096 ) ;
END SPECIALNETS
NETS 0 ;
END NETS
END DESIGN
