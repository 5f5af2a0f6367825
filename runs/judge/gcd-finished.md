# Judge on a hand-finished gcd

To see every bar measured on a layout that differs from its start, gcd was
finished by hand. Its `6_final.odb` (the stock flow with `density_fill`, 3305
fill shapes) had 1356 of the 1506 vias that an earlier probe found fittable
replaced by the fitting two-cut via, each chosen in isolation, and was
streamed to GDS with the flow's `do-gds`. The start is `5_route.odb` (no fill,
no two-cut via). Doubling neighbours that were each fittable alone was
expected to draw conflicts, and the judge should find them.

    flow/judge/judge gcd-finished --start base/5_route.odb --final finished/6_final.odb \
        --final-gds finished/6_final.gds --sdc constraint.sdc --signoff gcd.toml --out build/judge-dev/gf1

## Figures

| bar | status | figure |
|---|---|---|
| vias | pass | 1356 doubled of 1506 doubled or fittable (90.0%); raw rate 63.8% of 2127 |
| router_drc | fail | 69 markers, 68 new (Cut_Spacing Via1 22, Metal_Spacing Metal2 21, Short Metal2 7, and others) |
| signoff_routing_placement | fail | routing fail (6 shorts), placement pass |
| lvs | fail | 6 shorts |
| kit_drc | fail | 93 markers (V1.c 23, V1.c1 23, M2.b 19, M2.a 7, M3.b 6, M1.b 5, ...) |
| equivalence | pass | 445 points proven |
| antenna | pass | 0 and 0 |
| density | fail | M1.j to M5.j; Metal1 29.5%, Metal2 19.6%, Metal3 20.8% |
| timing | fail | setup TNS −33.888 ns against −32.690 ns at the start |

| timing view | setup WNS | setup TNS | hold WNS |
|---|---|---|---|
| start | −1.049 ns | −32.690 ns | +0.191 ns |
| final, fill grounded (judged) | −1.078 ns | −33.888 ns | +0.191 ns |
| final, signoff's own (fill unseen) | −1.049 ns | −32.690 ns | +0.191 ns |

The conflicts between neighbouring doubled vias were found three times over,
by the router's checker, by LVS and by the kit's deck. The grounded fill costs
1.2 ns of TNS that signoff's own extraction does not see. gcd misses its
clock at the slow corner before any edit, so the timing bar is not meaningful
here beyond showing that the gap is measured.

Run time with 3 cores: 11 s density, 30 s antenna decks, 62 s for three
signoff runs, 391 s probe (771 vias, 91 checks), 108 s kit DRC.

The first attempt at the kit's DRC stopped as not measured, because the judge
took `run_drc.py`'s own run log for a table without a closing line; the
expected tables are now listed from the deck's folders.
