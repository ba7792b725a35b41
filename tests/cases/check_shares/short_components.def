VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN stream_unit ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 2700 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 80 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 80 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
    - hold1 HB1xp67_ASAP7_75t_SL + PLACED ( 540 540 ) N ;
    - hold_output3 HB1xp67_ASAP7_75t_SL + PLACED ( 972 540 ) N ;
    - u_stage.data_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 1188 540 ) N ;
    - _101_ INVx1_ASAP7_75t_R + PLACED ( 2268 540 ) N ;
    - _102_ NAND2xp5_ASAP7_75t_SL + PLACED ( 2430 540 ) N ;
    - _103_ BUFx2_ASAP7_75t_R + PLACED ( 540 810 ) FS ;
    - _104_ INVx1_ASAP7_75t_R + PLACED ( 810 810 ) FS ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 4428 540 ) N ;
END COMPONENTS
END DESIGN
