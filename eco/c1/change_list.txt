# revision C1: each program bank is enabled only when it may be read or is written
# made on the spare cells of revision C's routed layout by flow/eco_a2_plan.tcl;
# flow/eco_a1.tcl applies it. cut INSTANCE PIN takes a pin off its net,
# join NET INSTANCE PIN puts it on a net (new nets are created).

# may_redirect_n = NOR2(NAND2(NOR2(e_jump, e_branch0), NOR2(e_branch1, e_branch2)), e_branch3)
# spare_10_4_nor2_1 24 um from E's flags
cut spare_10_4_nor2_1 A
cut spare_10_4_nor2_1 B
# spare_10_5_nor2_1 25 um from E's flags
cut spare_10_5_nor2_1 A
cut spare_10_5_nor2_1 B
# spare_10_2_nand2_1 24 um from E's flags
cut spare_10_2_nand2_1 A
cut spare_10_2_nand2_1 B
# spare_29_5_nor2_1 149 um from E's flags
cut spare_29_5_nor2_1 A
cut spare_29_5_nor2_1 B
join u_decode.e_jump spare_10_4_nor2_1 A
join u_decode.e_branch\[0\] spare_10_4_nor2_1 B
join c1_jump_branch0_n spare_10_4_nor2_1 Y
join u_decode.e_branch\[1\] spare_10_5_nor2_1 A
join u_decode.e_branch\[2\] spare_10_5_nor2_1 B
join c1_branch12_n spare_10_5_nor2_1 Y
join c1_jump_branch0_n spare_10_2_nand2_1 A
join c1_branch12_n spare_10_2_nand2_1 B
join c1_jump_branch012 spare_10_2_nand2_1 Y
join c1_jump_branch012 spare_29_5_nor2_1 A
join u_decode.e_branch\[3\] spare_29_5_nor2_1 B
join c1_may_redirect_n spare_29_5_nor2_1 Y

# read1 = A21OI(NOR2(next_pc9, f2_pc9), may_redirect_n, ~running)
# read0 = A21OI(INV(NAND2(next_pc9, f2_pc9)), may_redirect_n, ~running)
# spare_5_5_nor2_1 379 um from C's enable gate, chosen for its paths: group 5, beside the next_pc and f2_pc registers
cut spare_5_5_nor2_1 A
cut spare_5_5_nor2_1 B
# spare_29_6_a21oi_1 505 um from C's enable gate, chosen for its paths: group 29, between E's flags and the fetch registers
cut spare_29_6_a21oi_1 A1
cut spare_29_6_a21oi_1 A2
cut spare_29_6_a21oi_1 B1
# spare_5_3_nand2_1 379 um from C's enable gate, chosen for its paths: group 5, beside the next_pc and f2_pc registers
cut spare_5_3_nand2_1 A
cut spare_5_3_nand2_1 B
# spare_5_1_inv_2 380 um from C's enable gate, chosen for its paths: drives fetch_high to group 10
cut spare_5_1_inv_2 A
# spare_10_6_a21oi_1 439 um from C's enable gate, chosen for its paths: group 10, beside E's flags
cut spare_10_6_a21oi_1 A1
cut spare_10_6_a21oi_1 A2
cut spare_10_6_a21oi_1 B1
join u_fetch.next_pc\[9\] spare_5_5_nor2_1 A
join u_fetch.f2_pc\[9\] spare_5_5_nor2_1 B
join c1_fetch_low spare_5_5_nor2_1 Y
join c1_fetch_low spare_29_6_a21oi_1 A1
join c1_may_redirect_n spare_29_6_a21oi_1 A2
join net43113 spare_29_6_a21oi_1 B1
join c1_read1_near spare_29_6_a21oi_1 Y
join u_fetch.next_pc\[9\] spare_5_3_nand2_1 A
join u_fetch.f2_pc\[9\] spare_5_3_nand2_1 B
join c1_fetch_high_n spare_5_3_nand2_1 Y
join c1_fetch_high_n spare_5_1_inv_2 A
join c1_fetch_high spare_5_1_inv_2 Y
join c1_fetch_high spare_10_6_a21oi_1 A1
join c1_may_redirect_n spare_10_6_a21oi_1 A2
join net43113 spare_10_6_a21oi_1 B1
join c1_read0_near spare_10_6_a21oi_1 Y
# spare_29_12_buf_4 drives read1 to bank 1's gates, chosen for its paths: carries read1 round bank 0 to group 35
cut spare_29_12_buf_4 A
join c1_read1_near spare_29_12_buf_4 A
join c1_read1 spare_29_12_buf_4 X
# spare_10_12_buf_4 drives read0 to bank 0's gates, chosen for its paths: carries read0 round bank 0 to group 36
cut spare_10_12_buf_4 A
join c1_read0_near spare_10_12_buf_4 A
join c1_read0 spare_10_12_buf_4 X

