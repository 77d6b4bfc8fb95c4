# Lane core at 13.5%, far under the target of 58%. Its decaps bring it to 57.5% if they counted.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ddc_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 6480 4860 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 80 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 80 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 80 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 80 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 80 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 80 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 80 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 FS DO 80 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3240 N DO 80 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3510 FS DO 80 BY 1 STEP 54 0 ;
COMPONENTS 26 ;
- u_carrier0/sample_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
- u_carrier0/sample_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
- u_carrier0/sample_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
- u_carrier0/sample_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
- u_carrier0/sum_0 NAND2x1_ASAP7_75t_R + PLACED ( 1188 1350 ) FS ;
- u_carrier0/sum_1 NAND2x1_ASAP7_75t_R + PLACED ( 1512 1350 ) FS ;
- u_carrier0/sum_2 NAND2x1_ASAP7_75t_R + PLACED ( 1836 1350 ) FS ;
- u_carrier0/sum_3 NAND2x1_ASAP7_75t_R + PLACED ( 2160 1350 ) FS ;
- TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1350 ) FS ;
- TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 5292 1350 ) FS ;
- DECAP_0 DECAPx10_ASAP7_75t_R + PLACED ( 1080 1620 ) N ;
- DECAP_1 DECAPx10_ASAP7_75t_R + PLACED ( 2268 1620 ) N ;
- DECAP_2 DECAPx10_ASAP7_75t_R + PLACED ( 1080 1890 ) FS ;
- DECAP_3 DECAPx10_ASAP7_75t_R + PLACED ( 2268 1890 ) FS ;
- DECAP_4 DECAPx10_ASAP7_75t_R + PLACED ( 1080 2160 ) N ;
- DECAP_5 DECAPx10_ASAP7_75t_R + PLACED ( 2268 2160 ) N ;
- DECAP_6 DECAPx10_ASAP7_75t_R + PLACED ( 1080 2430 ) FS ;
- DECAP_7 DECAPx10_ASAP7_75t_R + PLACED ( 2268 2430 ) FS ;
- DECAP_8 DECAPx10_ASAP7_75t_R + PLACED ( 1080 2700 ) N ;
- DECAP_9 DECAPx10_ASAP7_75t_R + PLACED ( 2268 2700 ) N ;
- DECAP_10 DECAPx10_ASAP7_75t_R + PLACED ( 1080 2970 ) FS ;
- DECAP_11 DECAPx10_ASAP7_75t_R + PLACED ( 2268 2970 ) FS ;
- DECAP_12 DECAPx10_ASAP7_75t_R + PLACED ( 1080 3240 ) N ;
- DECAP_13 DECAPx10_ASAP7_75t_R + PLACED ( 2268 3240 ) N ;
- DECAP_14 DECAPx10_ASAP7_75t_R + PLACED ( 1080 3510 ) FS ;
- DECAP_15 DECAPx10_ASAP7_75t_R + PLACED ( 2268 3510 ) FS ;
END COMPONENTS
END DESIGN
