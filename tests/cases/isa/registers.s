.entry start
start:  addi r1, r0, 5          ;; addi r40, r0, 9

# a dropped write is seen at no distance
        add r2, r0, r40         ;; add r3, r40, r40
        hdr r2                  ;; add r8, r0, r40
        hdr r3                  ;; add r9, r0, r40
        hdr r8                  ;; add r10, r0, r40
        hdr r9
        hdr r10

# every specifier from 32 to 63 reads zero
        addi r32, r0, 1         ;; addi r63, r0, 1
        add r4, r1, r32         ;; add r5, r63, r1
        hdr r4
        hdr r5
        addi r11, r0, 3         ;; addi r33, r11, 7
        or r12, r11, r33        ;; or r13, r47, r11
        hdr r12
        hdr r13
        hdr r48
        halt
