instance,cell,pin,net
# alarm_seen clear gated by the synchronized alarm
spare_north3_22_AO22x1,AO22x1_ASAP7_75t_L,A1,_47888_
spare_north3_22_AO22x1,AO22x1_ASAP7_75t_L,A2,net12472
spare_north3_22_AO22x1,AO22x1_ASAP7_75t_L,B1,spare_north3_tie1
spare_north3_22_AO22x1,AO22x1_ASAP7_75t_L,B2,spare_north3_tie1
spare_north3_22_AO22x1,AO22x1_ASAP7_75t_L,Y,alarm_clear_gated
_87875_,OA21x2_ASAP7_75t_L,A2,alarm_clear_gated
# STATUS bit 5 in the read multiplexer
spare_north3_21_AO22x1,AO22x1_ASAP7_75t_L,A1,_37690_
spare_north3_21_AO22x1,AO22x1_ASAP7_75t_L,A2,_37693_
spare_north3_21_AO22x1,AO22x1_ASAP7_75t_L,B1,_37690_
spare_north3_21_AO22x1,AO22x1_ASAP7_75t_L,B2,overflow_seen_n
spare_north3_21_AO22x1,AO22x1_ASAP7_75t_L,Y,read_data_5_select
_74217_,AO32x1_ASAP7_75t_L,A3,read_data_5_select
# overflow_seen clear: STATUS write with strobe 0 and bit 5
spare_north3_11_NOR2x1,NOR2x1_ASAP7_75t_L,A,net12574
spare_north3_11_NOR2x1,NOR2x1_ASAP7_75t_L,B,_03604_
spare_north3_11_NOR2x1,NOR2x1_ASAP7_75t_L,Y,overflow_clear_strobe
spare_north3_7_NAND2x1,NAND2x1_ASAP7_75t_L,A,overflow_clear_strobe
spare_north3_7_NAND2x1,NAND2x1_ASAP7_75t_L,B,_47887_
spare_north3_7_NAND2x1,NAND2x1_ASAP7_75t_L,Y,overflow_clear_write_n
spare_north3_12_NOR2x1,NOR2x1_ASAP7_75t_L,A,overflow_clear_write_n
spare_north3_12_NOR2x1,NOR2x1_ASAP7_75t_L,B,_37693_
spare_north3_12_NOR2x1,NOR2x1_ASAP7_75t_L,Y,overflow_clear
# overflow_seen next state, set winning over clear, synchronous core reset
spare_north3_9_NOR2xp33,NOR2xp33_ASAP7_75t_L,A,overflow_seen_n
spare_north3_9_NOR2xp33,NOR2xp33_ASAP7_75t_L,B,overflow_clear
spare_north3_9_NOR2xp33,NOR2xp33_ASAP7_75t_L,Y,overflow_seen_kept
spare_north3_10_NOR2xp33,NOR2xp33_ASAP7_75t_L,A,net12490
spare_north3_10_NOR2xp33,NOR2xp33_ASAP7_75t_L,B,net12484
spare_north3_10_NOR2xp33,NOR2xp33_ASAP7_75t_L,Y,overflow_set
spare_north3_23_AOI22xp5,AOI22xp5_ASAP7_75t_L,A1,overflow_set
spare_north3_23_AOI22xp5,AOI22xp5_ASAP7_75t_L,A2,overflow_set
spare_north3_23_AOI22xp5,AOI22xp5_ASAP7_75t_L,B1,overflow_seen_kept
spare_north3_23_AOI22xp5,AOI22xp5_ASAP7_75t_L,B2,overflow_seen_kept
spare_north3_23_AOI22xp5,AOI22xp5_ASAP7_75t_L,Y,overflow_next_n
spare_north3_24_AOI22xp5,AOI22xp5_ASAP7_75t_L,A1,net12778
spare_north3_24_AOI22xp5,AOI22xp5_ASAP7_75t_L,A2,net12778
spare_north3_24_AOI22xp5,AOI22xp5_ASAP7_75t_L,B1,overflow_next_n
spare_north3_24_AOI22xp5,AOI22xp5_ASAP7_75t_L,B2,overflow_next_n
spare_north3_24_AOI22xp5,AOI22xp5_ASAP7_75t_L,Y,overflow_seen_next
# overflow_seen register, outside the scan chains
spare_north3_29_SDFHx1,SDFHx1_ASAP7_75t_L,CLK,clknet_leaf_156_clk_regs
spare_north3_29_SDFHx1,SDFHx1_ASAP7_75t_L,QN,overflow_seen_n
spare_north3_29_SDFHx1,SDFHx1_ASAP7_75t_L,D,overflow_seen_next
spare_north3_29_SDFHx1,SDFHx1_ASAP7_75t_L,SE,spare_north3_tie3
spare_north3_29_SDFHx1,SDFHx1_ASAP7_75t_L,SI,spare_north3_tie3
