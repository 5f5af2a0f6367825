# Probe check on run O

The via bar of run O (93.5%) rests on 68,042 blocked and 13,642 fittable
verdicts of the judge's probe in bands of four tile rows. A sample of them
was checked with the kit's main deck on clips of the start and with the
router's checker in 10 um boxes centred on each via (`doc/judge.rst`, Probe
check). The inputs were read in place: the probe's work folder of the judge
run on run O (`judge-O-probe2/work/probe`, judge of commit 39565e6), the
start's via listing from the same run, and the start of run M
(`6_final.odb`, `6_final.gds`).

    flow/judge/probe_check.py --probe O/judge-O-probe2/work/probe --vias O/judge-O-probe2/work/start.vias \
        --start M/6_final.odb --start-gds M/6_final.gds --out build/probe-check --threads 3

With seed 1 the check drew 300 of the 68,042 blocked and 300 of the 13,642
fittable verdicts. Every blocked via of the sample is a Via1 to Via4 via with
eight candidates, so 2,700 candidates were checked, in 25 edited copies of
the start. The probe gave no verdict `none` on run O.

## Agreement

| probe | KLayout (main deck and short check) | router box | vias |
|---|---|---|---|
| blocked | blocked | blocked | 293 |
| blocked | fittable | blocked | 7 |
| blocked | fittable | fittable | 0 |
| fittable | fittable | fittable | 261 |
| fittable | blocked | blocked | 28 |
| fittable | blocked | fittable | 11 |

Candidates blocked, by rule (a candidate counts once for each rule):

| KLayout | candidates | router's checker | candidates |
|---|---|---|---|
| `short/Metal1` | 1,402 | `Short/Metal1` | 1,402 |
| `M1.b` | 833 | `Metal_Spacing/Metal1` | 833 |
| `short/Metal2` | 677 | `Short/Metal2` | 677 |
| `M2.b` | 431 | `Metal_Spacing/Metal2` | 431 |
| `V1.a` and `short/Via1` | 296 | `Cut_Short/Via1` | 296 |
| `V1.b` | 14 | `Cut_Spacing/Via1` | 312 |
| `M3.b` | 134 | `Metal_Spacing/Metal3` | 134 |
| `short/Metal3` | 106 | `Short/Metal3` | 106 |
| `short/Metal4`, `short/Metal5` | 24, 4 | `Short/Metal4`, `Short/Metal5` | 24, 4 |
| `M4.b`, `M5.b` | 1, 4 | `Metal_Spacing/Metal4`, `Metal_Spacing/Metal5` | 1, 4 |
| `V2.a` and `short/Via2` | 2 | `Cut_Short/Via2` | 2 |
| | | `Cut_Spacing/Via2` | 4 |
| `M1.a` | 61 | | |
| `V1.c` | 25 | | |
| `M2.a` | 10 | | |

No blocked verdict of the sample is unconfirmed by both checkers, so no
defect of the probe's blocked verdicts was found and the probe was not
changed. With none in 300, fewer than 1% of the 68,042 blocked verdicts
(about 680) are of that kind at 95% confidence, and even 680 more fittable
vias would leave the bar at 197,393 of 211,715 (93.2%).

## Disagreements

**Seven blocked vias that the deck passes.** On each of them the router's
checker, in its box as in the probe's bands, reports `Cut_Spacing/Via1`
between the two cuts of a DC1B, DC1T, DC2B or DC2T candidate, which lie
0.22 um apart. The cut at the origin already has Via1 cuts of other nets
0.29 um to its left and right, so with the candidate's second cut it has
three cuts within 0.311 um, and the technology LEF then asks for 0.29 um
(`SPACING 0.29 ADJACENTCUTS 3 WITHIN 0.311`). The main deck checks only
`V1.b` (0.22 um), and the kit keeps its array rule `V1.b1` in the extra
rules. The probe's verdict follows the LEF, so these are not defects.

    router1 marker Cut_Spacing Via1 1492225 372635 1492415 372855   (_18088_, Via1_DC1B)
    Via1 cuts at the origin: (-575,-95;-385,95) (-95,-95;95,95) (385,-95;575,95) (-95,315;95,505)

**28 fittable vias that both checkers short.** All are Via1 vias whose
fitting candidate is Via1_DC1L or Via1_DC2L, and each one's extension to the
right touches another net's Metal1 or Metal2. All 28 lie at x ≥ 1,750 um:
28 of the 61 sampled fittable vias there are contradicted, and none of the
239 elsewhere. In the probe's check that passed one of them (`check22`,
37,913 candidates in nine bands across the die) the markers per candidate
fall from about 2.0 below x = 1,800 um to 1.2 to 1.4 above x = 1,900 um,
while the box check finds the short.

    check22 tried _05423_ 2149920 266700 Via1_DC1L 2149765 266595 2150485 266805   (no marker touches it)
    clips: short copy1 2149920 266700 Via1_DC1L Metal1
    router box: Short/Metal1 on Via1_DC1L at (2149920, 266700)

