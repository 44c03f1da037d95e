VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN window_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 59190 N DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 15 ;
- u_pipe0.u_regfile.u_macro fakeregfile_128x64 + FIXED ( 1080 20000 ) FN ;
- u_pipe1.u_regfile.u_macro fakeregfile_128x64 + FIXED ( 14440 20000 ) N ;
- chain0_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 30000 540 ) N ;
- chain0_flop1 SDFHx1_ASAP7_75t_L + PLACED ( 32000 540 ) N ;
- chain0_flop2 SDFHx1_ASAP7_75t_L + PLACED ( 34000 540 ) N ;
- chain1_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 36000 540 ) N ;
- chain1_flop1 SDFHx1_ASAP7_75t_L + PLACED ( 38000 540 ) N ;
- hold1 BUFx2_ASAP7_75t_SL + PLACED ( 40000 540 ) N ;
- hold2 BUFx2_ASAP7_75t_SL + PLACED ( 41000 540 ) N ;
- hold3 BUFx2_ASAP7_75t_SL + PLACED ( 42000 540 ) N ;
- hold4 BUFx2_ASAP7_75t_SL + PLACED ( 43000 540 ) N ;
- enable_buffer0 BUFx2_ASAP7_75t_SL + PLACED ( 44000 540 ) N ;
- enable_buffer1 BUFx2_ASAP7_75t_SL + PLACED ( 45000 540 ) N ;
- tap0 TAPCELL_ASAP7_75t_L + PLACED ( 540 540 ) N ;
- tap1 TAPCELL_ASAP7_75t_L + PLACED ( 540 59190 ) N ;
END COMPONENTS
PINS 6 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 12 ;
- clk ( PIN clk ) ( chain0_flop0 CLK ) ( chain0_flop1 CLK ) ( chain0_flop2 CLK ) ( chain1_flop0 CLK ) ( chain1_flop1 CLK ) ;
- scan_en ( PIN scan_en ) ( enable_buffer0 A ) ;
- scan_en_buffered ( enable_buffer0 Y ) ( enable_buffer1 A ) ;
- scan_en_leaf ( enable_buffer1 Y ) ( chain0_flop0 SE ) ( chain0_flop1 SE ) ( chain0_flop2 SE ) ( chain1_flop0 SE ) ( chain1_flop1 SE ) ;
- scan_in[0] ( PIN scan_in[0] ) ( chain0_flop0 SI ) ;
- chain0_step0 ( chain0_flop0 QN ) ( chain0_flop1 SI ) ;
- chain0_step1 ( chain0_flop1 QN ) ( chain0_flop2 SI ) ;
- scan_out[0] ( PIN scan_out[0] ) ( chain0_flop2 QN ) ;
- scan_in[1] ( PIN scan_in[1] ) ( chain1_flop0 SI ) ;
- chain1_step0 ( chain1_flop0 QN ) ( chain1_flop1 SI ) ;
- scan_out[1] ( PIN scan_out[1] ) ( chain1_flop1 QN ) ;
- data_in ( hold1 Y ) ( chain0_flop0 D ) ( chain0_flop1 D ) ( chain0_flop2 D ) ( chain1_flop0 D ) ( chain1_flop1 D ) ;
END NETS
END DESIGN
