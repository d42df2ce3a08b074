# Top with the partitions 60 um apart, 10 um wider than the channel limit
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sic_demod ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 8200000 1700000 ) ;
COMPONENTS 4 ;
- u_demod0 user_demod + PLACED ( 50000 100000 ) N ;
- u_demod1 user_demod + PLACED ( 2069600 100000 ) N ;
- u_demod2 user_demod + PLACED ( 4089200 100000 ) N ;
- u_demod3 user_demod + PLACED ( 6108800 100000 ) N ;
END COMPONENTS
END DESIGN
