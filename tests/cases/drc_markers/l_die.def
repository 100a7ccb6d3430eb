VERSION 5.8 ;
DESIGN l_die ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 265248 0 ) ( 265248 328320 ) ( 0 328320 ) ( 0 656640 ) ( 530496 656640 ) ( 530496 0 ) ;
END DESIGN
