# revision B1: each program bank is enabled only when it may be read or is written
# made on the spare cells of revision B's routed layout by flow/eco_a2_plan.tcl;
# flow/eco_a1.tcl applies it. cut INSTANCE PIN takes a pin off its net,
# join NET INSTANCE PIN puts it on a net (new nets are created).

# may_redirect_n = NOR2(NAND2(NOR2(e_jump, e_branch0), NOR2(e_branch1, e_branch2)), e_branch3)
# spare_10_5_nor2_1 74 um from E's flags
cut spare_10_5_nor2_1 A
cut spare_10_5_nor2_1 B
# spare_10_4_nor2_1 76 um from E's flags
cut spare_10_4_nor2_1 A
cut spare_10_4_nor2_1 B
# spare_10_3_nand2_1 78 um from E's flags
cut spare_10_3_nand2_1 A
cut spare_10_3_nand2_1 B
# spare_29_5_nor2_1 234 um from E's flags
cut spare_29_5_nor2_1 A
cut spare_29_5_nor2_1 B
join u_decode.e_jump spare_10_5_nor2_1 A
join u_decode.e_branch\[0\] spare_10_5_nor2_1 B
join b1_jump_branch0_n spare_10_5_nor2_1 Y
join u_decode.e_branch\[1\] spare_10_4_nor2_1 A
join u_decode.e_branch\[2\] spare_10_4_nor2_1 B
join b1_branch12_n spare_10_4_nor2_1 Y
join b1_jump_branch0_n spare_10_3_nand2_1 A
join b1_branch12_n spare_10_3_nand2_1 B
join b1_jump_branch012 spare_10_3_nand2_1 Y
join b1_jump_branch012 spare_29_5_nor2_1 A
join u_decode.e_branch\[3\] spare_29_5_nor2_1 B
join b1_may_redirect_n spare_29_5_nor2_1 Y

# read1 = A21OI(NOR2(next_pc9, f2_pc9), may_redirect_n, ~running)
# read0 = A21OI(INV(NAND2(next_pc9, f2_pc9)), may_redirect_n, ~running)
# spare_5_5_nor2_1 44 um from A's enable gate
cut spare_5_5_nor2_1 A
cut spare_5_5_nor2_1 B
# spare_5_6_a21oi_1 42 um from A's enable gate
cut spare_5_6_a21oi_1 A1
cut spare_5_6_a21oi_1 A2
cut spare_5_6_a21oi_1 B1
# spare_5_3_nand2_1 48 um from A's enable gate
cut spare_5_3_nand2_1 A
cut spare_5_3_nand2_1 B
# spare_5_1_inv_2 51 um from A's enable gate
cut spare_5_1_inv_2 A
# spare_29_6_a21oi_1 166 um from A's enable gate
cut spare_29_6_a21oi_1 A1
cut spare_29_6_a21oi_1 A2
cut spare_29_6_a21oi_1 B1
join u_fetch.next_pc\[9\] spare_5_5_nor2_1 A
join b1_f2_pc9_tap spare_5_5_nor2_1 B
join b1_fetch_low spare_5_5_nor2_1 Y
join b1_fetch_low spare_5_6_a21oi_1 A1
join b1_may_redirect_n spare_5_6_a21oi_1 A2
join _04497_ spare_5_6_a21oi_1 B1
join b1_read1 spare_5_6_a21oi_1 Y
join u_fetch.next_pc\[9\] spare_5_3_nand2_1 A
join b1_f2_pc9_tap spare_5_3_nand2_1 B
join b1_fetch_high_n spare_5_3_nand2_1 Y
join b1_fetch_high_n spare_5_1_inv_2 A
join b1_fetch_high spare_5_1_inv_2 Y
join b1_fetch_high spare_29_6_a21oi_1 A1
join b1_may_redirect_n spare_29_6_a21oi_1 A2
join _04497_ spare_29_6_a21oi_1 B1
join b1_read0 spare_29_6_a21oi_1 Y

# write1 = MUX2(S = addr9, A0 = addr9, A1 = we), write0 = XOR2(write1, we)
# spare_5_10_mux2_1 30 um from A's enable gate
cut spare_5_10_mux2_1 A0
cut spare_5_10_mux2_1 A1
cut spare_5_10_mux2_1 S
# spare_5_11_xor2_1 28 um from A's enable gate
cut spare_5_11_xor2_1 B
cut spare_5_11_xor2_1 A
join u_packet.pk_prog_addr\[9\] spare_5_10_mux2_1 S
join u_packet.pk_prog_addr\[9\] spare_5_10_mux2_1 A0
join u_packet.pk_prog_we spare_5_10_mux2_1 A1
join b1_write1 spare_5_10_mux2_1 X
join b1_write1 spare_5_11_xor2_1 A
join u_packet.pk_prog_we spare_5_11_xor2_1 B
join b1_write0 spare_5_11_xor2_1 X