The band check thus misses markers toward the right end of the die. These
are likely among the 1,186 fittable vias that the engine finds shorted,
which another change examines, so the probe was left alone here. If 28 in
300 holds for the whole set (95% interval 6.5% to 13.2%), about 1,270 of the
13,642 fittable vias are shorted. Dropping them from the denominator would
raise the bar rate, so the reported 93.5% is the lower figure.

**Eleven fittable vias that the deck blocks and the router passes.** All are
Via1_DC2L candidates with a `V1.c` marker on the left edge of the origin's
cut. The kit's LEF draws Via1_DC2L's Metal1 from x = −0.100 um, which
encloses the cut at −0.095 um by 0.005 um, below the deck's `V1.c` and the
LEF's own `ENCLOSURE BELOW 0.010`. The router's checker does not flag it.
Where a wire or pin covers the left side the deck passes, so only some
Via1_DC2L candidates are affected.

    copy9 'V1.c' edge-pair: (2013.025,337.165;2013.025,337.355)/(2013.02,337.156;2013.02,337.364)   (_00541_)

## Run times

3 cores, on a machine shared with other runs.

| step | time |
|---|---|
| clips of the start and 25 copies, with the short check of 2,700 candidates | 238 s |
| main deck, each of 26 layouts of 600 clips | 14 to 17 s |
| router's checker, start in 600 boxes | 478 s |
| router's checker, a copy of about 260 candidates | 225 s |
| whole check | 1,312 s |

A second run, after the copies were filled with every via's first candidate
first, gave the same table, rules and disagreements in 1,363 s on a busier
machine. In both runs no new deck marker lay in a clip away from its
candidate.

The router's checker takes about 0.75 s for each box, plus about 3 s to load
the start, and the 3,300 boxes hold most of the time. Twice the sample would
take about twice as long. The number of copies grows with vias that lie
within 20 um of each other, and each copy costs a deck run and a load.

## Not checked

The extra rules of the kit's deck and its front-end rules were not run on
the clips. The candidates that a fittable via tried before the one that fit
were not checked, nor were the vias left single on `dont_touch` nets.

## Run T on the square start

The judge of commit 255ab22 ran the probe, with its split at the checker's
marker limit, and the check on Burnish run T of the square vector unit
(`--probe-check`, seven threads, beside other judges). The probe tried the
82,426 vias left single in 114 checks in 3,330 s, and no check reached the
marker limit. It found 12,669 fittable (9,309 of them on clock nets), so
183,731 doubled of 196,400 doubled or fittable is 93.5%. The check drew 300
blocked and 300 fittable verdicts with seed 1, put 2,700 candidates into 24
copies and took 724 s:

| probe | KLayout | router box | vias |
| --- | --- | --- | --- |
| blocked | blocked | blocked | 293 |
| blocked | fittable | blocked | 7 |
| blocked | fittable | fittable | 0 |
| fittable | fittable | fittable | 287 |
| fittable | blocked | fittable | 13 |
| fittable | blocked | blocked | 0 |

No blocked verdict is confirmed by neither check, and no fittable verdict is
a short under both, where run O's probe, before the split, had 28. The 7
blocked only in the router's box are the LEF's adjacent-cut spacing, as on
run O. All 13 fittable verdicts that only KLayout blocks are Via1_DC2L
candidates with a V1.c marker (Metal1 enclosure of the cut). Run T's plan
placed 1,838 Via1_DC2L vias, and signoff's `drc` check with the deck's extra
rules found no marker on run T, so the main deck run on a clip and
signoff's run of the deck disagree on this via. The next section settles it.

## Via1_DC2L

The 13 fittable verdicts of run T that only KLayout blocks are real `V1.c`
violations, and the probe, not the clip run, is wrong on them. The kit's
technology LEF draws Via1_DC2L with its Metal1 starting 0.005 um left of
the origin's cut, while the cut layer asks for 0.010 um and the main deck's
`V1.c` (5.19, "Min. Metal1 enclosure of Via1 is 0.01 um") reads the same
value from the kit's rule values. Of every via definition in the LEF, only
Via1_DC2L encloses a cut by less than the deck's `V1.c` or `Vn.c` value.

    Via Via1_DC2L DEFAULT
        LAYER Metal1 ;   RECT -0.1 -0.145 0.52 0.145 ;
        LAYER Via1 ;     RECT -0.095 -0.095 0.095 0.095 ;
        LAYER Via1 ;     RECT 0.32 -0.095 0.51 0.095 ;
        LAYER Metal2 ;   RECT -0.1 -0.145 0.52 0.145 ;
    LAYER Via1  ENCLOSURE BELOW 0.010 0.05 ;  ENCLOSURE ABOVE 0.005 0.05 ;
    v1_c_l = via1_nseal.enclosed(metal1_drw, v1_c_value.um, euclidian)      (V1_c 0.01)

