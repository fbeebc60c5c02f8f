# ------------------------------------------------------------------
# bad_layout.def  Layout that breaks the floorplan and scan rules
# ------------------------------------------------------------------

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN capuchin_mmu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 64800 43200 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 N DO 1120 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_bank0.u_way0.u_ram fakeram_256x128 + FIXED ( 10000 2160 ) N ;
    - u_port0.s0_valid DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 2160 ) FS ;
    - u_port0.s0_ready INVx1_ASAP7_75t_SL + PLACED ( 9800 2430 ) N ;
    - u_port0.s0_other INVx1_ASAP7_75t_SL + PLACED ( 4000 2430 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M6 ( -34 -16 ) ( 35 16 ) + PLACED ( 34 20000 ) N ;
    - ls0_req_valid + NET ls0_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 30000 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 32000 42 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M5 120 + SHAPE STRIPE ( 10012 2160 ) ( 10012 43000 ) ;
END SPECIALNETS
NETS 3 ;
    - clk ( PIN clk ) ( u_port0.s0_valid CLK ) + USE SIGNAL ;
    - ls0_req_valid ( PIN ls0_req_valid ) ( u_port0.s0_valid D ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_port0.s0_ready A ) + USE SIGNAL ;
END NETS
END DESIGN
