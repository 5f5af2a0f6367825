# Does the sign-off extraction see fill?

The question decides how the judge times a finished block. signoff extracts
with OpenRCX, `extract_parasitics` on the kit's `IHP_rcx_patterns.rules`, and
Burnish writes its fill as `dbFill` shapes.

## What was run

ORFS gcd for ihp-sg13g2 was built with its stock configuration (copied to
`build/judge-dev/gcd`, 3 cores, 5 min 22 s). Its `5_route.odb` holds routing
and filler cells and no fill. Its `6_final.odb` holds the same routing with
3305 fill shapes from the stock `density_fill` (Metal2 to TopMetal2).

The net `req_msg[2]` has a straight Metal3 wire from x = 135.5 um to the
die edge. Seventeen fill rectangles on Metal3, 1 um wide and up to 4 um long,
were placed 0.5 um from it on both sides with `odb::dbFill_create`, 65.7 um of
parallel run in all, where no other metal lay within 0.42 um. Each database
was extracted in a fresh openroad with the same commands that signoff uses:

    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $PDK_ROOT/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

The fill was then turned into special wires of VSS by
`flow/judge/fill_to_swire.tcl` and extracted again.

    [INFO RCX-0045] Extract 430 nets, 1917 rsegs, 1917 caps, 2506 ccs   (no fill, and with dbFill)
    fill_to_swire: 17 fill shapes now on VSS
    fill_to_swire: 3305 fill shapes now on VSS
    [INFO RCX-0045] Extract 430 nets, 1917 rsegs, 1917 caps, 2261 ccs   (stock fill as VSS wires)

## Result

| database | `req_msg[2]` total C | sum over 430 nets | nets changed |
|---|---|---|---|
| 5_route, no fill | 5.039 fF | 1182.2 fF | |
| 5_route + 17 dbFill beside the net | 5.039 fF | 1182.2 fF | 0 |
| the same fill as VSS special wires | 7.369 fF | 1185.1 fF | 2 |
| 6_final, 3305 dbFill from density_fill | 5.039 fF | 1182.2 fF | 0 |
| the same fill as VSS special wires | 6.227 fF | 1283.0 fF | 429 |

The SPEF with `dbFill` is byte for byte the size of the one without, and no
net changes: OpenRCX does not read `dbFill` at all. As grounded special wires
the same shapes add 2.330 fF to `req_msg[2]`. The rule file's Metal3 table
over substrate gives 0.0362 fF/um for a neighbour at 0.5 um against none
(0.0752 fF/um interpolated between 0.42 and 0.525 um, less 0.0390 fF/um at
2.52 um), which over 65.7 um is 2.38 fF, 2% above what was extracted. The
stock fill as grounded wires adds 8.5% to the block's wire capacitance.

## Consequence

Signoff's own timing of a filled block is the timing of the block without its
fill. The judge therefore times a scratch copy of each layout in which every
fill shape is a VSS special wire, which overstates the coupling of floating
fill and so errs on the safe side for setup. Hold is judged at every endpoint
as the worse of the grounded copy and the layout as written (fill unseen).
Signoff's own figures are kept beside the judged ones. The calibration is
repeated by `tests/judge/run.sh` on a hand-built 60 um Metal3 net with 96 um of
parallel fill (4.699 fF bare, 4.699 fF with `dbFill`, 8.208 fF grounded,
3.509 fF added against 3.475 fF from the table).

Not checked: the coupling of fill that lies above or below a net (the
experiment placed fill only beside it), and any corner other than the single
nominal rule set, which signoff scales by 1.12 and 0.88 for the slow and fast
corners.