# write1 = MUX2(S = addr9, A0 = addr9, A1 = we), write0 = XOR2(write1, we)
# spare_35_10_mux2_1 179 um from C's enable gate, chosen for its paths: group 35, beside pk_prog_we in the fetch channel
cut spare_35_10_mux2_1 A0
cut spare_35_10_mux2_1 A1
cut spare_35_10_mux2_1 S
# spare_35_11_xor2_1 174 um from C's enable gate, chosen for its paths: group 35, beside pk_prog_we in the fetch channel
cut spare_35_11_xor2_1 B
cut spare_35_11_xor2_1 A
join c1_pk_prog_addr9_tap spare_35_10_mux2_1 S
join c1_pk_prog_addr9_tap spare_35_10_mux2_1 A0
join u_packet.pk_prog_we spare_35_10_mux2_1 A1
join c1_write1 spare_35_10_mux2_1 X
join c1_write1 spare_35_11_xor2_1 A
join u_packet.pk_prog_we spare_35_11_xor2_1 B
join c1_write0 spare_35_11_xor2_1 X

# termk = MUX2(S = readk, A0 = writek, A1 = readk), enablek = MUX2(S = enable, A0 = enable, A1 = termk)
# spare_35_9_mux2_1 183 um from C's enable gate, chosen for its paths: bank 1's gates in group 35, west of the pins
cut spare_35_9_mux2_1 A0
cut spare_35_9_mux2_1 A1
cut spare_35_9_mux2_1 S
# spare_36_9_mux2_1 260 um from C's enable gate, chosen for its paths: bank 0's gates in group 36, east of the pins
cut spare_36_9_mux2_1 A0
cut spare_36_9_mux2_1 A1
cut spare_36_9_mux2_1 S
# spare_35_8_mux2_1 188 um from C's enable gate, chosen for its paths: bank 1's gates in group 35
cut spare_35_8_mux2_1 A0
cut spare_35_8_mux2_1 A1
cut spare_35_8_mux2_1 S
# spare_36_8_mux2_1 255 um from C's enable gate, chosen for its paths: bank 0's gates in group 36
cut spare_36_8_mux2_1 A0
cut spare_36_8_mux2_1 A1
cut spare_36_8_mux2_1 S
join c1_read1 spare_35_9_mux2_1 S
join c1_write1 spare_35_9_mux2_1 A0
join c1_read1 spare_35_9_mux2_1 A1
join c1_term1 spare_35_9_mux2_1 X
join _07298_ spare_35_8_mux2_1 S
join _07298_ spare_35_8_mux2_1 A0
join c1_term1 spare_35_8_mux2_1 A1
join c1_enable1 spare_35_8_mux2_1 X
join c1_read0 spare_36_9_mux2_1 S
join c1_write0 spare_36_9_mux2_1 A0
join c1_read0 spare_36_9_mux2_1 A1
join c1_term0 spare_36_9_mux2_1 X
join _07298_ spare_36_8_mux2_1 S
join _07298_ spare_36_8_mux2_1 A0
join c1_term0 spare_36_8_mux2_1 A1
join c1_enable0 spare_36_8_mux2_1 X

