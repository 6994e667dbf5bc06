# ============================================================================
# over_limit.def : four SLVT cells in ten, among RVT fill
# ============================================================================
# Counted with its ten taps, fillers and decaps, the SLVT share would be 20%
# and pass. Without them it is 40%, over the 35% limit.

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 2160 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 370 BY 1 STEP 54 0 ;
COMPONENTS 20 ;
- logic_0 INVx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
- logic_1 NAND2xp5_ASAP7_75t_SL + PLACED ( 1080 0 ) N ;
- logic_2 BUFx2_ASAP7_75t_SL + PLACED ( 2160 0 ) N ;
- logic_3 DFFHQNx1_ASAP7_75t_SL + PLACED ( 3240 0 ) N ;
- logic_4 INVx1_ASAP7_75t_R + PLACED ( 8640 0 ) N ;
- logic_5 NAND2xp5_ASAP7_75t_R + PLACED ( 9720 0 ) N ;
- logic_6 BUFx2_ASAP7_75t_R + PLACED ( 10800 0 ) N ;
- logic_7 INVx1_ASAP7_75t_L + PLACED ( 11880 0 ) N ;
- logic_8 NOR2xp33_ASAP7_75t_L + PLACED ( 12960 0 ) N ;
- logic_9 TIELOx1_ASAP7_75t_R + PLACED ( 14040 0 ) N ;
- tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 15120 0 ) N ;
- tap_1 TAPCELL_ASAP7_75t_R + FIXED ( 15336 0 ) N ;
- fill_0 FILLER_ASAP7_75t_R + PLACED ( 15552 0 ) N ;
- fill_1 FILLER_ASAP7_75t_R + PLACED ( 15768 0 ) N ;
- fill_2 FILLERxp5_ASAP7_75t_R + PLACED ( 15984 0 ) N ;
- fill_3 FILLERxp5_ASAP7_75t_R + PLACED ( 16092 0 ) N ;
- decap_0 DECAPx1_ASAP7_75t_R + PLACED ( 16200 0 ) N ;
- decap_1 DECAPx1_ASAP7_75t_R + PLACED ( 16632 0 ) N ;
- decap_2 DECAPx2_ASAP7_75t_R + PLACED ( 17064 0 ) N ;
- decap_3 DECAPx2_ASAP7_75t_R + PLACED ( 17712 0 ) N ;
END COMPONENTS
END DESIGN
