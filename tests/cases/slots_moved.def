# ==============================================================================
# slots_moved.def
# Bad case: one scripted register 3 um off its slot
# ==============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slots_moved ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 2 ;
    - lane_0_operand_q_0 SDFHx1_ASAP7_75t_L + FIRM ( 10044 5130 ) N ;
    - lane_0_operand_q_1 SDFHx1_ASAP7_75t_L + PLACED ( 13044 5400 ) FS ;
END COMPONENTS
END DESIGN
