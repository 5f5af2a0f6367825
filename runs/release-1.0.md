# Release 1.0

Release 1.0 is `make release` on a clean clone of commit f7d968d, made with `VU_ALL_CORES=11` on the 15-core
machine while load-store unit runs took the other cores. `flow/release.sh` cloned the commit into
`/var/cache/burnish/release/f7d968d582dfc94fadfe57eac0edc3347e54862f`, ran `make test` and then `make vu`, which
builds the vector unit's square floorplan from its committed sources, fills two baselines, runs Burnish and judges
all three against the start. Every full-size figure of the README is taken from this run.

An earlier start of the release, on commit 452d1b9, stopped in `make vu`. Its new `-j2` reached ORFS's own make,
which then ran the route, fill-cell and copy stages of a variant at once. `flow/orfs_run.sh` now clears
`MAKEFLAGS` and runs ORFS with one job, and the release was started again from an empty folder.

## Steps

| step | cores | wall time | result |
| --- | --- | --- | --- |
| `make test` | the runner's shares of 15 | 1,318 s | 16 suites passed, 0 failed |
| placement through global route (`vu-place`) | 11 | about 900 s | |
| start, beside both baselines (`vu-start`, `vu-baseline-platform`, `vu-baseline`) | 6 each | 1,391 s | |
| Burnish, beside the baselines' judges | three verify jobs | 822 s | round 1 passes every check |
| judges of the two baselines | 4 threads each | 5,836 s, of which the kit's DRC deck 3,092 s | the same figures as the earlier judges of both baselines |
| judge of Burnish, with the via probe and its check | 11 threads | 4,350 s, of which the via probe 2,656 s, its check 736 s and the kit's DRC deck 949 s | `judge vu: release pass` |

The start, both baselines and the Burnish result are the same layouts as run P, its two baselines and Burnish run
T (`runs/vu/README.md`, `runs/burnish/README.md`). Their `6_final.def` files, and Burnish's `changes.txt`,
`fill.def` and `final.def`, have the same SHA-256 as those of the earlier runs. The GDS files differ only in their
time stamps.

The release run did not write those digests down. `runs/release-1.0.sha256` gives them for the start's
`6_final.def`, `changes.txt` and `fill.def`, as a later `make release` of commit c3922f0 on a clean clone, which
repeated every judge figure of this record, produced them:

| file | SHA-256 |
| --- | --- |
| start `6_final.def` | c6fab648d5da6d421c84b3347e8a9edea195891ca97815a1a6b70ba25db27aab |
| `changes.txt` | cb25dc2f977b8e94f435d1fb45fff5e7d3648fee5c34c7c6509c7e9984497b01 |
| `fill.def` | 6abdb677a61266a1a92091fb1c8aad296808e3d7bd201d86a60447a4d4e388bf |

The next release compares its rebuild of the square vector unit with this file (`flow/release.sh`).

## Bars

The judge of commit f7d968d judged Burnish's result and both baselines against the start (`make vu-judge`,
`vu-judge-baseline` and `vu-judge-baseline-platform`). The start's own densities come from a run of the same
judge with the start given as the result, made in the release's folder after `make vu` had built the start
(`--only vias,density,antenna_decks`, four threads, 1,539 s). The via probe judges what a finishing tool left
single, so the baselines' vias are counted and not probed.

| bar | target | start | kit-rules baseline | platform-rules baseline | Burnish |
| --- | --- | --- | --- | --- | --- |
| density | no whole-block or window rule of Metal1 to TopMetal2 broken | 43 broken | 0 | 22 broken | 0 |
| setup and hold | setup TNS no worse than the start's, no new hold, slew or capacitance violation | TNS 0, WNS +0.163 ns | 5 new slew, 2 new capacitance violations | 2 new slew, 2 new capacitance violations | TNS 0, WNS +0.151 ns, none new |
| antennas | 0 nets by check_antennas, 0 markers of the kit's deck | 13 nets, 0 markers | 0, 0 | 0, 0 | 0, 0 |
| router DRC | no new marker | 0 | 0 | 0 | 0 |
| signoff routing and placement | pass | pass | pass | pass | pass |
| LVS | pass | | pass | pass | pass |
| equivalence with the start | every point proven | | 45,615 | 45,615 | 45,615 |
| vias | at least 80% of doubled or fittable | | not probed | not probed | 183,731 doubled of 196,400 doubled or fittable (93.5%); 183,731 of 195,829 (93.8%) with the enclosure check, see below |
| kit DRC deck with its extra rules | no new marker | 0 markers | 0 | 0 | 0 |

The probe tried the 82,426 vias left single in 114 checks and found 12,669 fittable, 9,309 of them on clock nets.
Its check drew 300 blocked and 300 fittable verdicts with seed 1 (736 s):

