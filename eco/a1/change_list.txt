# revision A1: status reply bit 26 is the truncation flag
# made on the spare cells of revision A's routed layout by flow/eco_a1_plan.tcl;
# flow/eco_a1.tcl applies it. cut INSTANCE PIN takes a pin off its net,
# join NET INSTANCE PIN puts it on a net (new nets are created).

# the cut of a slice that the program has left with sync (36 um from the error flag)
# cut_n = NAND2(cut_off, discard), cut_off = INV(~cut_off)
cut spare_30_1_inv_2 A
cut spare_30_3_nand2_1 A
cut spare_30_3_nand2_1 B
join _05962_ spare_30_1_inv_2 A    # ~cut_off: a configuration packet before the end mark
join a1_cut_off spare_30_1_inv_2 Y
join a1_cut_off spare_30_3_nand2_1 A
join u_packet.discard spare_30_3_nand2_1 B    # discard: the program has left the slice
join a1_cut_n spare_30_3_nand2_1 Y

# the bitstream error flag (status bit 31) also takes the cut
# error <= NAND2(INV(error_next), cut_n)
cut spare_30_0_inv_2 A
cut spare_30_2_nand2_1 A
cut spare_30_2_nand2_1 B
cut u_bitstream.err_q$_DFF_PP0_ D
join _23989_ spare_30_0_inv_2 A    # revision A's next state of the error flag
join a1_error_next_n spare_30_0_inv_2 Y
join a1_error_next_n spare_30_2_nand2_1 A
join a1_cut_n spare_30_2_nand2_1 B
join a1_error_next spare_30_2_nand2_1 Y
join a1_error_next u_bitstream.err_q$_DFF_PP0_ D

# the flag register, a spare scan flip-flop (61 um from the underflow inverter)
# flag <= INV(A21OI(flag, ~reply, NAND2(NOR2(underflow, pk_force_end), cut_n)))
cut spare_7_15_sdfrbpq_1 D
cut spare_7_15_sdfrbpq_1 SCD
cut spare_7_5_nor2_1 A
cut spare_7_5_nor2_1 B
cut spare_7_3_nand2_1 A
cut spare_7_3_nand2_1 B
cut spare_7_6_a21oi_1 A1
cut spare_7_6_a21oi_1 A2
cut spare_7_6_a21oi_1 B1
cut spare_7_1_inv_2 A
cut spare_12_12_buf_4 A
join _17540_ spare_7_5_nor2_1 A    # underflow: a symbol reads past the slice's end
join u_packet.pk_force_end spare_7_5_nor2_1 B    # pk_force_end: a configuration packet ends the slice
join a1_truncation_set_n spare_7_5_nor2_1 Y
join a1_truncation_set_n spare_7_3_nand2_1 A
join a1_cut_n spare_7_3_nand2_1 B
join a1_truncation_set spare_7_3_nand2_1 Y
join a1_truncation spare_7_6_a21oi_1 A1
cut spare_7_0_inv_2 A
join _07421_ spare_7_0_inv_2 A    # reply: the status reply clears the flag
join a1_reply_n spare_7_0_inv_2 Y
join a1_reply_n spare_7_6_a21oi_1 A2
join a1_truncation_set spare_7_6_a21oi_1 B1
join a1_truncation_next_n spare_7_6_a21oi_1 Y
join a1_truncation_next_n spare_7_1_inv_2 A
join a1_truncation_next spare_7_1_inv_2 Y
join a1_truncation_next spare_7_15_sdfrbpq_1 D
join a1_truncation spare_7_15_sdfrbpq_1 Q

# the flag's fanout to the header queue (97 um from the entries' centre)
join a1_truncation spare_12_12_buf_4 A
join a1_truncation_buffered spare_12_12_buf_4 X

