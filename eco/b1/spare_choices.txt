# spares chosen for B1, whose first mapping left f2_pc[9] at a transition of
# 1.007 ns at the slow corner against B's 1.0 ns (run 50): the register's two
# new loads, a NOR2 and a NAND2 in group 5, now take one BUF4 there instead
tap:u_fetch.f2_pc[9] spare_5_12_buf_4   # the BUF4 of group 5, 34 um from the f2_pc[9] register
