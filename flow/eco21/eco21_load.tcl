# The spliced DEF as the ECO's database, for the flow's final steps
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)
write_db $::env(OUTPUT)
