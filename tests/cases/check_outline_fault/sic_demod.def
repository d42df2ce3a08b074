# Top with the partitions 60 um apart, 10 um wider than the channel limit,
# for the partition's abstract of 2,079.6 um (written by hand)
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sic_demod ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 8600000 1700000 ) ;
COMPONENTS 4 ;
- u_demod0 user_demod + PLACED ( 50000 100000 ) N ;
- u_demod1 user_demod + PLACED ( 2189600 100000 ) N ;
- u_demod2 user_demod + PLACED ( 4329200 100000 ) N ;
- u_demod3 user_demod + PLACED ( 6468800 100000 ) N ;
END COMPONENTS
END DESIGN
