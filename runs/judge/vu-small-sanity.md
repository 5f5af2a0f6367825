# Judge on the reduced vector unit, start against start

The judge was run with the routed start of the reduced vector unit (2 lanes,
2 SRAMs, die 1054 x 371 um) as both start and final, to see every figure
produced on a real block and every via of the router probed. Inputs were
copied out of `build/vu-small` before the run, since that flow was being
rebuilt meanwhile (an earlier attempt read a database that the rebuild was
overwriting and stopped with `probe: no net net2247`).

    flow/judge/judge vu-small-sanity --start S/6_final.odb --final S/6_final.odb \
        --final-gds S/6_final.gds --start-gds S/6_final.gds --sdc tests/cases/vu/flow/vu.sdc \
        --signoff signoff/vu.toml -D size=small -D work=build/vu-small --out build/judge-dev/vs2

Database SHA-256 301149d458a21b2f..., GDS 573909d158af9de1...; 3 cores on a
machine shared with other flows.

## Figures

| bar | status | figure |
|---|---|---|
| density | fail | M1.j to M5.j, TM1.c, TM2.c; Metal1 25.7%, Metal2 14.8%, Metal3 18.3%, Metal4 13.4%, Metal5 9.1%, TopMetal1 7.3%, TopMetal2 10.6% |
| antenna | pass | 0 nets by check_antennas, 0 markers of the kit's deck, 0 of the stricter copy |
| timing | pass | setup WNS +0.124 ns, TNS 0 (1810 endpoints); hold WNS +0.145 ns (1706 endpoints); no slew, capacitance or fanout violation |
| vias | fail | 56834 single-cut signal vias, none doubled; 42669 fittable (75.1%) |
| router_drc | pass | 0 markers |
| signoff_routing_placement | pass | |
| kit_drc | pass | 512 markers in both, all `metal1_pin_Offgrid`, none new |
| lvs | pass | |
| equivalence | pass | 9739 points proven |

Every figure was produced (`failures` is empty). The density and via bars
fail as they must on an unfinished block.

| cut layer | single at the start | fittable |
|---|---|---|
| Via1 | 28455 | 16080 (57%) |
| Via2 | 24220 | 22587 (93%) |
| Via3 | 2569 | 2435 (95%) |
| Via4 | 1590 | 1567 (99%) |

## Run time

| step | seconds |
|---|---|
| via listing | 5 |
| density deck | 95 |
| antenna deck and its stricter copy | 336 |
| signoff, three runs (final with LVS, grounded final, start) | 228 |
| equivalence | 6 |
| via probe, 176 checks | 2548 |
| kit DRC deck on final and start | 2917 |
| total | 6135 |

One check of the whole die took about 45 s on one core. The sg13g2_maximal
table alone took 1464 s of each DRC run.

## Notes

The 512 DRC markers are pin shapes of the SRAM's own cells
(`RM_IHPSG13_1P_BLDRV`, `RSC_IHPSG13_WLDRVX4`) off the 5 nm grid, so they are
in the kit's GDS and not in the routing.

The deck reported no window violation although Metal5 stands at 9% against a
window floor of 25%. The die is 371 um high, and the deck keeps only windows
that lie wholly inside the chip, so an 800 um window never does. Only the
whole-block rules judge this die.

Two faults of the judge showed in this run and were fixed after it. The
second look at markers on tile edges used a 1 um margin and sent most blocked
vias to 62 further checks; it now takes markers within 0.1 um of a tile edge.
`run_drc.py` gave each table as many threads as the machine has, because its
`--density_thr` sets the threads of every table; the judge now passes 1. The
figures above were not changed by either. The probe was run again with the
narrower second look: 142 checks in 2070 s on a more heavily loaded machine,
with every one of the 56834 verdicts the same as before.

Not run here: the noise of unedited reruns, recorded separately.
