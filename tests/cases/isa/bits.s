.entry start
start:  ue r1
        ue r2
        ue r3
        ue r4
        se r5
        se r6
        getb r7, 0
        getb r8, 5
        getb r9, 32             ;; addi r10, r0, 7
        getbr r11, r10
        clz r12
        getbr r13, r12
        mrbsp r14
        getb r15, 3
        mrbsp r16
        hdr r1
        hdr r2
        hdr r3
        hdr r4
        hdr r5
        hdr r6
        hdr r7
        hdr r8
        hdr r9
        hdr r11
        hdr r12
        hdr r13
        hdr r14
        hdr r15
        hdr r16
        halt
