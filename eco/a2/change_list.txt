# revision A2: each program bank is enabled only when it may be read or is written
# made on the spare cells of revision A1's routed layout by flow/eco_a2_plan.tcl;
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
join a2_jump_branch0_n spare_10_5_nor2_1 Y
join u_decode.e_branch\[1\] spare_10_4_nor2_1 A
join u_decode.e_branch\[2\] spare_10_4_nor2_1 B
join a2_branch12_n spare_10_4_nor2_1 Y
join a2_jump_branch0_n spare_10_3_nand2_1 A
join a2_branch12_n spare_10_3_nand2_1 B
join a2_jump_branch012 spare_10_3_nand2_1 Y
join a2_jump_branch012 spare_29_5_nor2_1 A
join u_decode.e_branch\[3\] spare_29_5_nor2_1 B
join a2_may_redirect_n spare_29_5_nor2_1 Y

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
join u_fetch.f2_pc\[9\] spare_5_5_nor2_1 B
join a2_fetch_low spare_5_5_nor2_1 Y
join a2_fetch_low spare_5_6_a21oi_1 A1
join a2_may_redirect_n spare_5_6_a21oi_1 A2
join _04497_ spare_5_6_a21oi_1 B1
join a2_read1 spare_5_6_a21oi_1 Y
join u_fetch.next_pc\[9\] spare_5_3_nand2_1 A
join u_fetch.f2_pc\[9\] spare_5_3_nand2_1 B
join a2_fetch_high_n spare_5_3_nand2_1 Y
join a2_fetch_high_n spare_5_1_inv_2 A
join a2_fetch_high spare_5_1_inv_2 Y
join a2_fetch_high spare_29_6_a21oi_1 A1
join a2_may_redirect_n spare_29_6_a21oi_1 A2
join _04497_ spare_29_6_a21oi_1 B1
join a2_read0 spare_29_6_a21oi_1 Y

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
join a2_write1 spare_5_10_mux2_1 X
join a2_write1 spare_5_11_xor2_1 A
join u_packet.pk_prog_we spare_5_11_xor2_1 B
join a2_write0 spare_5_11_xor2_1 X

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
join a2_read1 spare_5_9_mux2_1 S
join a2_write1 spare_5_9_mux2_1 A0
join a2_read1 spare_5_9_mux2_1 A1
join a2_term1 spare_5_9_mux2_1 X
join _06921_ spare_29_8_mux2_1 S
join _06921_ spare_29_8_mux2_1 A0
join a2_term1 spare_29_8_mux2_1 A1
join a2_enable1 spare_29_8_mux2_1 X
join a2_read0 spare_5_8_mux2_1 S
join a2_write0 spare_5_8_mux2_1 A0
join a2_read0 spare_5_8_mux2_1 A1
join a2_term0 spare_5_8_mux2_1 X
join _06921_ spare_29_9_mux2_1 S
join _06921_ spare_29_9_mux2_1 A0
join a2_term0 spare_29_9_mux2_1 A1
join a2_enable0 spare_29_9_mux2_1 X

# bank 0 through A's inverters (44 um from its pin); bank 1 leaves their net
cut rebuffer57692 A
join a2_enable0 rebuffer57692 A
cut u_fetch.u_bank1.g_512x64.u_macro A_MEN

# bank 1 through two spare BUF4s, 76 um from A's first inverter and 177 um from its pin
cut spare_10_12_buf_4 A
cut spare_35_12_buf_4 A
join a2_enable1 spare_10_12_buf_4 A
join a2_enable1_turn spare_10_12_buf_4 X
join a2_enable1_turn spare_35_12_buf_4 A
join a2_bank1_men spare_35_12_buf_4 X
join a2_bank1_men u_fetch.u_bank1.g_512x64.u_macro A_MEN
