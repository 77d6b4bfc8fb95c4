# Lane with 4 SLVT cells of 10 (40%). Its taps and fill are RVT and would bring the share under 35%
# if they counted.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ddc_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12960 3240 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 200 BY 1 STEP 54 0 ;
COMPONENTS 14 ;
- u_carrier0/sample_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
- u_carrier0/sample_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
- u_carrier0/sample_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
- u_carrier0/sum_0 NAND2x1_ASAP7_75t_R + PLACED ( 1080 1350 ) FS ;
- u_carrier0/sum_1 NAND2x1_ASAP7_75t_R + PLACED ( 1404 1350 ) FS ;
- u_carrier0/sum_2 NAND2x1_ASAP7_75t_R + PLACED ( 1728 1350 ) FS ;
- u_timing/phase_q DFFHQNx1_ASAP7_75t_SL + PLACED ( 4320 1080 ) N ;
- u_timing/carry_0 NAND2x1_ASAP7_75t_SL + PLACED ( 2052 1350 ) FS ;
- u_timing/carry_1 INVx1_ASAP7_75t_SL + PLACED ( 2376 1350 ) FS ;
- u_timing/carry_2 INVx1_ASAP7_75t_SL + PLACED ( 2538 1350 ) FS ;
- TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1620 ) N ;
- TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 11664 1620 ) N ;
- FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 1188 1620 ) N ;
- FILLER_1 FILLER_ASAP7_75t_R + PLACED ( 1296 1620 ) N ;
END COMPONENTS
END DESIGN
