# The ECO's DEF, with the flag nets' wiring, as the routed database of the flow's final stage
# env: ECO_LEFS, ECO_DEF, ECO_ODB

foreach lef $::env(ECO_LEFS) {
    read_lef $lef
}
read_def $::env(ECO_DEF)
write_db $::env(ECO_ODB)
