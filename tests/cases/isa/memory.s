.entry start
start:  addi r1, r0, 0x123      ;; addi r2, r0, 250

# parameter memory and address wrap
        stp r1, 10(r2)          ;; addi r3, r0, -1
        ldp r5, 260(r0)
        hdr r5

# a store and a load in successive bundles
        addi r7, r0, 8
        stp r7, 0(r2)
        ldp r8, 250(r0)
        hdr r8
        stp r3, -1(r0)
        ldp r9, 255(r0)
        hdr r9

# one slot on each memory
        stp r1, 20(r0)          ;; stnl r1, 9(r0)
        lui r11, 0xabcde        ;; ldp r10, 20(r0)
        stnh r11, 7(r0)         ;; addi r12, r0, 0x456
        stnl r12, 7(r0)         ;; ldp r6, 4(r0)
        ldnl r13, 7(r0)         ;; stp r12, 6(r0)
        ldnh r15, 7(r0)         ;; ldp r14, 6(r0)
        hdr r13
        hdr r15
        hdr r14
        hdr r10
        addi r16, r0, 0x55
        stnl r16, 7(r0)
        ldnh r17, 7(r0)
        ldnl r18, 7(r0)
        hdr r17
        hdr r18
        halt
