.entry start
start:  addi r1, r0, 5
        stp r1, 0(r0)           ;; stnl r1, 0(r0)
        hdr r1

# load, then an independent bundle
        ldp r2, 0(r0)
        add r3, r1, r1
        hdr r3

# load, then a dependent bundle on each operand
        ldp r4, 0(r0)
        add r5, r4, r0
        hdr r5
        nop                     ;; ldnl r6, 0(r0)
        nop                     ;; sub r7, r0, r6
        hdr r7

# loaded value two bundles on, and a load the other slot overwrites
        ldp r8, 0(r0)
        nop
        add r9, r8, r8
        hdr r9
        nop                     ;; ldp r10, 0(r0)
        nop                     ;; add r11, r0, r10
        hdr r11
        ldp r12, 0(r0)          ;; ldnl r12, 0(r0)
        hdr r12

# loads to r0 and r26, and a suppressed slot 1 load
        ldp r0, 0(r0)
        add r13, r0, r0
        hdr r13
        ldp r26, 0(r0)
        add r14, r26, r1
        hdr r14
        ldp r15, 0(r0)          ;; ldp r16, 0(r0)
        add r17, r16, r1
        hdr r17

# symbol values
        ue r18
        addi r19, r0, 9
        hdr r19
        se r20
        hdr r20

# no hold after a redirect, one on a loop's back edge
        ldp r21, 0(r0)
        jmp next
next:   hdr r21
        addi r22, r0, 2
        loop r22, body
        hdr r23
body:   ldp r23, 0(r0)
        halt
