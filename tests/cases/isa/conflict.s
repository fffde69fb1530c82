.entry start
start:  addi r20, r0, 33        ;; addi r21, r0, 44
        stp r20, 30(r0)         ;; stp r21, 30(r0)
        ldp r22, 30(r0)         ;; addi r23, r0, 5
        stp r23, 31(r0)         ;; ldp r23, 30(r0)
        ldp r24, 31(r0)
        hdr r22
        hdr r23
        hdr r24
        stnl r20, 2(r0)         ;; stnh r21, 2(r0)
        ldnl r25, 2(r0)         ;; addi r19, r0, 9
        ldnl r18, 2(r0)         ;; ldnh r19, 2(r0)
        hdr r25
        hdr r19
        hdr r18
        halt
