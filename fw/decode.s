# registers
.equ A11 r1             # 0x11000000 | macroblock address
.equ COL r2
.equ W r3               # nonzero-count word of the macroblock above
.equ ACC1 r4            # new left chroma counts
.equ ACC2 r5            # new bottom chroma counts
.equ CBP r6             # coded_block_pattern | blocks sent << 12
.equ SL r7              # 1 when the left macroblock is not available
.equ ST r8              # 1 when the macroblock above is not available
.equ L0 r9              # left luma counts, rows 0 to 3
.equ L1 r10
.equ L2 r11
.equ L3 r12
.equ LC r13             # left chroma counts, four bits each: cb1 cb3 cr1 cr3
.equ T0 r14             # luma counts above, columns 0 to 3
.equ T1 r15
.equ T2 r16
.equ T3 r17
.equ RA r18
.equ RB r19
.equ RC r20
.equ RD r21
.equ RE r22
.equ X r23
.equ Y r24
.equ Z r25
.equ U_I16 r21          # unified mb_type, I slice types from 5
.equ ACT r6             # PACTIVE until CBP is set

# parameter memory
.equ PCBP 0             # 24 words, two codes each: intra | inter << 8, odd code in 31:16
.equ PPROFILE 48        # 8 words, one bit for each profile_idc with chroma_format_idc
.equ PFRAME 56
.equ PPOCTYPE 57
.equ PPOC 58
.equ PWIDTH 59
.equ PSPS 60
.equ PPPS 61
.equ PBOTTOM 62
.equ PREF 63
.equ PQP 64
.equ PDEBLOCK 65
.equ PREDUNDANT 66
.equ PFIRST 67          # A11 of the first macroblock of the slice
.equ PTLIM 68           # A11 of the first macroblock with one above it in the slice
.equ PACTIVE 69         # num_ref_idx_l0_active_minus1, -1 in I slices
.equ PQPY 70

# task table
.task 0 done
.task 1 slice
.task 2 done
.task 3 done
.task 4 done
.task 5 slice
.task 6 done
.task 7 sps
.task 8 pps
.task 9 done
.task 10 p16
.task 11 p2part
.task 12 p2part
.task 13 p8x8
.task 14 p8x8
.task 15 inxn
.task 16 i16
.task 17 pcm

# residual block with its count in cnt
.macro block cat, tag, cnt
        ctok X, X, \cat
        beq X, r0, done\@       ;; andi \cnt, X, 31
        loop \cnt, levels\@
levels\@: lvl
        tzero
        loop \cnt, runs\@
runs\@: runb
        bput \tag               ;; addi CBP, CBP, 4096
done\@:
.endm

# nC = (a + b + 1) >> 1
.macro nc_sum a, b
        add X, \a, \b
        addi X, X, 1
        srli X, X, 1
.endm

# left count a doubled when nothing is above
.macro nc_left a, b
        sll X, \a, ST           ;; addi Y, \b, 1
        add X, X, Y
        srli X, X, 1
.endm

# above count b doubled when nothing is on the left
.macro nc_above a, b
        sll X, \b, SL           ;; addi Y, \a, 1
        add X, X, Y
        srli X, X, 1
.endm

.macro nc_corner
        sll X, L0, ST           ;; sll Y, T0, SL
        add X, X, Y
        addi X, X, 1
        srli X, X, 1
.endm

# Luma blocks by 8x8 quadrant. The counts that outlive a quadrant are
# cleared before its test, so a skipped quadrant leaves zeros behind.
.macro luma cat
        andi Z, CBP, 1          ;; addi RB, r0, 0
        addi RC, r0, 0          ;; addi RD, r0, 0
        beq Z, r0, q1\@
        nc_corner
        block \cat, 0, RA
        nc_left RA, T1
        block \cat, 1, RB
        nc_above L1, RA
        block \cat, 2, RC
        nc_sum RC, RB
        block \cat, 3, RD
q1\@:   andi Z, CBP, 2          ;; addi RE, r0, 0
        addi L0, r0, 0          ;; addi L1, r0, 0
        beq Z, r0, q2\@
        nc_left RB, T2
        block \cat, 4, RA
        nc_left RA, T3
        block \cat, 5, L0
        nc_sum RD, RA
        block \cat, 6, RE
        nc_sum RE, L0
        block \cat, 7, L1
