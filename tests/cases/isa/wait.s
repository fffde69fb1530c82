.entry start
start:  getb r1, 32
        getb r2, 32
        hdr r1
        hdr r2
        halt
