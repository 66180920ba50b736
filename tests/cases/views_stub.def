# Outline of the stub block for the views check, written by hand
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN views_stub ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
ROW ROW_1 CoreSite 2080 2000 FS DO 75 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 2080 5780 N DO 75 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 2080 9560 FS DO 75 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 2080 13340 N DO 75 BY 1 STEP 480 0 ;
COMPONENTS 0 ;
END COMPONENTS
END DESIGN