q2\@:   andi Z, CBP, 4          ;; addi RB, r0, 0
        addi T0, r0, 0          ;; addi T1, r0, 0
        beq Z, r0, q3\@
        nc_above L2, RC
        block \cat, 8, RA
        nc_sum RA, RD
        block \cat, 9, RB
        nc_above L3, RA
        block \cat, 10, T0
        nc_sum T0, RB
        block \cat, 11, T1
q3\@:   andi Z, CBP, 8          ;; addi L2, r0, 0
        addi T2, r0, 0          ;; addi L3, r0, 0
        beq Z, r0, end\@        ;; addi T3, r0, 0
        nc_sum RB, RE
        block \cat, 12, RA
        nc_sum RA, L1
        block \cat, 13, L2
        nc_sum T1, RA
        block \cat, 14, T2
        nc_sum T2, L2
        block \cat, 15, L3
        addi T3, L3, 0
end\@:
.endm

# chroma AC of one component, counts at lshift in LC and tshift in W
.macro chroma_ac tag0, tag1, tag2, tag3, lshift, tshift
        srli Z, LC, \lshift     ;; srli RD, W, \tshift
        andi Z, Z, 15           ;; andi RD, RD, 15
        sll X, Z, ST            ;; sll Y, RD, SL
        add X, X, Y             ;; srli RD, W, \tshift + 4
        addi X, X, 1            ;; andi RD, RD, 15
        srli X, X, 1            ;; srli Z, LC, \lshift + 4
        block 4, \tag0, RE
        nc_left RE, RD
        block 4, \tag1, RA
        andi Z, Z, 15
        nc_above Z, RE
        block 4, \tag2, RB
        nc_sum RB, RA
        block 4, \tag3, RC
        slli X, RC, 4
        or Y, X, RA             ;; or X, X, RB
        slli Y, Y, \lshift      ;; slli X, X, \tshift
        or ACC1, ACC1, Y        ;; or ACC2, ACC2, X
.endm

# mvd_l0 pair as two header words
.macro mvd
        se X                    ;; lui Z, 0x19000
        se Y                    ;; lui RE, 0x1A000
        slli X, X, 8            ;; slli Y, Y, 8
        srli X, X, 8            ;; srli Y, Y, 8
        or X, X, Z              ;; or Y, Y, RE
        hdr X
        hdr Y
.endm

# QPY from mb_qp_delta, wrapped into 0 to 51
.macro qp_delta
        se X                    ;; ldp Y, PQPY(r0)
        add Y, Y, X
        slti X, Y, 52
        blt Y, r0, low\@
        bne X, r0, ok\@
        addi Y, Y, -52
        jmp ok\@
low\@:  addi Y, Y, 52
ok\@:   lui Z, 0x1C000          ;; stp Y, PQPY(r0)
        or Z, Z, Y
        hdr Z
.endm

# tagged value
.macro put tag, value
        lui Z, \tag << 12
        or Z, Z, \value
        hdr Z
.endm

# skip ue(v) or se(v) of any length
.macro skip_golomb
        clz X
        getbr X, X
.endm

