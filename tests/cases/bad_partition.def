VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bad_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 6480 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 40 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - first SDFHx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - gate NAND2xp5_ASAP7_75t_SL + PLACED ( 4500 0 ) N ;
    - second SDFHx1_ASAP7_75t_SL + PLACED ( 9000 0 ) N ;
END COMPONENTS
PINS 3 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PLACED ( 0 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PLACED ( 10000 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PLACED ( 5000 0 ) N ;
END PINS
NETS 5 ;
    - scan_in[0] ( PIN scan_in[0] ) ( first SI ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( first SE ) ( second SE ) + USE SIGNAL ;
    - first_out ( first QN ) ( gate A ) ( gate B ) + USE SIGNAL ;
    - gate_out ( gate Y ) ( second SI )
      + ROUTED M6 ( 0 3000 ) ( 9000 3000 ) + USE SIGNAL ;
    - scan_out[0] ( second QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
