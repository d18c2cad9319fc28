# Conchoid-PEA

Conchoid-PEA is one slice of a bit-serial SIMD processing array for a
radar and imaging processor: 512 processing elements in 16 rows by 32
columns, built from four identical 16 x 8 tiles (`pea_tile`) and a slice
top (`pea_slice`) with a broadcast sequencer, AXI4-Stream corner-turns, an
APB interface and 13 SRAMs. It is laid out in IHP SG13G2 for 125 MHz or
135 MHz at the slow corner (1.08 V, 125 C) on one layout, as a tile hardened
once and placed four times, and is handed to chip integration as a block
that a chip places eight times unchanged, mirrored or turned. The sequencer
broadcasts one 64-bit microinstruction a cycle from a 512-word store, with
loops, calls, branches with two delay slots and waits on the shift plane,
and stops with an error in STATUS on a port collision, an H order or stack
error, or an illegal operation (codes 11 to 15).

Release 2.0 lays the slice out again from RTL in one flow, with the
function of release 1.3, the edge supply pins of release 1.4, the abstract
of release 1.5 and the SRAM clocking and both grades of release 1.6 built
in. Its abstract and pin order equal release 1.6's, so a chip built for
release 1.6 places it unchanged, and every layer below is new. The tile
keeps layout T5 and its hand-off files.

![The 2.0 slice: SRAM row at the south, four tiles, north band with the microcode store and the staging SRAMs (make picture)](doc/images/pea_slice.png)

## Targets and results