# tables
.entry start
start:  lui X, 0x101f0          ;; addi LC, r0, 0
        ori X, X, 0x2f          ;; lui Y, 0x2000
        ori Y, Y, 0x10f         ;; stp X, PCBP + 0(r0)
        lui X, 0x81b0           ;; stp Y, PCBP + 1(r0)
        ori X, X, 0x417         ;; lui Y, 0x31e2
        ori Y, Y, 0x1d          ;; stp X, PCBP + 2(r0)
        lui X, 0xa0b0           ;; stp Y, PCBP + 3(r0)
        ori X, X, 0x507         ;; lui Y, 0xf0e0
        ori Y, Y, 0xc0d         ;; stp X, PCBP + 4(r0)
        lui X, 0x72b2           ;; stp Y, PCBP + 5(r0)
        ori X, X, 0xf27         ;; lui Y, 0xd2e0
        ori Y, Y, 0xb2d         ;; stp X, PCBP + 6(r0)
        lui X, 0x6030           ;; stp Y, PCBP + 7(r0)
        ori X, X, 0xe10         ;; lui Y, 0x1f0a0
        ori Y, Y, 0x905         ;; stp X, PCBP + 8(r0)
        lui X, 0x25132          ;; stp Y, PCBP + 9(r0)
        ori X, X, 0x30c         ;; lui Y, 0x2c1a2
        ori Y, Y, 0xa15         ;; stp X, PCBP + 10(r0)
        lui X, 0x22232          ;; stp Y, PCBP + 11(r0)
        ori X, X, 0x11c         ;; lui Y, 0x282a2
        ori Y, Y, 0x425         ;; stp X, PCBP + 12(r0)
        lui X, 0x2b012          ;; stp Y, PCBP + 13(r0)
        ori X, X, 0x72c         ;; lui Y, 0x2e042
        ori Y, Y, 0xd02         ;; stp X, PCBP + 14(r0)
        lui X, 0x12111          ;; stp Y, PCBP + 15(r0)
        ori X, X, 0x108         ;; lui Y, 0x18141
        ori Y, Y, 0x412         ;; stp X, PCBP + 16(r0)
        lui X, 0x15061          ;; stp Y, PCBP + 17(r0)
        ori X, X, 0x318         ;; lui Y, 0x1c161
        ori Y, Y, 0xa09         ;; stp X, PCBP + 18(r0)
        lui X, 0x1b201          ;; stp Y, PCBP + 19(r0)
        ori X, X, 0x719         ;; lui Y, 0x1e221
        ori Y, Y, 0xd21         ;; stp X, PCBP + 20(r0)
        lui X, 0x19281          ;; stp Y, PCBP + 21(r0)
        ori X, X, 0x624         ;; lui Y, 0x29292
        ori Y, Y, 0x626         ;; stp X, PCBP + 22(r0)
        ori X, r0, 0x1000       ;; stp Y, PCBP + 23(r0)
        lui Y, 0x480            ;; stp r0, PPROFILE + 0(r0)
        lui Z, 0x4404           ;; stp X, PPROFILE + 1(r0)
        ori Z, Z, 0x010         ;; stp Y, PPROFILE + 2(r0)
        ori X, r0, 0xcc1        ;; stp Z, PPROFILE + 3(r0)
        lui Y, 0x100            ;; stp X, PPROFILE + 4(r0)
        stp r0, PPROFILE + 5(r0)
        stp r0, PPROFILE + 6(r0)
        stp Y, PPROFILE + 7(r0)
        stp r0, PSPS(r0)
        stp r0, PPPS(r0)
        jmp nal

# NAL unit
done:   sync
nal:    getb X, 8
        srli Y, X, 7            ;; andi Z, X, 31
        srli RA, X, 5           ;; addi RB, r0, 9
        bne Y, r0, unsupported  ;; min Y, Z, RB
        andi RA, RA, 3          ;; addi RB, Z, 0
        task Y

unsupported:
        lui X, 0x0E000
        ori X, X, 2
        hdr X
        jmp done

# te() of ref_idx_l0 into X, return through Y
ref_read: addi X, ACT, -1
        bne X, r0, ref_ue
        getb X, 1
        xori X, X, 1
        jr Y
ref_ue: ue X
        jr Y

pcm:    lui X, 0x0E000
        ori X, X, 1
        hdr X
        jmp done

# sequence parameter set
sps:    getb RA, 8
        getb X, 16              ;; srli Y, RA, 5
        ue X                    ;; ldp Y, PPROFILE(Y)
        srl Y, Y, RA
        andi Y, Y, 1
        bne Y, r0, unsupported
        ue RB
        ue RC
        addi RB, RB, 4          ;; addi RD, r0, 0
        beq RC, r0, sps_lsb
        addi X, RC, -2
        bne X, r0, unsupported
        jmp sps_refs
sps_lsb: ue RD
        addi RD, RD, 4
sps_refs: ue X
        getb X, 1
        ue RE
        ue X
        getb X, 1
        addi RE, RE, 1
        beq X, r0, unsupported
        getb X, 2
        andi X, X, 1
        beq X, r0, sps_store
        ue X
        ue X
        ue X
        ue X
