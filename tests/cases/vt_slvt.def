# ============================================================================
# vt_slvt.def: ten logic cells, four of them SLVT
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vt_slvt ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 2700 ) ;

COMPONENTS 13 ;
- logic0 BUFx2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
- logic1 INVx1_ASAP7_75t_SL + PLACED ( 540 0 ) N ;
- logic2 NAND2xp5_ASAP7_75t_SL + PLACED ( 1080 0 ) N ;
- logic3 DFFHQNx1_ASAP7_75t_SL + PLACED ( 1620 0 ) N ;
- logic4 BUFx2_ASAP7_75t_L + PLACED ( 2700 0 ) N ;
- logic5 INVx1_ASAP7_75t_L + PLACED ( 3240 0 ) N ;
- logic6 DFFHQNx1_ASAP7_75t_L + PLACED ( 3780 0 ) N ;
- logic7 BUFx2_ASAP7_75t_R + PLACED ( 4860 0 ) N ;
- logic8 INVx1_ASAP7_75t_R + PLACED ( 5400 0 ) N ;
- logic9 NAND2xp5_ASAP7_75t_R + PLACED ( 5940 0 ) N ;
- tap0 TAPCELL_ASAP7_75t_R + PLACED ( 6480 0 ) N ;
- fill0 FILLER_ASAP7_75t_R + PLACED ( 7020 0 ) N ;
- decap0 DECAPx1_ASAP7_75t_R + PLACED ( 7560 0 ) N ;
END COMPONENTS

END DESIGN
