# ------------------------------------------------------------------------------
# floorplan_bad.def : floorplan that breaks every floorplan target
# ------------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bijapur_gfp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 184032 153360 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 3368 BY 1 STEP 54 0 ;
ROW ROW_559 asap7sc7p5t 1080 152010 FS DO 3368 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - bank_a fakeram_256x128 + FIRM ( 39096 1104 ) S ;
    - bank_b fakeram_256x128 + FIRM ( 60000 1104 ) N ;
    - bank_c fakeram_256x128 + FIRM ( 90612 1104 ) FN ;
    - bank_d fakeram_256x128 + FIRM ( 125334 1104 ) N ;
    - stray INVx1_ASAP7_75t_L + PLACED ( 160000 10000 ) N ;
    - flop SDFHx1_ASAP7_75t_L + PLACED ( 80000 120000 ) N ;
END COMPONENTS
PINS 4 ;
    - ing_tdata[0] + NET ing_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -300 ) ( 12 300 )
        + FIXED ( 90000 153060 ) N ;
    - odu_clk + NET odu_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -300 -12 ) ( 300 12 )
        + FIXED ( 183732 20000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M9 ( -12 -300 ) ( 12 300 )
        + FIXED ( 92000 153060 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -300 ) ( 12 300 )
        + FIXED ( 94000 153060 ) N ;
END PINS
NETS 3 ;
    - ing_tdata[0] ( PIN ing_tdata[0] ) ;
    - scan_in[0] ( PIN scan_in[0] ) ;
    - scan_out[0] ( PIN scan_out[0] ) ;
END NETS
END DESIGN
