# ============================================================================
# extra_unwired.def : ECO database with a net unwired beyond the cut
# ============================================================================
# The delay cell eco_delay_0 cuts net_drive, which leaves net_drive and
# eco_delay_net_0 without wires. net_side lost its wire too, although no pin
# of it changed, so the route stage must stop before it routes.

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cgra_array ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 2160 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 200 BY 1 STEP 54 0 ;
TRACKS X 9 DO 300 STEP 36 LAYER M2 ;
TRACKS Y 9 DO 60 STEP 36 LAYER M2 ;
COMPONENTS 5 ;
- u_drive BUFx2_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
- eco_delay_0 HB1xp67_ASAP7_75t_R + PLACED ( 2700 0 ) N ;
- u_load INVx1_ASAP7_75t_R + PLACED ( 4320 0 ) N ;
- u_side INVx1_ASAP7_75t_R + PLACED ( 6480 0 ) N ;
- u_far INVx1_ASAP7_75t_R + PLACED ( 8640 0 ) N ;
END COMPONENTS
NETS 5 ;
- net_drive ( u_drive Y ) ( eco_delay_0 A ) + USE SIGNAL ;
- eco_delay_net_0 ( eco_delay_0 Y ) ( u_load A ) + USE SIGNAL ;
- net_load ( u_load Y ) ( u_side A ) + USE SIGNAL
  + ROUTED M2 ( 4509 1089 ) ( 6561 * ) ;
- net_side ( u_side Y ) ( u_far A ) + USE SIGNAL ;
- net_in ( u_drive A ) + USE SIGNAL ;
END NETS
END DESIGN
