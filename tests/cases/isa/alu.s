.entry start
start:  addi r1, r0, -5         ;; addi r2, r0, 3
        add r3, r1, r2          ;; sub r4, r1, r2
        hdr r3                  ;; and r5, r1, r2
        hdr r4                  ;; or r6, r1, r2
        hdr r5                  ;; xor r7, r1, r2
        hdr r6                  ;; sll r8, r1, r2
        hdr r7                  ;; srl r9, r1, r2
        hdr r8                  ;; sra r10, r1, r2
        hdr r9                  ;; slt r11, r1, r2
        hdr r10                 ;; sltu r12, r1, r2
        hdr r11                 ;; min r13, r1, r2
        hdr r12                 ;; max r14, r1, r2
        hdr r13                 ;; clip r15, r1, r2
        hdr r14                 ;; clip r16, r2, r1
        hdr r15                 ;; addi r17, r0, 9
        hdr r16                 ;; clip r18, r17, r2
        hdr r18                 ;; abs r19, r1
        hdr r19                 ;; lui r20, 0x80000
        abs r21, r20            ;; seq r22, r1, r1
        hdr r21                 ;; seq r23, r1, r2
        hdr r22                 ;; andi r24, r1, 0x3fff
        hdr r23                 ;; ori r25, r0, 0x2abc
        hdr r24                 ;; xori r9, r1, 0x00ff
        hdr r25                 ;; slli r10, r2, 31
        hdr r9                  ;; srli r11, r1, 28
        hdr r10                 ;; srai r12, r1, 1
        hdr r11                 ;; slti r13, r1, -4
        hdr r12                 ;; seqi r14, r1, -5
        hdr r13                 ;; addi r3, r0, 40
        hdr r14                 ;; sll r4, r2, r3
        hdr r4                  ;; lui r5, 0xfffff
        hdr r5                  ;; addi r6, r0, 0x1fff
        hdr r6                  ;; addi r7, r0, -0x2000
        hdr r7
        halt
