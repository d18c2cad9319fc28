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

Release 2.1 is the slice of release 2.0 laid out again with the paths
from `rst_n` through the asynchronous clear of `s_axis_tready`,
`m_axis_tvalid` and `done` timed, met and carried as arcs in the Liberty
views (layout N17). Its RTL, abstract and pin order equal release 2.0's,
and the abstract and pin order equal release 1.6's, so a chip built for
either places it unchanged. The tile keeps layout T5 and its hand-off
files.

![The 2.1 slice: SRAM row at the south, four tiles, north band with the microcode store and the staging SRAMs (make picture)](doc/images/pea_slice.png)

## Targets and results

The figures below come from release 2.1, the tile's layout T5 and the
slice's layout N17, built from an empty build folder by `make signoff
SIGNOFF_FLAGS=--record` at commit `9fa7c3c` (runs F79 to F82 and the
record's own checks; release notes, section 1.2).

| Target | Limit | 125 MHz (8 ns) | 135 MHz (7.4 ns) | Source |
|---|---|---|---|---|
| Core clock, setup at the slow corner | slack >= 0 | tile +1.717 ns, slice +0.676 ns | tile +1.117 ns, slice +0.076 ns | sign-off F79, F81; F80, F82 |
| Hold, every corner | slack >= 0 | tile +0.101 ns, slice +0.068 ns | the same | sign-off F79 to F82 |
| Masked 16-bit add, start to done | <= 70 cycles | 66 cycles, equal to the model | 66 cycles | bench run `add16` |
| Illegal operations stop the run | datasheet 4.4 | every code 11 to 15, ILLEGAL and cause 0 in STATUS | the same | bench run `illegal` |
| Abstract for a chip built for release 1.6 | size, pins, supply pins, symmetry and pin order equal | equal: 308 pins, 722 rectangles, 722 pin order lines | the same layout | abstract check |
| Links between abutted slices | every link meets setup and hold at 0.15 ns neighbour skew | window -0.541 to +0.419 ns of neighbour skew | the same | link check |
| `rst_n` to `s_axis_tready`, `m_axis_tvalid`, `done` through the clear | rst_n bound less the output delay (4.2, 4.2, 4.5 ns; 3.6, 3.6, 3.9 ns) | 2.94, 2.71, 2.14 ns at slow | the same | flat timing and view checks |
| Links at a fold, four rows of two | every link meets setup and hold through a chip route | worst setup slack +2.298 ns | +1.685 ns | fold check |
| Eight slices on release 1.6's channels | rails within the channels | AR1 needs 228.80 of 230.16 um | 246.07 of 250.32 um | arrangement check |
| Input and output stream | >= 1000 samples per 1000 cycles | 1000 and 1000 | 1000 and 1000 | bench run `workload`, power check |
| Tile insertion, every instance | <= 2.7 ns | 1.525 ns slow | the same tree | clock tree check |
| Slice insertion | <= 5.1 ns | 3.726 ns slow, 1.483 ns fast | the same tree | clock tree check |
| Skew across the slice | <= 0.8 ns | 0.455 ns slow, 0.204 ns fast | the same tree | clock tree check |
| SRAM clock advance on the tiles' mean | <= 0.30 ns | 0.211 to 0.272 ns slow | the same tree | clock tree check |
| Top registers against the tiles' mean | 0.10 ns share of the skew budget | 0.183 ns slow (missed), 0.100 ns fast | the same tree | clock tree check |
| Slice timing on the tile views against flat timing | within 100 ps on every tile-port path | 4,424 of 4,424 paths, worst 9 ps | -- | view check |
| Slice views against flat timing | within 100 ps on every port path and input-to-output pair, `rst_n` and `presetn` to registers within the latest clk and pclk arrival at a register (3.726 and 0.989 ns at slow) | 599 of 599 paths within 16 ps; `rst_n` +1.968 ns and `presetn` +0.759 ns at slow | the same | view check |
| Matched east and west pin offsets | equal | 0 um apart on 48 tile and 32 slice pairs | the same pins | pin check |
| Idle standard-cell power, slice with its tiles | <= 15% of full load | 1.638 of 31.428 mW, 5.21% | 5.19% of 33.969 mW | power check |
| Idle standard-cell power, top's own cells | <= 15% of their full load (check: 13.5%) | 12.83% | 12.80% | power check |
| Flops behind clock gates | >= 95% | 99.81% | 99.81% | gating check |
| Static IR drop of the slice, fed at its pins | 1.5% | 0.212% | 0.229% | IR check |
| Supply current density | process limits | highest 6.51% of its limit | 7.03% | current density check |
| Slice die area | <= 7 mm2 | 6.969 mm2 (6313.44 x 1103.76 um) | the same | sign-off F81 |
| Tile die area | <= 800,000 um2 | 795,060 um2 (1374.72 x 578.34 um) | the same | sign-off F79 |
| Scan chains | <= 800 flops | at most 682 | the same | scan shift check |
| Spare cells | >= 1% of each level's cells, each kind within 300 um of every logic cell | free: tile 288 (1.23%), slice top 1,072 (5.98%) | the same | spare check |
| Hold delay cells of the slice top | as few as hold needs | 1,271, 1,263 of them on SRAM inputs, and 1,511 other hold buffers (release 2.0: 1,835 and 1,221) | the same | hold cell check |

The 15% idle target is judged on the standard cells of the whole slice,
tiles included, and on the top's own cells as well (power and test
document). Release 2.0's figures, and each figure before and after, are in
the release notes (section 1.3).

## Status

Release 2.1 is signed off at commit `9fa7c3c`: one `make signoff
SIGNOFF_FLAGS=--record` from an empty build folder in a fresh clone gave
SIGNOFF PASS at the tile and the slice at both grades (runs F79 to F82)
and passed every own check at both grades, and the release bars passed at
all four configurations on the same build (runs F83 to F86; release notes,
section 1.2). CI passed at `9fa7c3c` (26 steps). The commits after it
renew the documents only.

Release 2.0, at commit `75acafe`, and release 1.6, at commit `7fddd42`,
stay buildable from their commits (release notes, sections 1.6 and 2.6).
A chip built for either places the 2.1 slice's abstract unchanged and runs
its own DRC, LVS and timing again with the new views and constraints
(integration notes).

## Open

No check of `make signoff` fails, and `tb/pending` lists no item of its
own. Not met, and recorded with what limits them:

- The top registers lie 0.183 ns from the tiles' mean at slow, against
  the datasheet's 0.10 ns share (release 2.0: 0.217 ns); the layout of
  release 2.1 did not attempt it again.
- Arrangement AR3 needs 866.50 um channels at 125 MHz and 935.31 um at
  135 MHz on the 2.1 slice, more than release 1.6's 860.16 and 930.30 um,
  so its channels are 870 and 940 um; AR1, the arrangement held to
  release 1.6's channels, passes at both grades (integration notes,
  section 3).
- The slice views differ from flat timing on the worst paths from `rst_n`
  and `presetn` to a register (by 1.97 and 0.76 ns at slow), because their
  bound ignores clock latency, which a view can't carry; the view check
  holds them within the latest arrival of their clock at a register
  (3.726 and 0.989 ns at slow) and every other path within 0.1 ns.

The other weaknesses of the release are listed in the release notes
(section 1.5).

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model
tests, checks the 135 MHz constraints against the 125 MHz files, builds
both levels from RTL through detailed routing to GDS, holds them to zero
router DRC markers, no unrouted net and non-negative slack, and runs the
spare check, the sign-off command's early checks, the floorplan check and
its fault run, the equivalence proofs, the four-state reset check, the sign-off command's
lock, design, bench, coverage and mutant checks of the tile and the slice
at both grades, the bench's reset sweep fault cases at 7.4 ns, the
abstract check against release 1.6 with its fault run, and the link, fold
and arrangement checks with their fault runs.

`make signoff` builds both levels and the hand-off, runs the sign-off
command on the tile at both grades and then on the slice at both grades,
each slice reading the tile report of its own grade, and then every own
check, at both grades where a grade applies (`grade135-TARGET`). It ends
with a summary in `build/steps/signoff/summary.txt` and fails for any
failed step. `SIGNOFF_FLAGS=--record` renews
`runs/signoff.csv`, and `make release-CONFIG` runs the release bars.
`make handoff` writes the hand-off of both levels into `build/handoff`,
with the constraints of both grades and copies whose port reference is
resolved, and `make views` copies the text views into `views/`.
`make metal-slice METAL_CHANGE=FILE` lays a metal-only change onto the
final slice. The flow, the checks and the hand-off are described in
`doc/flow.rst`, `doc/checks.rst` and `doc/integration.rst`.

Release 2.0 is built from its commit: `git checkout 75acafe`, an empty
build folder, `make handoff`. Release 1.6 is built from its commit: `git
checkout 7fddd42`, an empty build folder, `make handoff && make
handoff-dual` (release notes, sections 1.6 and 2.6).

The project needs the sign-off command `signoff`, the IHP SG13G2 PDK in
`$PDK_ROOT`, the OpenROAD flow platform files in `$FLOW_HOME`, Verilator,
OpenROAD, KLayout and Python 3. The synthesis, place-and-route, simulation
and equivalence tools, their versions and the steps each one runs are
listed in `tools/README.rst`.

## Contents

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of the tile (`rtl/tile`), the slice units (`rtl/slice`), wrappers (`rtl/lib`) and the slice top |
| `tb/` | self-checking slice testbench, and the sign-off command's pending list (`tb/pending`) |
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
