VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN chu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 964440 482220 ) ;
COMPONENTS 8 ;
    - u_tile0 chu_tile + FIXED ( 5184 355590 ) N ;
    - u_tile1 chu_tile + FIXED ( 246672 355590 ) N ;
    - u_tile2 chu_tile + FIXED ( 488160 355590 ) N ;
    - u_tile3 chu_tile + FIXED ( 729648 355590 ) N ;
    - u_tile4 chu_tile + FIXED ( 5184 5130 ) FS ;
    - u_tile5 chu_tile + FIXED ( 246672 5130 ) FS ;
    - u_tile6 chu_tile + FIXED ( 488160 5130 ) FS ;
    - u_tile7 chu_tile + FIXED ( 729648 5130 ) FS ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M8 1600 + SHAPE STRIPE ( 1071 4000 ) ( 963369 4000 )
      NEW M8 1600 + SHAPE STRIPE ( 1071 25600 ) ( 963369 25600 )
      NEW M8 1600 + SHAPE STRIPE ( 1071 47200 ) ( 963369 47200 )
      NEW M8 1600 + SHAPE STRIPE ( 1071 68800 ) ( 963369 68800 )
      NEW M8 1600 + SHAPE STRIPE ( 1071 90400 ) ( 963369 90400 )
      NEW M8 1600 + SHAPE STRIPE ( 1071 112000 ) ( 963369 112000 )
      NEW M8 1600 + SHAPE STRIPE ( 1071 133600 ) ( 963369 133600 )
      NEW M8 1600 + SHAPE STRIPE ( 1071 155200 ) ( 963369 155200 )
      NEW M8 1600 + SHAPE STRIPE ( 1071 176800 ) ( 963369 176800 )
      NEW M8 1600 + SHAPE STRIPE ( 1071 198400 ) ( 963369 198400 )
      NEW M8 1600 + SHAPE STRIPE ( 1071 220000 ) ( 963369 220000 )
      NEW M8 1600 + SHAPE STRIPE ( 1071 241600 ) ( 963369 241600 )
      NEW M8 1600 + SHAPE STRIPE ( 1071 263200 ) ( 963369 263200 )
      NEW M8 1600 + SHAPE STRIPE ( 1071 284800 ) ( 963369 284800 )
      NEW M8 1600 + SHAPE STRIPE ( 1071 306400 ) ( 963369 306400 )
      NEW M8 1600 + SHAPE STRIPE ( 1071 328000 ) ( 963369 328000 )
      NEW M8 1600 + SHAPE STRIPE ( 1071 349600 ) ( 963369 349600 )
      NEW M8 1600 + SHAPE STRIPE ( 1071 371200 ) ( 963369 371200 )
      NEW M8 1600 + SHAPE STRIPE ( 1071 392800 ) ( 963369 392800 )
      NEW M8 1600 + SHAPE STRIPE ( 1071 414400 ) ( 963369 414400 )
      NEW M8 1600 + SHAPE STRIPE ( 1071 436000 ) ( 963369 436000 )
      NEW M8 1600 + SHAPE STRIPE ( 1071 457600 ) ( 963369 457600 ) ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M8 1600 + SHAPE STRIPE ( 1071 6600 ) ( 963369 6600 )
      NEW M8 1600 + SHAPE STRIPE ( 1071 28200 ) ( 963369 28200 )
      NEW M8 1600 + SHAPE STRIPE ( 1071 49800 ) ( 963369 49800 )
      NEW M8 1600 + SHAPE STRIPE ( 1071 71400 ) ( 963369 71400 )
      NEW M8 1600 + SHAPE STRIPE ( 1071 93000 ) ( 963369 93000 )
      NEW M8 1600 + SHAPE STRIPE ( 1071 114600 ) ( 963369 114600 )
      NEW M8 1600 + SHAPE STRIPE ( 1071 136200 ) ( 963369 136200 )
      NEW M8 1600 + SHAPE STRIPE ( 1071 157800 ) ( 963369 157800 )
      NEW M8 1600 + SHAPE STRIPE ( 1071 179400 ) ( 963369 179400 )
      NEW M8 1600 + SHAPE STRIPE ( 1071 201000 ) ( 963369 201000 )
      NEW M8 1600 + SHAPE STRIPE ( 1071 222600 ) ( 963369 222600 )
      NEW M8 1600 + SHAPE STRIPE ( 1071 244200 ) ( 963369 244200 )
      NEW M8 1600 + SHAPE STRIPE ( 1071 265800 ) ( 963369 265800 )
      NEW M8 1600 + SHAPE STRIPE ( 1071 287400 ) ( 963369 287400 )
      NEW M8 1600 + SHAPE STRIPE ( 1071 309000 ) ( 963369 309000 )
      NEW M8 1600 + SHAPE STRIPE ( 1071 330600 ) ( 963369 330600 )
      NEW M8 1600 + SHAPE STRIPE ( 1071 352200 ) ( 963369 352200 )
      NEW M8 1600 + SHAPE STRIPE ( 1071 373800 ) ( 963369 373800 )
      NEW M8 1600 + SHAPE STRIPE ( 1071 395400 ) ( 963369 395400 )
      NEW M8 1600 + SHAPE STRIPE ( 1071 417000 ) ( 963369 417000 )
      NEW M8 1600 + SHAPE STRIPE ( 1071 438600 ) ( 963369 438600 )
      NEW M8 1600 + SHAPE STRIPE ( 1071 460200 ) ( 963369 460200 ) ;
END SPECIALNETS
END DESIGN
