# ===========================================================================
# bad.def -- good.def with one west pin 5 um inside
# ===========================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pin_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 30000 ) ;
PINS 5 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -1000 -13000 ) ( 1000 13000 )
        + FIXED ( 10000 15000 ) N ;
    - rx_tdata[0] + NET rx_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 20016 ) N ;
    - rx_tdata[1] + NET rx_tdata[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -16 ) ( 42 16 )
        + FIXED ( 5042 19008 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 20016 29965 ) N ;
    - cq_tready + NET cq_tready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 39958 10008 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED M9 2000 + SHAPE STRIPE ( 10000 2000 ) ( 10000 28000 )
      NEW M8 2000 + SHAPE STRIPE ( 2000 5000 ) ( 38000 5000 ) ;
END SPECIALNETS
END DESIGN
