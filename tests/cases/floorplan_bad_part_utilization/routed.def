VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hpp_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2700 1350 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 50 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 50 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 50 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 50 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 N DO 50 BY 1 STEP 54 0 ;
COMPONENTS 16 ;
- f0 SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- f1 SDFHx1_ASAP7_75t_R + PLACED ( 1350 0 ) N ;
- f2 SDFHx1_ASAP7_75t_R + PLACED ( 0 270 ) FS ;
- f3 SDFHx1_ASAP7_75t_R + PLACED ( 1350 270 ) FS ;
- b0 BUFx2_ASAP7_75t_R + PLACED ( 0 540 ) N ;
- g0 NAND2x1_ASAP7_75t_R + PLACED ( 0 810 ) FS ;
- g1 NAND2x1_ASAP7_75t_R + PLACED ( 324 810 ) FS ;
- g2 NAND2x1_ASAP7_75t_R + PLACED ( 648 810 ) FS ;
- g3 NAND2x1_ASAP7_75t_R + PLACED ( 972 810 ) FS ;
- g4 NAND2x1_ASAP7_75t_R + PLACED ( 1296 810 ) FS ;
- g5 NAND2x1_ASAP7_75t_R + PLACED ( 1620 810 ) FS ;
- g6 NAND2x1_ASAP7_75t_R + PLACED ( 1944 810 ) FS ;
- g7 NAND2x1_ASAP7_75t_R + PLACED ( 2268 810 ) FS ;
- g8 NAND2x1_ASAP7_75t_R + PLACED ( 270 540 ) N ;
- g9 NAND2x1_ASAP7_75t_R + PLACED ( 594 540 ) N ;
- g10 NAND2x1_ASAP7_75t_R + PLACED ( 918 540 ) N ;
END COMPONENTS
PINS 11 ;
- rt_valid[0] + NET rt_valid[0] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 -12 ) ( 12 12 )
    + PLACED ( 540 1350 ) N ;
- clk_trc + NET clk_trc + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 -12 ) ( 12 12 )
    + PLACED ( 1080 1350 ) N ;
- rt_drop + NET rt_drop + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 -12 ) ( 12 12 )
    + PLACED ( 1620 1350 ) N ;
- ev_valid + NET ev_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 -12 ) ( 12 12 )
    + PLACED ( 540 0 ) N ;
- st_drained + NET st_drained + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 -12 ) ( 12 12 )
    + PLACED ( 1080 0 ) N ;
- cfg_enable + NET cfg_enable + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 -12 ) ( 12 12 )
    + PLACED ( 2160 0 ) N ;
- clk_prof + NET clk_prof + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 -12 ) ( 12 12 )
    + PLACED ( 2430 0 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 -12 ) ( 12 12 )
    + PLACED ( 0 270 ) N ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 -12 ) ( 12 12 )
    + PLACED ( 0 810 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 -12 ) ( 12 12 )
    + PLACED ( 2700 270 ) N ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 -12 ) ( 12 12 )
    + PLACED ( 2700 810 ) N ;
END PINS
NETS 9 ;
- scan_in[0] ( PIN scan_in[0] ) ( f0 SI ) ;
- chain0_mid ( f0 QN ) ( f1 SI ) ( g0 A ) ;
- scan_out[0] ( f1 QN ) ( PIN scan_out[0] ) ;
- scan_in[1] ( PIN scan_in[1] ) ( f2 SI ) ;
- chain1_buffer ( f2 QN ) ( b0 A ) ;
- chain1_mid ( b0 Y ) ( f3 SI ) ;
- scan_out[1] ( f3 QN ) ( PIN scan_out[1] ) ;
- clk_trc ( PIN clk_trc ) ( f0 CLK ) ( f1 CLK ) ;
- clk_prof ( PIN clk_prof ) ( f2 CLK ) ( f3 CLK ) ;
END NETS
END DESIGN
