VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
# A0's L, drawn as a polygon with its notch blocked, held to the rectangle.
DESIGN hoiho_ctw ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 371142 0 ) ( 371142 166860 ) ( 222696 166860 ) ( 222696 278370 ) ( 0 278370 ) ;
ROW ROW_0 asap7sc7p5t 0 10260 N DO 6873 BY 1 STEP 54 0 ;
COMPONENTS 0 ;
END COMPONENTS
PINS 0 ;
END PINS
BLOCKAGES 2 ;
    - PLACEMENT RECT ( 222696 166860 ) ( 371142 278370 ) ;
    - LAYER M1 RECT ( 222696 166860 ) ( 371142 278370 ) ;
END BLOCKAGES
END DESIGN
