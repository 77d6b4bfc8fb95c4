# Bad floorplan of the lane: ring_out[0] on the north edge, chain 0 ends on a
# lockup latch at its port, stray_flop is on no chain, and the core is nearly empty.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ddc_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3240 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3510 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1080 3780 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1080 4050 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 1080 4320 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 1080 4590 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 1080 4860 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 1080 5130 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 1080 5400 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 1080 5670 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 1080 5940 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 1080 6210 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 1080 6480 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 1080 6750 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 1080 7020 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 1080 7290 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 1080 7560 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 1080 7830 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 1080 8100 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 1080 8370 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 1080 8640 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 1080 8910 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 1080 9180 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 1080 9450 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 1080 9720 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 1080 9990 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 1080 10260 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 1080 10530 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 1080 10800 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 1080 11070 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 1080 11340 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 1080 11610 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 1080 11880 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 1080 12150 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 1080 12420 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 1080 12690 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 1080 12960 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 1080 13230 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 1080 13500 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 1080 13770 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 1080 14040 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 1080 14310 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 1080 14580 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 1080 14850 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 1080 15120 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 1080 15390 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 1080 15660 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 1080 15930 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 1080 16200 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 1080 16470 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 1080 16740 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 1080 17010 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 1080 17280 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 1080 17550 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 1080 17820 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 1080 18090 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 1080 18360 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 1080 18630 FS DO 330 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - chain0_flop SDFHx1_ASAP7_75t_R + PLACED ( 15012 3240 ) N ;
    - chain1_flop SDFHx1_ASAP7_75t_R + PLACED ( 15012 4320 ) N ;
    - chain2_flop SDFHx1_ASAP7_75t_R + PLACED ( 15012 5400 ) N ;
    - chain3_flop SDFHx1_ASAP7_75t_R + PLACED ( 15012 6480 ) N ;
    - chain0_lockup DLLx1_ASAP7_75t_R + PLACED ( 16956 3240 ) N ;
    - stray_flop SDFHx1_ASAP7_75t_R + PLACED ( 5022 8100 ) N ;
END COMPONENTS
PINS 12 ;
    - lane_clk + NET lane_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 10004 42 ) N ;
    - word_data[0] + NET word_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 2012 19958 ) N ;
    - ring_in[0] + NET ring_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 10004 ) N ;
    - ring_out[0] + NET ring_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 15020 19958 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 12020 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 19958 12020 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 12980 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 19958 12980 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 13940 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 19958 13940 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 14900 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 19958 14900 ) N ;
END PINS
NETS 13 ;
    - lane_clk ( PIN lane_clk ) ;
    - word_data[0] ( PIN word_data[0] ) ;
    - ring_in[0] ( PIN ring_in[0] ) ;
    - ring_out[0] ( PIN ring_out[0] ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain0_flop SI ) ;
    - scan_in[1] ( PIN scan_in[1] ) ( chain1_flop SI ) ;
    - scan_in[2] ( PIN scan_in[2] ) ( chain2_flop SI ) ;
    - scan_in[3] ( PIN scan_in[3] ) ( chain3_flop SI ) ;
    - chain0_q ( chain0_flop QN ) ( chain0_lockup D ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( chain0_lockup Q ) ;
    - scan_out[1] ( PIN scan_out[1] ) ( chain1_flop QN ) ;
    - scan_out[2] ( PIN scan_out[2] ) ( chain2_flop QN ) ;
    - scan_out[3] ( PIN scan_out[3] ) ( chain3_flop QN ) ;
END NETS
END DESIGN
