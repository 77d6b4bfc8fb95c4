# Lane with too many hold buffers: hold101, hold102 and u_port/eco_hold7 make 9.5% of the
# standard-cell area. u_receiver/hold_off_q and the root delay stage are no hold buffers, and the
# taps and decaps would bring the share under 8% if they counted.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ddc_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12960 3780 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 200 BY 1 STEP 54 0 ;
COMPONENTS 21 ;
- u_carrier0/sample_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
- u_carrier0/sample_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
- u_carrier0/sample_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
- u_carrier0/sample_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
- u_carrier0/sum_0 NAND2x1_ASAP7_75t_R + PLACED ( 1080 1350 ) FS ;
- u_carrier0/sum_1 NAND2x1_ASAP7_75t_R + PLACED ( 1404 1350 ) FS ;
- u_carrier0/sum_2 NAND2x1_ASAP7_75t_R + PLACED ( 1728 1350 ) FS ;
- u_carrier0/sum_3 NAND2x1_ASAP7_75t_R + PLACED ( 2052 1350 ) FS ;
- u_carrier0/sum_4 NAND2x1_ASAP7_75t_R + PLACED ( 2376 1350 ) FS ;
- u_carrier0/sum_5 NAND2x1_ASAP7_75t_R + PLACED ( 2700 1350 ) FS ;
- u_receiver/hold_off_q DFFHQNx1_ASAP7_75t_R + PLACED ( 3024 1350 ) FS ;
- u_lane_clk_mux/root_delay_11 BUFx4_ASAP7_75t_R + PLACED ( 4104 1350 ) FS ;
- hold101 BUFx2_ASAP7_75t_R + PLACED ( 1080 1620 ) N ;
- hold102 BUFx2_ASAP7_75t_R + PLACED ( 1350 1620 ) N ;
- u_port/eco_hold7 BUFx2_ASAP7_75t_R + PLACED ( 1620 1620 ) N ;
- TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1890 ) FS ;
- TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 11664 1890 ) FS ;
- DECAP_0 DECAPx4_ASAP7_75t_R + PLACED ( 1188 1890 ) FS ;
- DECAP_1 DECAPx4_ASAP7_75t_R + PLACED ( 1728 1890 ) FS ;
- DECAP_2 DECAPx4_ASAP7_75t_R + PLACED ( 2268 1890 ) FS ;
- DECAP_3 DECAPx4_ASAP7_75t_R + PLACED ( 2808 1890 ) FS ;
END COMPONENTS
END DESIGN
