# spares chosen for D1's enable paths, which missed setup by up to 1.39 ns
# on the nearest-spare mapping: e_jump drove 0.21 pF round bank 0's east end
# to group 28, may_redirect_n's NOR2 drove 0.19 pF from group 29 to read
# gates in groups 4 and 26, and bank 0's gates alternated between groups 4
# and 26. E's flags lie round bank 0's east end, so may_redirect_n is made
# there and a BUF4 drives it to the gates by A's enable gate in group 4.
jump_nor spare_29_5_nor2_1          # group 29, east of bank 0, between e_jump and e_branch[0]
branch_nor spare_29_4_nor2_1        # group 29, beside e_branch[1]
redirect_nand spare_29_3_nand2_1    # group 29, beside the two NOR2s
redirect_nor spare_28_5_nor2_1      # group 28, beside e_branch[3] in the fetch channel
redirect_buffer spare_28_12_buf_4   # drives may_redirect_n from the channel round bank 0 to groups 4 and 26
read0_gate spare_4_6_a21oi_1        # bank 0's gates in group 4, beside A's enable gate and the chain's first inverter
term0_mux spare_4_8_mux2_1          # bank 0's gates in group 4
enable0_mux spare_4_9_mux2_1        # bank 0's gates in group 4
read1_gate spare_26_6_a21oi_1       # bank 1's read gate in group 26, the nearest other a21oi
term1_mux spare_26_8_mux2_1         # beside bank 1's read gate
enable1_mux spare_4_10_mux2_1       # beside the turn buffer in group 4
turn_buffer spare_4_12_buf_4        # group 4, by the chain's first inverter
pin_buffer spare_27_12_buf_4        # nearest bank 1's pin
low_nor spare_5_5_nor2_1            # group 5, beside the f2_pc register
high_nand spare_5_3_nand2_1         # group 5, beside the f2_pc register
high_inverter spare_5_1_inv_2       # group 5, drives fetch_high down to group 4
write1_mux spare_5_10_mux2_1        # group 5, beside pk_prog_we and pk_prog_addr
write0_xor spare_5_11_xor2_1        # group 5, beside pk_prog_we and pk_prog_addr
