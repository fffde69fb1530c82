.task 0 cat0
.task 1 cat1
.task 2 cat2
.task 3 cat3
.task 4 cat4
.entry next

next:   mrbsp r1
        beq r1, r0, finish
        getb r2, 3
        se r3
        task r2
cat0:   ctok r4, r3, 0
        jmp levels
cat1:   ctok r4, r3, 1
        jmp levels
cat2:   ctok r4, r3, 2
        jmp levels
cat3:   ctok r4, r3, 3
        jmp levels
cat4:   ctok r4, r3, 4
levels: andi r5, r4, 31
        hdr r4
        beq r5, r0, next
        loop r5, level
level:  lvl
        tzero
        loop r5, run
run:    runb
        bput 7
        cmb
        jmp next
finish: halt
