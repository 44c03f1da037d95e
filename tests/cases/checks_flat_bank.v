module window_bank (clk,
    d,
    q);
 input clk;
 input d;
 output q;

 wire clock_1;
 wire clock_2;
 wire clock_3;
 wire clock_4;
 wire clock_5;
 wire clock_6;
 wire clock_7;
 wire clock_8;
 wire clock_9;
 wire clock_10;
 wire clock_11;
 wire clock_12;
 wire clock_13;
 wire clock_14;
 wire clock_15;
 wire clock_16;
 wire clock_17;
 wire clock_18;
 wire clock_19;
 wire clock_20;
 wire clock_21;
 wire clock_22;
 wire clock_23;
 wire clock_24;
 wire clock_25;
 wire clock_26;
 wire clock_27;
 wire clock_28;
 wire clock_29;
 wire clock_30;
 wire clock_31;
 wire clock_32;
 wire clock_33;
 wire clock_34;
 wire clock_35;
 wire clock_36;
 wire clock_37;
 wire clock_38;
 wire clock_39;
 wire clock_40;

 BUFx2_ASAP7_75t_L clock_buffer1 (.A(clk),
    .Y(clock_1));
 BUFx2_ASAP7_75t_L clock_buffer2 (.A(clock_1),
    .Y(clock_2));
 BUFx2_ASAP7_75t_L clock_buffer3 (.A(clock_2),
    .Y(clock_3));
 BUFx2_ASAP7_75t_L clock_buffer4 (.A(clock_3),
    .Y(clock_4));
 BUFx2_ASAP7_75t_L clock_buffer5 (.A(clock_4),
    .Y(clock_5));
 BUFx2_ASAP7_75t_L clock_buffer6 (.A(clock_5),
    .Y(clock_6));
 BUFx2_ASAP7_75t_L clock_buffer7 (.A(clock_6),
    .Y(clock_7));
 BUFx2_ASAP7_75t_L clock_buffer8 (.A(clock_7),
    .Y(clock_8));
 BUFx2_ASAP7_75t_L clock_buffer9 (.A(clock_8),
    .Y(clock_9));
 BUFx2_ASAP7_75t_L clock_buffer10 (.A(clock_9),
    .Y(clock_10));
 BUFx2_ASAP7_75t_L clock_buffer11 (.A(clock_10),
    .Y(clock_11));
 BUFx2_ASAP7_75t_L clock_buffer12 (.A(clock_11),
    .Y(clock_12));
 BUFx2_ASAP7_75t_L clock_buffer13 (.A(clock_12),
    .Y(clock_13));
 BUFx2_ASAP7_75t_L clock_buffer14 (.A(clock_13),
    .Y(clock_14));
 BUFx2_ASAP7_75t_L clock_buffer15 (.A(clock_14),
    .Y(clock_15));
 BUFx2_ASAP7_75t_L clock_buffer16 (.A(clock_15),
    .Y(clock_16));
 BUFx2_ASAP7_75t_L clock_buffer17 (.A(clock_16),
    .Y(clock_17));
 BUFx2_ASAP7_75t_L clock_buffer18 (.A(clock_17),
    .Y(clock_18));
 BUFx2_ASAP7_75t_L clock_buffer19 (.A(clock_18),
    .Y(clock_19));
 BUFx2_ASAP7_75t_L clock_buffer20 (.A(clock_19),
    .Y(clock_20));
 BUFx2_ASAP7_75t_L clock_buffer21 (.A(clock_20),
    .Y(clock_21));
 BUFx2_ASAP7_75t_L clock_buffer22 (.A(clock_21),
    .Y(clock_22));
 BUFx2_ASAP7_75t_L clock_buffer23 (.A(clock_22),
    .Y(clock_23));
 BUFx2_ASAP7_75t_L clock_buffer24 (.A(clock_23),
    .Y(clock_24));
 BUFx2_ASAP7_75t_L clock_buffer25 (.A(clock_24),
    .Y(clock_25));
 BUFx2_ASAP7_75t_L clock_buffer26 (.A(clock_25),
    .Y(clock_26));
 BUFx2_ASAP7_75t_L clock_buffer27 (.A(clock_26),
    .Y(clock_27));
 BUFx2_ASAP7_75t_L clock_buffer28 (.A(clock_27),
    .Y(clock_28));
 BUFx2_ASAP7_75t_L clock_buffer29 (.A(clock_28),
    .Y(clock_29));
 BUFx2_ASAP7_75t_L clock_buffer30 (.A(clock_29),
    .Y(clock_30));
 BUFx2_ASAP7_75t_L clock_buffer31 (.A(clock_30),
    .Y(clock_31));
 BUFx2_ASAP7_75t_L clock_buffer32 (.A(clock_31),
    .Y(clock_32));
 BUFx2_ASAP7_75t_L clock_buffer33 (.A(clock_32),
    .Y(clock_33));
 BUFx2_ASAP7_75t_L clock_buffer34 (.A(clock_33),
    .Y(clock_34));
 BUFx2_ASAP7_75t_L clock_buffer35 (.A(clock_34),
    .Y(clock_35));
 BUFx2_ASAP7_75t_L clock_buffer36 (.A(clock_35),
    .Y(clock_36));
 BUFx2_ASAP7_75t_L clock_buffer37 (.A(clock_36),
    .Y(clock_37));
 BUFx2_ASAP7_75t_L clock_buffer38 (.A(clock_37),
    .Y(clock_38));
 BUFx2_ASAP7_75t_L clock_buffer39 (.A(clock_38),
    .Y(clock_39));
 BUFx2_ASAP7_75t_L clock_buffer40 (.A(clock_39),
    .Y(clock_40));
 DFFHQNx1_ASAP7_75t_L register (.CLK(clock_40),
    .D(d),
    .QN(q));
endmodule
