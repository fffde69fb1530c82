.task 3 routine
.task 31 other
.entry start
start:  addi r1, r0, -2         ;; addi r2, r0, 3
        beq r1, r2, fail
        bne r1, r1, fail
        blt r2, r1, fail
        bge r1, r2, fail
        beq r1, r1, one
        jmp fail
one:    addi r10, r0, 1
        hdr r10
        bne r1, r2, two
        jmp fail
two:    addi r10, r0, 2
        hdr r10
        blt r1, r2, three
        jmp fail
three:  addi r10, r0, 3
        hdr r10
        bge r2, r1, four
        jmp fail
four:   bge r2, r2, five
        jmp fail
five:   jal r5, call            ;; addi r10, r0, 5
return: hdr r10
        addi r6, r0, 3          ;; addi r7, r0, -33
        task r6
        jmp fail
back:   addi r10, r0, 7
        hdr r10
        task r7
        jmp fail
call:   hdr r5
        hdr r10
        jr r5
routine: addi r10, r0, 6
        hdr r10
        jmp back
other:  addi r10, r0, 8
        hdr r10
        halt
fail:   addi r10, r0, 0xbad
        hdr r10
        halt