# each header-queue entry loads bit 26 from the hdr word or, for a status reply, from the flag
# bit26 <= MUX2(S = ~hdr_here, A0 = hdr_here & hdr bit 26, A1 = flag); ~hdr_here is the entry's bit 32 input
# entry 0 (76 um)
cut spare_12_10_mux2_1 A0
cut spare_12_10_mux2_1 A1
cut spare_12_10_mux2_1 S
cut u_hdr_out.g_entry\[0\].value\[26\]$_DFF_PP0_ D
join _21657_ spare_12_10_mux2_1 A0
join a1_truncation_buffered spare_12_10_mux2_1 A1
join net56046 spare_12_10_mux2_1 S
join a1_entry0_bit26 spare_12_10_mux2_1 X
join a1_entry0_bit26 u_hdr_out.g_entry\[0\].value\[26\]$_DFF_PP0_ D
# entry 1 (87 um)
cut spare_12_9_mux2_1 A0
cut spare_12_9_mux2_1 A1
cut spare_12_9_mux2_1 S
cut u_hdr_out.g_entry\[1\].value\[26\]$_DFF_PP0_ D
join _21729_ spare_12_9_mux2_1 A0
join a1_truncation_buffered spare_12_9_mux2_1 A1
join net56056 spare_12_9_mux2_1 S
join a1_entry1_bit26 spare_12_9_mux2_1 X
join a1_entry1_bit26 u_hdr_out.g_entry\[1\].value\[26\]$_DFF_PP0_ D
# entry 2 (119 um)
cut spare_40_10_mux2_1 A0
cut spare_40_10_mux2_1 A1
cut spare_40_10_mux2_1 S
cut u_hdr_out.g_entry\[2\].value\[26\]$_DFF_PP0_ D
join _21799_ spare_40_10_mux2_1 A0
join a1_truncation_buffered spare_40_10_mux2_1 A1
join net56058 spare_40_10_mux2_1 S
join a1_entry2_bit26 spare_40_10_mux2_1 X
join a1_entry2_bit26 u_hdr_out.g_entry\[2\].value\[26\]$_DFF_PP0_ D
# entry 3 (103 um)
cut spare_12_8_mux2_1 A0
cut spare_12_8_mux2_1 A1
cut spare_12_8_mux2_1 S
cut u_hdr_out.g_entry\[3\].value\[26\]$_DFF_PP0_ D
join _21864_ spare_12_8_mux2_1 A0
join a1_truncation_buffered spare_12_8_mux2_1 A1
join net56052 spare_12_8_mux2_1 S
join a1_entry3_bit26 spare_12_8_mux2_1 X
join a1_entry3_bit26 u_hdr_out.g_entry\[3\].value\[26\]$_DFF_PP0_ D
# entry 4 (128 um)
cut spare_40_9_mux2_1 A0
cut spare_40_9_mux2_1 A1
cut spare_40_9_mux2_1 S
cut u_hdr_out.g_entry\[4\].value\[26\]$_DFF_PP0_ D
join _21923_ spare_40_9_mux2_1 A0
join a1_truncation_buffered spare_40_9_mux2_1 A1
join net58431 spare_40_9_mux2_1 S
join a1_entry4_bit26 spare_40_9_mux2_1 X
join a1_entry4_bit26 u_hdr_out.g_entry\[4\].value\[26\]$_DFF_PP0_ D
# entry 5 (132 um)
cut spare_40_8_mux2_1 A0
cut spare_40_8_mux2_1 A1
cut spare_40_8_mux2_1 S
cut u_hdr_out.g_entry\[5\].value\[26\]$_DFF_PP0_ D
join _21985_ spare_40_8_mux2_1 A0
join a1_truncation_buffered spare_40_8_mux2_1 A1
join _21974_ spare_40_8_mux2_1 S
join a1_entry5_bit26 spare_40_8_mux2_1 X
join a1_entry5_bit26 u_hdr_out.g_entry\[5\].value\[26\]$_DFF_PP0_ D
# entry 6 (182 um)
cut spare_32_8_mux2_1 A0
cut spare_32_8_mux2_1 A1
cut spare_32_8_mux2_1 S
cut u_hdr_out.g_entry\[6\].value\[26\]$_DFF_PP0_ D
join _22043_ spare_32_8_mux2_1 A0
join a1_truncation_buffered spare_32_8_mux2_1 A1
join _22032_ spare_32_8_mux2_1 S
join a1_entry6_bit26 spare_32_8_mux2_1 X
join a1_entry6_bit26 u_hdr_out.g_entry\[6\].value\[26\]$_DFF_PP0_ D
# entry 7 (190 um)
cut spare_32_9_mux2_1 A0
cut spare_32_9_mux2_1 A1
cut spare_32_9_mux2_1 S
cut u_hdr_out.g_entry\[7\].value\[26\]$_DFF_PP0_ D
join _22101_ spare_32_9_mux2_1 A0
join a1_truncation_buffered spare_32_9_mux2_1 A1
join net58424 spare_32_9_mux2_1 S
join a1_entry7_bit26 spare_32_9_mux2_1 X
join a1_entry7_bit26 u_hdr_out.g_entry\[7\].value\[26\]$_DFF_PP0_ D

# scan: the flag joins the chain between u_bitstream.win_q[24]$_DFF_PP0_ and u_bitstream.win_q[25]$_DFF_PP0_ (60 um, one clock leaf)
cut u_bitstream.win_q\[25\]$_DFF_PP0_ SCD
join u_bitstream.win_q\[24\] spare_7_15_sdfrbpq_1 SCD
join a1_truncation u_bitstream.win_q\[25\]$_DFF_PP0_ SCD
