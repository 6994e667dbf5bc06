# ============================================================================
# far_spare.def : tile with its only NAND2 spare beyond reach
# ============================================================================
# The patch's gate joins nets of u_first and u_second, near x = 2 um. The
# only NAND2 spare stands at x = 90 um, so the ECO must stop on the gate.

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cgra_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100008 2160 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 1852 BY 1 STEP 54 0 ;
TRACKS X 9 DO 2778 STEP 36 LAYER M2 ;
TRACKS Y 9 DO 60 STEP 36 LAYER M2 ;
COMPONENTS 5 ;
- u_first INVx1_ASAP7_75t_L + PLACED ( 1080 0 ) N ;
- u_second INVx1_ASAP7_75t_L + PLACED ( 2160 0 ) N ;
- u_load INVx1_ASAP7_75t_L + PLACED ( 3240 0 ) N ;
- spare_c0_tie_lo TIELOx1_ASAP7_75t_L + FIXED ( 89640 0 ) N ;
- spare_c0_nand2_0 NAND2x1_ASAP7_75t_L + FIXED ( 90000 0 ) N ;
END COMPONENTS
NETS 4 ;
- net_first ( u_first Y ) ( u_load A ) + USE SIGNAL ;
- net_second ( u_second Y ) + USE SIGNAL ;
- net_in ( u_first A ) ( u_second A ) + USE SIGNAL ;
- spare_c0_lo ( spare_c0_tie_lo L ) ( spare_c0_nand2_0 A ) ( spare_c0_nand2_0 B ) + USE SIGNAL ;
END NETS
END DESIGN
