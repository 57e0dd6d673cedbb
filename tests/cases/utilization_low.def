# ============================================================================
# utilization_low.def: twenty flops on ten rows, 40% utilization
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN utilization_low ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 2700 ) ;

ROW ROW_0 asap7sc7p5t 0 0 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 1350 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 1620 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 1890 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 0 2160 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 0 2430 FS DO 100 BY 1 STEP 54 0 ;

COMPONENTS 20 ;
- flop0 DFFHQNx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
- flop1 DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 0 ) N ;
- flop2 DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 0 ) N ;
- flop3 DFFHQNx1_ASAP7_75t_L + PLACED ( 3240 0 ) N ;
- flop4 DFFHQNx1_ASAP7_75t_L + PLACED ( 4320 0 ) N ;
- flop5 DFFHQNx1_ASAP7_75t_L + PLACED ( 0 270 ) FS ;
- flop6 DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 270 ) FS ;
- flop7 DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 270 ) FS ;
- flop8 DFFHQNx1_ASAP7_75t_L + PLACED ( 3240 270 ) FS ;
- flop9 DFFHQNx1_ASAP7_75t_L + PLACED ( 4320 270 ) FS ;
- flop10 DFFHQNx1_ASAP7_75t_L + PLACED ( 0 540 ) N ;
- flop11 DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 540 ) N ;
- flop12 DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 540 ) N ;
- flop13 DFFHQNx1_ASAP7_75t_L + PLACED ( 3240 540 ) N ;
- flop14 DFFHQNx1_ASAP7_75t_L + PLACED ( 4320 540 ) N ;
- flop15 DFFHQNx1_ASAP7_75t_L + PLACED ( 0 810 ) FS ;
- flop16 DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 810 ) FS ;
- flop17 DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 810 ) FS ;
- flop18 DFFHQNx1_ASAP7_75t_L + PLACED ( 3240 810 ) FS ;
- flop19 DFFHQNx1_ASAP7_75t_L + PLACED ( 4320 810 ) FS ;
END COMPONENTS

END DESIGN
