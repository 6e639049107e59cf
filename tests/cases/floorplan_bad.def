# ==============================================================================
# floorplan_bad.def
# Bad case: turned macro, cell in a halo, pins on wrong sides
# ==============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN floorplan_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 64320 34320 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_110 asap7sc7p5t 2160 31590 N DO 1111 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_ram fakeram7_128x64 + FIXED ( 30000 6000 ) E ;
    - u_flop SDFHx1_ASAP7_75t_L + PLACED ( 29000 5130 ) N ;
    - u_buffer BUFx2_ASAP7_75t_L + PLACED ( 5000 2160 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 32000 0 ) N ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 0 20000 ) N ;
    - scan_out + NET scan_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M9 ( -12 0 ) ( 12 48 ) + PLACED ( 10000 0 ) N ;
    - s_axis_tvalid + NET s_axis_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 64320 17000 ) N ;
END PINS
NETS 4 ;
    - clk ( PIN clk ) ( u_flop CLK ) ( u_ram clk ) ;
    - scan_in ( PIN scan_in ) ( u_flop SI ) ;
    - q ( u_flop QN ) ( u_buffer A ) ;
    - scan_out ( PIN scan_out ) ( u_buffer Y ) ;
END NETS
END DESIGN
