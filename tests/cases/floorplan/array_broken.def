# ============================================================================
# array_broken.def : array floorplan breaking every floorplan target
# ============================================================================
# Tile (1,0) is flipped, tile (2,1) is not fixed and tile (0,1) has no
# blockage, the west strip is 14 um, u_egress.cell_1 sits inside a tile
# without VDD, u_controller.cell_2 is unplaced, s_axis_tvalid is on the
# south edge, core_clk is on M8 and scan_out[8] is missing.

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cgra_array ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 198000 368280 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 3666 BY 1 STEP 54 0 ;
ROW ROW_1363 asap7sc7p5t 0 368010 FS DO 3666 BY 1 STEP 54 0 ;
COMPONENTS 11 ;
- g_row[0].g_col[0].u_tile cgra_tile + FIXED ( 14040 282420 ) N ;
- g_row[0].g_col[1].u_tile cgra_tile + FIXED ( 105624 282420 ) N ;
- g_row[1].g_col[0].u_tile cgra_tile + FIXED ( 14040 191700 ) FS ;
- g_row[1].g_col[1].u_tile cgra_tile + FIXED ( 105624 191700 ) N ;
- g_row[2].g_col[0].u_tile cgra_tile + FIXED ( 14040 100980 ) N ;
- g_row[2].g_col[1].u_tile cgra_tile + PLACED ( 105624 100980 ) N ;
- g_row[3].g_col[0].u_tile cgra_tile + FIXED ( 14040 10260 ) N ;
- g_row[3].g_col[1].u_tile cgra_tile + FIXED ( 105624 10260 ) N ;
- u_ingress.cell_0 INVx1_ASAP7_75t_R + PLACED ( 2160 183600 ) N ;
- u_egress.cell_1 INVx1_ASAP7_75t_R + PLACED ( 16038 300240 ) N ;
- u_controller.cell_2 INVx1_ASAP7_75t_R ;
END COMPONENTS
PINS 21 ;
- core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M8 ( -40 0 ) ( 40 200 ) + FIXED ( 100000 0 ) N ;
- s_axis_tvalid + NET s_axis_tvalid + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 200 ) + FIXED ( 20000 0 ) N ;
- m_axis_tvalid + NET m_axis_tvalid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -200 -12 ) ( 0 12 ) + FIXED ( 198000 180000 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 200 ) + FIXED ( 30000 0 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 200 ) + FIXED ( 40000 0 ) N ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 200 ) + FIXED ( 41000 0 ) N ;
- scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 200 ) + FIXED ( 42000 0 ) N ;
- scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 200 ) + FIXED ( 43000 0 ) N ;
- scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 200 ) + FIXED ( 44000 0 ) N ;
- scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 200 ) + FIXED ( 45000 0 ) N ;
- scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 200 ) + FIXED ( 46000 0 ) N ;
- scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 200 ) + FIXED ( 47000 0 ) N ;
- scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 200 ) + FIXED ( 48000 0 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 200 ) + FIXED ( 60000 0 ) N ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 200 ) + FIXED ( 61000 0 ) N ;
- scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 200 ) + FIXED ( 62000 0 ) N ;
- scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 200 ) + FIXED ( 63000 0 ) N ;
- scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 200 ) + FIXED ( 64000 0 ) N ;
- scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 200 ) + FIXED ( 65000 0 ) N ;
- scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 200 ) + FIXED ( 66000 0 ) N ;
- scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 200 ) + FIXED ( 67000 0 ) N ;
END PINS
BLOCKAGES 7 ;
- PLACEMENT RECT ( 14040 282420 ) ( 94500 362880 ) ;
- PLACEMENT RECT ( 14040 191700 ) ( 94500 272160 ) ;
- PLACEMENT RECT ( 105624 191700 ) ( 186084 272160 ) ;
- PLACEMENT RECT ( 14040 100980 ) ( 94500 181440 ) ;
- PLACEMENT RECT ( 105624 100980 ) ( 186084 181440 ) ;
- PLACEMENT RECT ( 14040 10260 ) ( 94500 90720 ) ;
- PLACEMENT RECT ( 105624 10260 ) ( 186084 90720 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
- VDD ( g_row[0].g_col[0].u_tile VDD ) ( g_row[0].g_col[1].u_tile VDD ) ( g_row[1].g_col[0].u_tile VDD ) ( g_row[1].g_col[1].u_tile VDD ) ( g_row[2].g_col[0].u_tile VDD ) ( g_row[2].g_col[1].u_tile VDD ) ( g_row[3].g_col[0].u_tile VDD ) ( g_row[3].g_col[1].u_tile VDD ) ( u_ingress.cell_0 VDD ) ( u_controller.cell_2 VDD ) + USE POWER ;
- VSS ( g_row[0].g_col[0].u_tile VSS ) ( g_row[0].g_col[1].u_tile VSS ) ( g_row[1].g_col[0].u_tile VSS ) ( g_row[1].g_col[1].u_tile VSS ) ( g_row[2].g_col[0].u_tile VSS ) ( g_row[2].g_col[1].u_tile VSS ) ( g_row[3].g_col[0].u_tile VSS ) ( g_row[3].g_col[1].u_tile VSS ) ( u_ingress.cell_0 VSS ) ( u_egress.cell_1 VSS ) ( u_controller.cell_2 VSS ) + USE GROUND ;
END SPECIALNETS
NETS 21 ;
- core_clk ( PIN core_clk ) ;
- s_axis_tvalid ( PIN s_axis_tvalid ) ;
- m_axis_tvalid ( PIN m_axis_tvalid ) ;
- scan_en ( PIN scan_en ) ;
- scan_in[0] ( PIN scan_in[0] ) ;
- scan_in[1] ( PIN scan_in[1] ) ;
- scan_in[2] ( PIN scan_in[2] ) ;
- scan_in[3] ( PIN scan_in[3] ) ;
- scan_in[4] ( PIN scan_in[4] ) ;
- scan_in[5] ( PIN scan_in[5] ) ;
- scan_in[6] ( PIN scan_in[6] ) ;
- scan_in[7] ( PIN scan_in[7] ) ;
- scan_in[8] ( PIN scan_in[8] ) ;
- scan_out[0] ( PIN scan_out[0] ) ;
- scan_out[1] ( PIN scan_out[1] ) ;
- scan_out[2] ( PIN scan_out[2] ) ;
- scan_out[3] ( PIN scan_out[3] ) ;
- scan_out[4] ( PIN scan_out[4] ) ;
- scan_out[5] ( PIN scan_out[5] ) ;
- scan_out[6] ( PIN scan_out[6] ) ;
- scan_out[7] ( PIN scan_out[7] ) ;
END NETS
END DESIGN
