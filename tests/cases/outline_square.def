# Square core at 38% utilization
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN outline_square ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 29160 31320 ) ;
ROW ROW_0 asap7sc7p5t 1080 2160 FS DO 500 BY 1 STEP 54 0 ;
ROW ROW_99 asap7sc7p5t 1080 28890 N DO 500 BY 1 STEP 54 0 ;
COMPONENTS 1 ;
    - u_macro fakeregfile_128x64 + FIXED ( 1080 2160 ) N ;
END COMPONENTS
END DESIGN
