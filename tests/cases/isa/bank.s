.entry start
start:  ctok r1, r0, 2          ;; addi r2, r0, 33
        cmb
        loop r2, put
put:    bput 5
        cmb
        hdr r1
        halt
