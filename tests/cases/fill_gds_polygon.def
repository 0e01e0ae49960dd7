VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN contrail_bht ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1852320 1236060 ) ;
FILLS 2 ;
    - LAYER Metal2 RECT ( 100000 100000 ) ( 105000 102000 ) ;
    - LAYER Metal2 POLYGON ( 110000 100000 ) ( 115000 100000 ) ( 115000 104000 ) ( 112000 104000 ) ( 112000 102000 ) ( 110000 102000 ) ;
END FILLS
END DESIGN
