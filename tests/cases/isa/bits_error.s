.entry start
start:  ue r1                   ;; addi r2, r0, 40
        getbr r3, r2
        clz r4
        getb r5, 8
        hdr r1
        hdr r3
        hdr r4
        hdr r5
        halt
