VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN grid ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 30240 ) ;
VIAS 4 ;
    - via1_2_1600_440_1_4_410_410 + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + CUTSPACING 220 220  + ENCLOSURE 50 125 5 50  + ROWCOL 1 4  ;
    - via2_3_1600_440_1_4_410_410 + VIARULE via2Array + CUTSIZE 190 190  + LAYERS Metal2 Via2 Metal3  + CUTSPACING 220 220  + ENCLOSURE 5 50 50 5  + ROWCOL 1 4  ;
    - via3_4_1600_440_1_4_410_410 + VIARULE via3Array + CUTSIZE 190 190  + LAYERS Metal3 Via3 Metal4  + CUTSPACING 220 220  + ENCLOSURE 50 5 90 50  + ROWCOL 1 4  ;
    - via4_5_1600_2200_4_3_480_480 + VIARULE via4Array + CUTSIZE 190 190  + LAYERS Metal4 Via4 Metal5  + CUTSPACING 290 290  + ENCLOSURE 225 50 50 285  + ROWCOL 4 3  ;
END VIAS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED Metal5 2200 + SHAPE STRIPE ( 0 22680 ) ( 100000 22680 )
      NEW Metal4 1600 + SHAPE STRIPE ( 50000 0 ) ( 50000 30240 )
      NEW Metal4 0 + SHAPE STRIPE ( 50000 22680 ) via4_5_1600_2200_4_3_480_480
      NEW Metal3 0 + SHAPE STRIPE ( 50000 7560 ) via3_4_1600_440_1_4_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 50000 7560 ) via2_3_1600_440_1_4_410_410
      NEW Metal1 0 + SHAPE STRIPE ( 50000 7560 ) via1_2_1600_440_1_4_410_410
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 0 7560 ) ( 100000 7560 ) ;
END SPECIALNETS
END DESIGN
