VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mxe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 268920 179280 ) ;
COMPONENTS 1 ;
    - u_sram fakeram_256x64 + FIXED ( 2160 135096 ) S ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -21 -72 ) ( 21 72 )
        + PLACED ( 130000 72 ) N ;
END PINS
BLOCKAGES 5 ;
    - LAYER M1 RECT ( 82134 82080 ) ( 97134 97080 ) ;
    - LAYER M2 RECT ( 82134 82080 ) ( 97134 97080 ) ;
    - LAYER M3 RECT ( 82134 82080 ) ( 97134 97080 ) ;
    - LAYER M4 RECT ( 82134 82080 ) ( 97134 97080 ) ;
    - PLACEMENT RECT ( 82134 82080 ) ( 97134 97080 ) ;
END BLOCKAGES
NETS 1 ;
    - crossing ( PIN clk ) ( u_sram clk )
      + ROUTED M3 ( 80000 90000 ) ( 100000 * ) ;
END NETS
END DESIGN
