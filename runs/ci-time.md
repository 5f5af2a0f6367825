# CI time

Each landing's CI aims at twenty minutes. `.ci/run` was run on clean clones with an empty home folder, and the
suite times below are from the runner's own report (`== suite`, seconds, start).

| commit | change | wall time | start | Burnish | judge (via probe) | other runs on the machine |
| --- | --- | --- | --- | --- | --- | --- |
| 375ed3e | none | 1,413 s | 367 s | 181 s | 863 s (859 s) | two one-thread timer probes for about a minute |
| 533a188 | suites off the longest path at nice 5 | 1,499 s | 386 s | 192 s | 918 s (914 s) | none |
| fd25f85 | probe waves check later candidates on idle threads | 1,262 s | 335 s | 170 s | 755 s (752 s) | none |
| 3ca82c1 | later documents and judge tests | 1,269 s | 340 s | 164 s | 763 s (759 s) | none |
| 4d85a9d | judge tests and the wave loop tidied, same behaviour | 1,105 s | 332 s | 149 s | 621 s (618 s) | none |

The longest path is the reduced block's start, its Burnish run and its judge, and the judge is almost all via
probe. Lowering the other suites' priority shortened none of the three, so commit 533a188 was reverted.

In CI the judge gives the probe two thirds of its 12 threads (8), beside the other figures. On 533a188 the
probe's checks, timed by their files, kept 3.41 threads busy on average, in 16 waves of checks of the whole die of
about 40 to 70 s each:

    100 checks, wall 913 s, busy 3112 s, mean parallel 3.41
    waves: 3, 9, 9, 9, 9, 9, 9, 9, 9, 1, 6, 4, 4, 4, 4, 2 checks

With later candidates on idle threads (fd25f85), the CI run of 4d85a9d gave 13 waves with the same 100 checks:

    waves: 3, 9, 9, 9, 9, 9, 9, 9, 9, 1, 8, 8, 8 checks

The first waves already hold eight batches checked in bands and one in boxes, so on 8 threads only the waves after
the start at the retry tile check later candidates. Run alone on the same block with all 12 threads, the probe
took 536 s in 10 waves (3, 12, 12, 12, 12, 12, 12, 1, 12, 12). Its `verdicts.txt` equals that of 533a188's CI run
byte for byte (16,771 vias), and so does that of 4d85a9d's. Every run passed 21 suites with 0 failed.

The runs also differ in suites that no change touched: over the last four, the Tcl tests took 638 s to 804 s and
the start 332 s to 386 s. Most of the spread from 1,105 s to 1,269 s since fd25f85 is therefore the machine's, and
how much of the gain over 375ed3e the fewer waves give was not separated from it.

The aim is met in one of the last three runs. The probe still checks the start in its own wave before the first,
and the start at the retry tile before the retry's waves, each a check of the whole die while the other threads
wait.

## After the command-taking mend

A trial of `.ci/run` on a clean clone of cab38ff, at nice 10 beside five judges, failed two suites and was then
stopped when the machine ran out of memory. `vu-small-drop-start` failed global routing (GRT-0116), because the
reduced floorplan takes a larger die from the RTL of 9a74b29 and the drop still had the former one (335b831 gives it
the new die). `reroute_timing` failed because its case's first attempt moves `clk_mem` (listed in
`tests/known_misses.txt`), and the same run showed the reroute stage failing to compose an attempt on `cmd_word[1]`
(6d170e2 reads the name as one word).

On a clean clone of 8e4bc47, with only the kit DRC deck of one baseline judge (3 threads) beside it, `.ci/run`
passed 21 suites with 0 failed in 1,113 s (vu-bench 57 s, the reduced start 355 s, Tcl tests 677 s with 27 passed
and `export_clock_paths` and `reroute_timing` failing as listed, Burnish 158 s, judge 597 s). The later commits
change engine tests, which were run in full (276 passed), and documents.

On a clean clone of cafa8ed, with no other run on the machine, `.ci/run` passed 21 suites with 0 failed in 1,001 s
(the reduced start 290 s, Tcl tests 635 s with the same two listed, Burnish 141 s, judge 567 s). The commits after
it change the README, run records and, in 59d15a6, engine tests, which were run in full (276 passed).