sps_store: stp RB, PFRAME(r0)
        stp RC, PPOCTYPE(r0)
        stp RD, PPOC(r0)
        stp RE, PWIDTH(r0)      ;; addi X, r0, 1
        stp X, PSPS(r0)
        jmp done

# picture parameter set
pps:    ue X
        ue X
        getb RA, 2
        ue X
        srli Y, RA, 1
        bne Y, r0, unsupported
        bne X, r0, unsupported
        andi RA, RA, 1
        ue RB
        ue X
        getb X, 3
        srli X, X, 2
        bne X, r0, unsupported
        se RC
        se X
        se X
        getb RD, 3
        addi RC, RC, 26
        srli RE, RD, 2          ;; andi RD, RD, 1
        stp RA, PBOTTOM(r0)
        stp RB, PREF(r0)
        stp RC, PQP(r0)
        stp RE, PDEBLOCK(r0)
        stp RD, PREDUNDANT(r0)  ;; addi X, r0, 1
        stp X, PPPS(r0)
        jmp done

# slice header, nal_ref_idc in RA and nal_unit_type in RB
slice:  ldp X, PSPS(r0)
        ldp Y, PPPS(r0)
        beq X, r0, unsupported
        beq Y, r0, unsupported
        ue COL
        put 0x01, COL
        ue RC
        put 0x02, RC
        slti X, RC, 5
        bne X, r0, slice_kind
        addi RC, RC, -5
slice_kind: beq RC, r0, slice_p
        addi X, RC, -2
        bne X, r0, unsupported
        addi ACT, r0, -1
        jmp slice_frame
slice_p: ldp ACT, PREF(r0)
slice_frame: ue X
        ldp X, PFRAME(r0)
        getbr X, X
        put 0x03, X
        addi X, RB, -5
        bne X, r0, slice_poc
        clz X
        getbr Y, X              ;; addi Z, r0, 1
        sll Z, Z, X
        addi Z, Z, -1
        add Y, Y, Z
        put 0x04, Y
slice_poc: ldp X, PPOCTYPE(r0)
        bne X, r0, slice_redundant
        ldp X, PPOC(r0)
        getbr X, X
        ldp X, PBOTTOM(r0)
        beq X, r0, slice_redundant
        skip_golomb
slice_redundant: ldp X, PREDUNDANT(r0)
        beq X, r0, slice_refs
        skip_golomb
slice_refs: blt ACT, r0, slice_marking
        getb X, 1
        beq X, r0, slice_rplm
        ue ACT
slice_rplm: getb X, 1
        beq X, r0, slice_marking
rplm:   ue X
        addi Y, X, -3
        beq Y, r0, slice_marking
        slti Y, X, 3
        beq Y, r0, unsupported
        skip_golomb
        jmp rplm
slice_marking: beq RA, r0, slice_qp
        addi X, RB, -5
        bne X, r0, slice_adaptive
        getb X, 2
        jmp slice_qp
slice_adaptive: getb X, 1
        beq X, r0, slice_qp
mmco:   ue X
        beq X, r0, slice_qp
        slti Y, X, 7
        beq Y, r0, unsupported
        addi Y, X, -5           ;; seqi Z, X, 3
        sltu Y, r0, Y
        add Y, Y, Z
        loop Y, mmco_end
        clz Z
mmco_end: getbr Z, Z
        jmp mmco
slice_qp: se X                  ;; ldp Y, PQP(r0)
        add Y, Y, X
        lui Z, 0x05000          ;; stp Y, PQPY(r0)
        or Z, Z, Y
        hdr Z
        ldp X, PDEBLOCK(r0)
        beq X, r0, slice_data
        ue X
        addi X, X, -1
        beq X, r0, slice_data
        skip_golomb
        skip_golomb

# slice data set-up
slice_data: ldp Y, PWIDTH(r0)   ;; lui A11, 0x11000
        or A11, A11, COL        ;; stp ACT, PACTIVE(r0)
        stp A11, PFIRST(r0)     ;; add X, A11, Y
        stp X, PTLIM(r0)
column: blt COL, Y, column_done
        sub COL, COL, Y
        jmp column
