# Lane whose lane_clk tree is one buffer: its sinks arrive about 500 ps before the window of 520 to
# 620 ps, and the SerDes capture register sits with them instead of 305 ps behind their mean.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ddc_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12960 4320 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 200 BY 1 STEP 54 0 ;
TRACKS X 16 DO 202 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 67 STEP 64 LAYER M7 ;
TRACKS X 60 DO 269 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 67 STEP 64 LAYER M6 ;
TRACKS X 12 DO 270 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 90 STEP 48 LAYER M5 ;
TRACKS X 45 DO 359 STEP 36 LAYER M4 ;
TRACKS Y 12 DO 90 STEP 48 LAYER M4 ;
TRACKS X 9 DO 360 STEP 36 LAYER M3 ;
TRACKS Y 9 DO 120 STEP 36 LAYER M3 ;
TRACKS X 9 DO 360 STEP 36 LAYER M2 ;
TRACKS Y 45 DO 16 STEP 270 LAYER M2 ;
TRACKS X 9 DO 360 STEP 36 LAYER M1 ;
TRACKS Y 9 DO 120 STEP 36 LAYER M1 ;
COMPONENTS 6 ;
- clkbuf_0_lane_clk BUFx12_ASAP7_75t_L + PLACED ( 5400 1350 ) FS ;
- u_frontend/u_capture/capture_word_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
- u_carrier0/phase_q DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
- u_carrier1/phase_q DFFHQNx1_ASAP7_75t_R + PLACED ( 8640 1080 ) N ;
- u_registers/ring_q DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1620 ) N ;
- u_registers/scan_q DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 1620 ) N ;
END COMPONENTS
PINS 3 ;
- lane_clk + NET lane_clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 5940 0 ) N ;
- ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 0 1728 ) E ;
- scan_clk + NET scan_clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 0 2016 ) E ;
END PINS
NETS 4 ;
- lane_clk ( PIN lane_clk ) ( clkbuf_0_lane_clk A ) + USE CLOCK ;
- clknet_0_lane_clk ( clkbuf_0_lane_clk Y ) ( u_frontend/u_capture/capture_word_0 CLK )
  ( u_carrier0/phase_q CLK ) ( u_carrier1/phase_q CLK ) + USE CLOCK ;
- ring_clk ( PIN ring_clk ) ( u_registers/ring_q CLK ) + USE CLOCK ;
- scan_clk ( PIN scan_clk ) ( u_registers/scan_q CLK ) + USE CLOCK ;
END NETS
END DESIGN
