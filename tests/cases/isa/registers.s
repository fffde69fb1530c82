.entry start
start:  addi r1, r0, 5          ;; addi r26, r0, 9

# a dropped write is seen at no distance
        add r2, r0, r26         ;; add r3, r26, r26
        hdr r2                  ;; add r8, r0, r26
        hdr r3                  ;; add r9, r0, r26
        hdr r8                  ;; add r10, r0, r26
        hdr r9
        hdr r10

# r25 is the last register, every specifier from 26 to 63 reads zero
        addi r25, r0, 1         ;; addi r63, r0, 1
        add r4, r1, r25         ;; add r5, r63, r1
        hdr r4
        hdr r5
        addi r11, r0, 3         ;; addi r31, r11, 7
        or r12, r11, r31        ;; add r13, r57, r11
        hdr r12
        hdr r13
        hdr r48

# nor does a dropped load hold the next bundle
        ldp r26, 0(r0)
        add r6, r1, r26
        hdr r6
        halt