column_done: blt ACT, r0, imb
        jmp pmb

slice_end: ldp X, PFIRST(r0)
        sub X, A11, X
        put 0x0F, X
        jmp done

# Intra 16x16 residual. A type past 30 comes from a damaged stream and is
# held at 30, which keeps the pattern within six bits.
i16:    ue X                    ;; addi RB, r0, 30
        put 0x16, X
        min X, U_I16, RB
        addi X, X, -6
        srli X, X, 2
        slti Y, X, 3
        xori Y, Y, 1
        slli Z, Y, 1
        add Z, Z, Y             ;; slli RA, Y, 4
        sub X, X, Z             ;; sub RA, RA, Y
        slli X, X, 4
        or CBP, X, RA
        qp_delta
        nc_corner
        block 0, 16, RA
        luma 1
        jmp chroma

# Intra NxN prediction modes
inxn:   addi RE, r0, 3          ;; lui RC, 0x13000
        loop RE, modes_end      ;; ori CBP, r0, 0x466
        andi RD, CBP, 15        ;; srli CBP, CBP, 4
        addi RA, r0, 0          ;; addi RB, r0, 0
        loop RD, modes_block
        getb Y, 1
        addi Z, Y, -1           ;; slli Y, Y, 3
        andi Z, Z, 3
        getbr Z, Z
        or Y, Y, Z
        sll Y, Y, RB
modes_block: or RA, RA, Y       ;; addi RB, RB, 4
        or RA, RA, RC           ;; lui X, 0x01000
modes_end: hdr RA               ;; add RC, RC, X
        ue X
        put 0x16, X
        ue X
        srli Y, X, 1            ;; andi Z, X, 1
        ldp CBP, PCBP(Y)        ;; slli Z, Z, 4
        srl CBP, CBP, Z
        andi CBP, CBP, 63
        jmp coded_block_pattern

# P_L0_L0_16x8 and P_L0_L0_8x16
p2part: beq ACT, r0, p2part_mvd
        jal Y, ref_read
        addi RA, X, 0
        jal Y, ref_read
        slli X, X, 4
        or RA, RA, X
        put 0x18, RA
p2part_mvd: mvd
        mvd
        jmp cbp_inter

# P_8x8 and P_8x8ref0
p8x8:   ue RA
        ue RB
        ue RC
        ue RE
        slli X, RB, 2           ;; slli Y, RC, 4
        or X, X, RA             ;; slli Z, RE, 6
        or X, X, Y
        or X, X, Z
        put 0x17, X
        addi X, U_I16, -3
        bne X, r0, p8x8_mvd
        beq ACT, r0, p8x8_mvd
        jal Y, ref_read
        addi RD, X, 0
        jal Y, ref_read
        slli X, X, 4
        or RD, RD, X
        jal Y, ref_read
        slli X, X, 8
        or RD, RD, X
        jal Y, ref_read
        slli X, X, 12
        or RD, RD, X
        put 0x18, RD

# motion vectors of sub_mb_type s number s + 1 - (s == 2)
p8x8_mvd: add X, RA, RB         ;; seqi Y, RA, 2
        add X, X, RC            ;; seqi Z, RB, 2
        add X, X, RE            ;; add Y, Y, Z
        seqi Z, RC, 2           ;; addi X, X, 4
        sub X, X, Y             ;; seqi Y, RE, 2
        sub X, X, Z
        sub RE, X, Y
        loop RE, p8x8_end
        se X                    ;; lui Z, 0x19000
        se Y                    ;; lui RA, 0x1A000
        slli X, X, 8            ;; slli Y, Y, 8
        srli X, X, 8            ;; srli Y, Y, 8
        or X, X, Z              ;; or Y, Y, RA
        hdr X
p8x8_end: hdr Y
        jmp cbp_inter

# I slice macroblock
imb:    ue RA
        lui X, 0x01000
        sub X, A11, X
        hdr X
        put 0x12, RA
        addi U_I16, RA, 5
        jmp mb_start

# P slice macroblock with its skip run
pmb:    ue X                    ;; ldp RA, PWIDTH(r0)
        beq X, r0, pcoded
        addi L0, r0, 0          ;; addi L1, r0, 0
        addi L2, r0, 0          ;; addi L3, r0, 0
