# Noise of unedited reruns

`flow/judge/noise.sh` was run once on each block. Each rerun loads the routed
block with `burnish::load_block`, extracts, exports a snapshot, applies an
empty change list and fill DEF with `burnish::apply`, reroutes the first 20
signal nets by name incrementally and times the result with signoff.

    flow/judge/noise.sh base/5_route.odb constraint.sdc gcd.toml build/judge-dev/noise-gcd
    VU_PERIODS=tests/cases/vu/flow/periods_small.tcl flow/judge/noise.sh S/6_final.odb \
        tests/cases/vu/flow/vu.sdc signoff/vu.toml build/judge-dev/noise-vu -D size=small -D work=build/vu-small

| block | routed block TNS | rerun 1 | rerun 2 | rerun 3 | spread | noise | time |
|---|---|---|---|---|---|---|---|
| gcd (stock ORFS, 5% derates added by the judge) | −32.690 ns | −32.413 ns | −32.413 ns | −32.413 ns | 0 ps | 277 ps | 6 min |
| vector unit, 2 lanes | 0 | 0 | 0 | 0 | 0 ps | 0 ps | 19 min |

The reruns agree exactly with each other on both blocks, so the flow is
deterministic. On gcd, whose clock is missed at the slow corner, the reroute
of 20 nets moves TNS by 277 ps against the routed block, because the router
draws those nets differently from the first detailed route (the same way each
time). The reduced vector unit has positive slack everywhere (WNS +0.124 ns),
so its TNS and its noise are zero, and its timing bar is exact.

The slack of the worst endpoint was not written by these runs; `noise.txt`
now carries it too (`setup_wns_ns`), since a TNS of zero says nothing about
how far an unedited rerun moves a block with positive slack.
