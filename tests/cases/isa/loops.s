.task 0 clear_target
.task 1 task_end_target
.task 2 task_body_target
.entry start
start:  addi r20, r0, 0xb0      ;; addi r21, r0, 0xb1
        addi r22, r0, 0xb2      ;; addi r23, r0, 0xb3
        addi r19, r0, 0xee

# one to four bundles, counts 0 to 4
        addi r1, r0, 0
        loop r1, body10
body10: hdr r20
        hdr r19
        addi r1, r0, 1
        loop r1, body11
body11: hdr r20
        hdr r19
        addi r1, r0, 2
        loop r1, body12
body12: hdr r20
        hdr r19
        addi r1, r0, 3
        loop r1, body13
body13: hdr r20
        hdr r19
        addi r1, r0, 4
        loop r1, body14
body14: hdr r20
        hdr r19
        addi r1, r0, 0
        loop r1, body20
        hdr r20
body20: hdr r21
        hdr r19
        addi r1, r0, 1
        loop r1, body21
        hdr r20
body21: hdr r21
        hdr r19
        addi r1, r0, 2
        loop r1, body22
        hdr r20
body22: hdr r21
        hdr r19
        addi r1, r0, 3
        loop r1, body23
        hdr r20
body23: hdr r21
        hdr r19
        addi r1, r0, 4
        loop r1, body24
        hdr r20
body24: hdr r21
        hdr r19
        addi r1, r0, 0
        loop r1, body30
        hdr r20
        hdr r21
body30: hdr r22
        hdr r19
        addi r1, r0, 1
        loop r1, body31
        hdr r20
        hdr r21
body31: hdr r22
        hdr r19
        addi r1, r0, 2
        loop r1, body32
        hdr r20
        hdr r21
body32: hdr r22
        hdr r19
        addi r1, r0, 3
        loop r1, body33
        hdr r20
        hdr r21
body33: hdr r22
        hdr r19
        addi r1, r0, 4
        loop r1, body34
        hdr r20
        hdr r21
body34: hdr r22
        hdr r19
        addi r1, r0, 0
        loop r1, body40
        hdr r20
        hdr r21
        hdr r22
body40: hdr r23
        hdr r19
        addi r1, r0, 1
        loop r1, body41
        hdr r20
        hdr r21
        hdr r22
body41: hdr r23
        hdr r19
        addi r1, r0, 2
        loop r1, body42
        hdr r20
        hdr r21
        hdr r22
body42: hdr r23
        hdr r19
        addi r1, r0, 3
        loop r1, body43
        hdr r20
        hdr r21
        hdr r22
body43: hdr r23
        hdr r19
        addi r1, r0, 4
        loop r1, body44
        hdr r20
        hdr r21
        hdr r22
body44: hdr r23
        hdr r19

# taken branch in the first bundle
        addi r1, r0, 3          ;; addi r10, r0, 0
        addi r11, r0, 0         ;; addi r12, r0, 0
        loop r1, first_end      ;; addi r13, r0, 0
        jmp first_c             ;; addi r10, r10, 1
        nop                     ;; addi r11, r11, 1
first_c: nop                    ;; addi r12, r12, 1
first_end: nop                  ;; addi r13, r13, 1
        hdr r10
        hdr r11
        hdr r12
        hdr r13

# taken branch in the second bundle, to the last
        addi r1, r0, 3          ;; addi r10, r0, 0
        addi r11, r0, 0         ;; addi r12, r0, 0
        loop r1, second_end     ;; addi r13, r0, 0
        nop                     ;; addi r10, r10, 1
        jmp second_end          ;; addi r11, r11, 1
        nop                     ;; addi r12, r12, 1
second_end: nop                 ;; addi r13, r13, 1
        hdr r10
        hdr r11
        hdr r12
        hdr r13

# taken branch in the bundle before the last, to the last
        addi r1, r0, 3          ;; addi r10, r0, 0
        addi r11, r0, 0         ;; addi r12, r0, 0
        loop r1, third_end      ;; addi r13, r0, 0
        nop                     ;; addi r10, r10, 1
        nop                     ;; addi r11, r11, 1
        beq r0, r0, third_end   ;; addi r12, r12, 1
third_end: nop                  ;; addi r13, r13, 1
        hdr r10
        hdr r11
        hdr r12
        hdr r13

# taken branch in the last bundle counts the iteration, also the last one
        addi r1, r0, 3          ;; addi r10, r0, 0
        addi r11, r0, 0         ;; addi r12, r0, 0
        addi r14, r0, 3         ;; addi r13, r0, 0
        loop r1, last_end
        nop                     ;; addi r10, r10, 1
