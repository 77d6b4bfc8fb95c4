# Top with three lanes (outlines from ddc_lane_outline.lef) at 52.0% of the core. The channel from
# u_lane1 to u_lane2 is 14.04 um wide, over the limit of 12 um.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fribourg_ddc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 278100 226800 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 5110 BY 1 STEP 54 0 ;
ROW ROW_831 asap7sc7p5t 1080 225450 FS DO 5110 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
- u_lane0 ddc_lane + FIXED ( 1080 1080 ) N ;
- u_lane1 ddc_lane + FIXED ( 95688 1080 ) N ;
- u_lane2 ddc_lane + FIXED ( 192672 1080 ) N ;
- u_read_mux/pair_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 225450 ) FS ;
- u_read_mux/pair_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 225450 ) FS ;
- u_read_mux/pair_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 225450 ) FS ;
- u_read_mux/pair_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 225450 ) FS ;
END COMPONENTS
END DESIGN
