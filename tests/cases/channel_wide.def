# ============================================================================
# channel_wide.def: two check macros 15 um apart with nothing between
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN channel_wide ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;

COMPONENTS 3 ;
- u_west fakeram_256x64 + FIXED ( 5000 10000 ) N ;
- u_east fakeram_256x64 + FIXED ( 36720 10000 ) N ;
- u_buffer BUFx2_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
END COMPONENTS

END DESIGN
