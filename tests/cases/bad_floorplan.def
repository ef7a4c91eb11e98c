# Floorplan that breaks the plan: outline, macro rows, a keep-out, pin edges and a plain flop
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN duffel_mlag ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 230000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 5475 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 227570 FS DO 5475 BY 1 STEP 54 0 ;
COMPONENTS 21 ;
- u_learn_mirror.u_replay_buffer.u_macro fakeram_256x128 + FIXED ( 5000 130000 ) FN ;
- u_lane0.g_orphan\[0\].u_orphan_bank.u_macro fakeram_256x128 + FIXED ( 35000 130000 ) N ;
- u_lane0.g_orphan\[1\].u_orphan_bank.u_macro fakeram_256x128 + FIXED ( 65000 130000 ) N ;
- u_lane0.g_orphan\[2\].u_orphan_bank.u_macro fakeram_256x128 + FIXED ( 95000 130000 ) FN ;
- u_lane0.g_orphan\[3\].u_orphan_bank.u_macro fakeram_256x128 + FIXED ( 125000 130000 ) N ;
- u_lane0.g_orphan\[4\].u_orphan_bank.u_macro fakeram_256x128 + FIXED ( 155000 130000 ) FN ;
- u_lane0.g_orphan\[5\].u_orphan_bank.u_macro fakeram_256x128 + FIXED ( 185000 130000 ) N ;
- u_lane0.g_orphan\[6\].u_orphan_bank.u_macro fakeram_256x128 + FIXED ( 215000 130000 ) FN ;
- u_lane0.g_orphan\[7\].u_orphan_bank.u_macro fakeram_256x128 + FIXED ( 245000 140000 ) N ;
- u_lane1.u_port_table.u_macro fakeram_256x64 + FIXED ( 5000 12960 ) FN ;
- u_lane0.u_port_table.u_macro fakeram_256x64 + FIXED ( 5000 54960 ) FN ;
- u_lane1.g_orphan\[0\].u_orphan_bank.u_macro fakeram_256x128 + FIXED ( 35000 12960 ) FN ;
- u_lane1.g_orphan\[1\].u_orphan_bank.u_macro fakeram_256x128 + FIXED ( 65000 12960 ) N ;
- u_lane1.g_orphan\[2\].u_orphan_bank.u_macro fakeram_256x128 + FIXED ( 95000 12960 ) FN ;
- u_lane1.g_orphan\[3\].u_orphan_bank.u_macro fakeram_256x128 + FIXED ( 125000 12960 ) N ;
- u_lane1.g_orphan\[4\].u_orphan_bank.u_macro fakeram_256x128 + FIXED ( 155000 12960 ) FN ;
- u_lane1.g_orphan\[5\].u_orphan_bank.u_macro fakeram_256x128 + FIXED ( 185000 12960 ) N ;
- u_lane1.g_orphan\[6\].u_orphan_bank.u_macro fakeram_256x128 + FIXED ( 215000 12960 ) FN ;
- u_lane1.g_orphan\[7\].u_orphan_bank.u_macro fakeram_256x128 + FIXED ( 245000 12960 ) N ;
- stray_scan_flop SDFHx1_ASAP7_75t_L + PLACED ( 10000 150120 ) N ;
- plain_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 100008 110160 ) N ;
END COMPONENTS
PINS 4 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 100 )
    + PLACED ( 150000 229900 ) N ;
- desc0_valid + NET desc0_valid + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( 0 -12 ) ( 100 12 )
    + PLACED ( 0 120000 ) N ;
- dec0_valid + NET dec0_valid + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( 0 -12 ) ( 100 12 )
    + PLACED ( 0 110000 ) N ;
- pass_in[0] + NET pass_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 100 )
    + PLACED ( 150000 0 ) N ;
END PINS
NETS 4 ;
- clk ( PIN clk ) ;
- desc0_valid ( PIN desc0_valid ) ;
- dec0_valid ( PIN dec0_valid ) ;
- pass_in[0] ( PIN pass_in[0] ) ;
END NETS
END DESIGN
