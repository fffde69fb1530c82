.entry start
start:  addi r1, r0, 5
        stp r1, 0(r0)
        ldp r2, 0(r0)
        add r3, r2, r2
        ldp r4, 0(r0)
        nop
        add r5, r4, r4
        ldp r6, 0(r0)
        jmp next
next:   add r7, r6, r6          ;; addi r8, r1, 1
        add r9, r8, r8
        ue r10
        hdr r10
        ue r11
        nop
        hdr r11
        hdr r3
        hdr r5
        hdr r7
        hdr r9
        halt
