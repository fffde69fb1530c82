# revision D1: each program bank is enabled only when it may be read or is written
# made on the spare cells of revision D's routed layout by flow/eco_a2_plan.tcl;
# flow/eco_a1.tcl applies it. cut INSTANCE PIN takes a pin off its net,
# join NET INSTANCE PIN puts it on a net (new nets are created).

# may_redirect_n = NOR2(NAND2(NOR2(e_jump, e_branch0), NOR2(e_branch1, e_branch2)), e_branch3)
# spare_29_5_nor2_1 263 um from E's flags, chosen for its paths: group 29, east of bank 0, between e_jump and e_branch[0]
cut spare_29_5_nor2_1 A
cut spare_29_5_nor2_1 B
# spare_29_4_nor2_1 261 um from E's flags, chosen for its paths: group 29, beside e_branch[1]
cut spare_29_4_nor2_1 A
cut spare_29_4_nor2_1 B
# spare_29_3_nand2_1 260 um from E's flags, chosen for its paths: group 29, beside the two NOR2s
cut spare_29_3_nand2_1 A
cut spare_29_3_nand2_1 B
# spare_28_5_nor2_1 137 um from E's flags, chosen for its paths: group 28, beside e_branch[3] in the fetch channel
cut spare_28_5_nor2_1 A
cut spare_28_5_nor2_1 B
join u_decode.e_jump spare_29_5_nor2_1 A
join u_decode.e_branch\[0\] spare_29_5_nor2_1 B
join d1_jump_branch0_n spare_29_5_nor2_1 Y
join u_decode.e_branch\[1\] spare_29_4_nor2_1 A
join u_decode.e_branch\[2\] spare_29_4_nor2_1 B
join d1_branch12_n spare_29_4_nor2_1 Y
join d1_jump_branch0_n spare_29_3_nand2_1 A
join d1_branch12_n spare_29_3_nand2_1 B
join d1_jump_branch012 spare_29_3_nand2_1 Y
join d1_jump_branch012 spare_28_5_nor2_1 A
join u_decode.e_branch\[3\] spare_28_5_nor2_1 B
join d1_may_redirect_n_near spare_28_5_nor2_1 Y
# spare_28_12_buf_4 drives may_redirect_n to both read gates, chosen for its paths: drives may_redirect_n from the channel round bank 0 to groups 4 and 26
cut spare_28_12_buf_4 A
join d1_may_redirect_n_near spare_28_12_buf_4 A
join d1_may_redirect_n spare_28_12_buf_4 X

# read1 = A21OI(NOR2(next_pc9, f2_pc9), may_redirect_n, ~running)
# read0 = A21OI(INV(NAND2(next_pc9, f2_pc9)), may_redirect_n, ~running)
# spare_5_5_nor2_1 246 um from D's enable gate, chosen for its paths: group 5, beside the f2_pc register
cut spare_5_5_nor2_1 A
cut spare_5_5_nor2_1 B
# spare_26_6_a21oi_1 163 um from D's enable gate, chosen for its paths: bank 1's read gate in group 26, the nearest other a21oi
cut spare_26_6_a21oi_1 A1
cut spare_26_6_a21oi_1 A2
cut spare_26_6_a21oi_1 B1
# spare_5_3_nand2_1 247 um from D's enable gate, chosen for its paths: group 5, beside the f2_pc register
cut spare_5_3_nand2_1 A
cut spare_5_3_nand2_1 B
# spare_5_1_inv_2 247 um from D's enable gate, chosen for its paths: group 5, drives fetch_high down to group 4
cut spare_5_1_inv_2 A
# spare_4_6_a21oi_1 16 um from D's enable gate, chosen for its paths: bank 0's gates in group 4, beside A's enable gate and the chain's first inverter
cut spare_4_6_a21oi_1 A1
cut spare_4_6_a21oi_1 A2
cut spare_4_6_a21oi_1 B1
join d1_next_pc9_tap spare_5_5_nor2_1 A
join u_fetch.f2_pc\[9\] spare_5_5_nor2_1 B
join d1_fetch_low spare_5_5_nor2_1 Y
join d1_fetch_low spare_26_6_a21oi_1 A1
join d1_may_redirect_n spare_26_6_a21oi_1 A2
join _01579_ spare_26_6_a21oi_1 B1
join d1_read1 spare_26_6_a21oi_1 Y
join d1_next_pc9_tap spare_5_3_nand2_1 A
join u_fetch.f2_pc\[9\] spare_5_3_nand2_1 B
join d1_fetch_high_n spare_5_3_nand2_1 Y
join d1_fetch_high_n spare_5_1_inv_2 A
join d1_fetch_high spare_5_1_inv_2 Y
join d1_fetch_high spare_4_6_a21oi_1 A1
join d1_may_redirect_n spare_4_6_a21oi_1 A2
join _01579_ spare_4_6_a21oi_1 B1
join d1_read0 spare_4_6_a21oi_1 Y

# write1 = MUX2(S = addr9, A0 = addr9, A1 = we), write0 = XOR2(write1, we)
# spare_5_10_mux2_1 246 um from D's enable gate, chosen for its paths: group 5, beside pk_prog_we and pk_prog_addr
cut spare_5_10_mux2_1 A0
cut spare_5_10_mux2_1 A1
cut spare_5_10_mux2_1 S
# spare_5_11_xor2_1 246 um from D's enable gate, chosen for its paths: group 5, beside pk_prog_we and pk_prog_addr
cut spare_5_11_xor2_1 B
cut spare_5_11_xor2_1 A
join u_packet.pk_prog_addr\[9\] spare_5_10_mux2_1 S
join u_packet.pk_prog_addr\[9\] spare_5_10_mux2_1 A0
join u_packet.pk_prog_we spare_5_10_mux2_1 A1
join d1_write1 spare_5_10_mux2_1 X
join d1_write1 spare_5_11_xor2_1 A
join u_packet.pk_prog_we spare_5_11_xor2_1 B
join d1_write0 spare_5_11_xor2_1 X

