# ============================================================================
# wire_stats_unrouted.def : placed block whose signal nets carry no wiring
# ============================================================================
# expect: wire_stats: tests/cases/wire_stats_unrouted.def has no routed wire on any signal or clock net
# Only the supply rail is routed, and special wiring is not counted.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wire_stats_unrouted ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;
COMPONENTS 2 ;
    - launch DFFHQNx1_ASAP7_75t_SL + PLACED ( 0 0 ) FS ;
    - logic INVx1_ASAP7_75t_SL + PLACED ( 2160 0 ) FS ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 270 ) ( 10800 270 ) ;
END SPECIALNETS
NETS 2 ;
    - launch_q ( launch QN ) ( logic A ) + USE SIGNAL ;
    - core_clk ( launch CLK ) + USE CLOCK ;
END NETS
END DESIGN
