include = "signoff/vu.limits.toml"
name = "vu-$size-$variant"
design = "tests/cases/vu/design$drop.json"

[vars]
size = "full"
work = "build/vu"
variant = "start"
# "_drop" for the netlist drop, whose design description sets VU_DROP_LANE
drop = ""
periods = "tests/cases/vu/flow/periods_$size.tcl"

[files]
synth = "$work/results/ihp-sg13g2/vu/$variant/1_2_yosys.v"
odb = "$work/results/ihp-sg13g2/vu/$variant/6_final.odb"
gds = "$work/results/ihp-sg13g2/vu/$variant/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["tests/cases/vu/flow/vu.sdc"]
vars = { VU_PERIODS = "$periods" }
