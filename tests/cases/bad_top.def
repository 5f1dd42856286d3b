VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bad_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 354144 186840 ) ;
COMPONENTS 4 ;
    - u_partition0 fce_partition + FIXED ( 9936 98280 ) N ;
    - u_partition1 fce_partition + FIXED ( 183072 98280 ) N ;
    - u_partition4 fce_partition + FIXED ( 9936 4320 ) FS ;
    - u_partition5 fce_partition + FIXED ( 183072 4320 ) FS ;
END COMPONENTS
END DESIGN