# bank 0 through a spare BUF4 269 um from its pin, chosen for its paths: bank 0's gates in group 36
# C's buffers stay on its enable and drive no pin: C's last buffer stands 224 um from it, over 100 um
cut spare_36_12_buf_4 A
cut u_fetch.u_bank0.g_512x64.u_macro A_MEN
cut u_fetch.u_bank1.g_512x64.u_macro A_MEN
join c1_enable0 spare_36_12_buf_4 A
join c1_bank0_men spare_36_12_buf_4 X
join c1_bank0_men u_fetch.u_bank0.g_512x64.u_macro A_MEN

# bank 1 through a spare BUF4 177 um from its pin, chosen for its paths: bank 1's gates in group 35
cut spare_35_12_buf_4 A
join c1_enable1 spare_35_12_buf_4 A
join c1_bank1_men spare_35_12_buf_4 X
join c1_bank1_men u_fetch.u_bank1.g_512x64.u_macro A_MEN

# u_packet.pk_prog_addr[9]'s 2 new loads take a spare BUF4 19 um from u_packet.pk_prog_addr[9]$_DFFE_PP0P_, chosen for its paths: carries pk_prog_addr[9] round bank 0 to group 35
cut spare_5_12_buf_4 A
join u_packet.pk_prog_addr\[9\] spare_5_12_buf_4 A
join c1_pk_prog_addr9_tap spare_5_12_buf_4 X

# spares used, and their distances in um from the centre of E's five flags, from the
# registers of next_pc[9], f2_pc[9] and pk_prog_addr[9], and from each bank's A_MEN pin
# spare                  cell               E_flags  next_pc9    f2_pc9  wr_addr9   A_MEN_0   A_MEN_1
# spare_10_4_nor2_1      sg13g2_nor2_1           24       239       235       219       423       491
# spare_10_5_nor2_1      sg13g2_nor2_1           25       241       237       221       423       492
# spare_10_2_nand2_1     sg13g2_nand2_1          24       235       231       216       421       489
# spare_29_5_nor2_1      sg13g2_nor2_1          149       112       135       166       490       566
# spare_5_5_nor2_1       sg13g2_nor2_1          243        79        41        35       366       443
# spare_5_3_nand2_1      sg13g2_nand2_1         247        80        43        38       367       444
# spare_5_1_inv_2        sg13g2_inv_2           250        81        45        42       367       444
# spare_29_6_a21oi_1     sg13g2_a21oi_1         148       114       136       168       491       567
# spare_10_6_a21oi_1     sg13g2_a21oi_1          26       243       239       224       425       493
# spare_35_10_mux2_1     sg13g2_mux2_1          578       509       471       424       186       185
# spare_35_11_xor2_1     sg13g2_xor2_1          575       507       470       422       182       181
# spare_35_9_mux2_1      sg13g2_mux2_1          581       510       473       426       191       190
# spare_36_9_mux2_1      sg13g2_mux2_1          430       549       519       464       256       256
# spare_35_8_mux2_1      sg13g2_mux2_1          584       512       475       428       195       195
# spare_36_8_mux2_1      sg13g2_mux2_1          430       547       516       462       252       251
# spare_29_12_buf_4      sg13g2_buf_4           130       136       156       183       496       571
# spare_10_12_buf_4      sg13g2_buf_4            42       266       262       247       437       504
# spare_35_12_buf_4      sg13g2_buf_4           572       506       469       421       178       177
# spare_36_12_buf_4      sg13g2_buf_4           432       556       526       472       269       269
# spare_5_12_buf_4       sg13g2_buf_4           217        76        39        19       365       442
