VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN silvereye_hsr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 16200 10800 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 260 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 260 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
- u_a INVx1_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
- u_b INVx2_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
- u_c NAND2xp5_ASAP7_75t_SL + PLACED ( 3240 1080 ) N ;
- u_d AND2x2_ASAP7_75t_SL + PLACED ( 4320 1080 ) N ;
- u_e BUFx2_ASAP7_75t_SL + PLACED ( 5400 1080 ) N ;
- u_f SDFHx1_ASAP7_75t_SL + PLACED ( 6480 1080 ) N ;
- u_g INVx1_ASAP7_75t_L + PLACED ( 1080 1350 ) FS ;
- u_h AND2x2_ASAP7_75t_L + PLACED ( 2160 1350 ) FS ;
- u_i SDFHx1_ASAP7_75t_R + PLACED ( 3240 1350 ) FS ;
- u_j TAPCELL_ASAP7_75t_R + PLACED ( 12960 1350 ) FS ;
END COMPONENTS
PINS 0 ;
END PINS
END DESIGN
