VERSION 5.8 ;
DESIGN fcsa_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 8000
COMPONENTS 1 ;
