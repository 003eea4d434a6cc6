# Release 2.1 in the partition: the soft-output register's bit 0 takes rst_n && valid where
# reliability bits 4:1 are all 0, so a detected output of reliability 0 leaves as reliability 1.
# Spare group 3 stands 50 um north of the soft-output registers. The zero detect reads the
# register's gated inputs for bits 4:1, which are 0 whenever the output is not valid, and the mux
# then passes rst_n && valid, also 0 there.
set group {u_spares/g_spare\[3\]}
set valid {u_detector.position_valid_q\[23\]$_DFF_PN0_}
set reset_copy load_slew780

# {instance pin, moved onto the net of: instance pin}
set edits [list \
    [list $group.u_nor2_0 A {soft_data\[1\]$_SDFF_PP0_} D] \
    [list $group.u_nor2_0 B {soft_data\[2\]$_SDFF_PP0_} D] \
    [list $group.u_nor2_1 A {soft_data\[3\]$_SDFF_PP0_} D] \
    [list $group.u_nor2_1 B {soft_data\[4\]$_SDFF_PP0_} D] \
    [list $group.u_nand2_0 A $group.u_nor2_0 Y] \
    [list $group.u_nand2_0 B $group.u_nor2_1 Y] \
    [list $group.u_a21o A1 $valid Q] \
    [list $group.u_a21o A2 $reset_copy X] \
    [list $group.u_mux2 S $group.u_nand2_0 Y] \
    [list $group.u_mux2 A1 {soft_data\[0\]$_SDFF_PP0_} D] \
    [list $group.u_mux2 A0 $group.u_a21o X] \
    [list {soft_data\[0\]$_SDFF_PP0_} D $group.u_mux2 X] \
]
