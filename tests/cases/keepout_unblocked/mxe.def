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
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 82134 82080 ) ( 97134 97080 ) ;
END BLOCKAGES
NETS 0 ;
END NETS
END DESIGN