last_b: nop                     ;; addi r11, r11, 1
        nop                     ;; addi r12, r12, 1
last_end: bne r14, r0, last_b   ;; addi r14, r14, -1
        hdr r10
        hdr r11
        hdr r12
        hdr r13
        hdr r14

# branch out and back to the end leaves the level active
        addi r1, r0, 3          ;; addi r10, r0, 0
        addi r11, r0, 0         ;; addi r12, r0, 0
        addi r15, r0, 0         ;; addi r13, r0, 0
        loop r1, out_end
        nop                     ;; addi r10, r10, 1
        jmp out_side            ;; addi r11, r11, 1
        nop                     ;; addi r12, r12, 1
out_end: nop                    ;; addi r13, r13, 1
        jmp out_done
out_side: nop                   ;; addi r15, r15, 1
        jmp out_end
out_done: hdr r10
        hdr r11
        hdr r12
        hdr r13
        hdr r15

# inner loop set-up one, two and three bundles before the outer end
        addi r1, r0, 2          ;; addi r10, r0, 0
        addi r2, r0, 3          ;; addi r11, r0, 0
        loop r1, shared_end
        nop                     ;; addi r10, r10, 1
        loop r2, shared_end
shared_end: nop                 ;; addi r11, r11, 1
        hdr r10
        hdr r11

        addi r10, r0, 0         ;; addi r11, r0, 0
        addi r12, r0, 0
        loop r1, gap1_end
        nop                     ;; addi r10, r10, 1
        loop r2, gap1_inner
gap1_inner: nop                 ;; addi r11, r11, 1
gap1_end: nop                   ;; addi r12, r12, 1
        hdr r10
        hdr r11
        hdr r12

        addi r10, r0, 0         ;; addi r11, r0, 0
        addi r12, r0, 0         ;; addi r13, r0, 0
        loop r1, gap2_end
        nop                     ;; addi r10, r10, 1
        loop r2, gap2_inner
gap2_inner: nop                 ;; addi r11, r11, 1
        nop                     ;; addi r12, r12, 1
gap2_end: nop                   ;; addi r13, r13, 1
        hdr r10
        hdr r11
        hdr r12
        hdr r13

# loop set-up in the last bundle of the outer loop counts the outer iteration first
        addi r10, r0, 0         ;; addi r11, r0, 0
        addi r12, r0, 0
        loop r1, set_end
        nop                     ;; addi r10, r10, 1
set_end: loop r2, set_inner     ;; addi r11, r11, 1
set_inner: nop                  ;; addi r12, r12, 1
        hdr r10
        hdr r11
        hdr r12

# task clears the stale outer level
        task r0
clear_target: nop

# task in the last bundle
        addi r1, r0, 3          ;; addi r10, r0, 0
        addi r16, r0, 1         ;; addi r11, r0, 0
        loop r1, task_end       ;; addi r12, r0, 0
        nop                     ;; addi r10, r10, 1
task_end: task r16              ;; addi r11, r11, 1
        nop
task_end_target: nop            ;; addi r12, r12, 1
        hdr r10
        hdr r11
        hdr r12

# task inside the body, then a jump to the old end
        addi r1, r0, 3          ;; addi r10, r0, 0
        addi r16, r0, 2         ;; addi r11, r0, 0
        loop r1, body_end       ;; addi r12, r0, 0
        task r16                ;; addi r10, r10, 1
body_end: nop                   ;; addi r11, r11, 1
        jmp body_done
task_body_target: nop           ;; addi r12, r12, 1
        jmp body_end
body_done: hdr r10
        hdr r11
        hdr r12

# four levels ending on one bundle
        addi r1, r0, 2          ;; addi r2, r0, 3
        addi r10, r0, 0         ;; addi r11, r0, 0
        addi r12, r0, 0         ;; addi r13, r0, 0
        loop r1, four_end
        nop                     ;; addi r10, r10, 1
        loop r2, four_end
        nop                     ;; addi r11, r11, 1
        loop r1, four_end
        nop                     ;; addi r12, r12, 1
        loop r1, four_end
four_end: nop                   ;; addi r13, r13, 1
        hdr r10
        hdr r11
        hdr r12
        hdr r13

# count above 65,535 and a count just loaded
        lui r1, 0x10            ;; addi r10, r0, 0
        loop r1, long_end
long_end: nop                   ;; addi r10, r10, 1
        hdr r10
        addi r3, r0, 2
        stp r3, 0(r0)           ;; addi r11, r0, 0
        ldp r4, 0(r0)
        loop r4, loaded_end
loaded_end: nop                 ;; addi r11, r11, 1
        hdr r11
        halt
