VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN em_grid ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 30000 ) ;
VIAS 4 ;
    - via1_2_2200_440_1_5_410_410 + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + CUTSPACING 220 220  + ENCLOSURE 50 125 5 50  + ROWCOL 1 5  ;
    - via2_3_2200_440_1_5_410_410 + VIARULE via2Array + CUTSIZE 190 190  + LAYERS Metal2 Via2 Metal3  + CUTSPACING 220 220  + ENCLOSURE 5 50 50 5  + ROWCOL 1 5  ;
    - via3_4_2200_440_1_5_410_410 + VIARULE via3Array + CUTSIZE 190 190  + LAYERS Metal3 Via3 Metal4  + CUTSPACING 220 220  + ENCLOSURE 50 5 185 50  + ROWCOL 1 5  ;
    - via4_5_2200_2200_4_4_480_480 + VIARULE via4Array + CUTSIZE 190 190  + LAYERS Metal4 Via4 Metal5  + CUTSPACING 290 290  + ENCLOSURE 285 50 50 285  + ROWCOL 4 4  ;
END VIAS
COMPONENTS 2 ;
    - u_cell0 em_cell + PLACED ( 15000 0 ) N ;
    - u_cell1 em_cell + PLACED ( 25000 0 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal5 2200 + SHAPE STRIPE ( 0 20000 ) ( 40000 20000 )
      NEW Metal4 2200 + SHAPE STRIPE ( 10000 0 ) ( 10000 30000 )
      NEW Metal4 0 + SHAPE STRIPE ( 10000 20000 ) via4_5_2200_2200_4_4_480_480
      NEW Metal3 0 + SHAPE STRIPE ( 10000 3780 ) via3_4_2200_440_1_5_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 10000 3780 ) via2_3_2200_440_1_5_410_410
      NEW Metal1 0 + SHAPE STRIPE ( 10000 3780 ) via1_2_2200_440_1_5_410_410
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 0 3780 ) ( 40000 3780 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED Metal5 2200 + SHAPE STRIPE ( 0 25000 ) ( 40000 25000 )
      NEW Metal4 2200 + SHAPE STRIPE ( 30000 0 ) ( 30000 30000 )
      NEW Metal4 0 + SHAPE STRIPE ( 30000 25000 ) via4_5_2200_2200_4_4_480_480
      NEW Metal3 0 + SHAPE STRIPE ( 30000 0 ) via3_4_2200_440_1_5_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 30000 0 ) via2_3_2200_440_1_5_410_410
      NEW Metal1 0 + SHAPE STRIPE ( 30000 0 ) via1_2_2200_440_1_5_410_410
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 0 0 ) ( 40000 0 ) ;
END SPECIALNETS
END DESIGN
