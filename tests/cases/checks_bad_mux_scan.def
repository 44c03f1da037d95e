# Bad input of the scan check's mux-scan flops (make checks-bad-inputs). Chain 0 passes a mux-scan
# flop whose other pair takes the inverted scan_en, as it must. In chain 1 the other pair of mux1
# takes scan_en unchanged, and mux2's flop m2 takes no chain at all, so scan_enable and
# scan_coverage must each fail on one of five scan flops. The two chains are of equal length.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN window_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 11 ;
- f0 SDFHx1_ASAP7_75t_L + PLACED ( 30000 540 ) N ;
- f1 SDFHx1_ASAP7_75t_L + PLACED ( 32000 540 ) N ;
- m0 DFFASRHQNx1_ASAP7_75t_L + PLACED ( 34000 540 ) N ;
- m1 DFFASRHQNx1_ASAP7_75t_L + PLACED ( 36000 540 ) N ;
- m2 DFFASRHQNx1_ASAP7_75t_L + PLACED ( 38000 540 ) N ;
- mux0 AO22x1_ASAP7_75t_L + PLACED ( 40000 540 ) N ;
- mux1 AO22x1_ASAP7_75t_L + PLACED ( 41000 540 ) N ;
- mux2 AO22x1_ASAP7_75t_L + PLACED ( 42000 540 ) N ;
- enable_buffer0 BUFx2_ASAP7_75t_SL + PLACED ( 44000 540 ) N ;
- enable_inverter INVx3_ASAP7_75t_L + PLACED ( 45000 540 ) N ;
- data_buffer BUFx2_ASAP7_75t_SL + PLACED ( 46000 540 ) N ;
END COMPONENTS
PINS 6 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 16 ;
- clk ( PIN clk ) ( f0 CLK ) ( f1 CLK ) ( m0 CLK ) ( m1 CLK ) ( m2 CLK ) ;
- scan_en ( PIN scan_en ) ( enable_buffer0 A ) ;
- scan_en_leaf ( enable_buffer0 Y ) ( enable_inverter A ) ( f0 SE ) ( f1 SE ) ( mux0 A1 ) ( mux1 A1 ) ( mux1 B1 ) ( mux2 A1 ) ;
- scan_en_n ( enable_inverter Y ) ( mux0 B1 ) ( mux2 B1 ) ;
- data_in ( data_buffer Y ) ( f0 D ) ( f1 D ) ( mux0 B2 ) ( mux1 B2 ) ( mux2 B2 ) ;
- scan_in[0] ( PIN scan_in[0] ) ( f0 SI ) ;
- chain0_step0 ( f0 QN ) ( mux0 A2 ) ;
- chain0_mux ( mux0 Y ) ( m0 D ) ;
- scan_out[0] ( PIN scan_out[0] ) ( m0 QN ) ;
- scan_in[1] ( PIN scan_in[1] ) ( mux1 A2 ) ;
- chain1_mux ( mux1 Y ) ( m1 D ) ;
- chain1_step0 ( m1 QN ) ( f1 SI ) ;
- scan_out[1] ( PIN scan_out[1] ) ( f1 QN ) ;
- loose_mux ( mux2 Y ) ( m2 D ) ;
- loose_in ( mux2 A2 ) ;
- loose_out ( m2 QN ) ;
END NETS
END DESIGN
