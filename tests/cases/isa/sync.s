.entry start
start:  getb r1, 8
        hdr r1
        sync
        getb r2, 8
        hdr r2
        halt
other:  addi r3, r0, 0x77
        hdr r3
        halt
