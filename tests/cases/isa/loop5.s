.entry start
start:  addi r1, r0, 2          ;; addi r2, r0, 3
        addi r11, r0, 0         ;; addi r12, r0, 0
        addi r13, r0, 0         ;; addi r14, r0, 0
        addi r15, r0, 0
        loop r1, end1
        loop r1, end2
        loop r1, end3
        loop r1, end4
        loop r2, end5
end5:   nop                     ;; addi r15, r15, 1
end4:   nop                     ;; addi r14, r14, 1
end3:   nop                     ;; addi r13, r13, 1
end2:   nop                     ;; addi r12, r12, 1
end1:   nop                     ;; addi r11, r11, 1
        hdr r11
        hdr r12
        hdr r13
        hdr r14
        hdr r15
        halt