The figures below come from release 2.0, the tile's layout T5 and the
slice's layout N14, built from an empty build folder by `make signoff
SIGNOFF_FLAGS=--record` at commit `3ccecb2` (runs F53 to F56 and the
record's own checks) and, for the slice's sign-off and the link and fold
checks, from the same build run again with the renewed committed views at
commit `ae04a6f` (runs F57 and F58; release notes, section 1.2).

| Target | Limit | 125 MHz (8 ns) | 135 MHz (7.4 ns) | Source |
|---|---|---|---|---|
| Core clock, setup at the slow corner | slack >= 0 | tile +1.717 ns, slice +0.634 ns | tile +1.117 ns, slice +0.034 ns | sign-off F53, F57; F54, F58 |
| Hold, every corner | slack >= 0 | tile +0.101 ns, slice +0.060 ns | the same | sign-off F53 to F58 |
| Masked 16-bit add, start to done | <= 70 cycles | 66 cycles, equal to the model | 66 cycles | bench run `add16` |
| Illegal operations stop the run | datasheet 4.4 | every code 11 to 15, ILLEGAL and cause 0 in STATUS | the same | bench run `illegal` |
| Abstract for a chip built for release 1.6 | size, pins, supply pins, symmetry and pin order equal | equal: 308 pins, 722 rectangles, 722 pin order lines | the same layout | abstract check |
| Links between abutted slices | every link meets setup and hold at 0.15 ns neighbour skew | window -0.536 to +0.429 ns of neighbour skew | the same | link check |
| Links at a fold, four rows of two | every link meets setup and hold through a chip route | worst setup slack +1.807 ns | +1.194 ns | fold check |
| Eight slices on release 1.6's channels | rails within the channels | AR1 needs 227.09 of 230.16 um | 244.23 of 250.32 um | arrangement check |
| Input and output stream | >= 1000 samples per 1000 cycles | 1000 and 1000 | 1000 and 1000 | bench run `workload`, power check |
| Tile insertion, every instance | <= 2.7 ns | 1.522 ns slow | the same tree | clock tree check |
| Slice insertion | <= 5.1 ns | 3.292 ns slow, 1.400 ns fast | the same tree | clock tree check |
| Skew across the slice | <= 0.8 ns | 0.415 ns slow, 0.203 ns fast | the same tree | clock tree check |
| SRAM clock advance on the tiles' mean | <= 0.30 ns | 0.296 ns slow | the same tree | clock tree check |
| Top registers against the tiles' mean | 0.10 ns share of the skew budget | 0.154 ns slow (missed), 0.086 ns fast | the same tree | clock tree check |
| Slice timing on the tile views against flat timing | within 100 ps on every tile-port path | 4,424 of 4,424 paths, worst 9 ps | -- | view check |
| Matched east and west pin offsets | equal | 0 um apart on 48 tile and 32 slice pairs | the same pins | pin check |
| Idle standard-cell power, slice with its tiles | <= 15% of full load | 1.527 of 31.183 mW, 4.90% | 4.87% of 33.704 mW | power check |
| Idle standard-cell power, top's own cells | <= 15% of their full load (check: 13.5%) | 12.18% | 12.15% | power check |
| Flops behind clock gates | >= 95% | 99.81% | 99.81% | gating check |
| Static IR drop of the slice, fed at its pins | 1.5% | 0.475% | 0.513% | IR check |
| Supply current density | process limits | highest 9.70% of its limit | 10.48% | current density check |
| Slice die area | <= 7 mm2 | 6.969 mm2 (6313.44 x 1103.76 um) | the same | sign-off F57 |
| Tile die area | <= 800,000 um2 | 795,060 um2 (1374.72 x 578.34 um) | the same | sign-off F53 |
| Scan chains | <= 800 flops | at most 682 | the same | scan shift check |
| Spare cells | >= 1% of each level's cells, each kind within 300 um of every logic cell | free: tile 288 (1.23%), slice top 1,072 (5.95%) | the same | spare check |
| Hold delay cells of the slice top | as few as hold needs | 2,096, 2,042 of them on SRAM inputs (release 1.6: 1,947) | the same | hold cell check |

The 15% idle target is judged on the standard cells of the whole slice,
tiles included, and on the top's own cells as well (power and test
document). Release 1.6's figures, and each figure before and after, are in
the release notes (section 1.3).

## Status

Release 1.6, at commit `7fddd42`, is the signed-off release of record
for chips built so far, and stays buildable from that commit (release
notes, section 1.6). Release 2.0 is in progress on main, at the figures
above.

Signed off in release 2.0: the tile at both grades (SIGNOFF PASS, runs F53
and F54, and with the release bars F59 and F60). The slice at both grades
passed every check of the sign-off command in the record at `3ccecb2` but
the `rebuilt` item, because its committed views were those of an earlier
layout (N13); with the views renewed, its two configurations were recorded
again on the same build with SIGNOFF PASS (runs F57 and F58), and the
release bars passed at all four configurations (runs F59 to F62). The one
`make signoff --record` from an empty build folder that passes every
configuration and own check is therefore still to be run: the record at `3ccecb2` ended with 7 unlisted failures,
the two slice configurations' `rebuilt` item, the grade views check (a
difference of 0.00001 ns in one entry), the abstract fault run (a shell
fault), the resolved constraints check (listed since) and the flat link
checks at both grades (stale views); every one of them passed when run
again at `ae04a6f` but the listed resolved constraints check. CI passed at
`8f29ff0`, `42a08f8` and `a94a202` (13 min 7 s, 25 steps).

## Open

Listed in `tb/pending`, with the failures that they cover:

- The slice's Liberty views time `rst_n` and `presetn` slower than flat
  timing, because their bound ignores clock latency, which a view can't
  carry (`slice_views_vs_flat`, since release 1.1).
- The resolved hand-off constraints give the tile's port slacks exactly,
  but the slice's differ by up to 0.180 ns at slow, because the copy and
  the sign-off helper pick different registers within 0.3 ps of the mean
  (`resolved_sdc_slack`).

Not met, and recorded with what limits them:

- Setup at 7.4 ns is +0.034 ns, short of release 1.6's +0.049 ns. A skew
  bound of 0.10 ns gave +0.073 ns but failed the idle power check and
  overloaded release 1.6's channels (record of runs N1 to N14, section 5).
- The top registers lie 0.154 ns from the tiles' mean at slow, against the
  datasheet's 0.10 ns share, after three attempts (same record, section 3).
- The slice top holds 2,096 hold delay cells against release 1.6's 1,947.
- One whole `make signoff --record` from an empty build folder that passes
  every configuration and own check at one commit.

The other weaknesses of the release are listed in the release notes
(section 1.5).

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model
tests, checks the 135 MHz constraints against the 125 MHz files, builds
both levels from RTL through detailed routing to GDS, holds them to zero
router DRC markers, no unrouted net and non-negative slack, and runs the
spare check, the sign-off command's early checks, the floorplan check, the
equivalence proofs, the four-state reset check, the sign-off command's
lock, design, bench, coverage and mutant checks of the tile and the slice
at both grades, the bench's reset sweep fault cases at 7.4 ns, the
abstract check against release 1.6 with its fault run, and the link, fold
and arrangement checks with their fault runs.

`make signoff` builds both levels and the hand-off, runs the sign-off
command on the tile at both grades and then on the slice at both grades,
each slice reading the tile report of its own grade, and then every own
check, at both grades where a grade applies (`grade135-TARGET`). It ends
with a summary in `build/steps/signoff/summary.txt` and fails for any
failure that `tb/pending` does not list. `SIGNOFF_FLAGS=--record` renews
`runs/signoff.csv`, and `make release-CONFIG` runs the release bars.
`make handoff` writes the hand-off of both levels into `build/handoff`,
with the constraints of both grades and copies whose port reference is
resolved, and `make views` copies the text views into `views/`.
`make metal-slice METAL_CHANGE=FILE` lays a metal-only change onto the
final slice. The flow, the checks and the hand-off are described in
`doc/flow.rst`, `doc/checks.rst` and `doc/integration.rst`.

Release 1.6 is built from its commit: `git checkout 7fddd42`, an empty
build folder, `make handoff && make handoff-dual` (release notes, section
1.6).

The project needs the sign-off command `signoff`, the IHP SG13G2 PDK in
`$PDK_ROOT`, the OpenROAD flow platform files in `$FLOW_HOME`, Verilator,
OpenROAD, KLayout and Python 3. The synthesis, place-and-route, simulation
and equivalence tools, their versions and the steps each one runs are
listed in `tools/README.rst`.

## Contents

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of the tile (`rtl/tile`), the slice units (`rtl/slice`), wrappers (`rtl/lib`) and the slice top |
| `tb/` | self-checking slice testbench, and the list of open items (`tb/pending`) |
| `model/` | reference model, microcode assembler and routines, case generator |
| `tests/cases/` | generated testbench cases and the inputs of the own checks' fault runs, the supply pin currents of each grade, release 1.6's abstract and pin order, and the metal-only change files |
| `constraints/` | SDC of each level in the functional mode at both grades and in the scan shift mode |
| `flow/` | layout scripts of each level, the shared flow library, hand-off scripts |
| `tools/` | tool-specific make include, synthesis script, runners and notes |
| `checks/` | the project's own checks of targets that sign-off does not measure |
| `signoff/` | sign-off configurations and the specification's limits |
| `doc/` | datasheet, interface, review, constraints, flow, checks, integration, model, verification and release documents |
| `runs/` | run table and the records of the runs that decided something |
| `views/` | committed text views of both levels (abstract LEF, Liberty at three corners, pin order), generated by `make views` |