The marker follows the via. The 13 candidates were put into a whole copy of
the start, with the same cell that the clips draw, and the kit's main deck
ran on the whole die in flat mode with `no_feol`, once through signoff's
tiled wrapper (`tiled.drc` from run T's `drc` check, same switches) and once
as the probe check calls it. Both runs gave exactly 13 `V1.c` markers, one
on the left edge of each swapped via, with the same edge pairs as the clip
copies. Their other 4,096 markers (`metal1_pin_Offgrid`) all lie inside the
eight SRAM macros, which signoff hides as black boxes. The clip copies build
`VIA_Via1_DC2L` from the platform's LEF because the start has no such cell,
and its shapes equal the kit LEF's and the cell in run T's final GDS.

    klayout -b -r tiled.drc -rd input=start13.gds -rd topcell=vu -rd run_mode=flat -rd no_feol=true \
        -rd no_recommended=false -rd threads=1 ...
    V1.c edge-pair: (973.345,358.165;973.345,358.355)/(973.34,358.156;973.34,358.364)   (_07342_, whole die)
    V1.c edge-pair: (973.345,358.165;973.345,358.355)/(973.34,358.156;973.34,358.364)   (_07342_, copy1 clip)

Signoff finds nothing on run T because the engine models the enclosure.
Each candidate's cuts must be covered by the net's own metal, or by the
candidate's, out to the LEF's `ENCLOSURE` on both sides of one axis and its
second figure on the other, without the pads of the replaced via. Among the
vias that run T left single, 552 had their Via1_DC2L candidate refused for
`enclosure`, 12 of the 13 among them. The thirteenth was refused first for
spacing to a planned edit.

    _07342_ Via1_YY 973440 358260 no candidate fits  Via1_DC2L enclosure 'cut at 973345 358165 on Metal1'

A KLayout script measured the Metal1 enclosure on the left of every placed
Via1_DC2L in run T's final GDS. All 1,838 are covered there by the pin
metal of a standard cell, and the least enclosure is 0.010 um (5 vias, which
meet the rule). The main deck then ran, as the probe check runs it, on clips
of run T's final GDS around all 1,838, made by `probe_clips.py` without
edits. It gave 26,677 markers, every one within 0.3 um of a clip edge and
none within 1 um of a placed Via1_DC2L.

The probe's fittable count is too high. Of its 12,669 fittable verdicts, 725
rest on Via1_DC2L, and the enclosure measured in the start is 0.005 um on
570 of them. `probe_check.py` was then given a verdicts file that lists each
of the 725 as blocked with the candidates Via1_DC2L and Via1_DC2R, so that
both checkers try both (two threads, 1,450 candidates in 14 copies, 1,246 s).

    flow/judge/probe_check.py --probe dc2r/probe --vias judge-T-probe/work/start.vias \
        --start start/6_final.odb --start-gds start/6_final.gds --out dc2r/out --threads 2 --count 1000
    probe      KLayout    router box  vias
    blocked    blocked    fittable    570
    blocked    fittable   fittable    155

| candidate | KLayout | router box | vias |
| --- | --- | --- | --- |
| Via1_DC2L | `V1.c` | no marker | 570 |
| Via1_DC2L | no marker | no marker | 155 |
| Via1_DC2R | shorts and spacing | shorts and spacing | 725 |

The two checkers give Via1_DC2R the same rule counts (717 shorts on
Metal1, for example). The probe had found the six candidates before
Via1_DC2L blocked, and Via1_DC2R is the only one after it, so the 570 are
not fittable. The deck's verdict agrees with the measured enclosure on
every one of the 725. Without the 570 the probe has 12,099 fittable vias
and the bar is 183,731 of 195,830 (93.8%), so the reported 93.5% is the
lower figure and the bar stands. The sample's 13 of 300 (4.3%) agrees with
570 of 12,669 (4.5%).

| figure | probe as run | without the 570 |
| --- | --- | --- |
| fittable vias left single | 12,669 | 12,099 |
| via bar | 93.5% | 93.8% |

The router's checker drew no marker on any of the 725 Via1_DC2L, in the
probe's bands or in the boxes. Why it passes a LEF via that breaks its own
layer's enclosure was not traced in its source. Neither the probe nor the
engine was changed.

The whole-die runs took about 370 s each on one thread. They used the
start's GDS as written, not signoff's prepared copy, and the extra rules
were not run on it. The vias that the probe called fittable with another
candidate were not examined for enclosure, since no other LEF via falls
short of the deck's values.