# termk = MUX2(S = readk, A0 = writek, A1 = readk), enablek = MUX2(S = enable, A0 = enable, A1 = termk)
# spare_5_9_mux2_1 34 um from A's enable gate
cut spare_5_9_mux2_1 A0
cut spare_5_9_mux2_1 A1
cut spare_5_9_mux2_1 S
# spare_5_8_mux2_1 37 um from A's enable gate
cut spare_5_8_mux2_1 A0
cut spare_5_8_mux2_1 A1
cut spare_5_8_mux2_1 S
# spare_29_8_mux2_1 169 um from A's enable gate
cut spare_29_8_mux2_1 A0
cut spare_29_8_mux2_1 A1
cut spare_29_8_mux2_1 S
# spare_29_9_mux2_1 172 um from A's enable gate
cut spare_29_9_mux2_1 A0
cut spare_29_9_mux2_1 A1
cut spare_29_9_mux2_1 S
join b1_read1 spare_5_9_mux2_1 S
join b1_write1 spare_5_9_mux2_1 A0
join b1_read1 spare_5_9_mux2_1 A1
join b1_term1 spare_5_9_mux2_1 X
join _06921_ spare_29_8_mux2_1 S
join _06921_ spare_29_8_mux2_1 A0
join b1_term1 spare_29_8_mux2_1 A1
join b1_enable1 spare_29_8_mux2_1 X
join b1_read0 spare_5_8_mux2_1 S
join b1_write0 spare_5_8_mux2_1 A0
join b1_read0 spare_5_8_mux2_1 A1
join b1_term0 spare_5_8_mux2_1 X
join _06921_ spare_29_9_mux2_1 S
join _06921_ spare_29_9_mux2_1 A0
join b1_term0 spare_29_9_mux2_1 A1
join b1_enable0 spare_29_9_mux2_1 X

# bank 0 through A's inverters (44 um from its pin); bank 1 leaves their net
cut rebuffer57692 A
join b1_enable0 rebuffer57692 A
cut u_fetch.u_bank1.g_512x64.u_macro A_MEN

# bank 1 through two spare BUF4s, 76 um from A's first inverter and 177 um from its pin
cut spare_10_12_buf_4 A
cut spare_35_12_buf_4 A
join b1_enable1 spare_10_12_buf_4 A
join b1_enable1_turn spare_10_12_buf_4 X
join b1_enable1_turn spare_35_12_buf_4 A
join b1_bank1_men spare_35_12_buf_4 X
join b1_bank1_men u_fetch.u_bank1.g_512x64.u_macro A_MEN

# u_fetch.f2_pc[9]'s 2 new loads take a spare BUF4 34 um from u_fetch.f2_pc[9]$_DFFE_PP0P_, chosen for its paths: the BUF4 of group 5, 34 um from the f2_pc[9] register
cut spare_5_12_buf_4 A
join u_fetch.f2_pc\[9\] spare_5_12_buf_4 A
join b1_f2_pc9_tap spare_5_12_buf_4 X

# spares used, and their distances in um from the centre of E's five flags, from the
# registers of next_pc[9], f2_pc[9] and pk_prog_addr[9], and from each bank's A_MEN pin
# spare                  cell               E_flags  next_pc9    f2_pc9  wr_addr9   A_MEN_0   A_MEN_1
# spare_10_5_nor2_1      sg13g2_nor2_1           74       412       230       250       423       492
# spare_10_4_nor2_1      sg13g2_nor2_1           76       410       228       248       423       491
# spare_10_3_nand2_1     sg13g2_nand2_1          78       408       226       246       422       490
# spare_29_5_nor2_1      sg13g2_nor2_1          234       288       132       182       490       566
# spare_5_5_nor2_1       sg13g2_nor2_1          324       168        41        15       366       443
# spare_5_3_nand2_1      sg13g2_nand2_1         328       165        43        16       367       444
# spare_5_1_inv_2        sg13g2_inv_2           332       161        45        17       367       444
# spare_5_6_a21oi_1      sg13g2_a21oi_1         322       170        40        15       366       443
# spare_29_6_a21oi_1     sg13g2_a21oi_1         232       290       134       184       491       567
# spare_5_10_mux2_1      sg13g2_mux2_1          307       185        34        23       365       442
# spare_5_11_xor2_1      sg13g2_xor2_1          302       189        34        27       365       442
# spare_5_9_mux2_1       sg13g2_mux2_1          311       181        35        20       365       442
# spare_5_8_mux2_1       sg13g2_mux2_1          316       176        37        17       366       443
# spare_29_8_mux2_1      sg13g2_mux2_1          227       296       139       188       492       568
# spare_29_9_mux2_1      sg13g2_mux2_1          223       301       143       191       493       569
# spare_10_12_buf_4      sg13g2_buf_4            49       437       256       276       437       504
# spare_35_12_buf_4      sg13g2_buf_4           611       465       467       413       178       177
# spare_5_12_buf_4       sg13g2_buf_4           298       193        34        30       365       442