| probe | KLayout | router box | vias |
| --- | --- | --- | --- |
| blocked | blocked | blocked | 293 |
| blocked | fittable | blocked | 7 |
| fittable | blocked | fittable | 13 |
| fittable | fittable | fittable | 287 |

No blocked verdict is unconfirmed by both checks and no fittable verdict is shorted under both, as on run T. The 13
are the Via1_DC2L candidates of the enclosure finding below. Every bar is met, and release 1.0 is named by commit f7d968d. The
repository holds no tag for it.

## Side by side

Densities by the kit's deck with the lowest of the nine windows in brackets, setup and hold by the worse of the
plain and the grounded-fill extraction (`flow/side_by_side.py`):

| figure | start | kit-rules baseline | platform-rules baseline | Burnish |
| --- | --- | --- | --- | --- |
| Metal1 density (lowest window) | 26.86% (25.28%) | 40.54% (40.82%) | 33.95% (33.39%) | 36.00% (27.38%) |
| Metal2 density (lowest window) | 15.25% (14.40%) | 37.90% (35.44%) | 20.27% (17.59%) | 36.00% (29.70%) |
| Metal3 density (lowest window) | 18.15% (16.95%) | 41.34% (38.55%) | 23.71% (21.61%) | 36.00% (30.97%) |
| Metal4 density (lowest window) | 16.47% (17.84%) | 41.46% (35.88%) | 29.76% (27.05%) | 36.00% (26.47%) |
| Metal5 density (lowest window) | 8.69% (7.47%) | 47.10% (39.54%) | 31.17% (27.03%) | 36.00% (26.00%) |
| TopMetal1 density (lowest window) | 7.24% (5.75%) | 45.29% (45.30%) | 35.85% (35.18%) | 26.01% (14.99%) |
| TopMetal2 density (lowest window) | 7.26% (5.76%) | 45.51% (45.56%) | 35.87% (35.14%) | 26.00% (13.94%) |
| setup WNS, TNS (ns) | +0.163, 0.000 | +0.120, 0.000 | +0.143, 0.000 | +0.151, 0.000 |
| hold WNS (ns) | +0.080 | +0.080 | +0.080 | +0.080 |
| new hold, slew, capacitance violations |  | 0, 5, 2 | 0, 2, 2 | 0, 0, 0 |
| antenna nets (check_antennas) | 13 | 0 | 0 | 0 |
| kit antenna deck markers | 0 | 0 | 0 | 0 |
| multi-cut signal vias | 0 | 0 | 0 | 183731 |
| kit DRC deck markers | 0 | 0 | 0 | 0 |

## Via probe with the enclosure check

The release's probe, of commit f7d968d, did not yet check cut enclosure and counted as fittable 570 Via1_DC2L
candidates whose left side lies 0.005 um inside the cut's Metal1, which the kit's deck marks with V1.c
(`runs/judge/probe-check.md`, Via1_DC2L). The judge of commit 9037119, whose probe checks every candidate's cut
enclosure from the LEF, was run again on the release's start and result in the release's folder, with the via
figures alone (`--only vias,via_probe,probe_check --probe-check`, eight threads, beside a load-store unit run):

    vias  pass  183731 doubled of 195829 doubled or fittable (93.8%, at least 80%)
    probe: 12098 of 82426 left single are fittable; bar rate 0.9382, raw rate 0.6903; 114 checks in 2871.8 s

The fittable count fell by 571, all on signal nets, and the 9,309 fittable vias of clock nets are unchanged. The
check drew 300 blocked and 300 fittable verdicts with seed 1 in 684 s:

| probe | KLayout | router box | vias |
| --- | --- | --- | --- |
| blocked | blocked | blocked | 291 |
| blocked | blocked | fittable | 1 |
| blocked | fittable | blocked | 8 |
| fittable | fittable | fittable | 300 |

Every blocked verdict is confirmed by at least one check, and no fittable verdict is blocked by either, where the
release's own check had 13 Via1_DC2L verdicts that only KLayout blocked. The via bar of release 1.0 is therefore
93.8% (bar 80%). The judge reports `release fail` for this run only because `--only` left every other bar out.

## Not met or not run

- The via figure of the release run itself (93.5%) came from the probe before the enclosure check. The figure with
  the check is 93.8%, from the later run above on the same layouts.
- The kit's DRC deck ran with its extra rules through signoff's `drc` check, which leaves density to the density
  deck.
- `make test` runs the reduced block without the kit's DRC deck, which only the full-size judges run.
- Testbench coverage, mutants and gate-level runs of the vector unit were not run.
- The load-store unit is not part of this release (`runs/lsu/README.md`).