skip_row: sub Y, RA, COL        ;; addi LC, r0, 0
        min Y, Y, X
        sub X, X, Y
        loop Y, skip_end
        hdr A11                 ;; stnl r0, 0(COL)
skip_end: addi A11, A11, 1      ;; addi COL, COL, 1
        beq COL, RA, skip_wrap
skip_more: mrbsp Y
        beq Y, r0, slice_end
pcoded: ue U_I16
        lui X, 0x01000
        sub X, A11, X
        hdr X
        put 0x12, U_I16

# Neighbour counts. A missing neighbour reads as zero and the other one is
# doubled (SL, ST), which gives clause 9.2.1's nC without branches.
mb_start: ldp X, PFIRST(r0)     ;; ldnl W, 0(COL)
        ldp Z, PTLIM(r0)        ;; seq Y, COL, r0
        seq X, A11, X           ;; ldp ACT, PACTIVE(r0)
        or SL, X, Y             ;; slt ST, A11, Z
        addi X, SL, -1          ;; addi Y, ST, -1
        and L0, L0, X           ;; and L1, L1, X
        and L2, L2, X           ;; and L3, L3, X
        and LC, LC, X           ;; and W, W, Y
        andi T0, W, 15          ;; srli T1, W, 4
        srli T2, W, 8           ;; srli T3, W, 12
        andi T1, T1, 15         ;; andi T2, T2, 15
        andi T3, T3, 15
        bne U_I16, r0, mb_dispatch

# P_L0_16x16
p16:    beq ACT, r0, p16_mvd
        jal Y, ref_read
        put 0x18, X
p16_mvd: mvd
cbp_inter: ue X
        srli Y, X, 1            ;; andi Z, X, 1
        ldp CBP, PCBP(Y)        ;; slli Z, Z, 4
        addi Z, Z, 8
        srl CBP, CBP, Z
        andi CBP, CBP, 63
coded_block_pattern: put 0x1B, CBP
        beq CBP, r0, no_residual
        qp_delta
        luma 2

# chroma
chroma: andi Z, CBP, 48         ;; addi ACC1, r0, 0
        beq Z, r0, mb_end       ;; addi ACC2, r0, 0
        block 3, 17, RA
        block 3, 18, RA
        addi Z, Z, -32
        bne Z, r0, mb_end
        chroma_ac 19, 20, 21, 22, 0, 16
        chroma_ac 23, 24, 25, 26, 8, 24

# end of a coded macroblock
mb_end: lui Z, 0x1F000          ;; srli Y, CBP, 12
        or Z, Z, Y              ;; ldp RA, PWIDTH(r0)
        hdr Z
        cmb                     ;; srli X, T0, 4
        sub T0, T0, X           ;; srli X, T1, 4
        sub T1, T1, X           ;; srli X, T2, 4
        sub T2, T2, X           ;; srli X, T3, 4
        sub T3, T3, X           ;; slli T1, T1, 4
        slli T2, T2, 8          ;; slli T3, T3, 12
        or X, T0, T1            ;; or Y, T2, T3
        or X, X, Y              ;; addi LC, ACC1, 0
        or X, X, ACC2
        stnl X, 0(COL)          ;; addi COL, COL, 1
        seq X, COL, RA          ;; addi A11, A11, 1
        addi X, X, -1
        and COL, COL, X
        mrbsp Y                 ;; ldp X, PACTIVE(r0)
        beq Y, r0, slice_end
        blt X, r0, imb
        jmp pmb

no_residual: addi L0, r0, 0     ;; addi L1, r0, 0
        addi L2, r0, 0          ;; addi L3, r0, 0
        addi T0, r0, 0          ;; addi T1, r0, 0
        addi T2, r0, 0          ;; addi T3, r0, 0
        addi ACC1, r0, 0        ;; addi ACC2, r0, 0
        jmp mb_end

skip_wrap: addi COL, r0, 0
        bne X, r0, skip_row
        jmp skip_more

# other macroblock types through the task table
mb_dispatch: addi X, r0, 6      ;; seqi Y, U_I16, 30
        min X, U_I16, X
        add X, X, Y
        addi X, X, 10
        task X
