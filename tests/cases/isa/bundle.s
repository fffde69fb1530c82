.entry start
start:  addi r1, r0, 11         ;; addi r2, r0, 22

# both slots read before either writes
        add r1, r2, r0          ;; add r2, r1, r0
        hdr r1
        hdr r2

# slot 1 wins on one destination
        addi r3, r0, 1          ;; addi r3, r0, 2
        hdr r3
        jal r4, next            ;; addi r4, r0, 77
next:   hdr r4

# r0 is never written
        addi r0, r0, 5          ;; addi r0, r0, 6
        hdr r0
        add r5, r0, r0          ;; ori r0, r0, 9
        hdr r5

# a result reaches both slots of the next bundle
        addi r6, r0, 100
        addi r7, r6, 1          ;; addi r8, r6, 2
        hdr r7
        hdr r8
        halt
