VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mbrc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 173340 115560 ) ;
NETS 2 ;
    - band_crossing
      + ROUTED M7 ( 130000 20000 ) ( * 60000 ) ;
    - above_m7
      + ROUTED M8 ( 60000 30000 ) ( 90000 * ) ;
END NETS
END DESIGN
