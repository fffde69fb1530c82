# spares chosen for C1's enable paths. On the nearest-spare mapping (run 50)
# they missed setup by up to 2.45 ns: may_redirect_n's NOR2 drove 0.34 pF
# to read gates on either side of the pins, and each bank's gates alternated
# between groups 35 and 36. Bank 0 spans the fetch channel's north side
# from the die's west edge to x 784, so a net from the registers north of
# it reaches the channel only round its east end, about 1.2 mm; the second
# mapping, with the read terms and pk_prog_addr[9] carried there by NOR2s
# and the register itself, passed setup but left them at 309 and 322 fF and
# 3.9 ns. Each read term is now made north of bank 0, by E's flags and the
# fetch registers, and a BUF4 carries it, and pk_prog_addr[9], round bank 0
# to the write, term and enable gates in the channel beside the pins.
read1_gate spare_29_6_a21oi_1       # group 29, between E's flags and the fetch registers
read1_buffer spare_29_12_buf_4      # carries read1 round bank 0 to group 35
read0_gate spare_10_6_a21oi_1       # group 10, beside E's flags
read0_buffer spare_10_12_buf_4      # carries read0 round bank 0 to group 36
low_nor spare_5_5_nor2_1            # group 5, beside the next_pc and f2_pc registers
high_nand spare_5_3_nand2_1         # group 5, beside the next_pc and f2_pc registers
high_inverter spare_5_1_inv_2       # drives fetch_high to group 10
tap:u_packet.pk_prog_addr[9] spare_5_12_buf_4   # carries pk_prog_addr[9] round bank 0 to group 35
write1_mux spare_35_10_mux2_1       # group 35, beside pk_prog_we in the fetch channel
write0_xor spare_35_11_xor2_1       # group 35, beside pk_prog_we in the fetch channel
term1_mux spare_35_9_mux2_1         # bank 1's gates in group 35, west of the pins
enable1_mux spare_35_8_mux2_1       # bank 1's gates in group 35
pin_buffer spare_35_12_buf_4        # bank 1's gates in group 35
term0_mux spare_36_9_mux2_1         # bank 0's gates in group 36, east of the pins
enable0_mux spare_36_8_mux2_1       # bank 0's gates in group 36
bank0_buffer spare_36_12_buf_4      # bank 0's gates in group 36
