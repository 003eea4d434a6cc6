# Release 2.1 at the top: the engine's pair packer takes valid && reliability bits 4:1 all 0 as a
# 1 in bit 0 of the soft output, in pair_low_q[0] and rt_word[6], each where the packer loads
# that register. The engine's soft bit 0 reaches the SRAM side on Metal4, so its net stays as it
# is and the two registers' inputs are cut instead. Spare group 11 of the east column stands
# 170 um north-east of the packer.
set group {u_spares_east/g_spare\[11\]}
set engine {u_retiming.u_engine}

# {instance pin, moved onto the net of: instance pin}
# _35668_ to _35677_ give the engine's soft bits 1 to 4 (valid && reliability bit), fanout4778
# its valid, rebuffer11691 and rebuffer11701 the loads of pair_low_q and of rt_word's upper half.
set edits [list \
    [list $group.u_nor2_0 A _35668_ X] \
    [list $group.u_nor2_0 B _35671_ X] \
    [list $group.u_nor2_1 A _35674_ X] \
    [list $group.u_nor2_1 B _35677_ X] \
    [list $group.u_nand2_0 A $group.u_nor2_0 Y] \
    [list $group.u_nand2_0 B $group.u_nor2_1 Y] \
    [list $group.u_mux2 S $group.u_nand2_0 Y] \
    [list $group.u_mux2 A0 fanout4778 X] \
    [list $group.u_a21o A1 rebuffer11691 X] \
    [list $group.u_a21o A2 $group.u_mux2 X] \
    [list $group.u_a21o B1 "$engine.pair_low_q\\\[0\\\]\$_DFFE_PP0P_" D] \
    [list "$engine.pair_low_q\\\[0\\\]\$_DFFE_PP0P_" D $group.u_a21o X] \
    [list $group.u_a21oi A1 rebuffer11701 Y] \
    [list $group.u_a21oi A2 $group.u_mux2 X] \
    [list $group.u_a21oi B1 "$engine.rt_word\\\[6\\\]\$_DFFE_PP0P_" D] \
    [list $group.u_inv_0 A $group.u_a21oi Y] \
    [list "$engine.rt_word\\\[6\\\]\$_DFFE_PP0P_" D $group.u_inv_0 Y] \
]
