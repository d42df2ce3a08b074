# Three rails of a partition, written by hand. The VSS rail at 11.34 um has
# no via stack from 151.2 to 529.2 um, so its middle lies 189 um from one.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN user_demod ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 600000 15120 ) ;
VIAS 1 ;
- rail_stack
  + RECT Metal1 ( -1100 -220 ) ( 1100 220 )
  + RECT Via1 ( -95 -95 ) ( 95 95 )
  + RECT Metal2 ( -1100 -220 ) ( 1100 220 ) ;
END VIAS
SPECIALNETS 2 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 7560 ) ( 600000 7560 )
  NEW Metal1 0 + SHAPE STRIPE ( 37800 7560 ) rail_stack
  NEW Metal1 0 + SHAPE STRIPE ( 113400 7560 ) rail_stack
  NEW Metal1 0 + SHAPE STRIPE ( 189000 7560 ) rail_stack
  NEW Metal1 0 + SHAPE STRIPE ( 264600 7560 ) rail_stack
  NEW Metal1 0 + SHAPE STRIPE ( 340200 7560 ) rail_stack
  NEW Metal1 0 + SHAPE STRIPE ( 415800 7560 ) rail_stack
  NEW Metal1 0 + SHAPE STRIPE ( 491400 7560 ) rail_stack
  NEW Metal1 0 + SHAPE STRIPE ( 567000 7560 ) rail_stack ;
- VSS ( * VSS ) + USE GROUND
  + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 3780 ) ( 600000 3780 )
  NEW Metal1 0 + SHAPE STRIPE ( 0 3780 ) rail_stack
  NEW Metal1 0 + SHAPE STRIPE ( 75600 3780 ) rail_stack
  NEW Metal1 0 + SHAPE STRIPE ( 151200 3780 ) rail_stack
  NEW Metal1 0 + SHAPE STRIPE ( 226800 3780 ) rail_stack
  NEW Metal1 0 + SHAPE STRIPE ( 302400 3780 ) rail_stack
  NEW Metal1 0 + SHAPE STRIPE ( 378000 3780 ) rail_stack
  NEW Metal1 0 + SHAPE STRIPE ( 453600 3780 ) rail_stack
  NEW Metal1 0 + SHAPE STRIPE ( 529200 3780 ) rail_stack
  NEW Metal1 440 + SHAPE FOLLOWPIN ( 0 11340 ) ( 600000 11340 )
  NEW Metal1 0 + SHAPE STRIPE ( 0 11340 ) rail_stack
  NEW Metal1 0 + SHAPE STRIPE ( 75600 11340 ) rail_stack
  NEW Metal1 0 + SHAPE STRIPE ( 151200 11340 ) rail_stack
  NEW Metal1 0 + SHAPE STRIPE ( 529200 11340 ) rail_stack ;
END SPECIALNETS
END DESIGN