# termk = MUX2(S = readk, A0 = writek, A1 = readk), enablek = MUX2(S = enable, A0 = enable, A1 = termk)
# spare_26_8_mux2_1 167 um from D's enable gate, chosen for its paths: beside bank 1's read gate
cut spare_26_8_mux2_1 A0
cut spare_26_8_mux2_1 A1
cut spare_26_8_mux2_1 S
# spare_4_8_mux2_1 11 um from D's enable gate, chosen for its paths: bank 0's gates in group 4
cut spare_4_8_mux2_1 A0
cut spare_4_8_mux2_1 A1
cut spare_4_8_mux2_1 S
# spare_4_10_mux2_1 4 um from D's enable gate, chosen for its paths: beside the turn buffer in group 4
cut spare_4_10_mux2_1 A0
cut spare_4_10_mux2_1 A1
cut spare_4_10_mux2_1 S
# spare_4_9_mux2_1 6 um from D's enable gate, chosen for its paths: bank 0's gates in group 4
cut spare_4_9_mux2_1 A0
cut spare_4_9_mux2_1 A1
cut spare_4_9_mux2_1 S
join d1_read1 spare_26_8_mux2_1 S
join d1_write1 spare_26_8_mux2_1 A0
join d1_read1 spare_26_8_mux2_1 A1
join d1_term1 spare_26_8_mux2_1 X
join _06679_ spare_4_10_mux2_1 S
join _06679_ spare_4_10_mux2_1 A0
join d1_term1 spare_4_10_mux2_1 A1
join d1_enable1 spare_4_10_mux2_1 X
join d1_read0 spare_4_8_mux2_1 S
join d1_write0 spare_4_8_mux2_1 A0
join d1_read0 spare_4_8_mux2_1 A1
join d1_term0 spare_4_8_mux2_1 X
join _06679_ spare_4_9_mux2_1 S
join _06679_ spare_4_9_mux2_1 A0
join d1_term0 spare_4_9_mux2_1 A1
join d1_enable0 spare_4_9_mux2_1 X

# bank 0 through D's inverters (49 um from its pin); bank 1 leaves their net
cut rebuffer54622 A
join d1_enable0 rebuffer54622 A
cut u_fetch.u_bank1.g_512x64.u_macro A_MEN

# bank 1 through two spare BUF4s, 11 um from D's first inverter and 177 um from its pin, chosen for its paths: nearest bank 1's pin
cut spare_4_12_buf_4 A
cut spare_27_12_buf_4 A
join d1_enable1 spare_4_12_buf_4 A
join d1_enable1_turn spare_4_12_buf_4 X
join d1_enable1_turn spare_27_12_buf_4 A
join d1_bank1_men spare_27_12_buf_4 X
join d1_bank1_men u_fetch.u_bank1.g_512x64.u_macro A_MEN

# u_fetch.next_pc[9] drives 7 loads, over the fanout limit of 8 with its 2 new ones: they take a spare BUF4 18 um from u_fetch.next_pc[9]$_DFFE_PP0P_
cut spare_1_12_buf_4 A
join u_fetch.next_pc\[9\] spare_1_12_buf_4 A
join d1_next_pc9_tap spare_1_12_buf_4 X

# spares used, and their distances in um from the centre of E's five flags, from the
# registers of next_pc[9], f2_pc[9] and pk_prog_addr[9], and from each bank's A_MEN pin
# spare                  cell               E_flags  next_pc9    f2_pc9  wr_addr9   A_MEN_0   A_MEN_1
# spare_29_5_nor2_1      sg13g2_nor2_1          263       876       648       645       566       602
# spare_29_4_nor2_1      sg13g2_nor2_1          261       874       646       643       564       601
# spare_29_3_nand2_1     sg13g2_nand2_1         260       872       644       642       562       599
# spare_28_5_nor2_1      sg13g2_nor2_1          137       834       691       698       244       243
# spare_5_5_nor2_1       sg13g2_nor2_1          620       234        21        33       606       685
# spare_5_3_nand2_1      sg13g2_nand2_1         622       230        25        37       606       685
# spare_5_1_inv_2        sg13g2_inv_2           624       226        28        40       606       685
# spare_26_6_a21oi_1     sg13g2_a21oi_1         448       387       162       163       489       567
# spare_4_6_a21oi_1      sg13g2_a21oi_1         435       348       239       251       364       443
# spare_5_10_mux2_1      sg13g2_mux2_1          611       251         5        16       605       684
# spare_5_11_xor2_1      sg13g2_xor2_1          609       256         4        12       605       684
# spare_26_8_mux2_1      sg13g2_mux2_1          445       392       166       167       490       568
# spare_4_8_mux2_1       sg13g2_mux2_1          430       352       238       251       364       443
# spare_4_10_mux2_1      sg13g2_mux2_1          423       359       238       250       363       442
# spare_4_9_mux2_1       sg13g2_mux2_1          426       356       238       250       364       442
# spare_28_12_buf_4      sg13g2_buf_4           128       850       701       707       269       269
# spare_4_12_buf_4       sg13g2_buf_4           417       365       238       250       363       442
# spare_27_12_buf_4      sg13g2_buf_4           489       668       662       676       178       177
# spare_1_12_buf_4       sg13g2_buf_4           765        18       245       256       658       731
