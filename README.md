# Conchoid-PEA

Conchoid-PEA is one slice of a bit-serial SIMD processing array for a
radar and imaging processor: 512 processing elements in 16 rows by 32
columns, built from four identical 16 x 8 tiles (`pea_tile`) and a slice top
(`pea_slice`) with a broadcast sequencer, AXI4-Stream corner-turns, an APB
interface and 13 SRAMs. It is laid out in IHP SG13G2 for 125 MHz at the slow
corner (1.08 V, 125 C), as a tile hardened once and placed four times, and
is handed to chip integration as a block that a chip places eight times
unchanged. The
sequencer broadcasts one 64-bit microinstruction a cycle from a 512-word
store, with loops, calls, branches with two delay slots and waits on the
shift plane, and stops with an error in STATUS on a port collision, an H
order or stack error, and, from release 1.3, on an illegal operation (codes
11 to 15), which it never issues.

Release 1.3 is a metal-only change of release 1.2's slice: the released
RTL, testbench and flow in `rtl/`, `tb/` and `flow/` still build release
1.2, and `eco/` holds the change as patches of a copy and a stage that
rewires 13 spare cells of the release 1.2 slice. Release 1.4 moves the
supply pins to the slice's north and south edges: a second stage in `eco/`
carries the slice's TopMetal1 supply straps to both edges, whose ends
become the supply pins that the chip feeds from outside the row, and two
checks time the links between abutted slices and hold the supply currents
to the process limits. Release 1.5 makes the slice placeable in a chip of
eight within the exposure field: its abstract allows mirrored and turned
placements, the integration notes fold the chain of eight into four rows
of two with mirrored returning rows, and two checks place the eight
slices and time the links at each fold through a modelled chip route.

![Routed slice: SRAM row at the south, four tiles, north band with the microcode store and the staging SRAMs](doc/images/pea_slice.png)

![Release 1.3: the wires that the metal-only change added or moved, over the cell outlines of the sequencer band](doc/images/pea_slice_change.png)

![Release 1.5: recommended arrangement of eight slices in four rows of two, returning rows mirrored (FN), with the channels' rails and the folds at the row ends](doc/images/pea_chip_arrangement.png)

![Release 1.4: supply pins at the north-west corner. TopMetal1 straps (blue) with the added TopMetal1 (red) and the 3 x 3 um pins (hatched) at the die edge, over the TopMetal2 straps (green), which end 4.80 um inside the west edge](doc/images/pea_slice_supply.png)

## Targets and results

Every figure below comes from release 1.5: the tile's layout T5 and the
release 1.4 slice with the release 1.5 abstract, built from an empty build
folder at commit `c194271` by `make signoff SIGNOFF_FLAGS=--record`, which
rebuilt release 1.2's slice (layout S28), applied the metal-only change of
release 1.3 (stage run E2) and the supply pins of release 1.4 (stage run
E4), and from the runs named in the last column on that build: the whole
sign-off runs F35 (tile) and F36 (slice) and the project's own checks that
the same `make signoff` ran (records in `runs/`). Every recorded figure
equals that of release 1.4, since no cell or wire changed. The later
commits change only the documents and the recorded figures.

| Target | Limit | Result | Source |
|---|---|---|---|
| Core clock, setup at the slow corner | 8 ns, slack >= 0 | tile +1.717 ns, slice +0.504 ns | sign-off F35, F36 |
| Hold, every corner | slack >= 0 | tile +0.101 ns, slice +0.064 ns | sign-off F35, F36 |
| Masked 16-bit add, start to done | <= 70 cycles | 66 cycles, equal to the model | bench run `add16`, F36 |
| Illegal operations stop the run | datasheet 4.4 | every code 11 to 15, at each position of the run, ILLEGAL and cause 0 in STATUS | bench run `illegal`, F36 |
| Metal-only change of release 1.3 | no cell added, removed, moved or resized; nothing under Metal1 | 0, 0, 0, 0; 0 differences; 49 nets rerouted | sign-off F28 frozen (release 1.3 build), base-layer check |
| Supply pins of release 1.4, top metals only | every cell, signal pin and layer up to Metal5 kept | 208 pins a net on TopMetal1 at the north and south edges; 0 cells added, removed, moved or resized, 0 changes on Metal1 to Metal5 and their vias, 2 nets rerouted (`VDD`, `VSS`); 0 differences under Metal1 | sign-off F36 frozen, base-layer check |
| Links between abutted slices | every mesh and stream link meets setup and hold at the chip's 0.15 ns neighbour skew | window -0.510 to +0.494 ns of neighbour skew; worst slack +0.344 ns at 0.15 ns; views within 9 ps of the flat row | link check (runs L1, L2) |
| Links at a fold, four rows of two | every mesh and stream link meets setup and hold through a chip route at 0.15 ns neighbour skew | window of route delay up to 3.099 ns at slow (stream valid), none needed at least; modelled buffered route of 1.41 mm 1.350 to 1.422 ns, worst slack +1.706 ns setup (slow), +0.559 ns hold (fast) | fold check (runs FL1, FL2) |
| Eight slices in the exposure field | 26 x 33 mm with the pad ring | four rows of two, returning rows mirrored: 13,699.84 x 6,565.84 um with 500 um a side; every link pin of abutted slices touching (268 pairs), every signal pin on the track grid, channels 230.16 um | arrangement check (run AR1) |
| Input and output stream | >= 1000 samples per 1000 cycles | 1000 and 1000, on RTL and on the final netlists | bench run `workload` (F36), power check |
| Tile insertion, every instance | <= 2.7 ns | 1.535 to 1.538 ns slow, 0.619 to 0.620 ns fast | clock tree check |
| Slice insertion | <= 5.1 ns | 3.619 ns slow, 1.419 ns fast | clock tree check |
| Skew across the slice | <= 0.8 ns | 0.500 ns slow, 0.148 ns fast | clock tree check |
| Slice timing on the tile views against flat timing | within 100 ps on every tile-port path | 4,424 of 4,424 paths, worst 10 ps (slow), 7 ps (typical), 5 ps (fast) | view check |
| Matched east and west pin offsets | equal | 0 um apart on 48 tile and 32 slice pairs | pin check |
| Idle standard-cell power, slice with its tiles | <= 15% of full load | 1.608 of 30.890 mW, 5.21% | power check, final netlists with parasitics |
| Idle standard-cell power, top's own cells | <= 15% of their full load (check: 13.5%) | 1.581 of 12.009 mW, 13.17% | power check |
| Flops behind clock gates | >= 95% | 99.81%, and 99.81% with a stopped clock in the idle run, free spare flops set apart | gating check |
| Static IR drop per level, fed at the level's pins | 1.5% each | tile 0.18% (Metal5 pins), slice 0.23% fed only at its north and south TopMetal1 pins (own check); sign-off 0.038% on the same feed | IR check, sign-off F36 |
| Supply current density | process limits | highest 6.0% of its limit (Metal1 of VSS, 105 C figures); 0.049 to 0.180 mA a pin, 16.35 mA a net at the workload | current density check (run C3) |
| Slice die area | <= 7 mm2 | 6.969 mm2 (6313.44 x 1103.76 um) | sign-off F36 |
| Tile die area | <= 800,000 um2 | 795,060 um2 (1374.72 x 578.34 um), 68.4% utilization | sign-off F35 |
| Channels between tiles | <= 20 um | 19.68 um | floorplan check |
| Scan chains | <= 800 flops | at most 682 (the used spare flop in chain 35, 641) | scan shift check |
| Spare cells | >= 1% of each level's cells, each kind within 300 um of every logic cell | free: tile 288 (1.23%), slice top 1,059 (5.97%, 13 used); at most 215 and 275 um | spare check |
| Slice global route overflow | <= 6 tracks | 2 | layout S28 |

The 15% idle target is judged on the standard cells of the whole slice,
tiles included, because the budget is for the array that waits between
frame tiles, and since release 1.1 on the top's own cells as well, which
then draw nearly all of the array's idle power (test and power checks
document).

## Status

Release 1.5 is signed off: the tile (run F35) and the release 1.4 slice
with the release 1.5 abstract (run F36) gave SIGNOFF PASS in one `make
signoff SIGNOFF_FLAGS=--record` from an empty build folder at commit
`c194271`, which ended with exit status 0 and `pass with 1 listed
failure(s)` in 51 min 58 s, and the figures are recorded in
`runs/signoff.csv`, unchanged from release 1.4. Only SIGNOFF PASS of the
`signoff` command counts as signed off. The release runs F37 (tile) and F38
(slice) gave SIGNOFF PASS with the release bars on the same build at
commit `1c8fdd8`. CI passed at `c194271` in 17 min 26 s and at `e59e44f`
in 14 min 31 s. The release 1.4
slice keeps its own configuration (`signoff/pea_slice_row.toml`) with the
locked slice limits and a [frozen] table on the release 1.3 slice, whose
check passed with no cell added, removed, moved or resized and no change
on Metal1 to Metal5 or their vias, and its `[[rebuilt]]` entries compare
the committed abstract with a fresh hand-off. The base-layer check found
no difference under Metal1 against release 1.2. The release 1.2 and 1.3
slices keep their configurations and make targets (`signoff-pea_slice`,
`signoff-pea_slice_eco`). The release notes, with each figure before and
after and the hand-off checksums, are in `doc/release.rst`. The
arrangement of eight slices and the fold links are recorded in
`runs/arrangement.rst` and `runs/fold_links.rst`, and the chip's side of
them in the integration notes, sections 3.3 to 3.6 and 4.3.

Closed at both levels: the testbench (11 runs, 12 with `illegal` on the
slice of releases 1.3 and 1.4) on RTL and on the synthesized and final
netlists, coverage, mutants, equivalence, crossings, setup and hold in both
modes at three corners, clocks, slew, capacitance and fanout, placement,
routing, antennas, grid, power and IR drop fed at the levels' pins, LVS and
DRC, the committed views against a fresh hand-off, and the level check. The
own checks that pass: pin offsets, clock insertion and skew with the SRAM
clock advance, flat timing and the tile views against it at three corners,
spare cells, scan shift through every chain, gated flops, idle power of the
slice and of the top's own cells and stream rate on the final netlists, IR
drop fed at the slice's north and south pins, the four-state reset check,
the base-layer check against release 1.2, the links of three abutted
slices on the views and on the flat netlists, the links at a fold on a
modelled chip route, the arrangement of eight slices in four rows of two,
and the supply current density, all on the release 1.4 slice, its release
1.5 abstract and the patched RTL.

Open, listed in `signoff/pending`:

- The slice's own Liberty views against the slice's flat timing: 596 of 598
  port paths agree within 12 ps, but `rst_n` and `presetn` are up to 1.28 ns
  slower in the view (3.25 ns in release 1.1), because the SDC bounds these
  asynchronous inputs with `set_max_delay -ignore_clock_latency`, which a
  Liberty view can't carry, so the view counts the clock insertion. The
  view is pessimistic and keeps positive slack (`rst_n` +6.31 ns at slow).

Known weaknesses, written down in the documents named:

- The slice views' clock-to-output arcs carry no on-chip variation derate,
  while their setup and hold arcs do, so a chip must derate the slice's
  cell delays by 5%. Without it the links of abutted slices read 0.20 to
  0.24 ns optimistic at slow. The integration notes said the opposite up
  to release 1.3 (integration notes, section 2.2; run L2).
- The link check drives the slices' `clk` pins with an ideal edge, so the
  transition of the chip's tree is not timed, and the 0.15 ns neighbour
  skew is a figure asked of the chip, not measured (integration notes,
  section 4.2).
- The process specification gives its current-density limits at 105 C
  only, so the margin at 125 C is not known; every supply layer is under
  7% of the 105 C figure (record of the current density check).
- The supply drop was found with every edge pin fed. A chip that joins only
  some of them, and a row of two fed from its ends through joined straps
  (estimated at 1.82%), were not analysed (integration notes, section 3.2).
- No DRC, LVS or antenna check has been run on a mirrored or turned slice;
  sign-off reads the slice upright, and the reasons that each orientation
  is valid stand in (integration notes, section 3.3).
- The channels between rows are estimated with an even load and without
  the chip's core ring, pads and channel cells, and the fold is timed on a
  modelled route of one length, for the recommended arrangement only
  (integration notes, sections 3.6 and 4.3). The fold check's fault run
  adds a delay only 0.026 ns beyond the tightest window.

- Some slice registers arrive up to 0.313 ns from the tiles' mean clock
  arrival (0.460 ns in release 1.1), over the 0.10 ns share of the skew
  budget, while the total skew (0.500 ns) meets 0.8 ns (layout checks).
- The top's own cells idle at 13.17% of their full load, 0.33 points under
  the check's 13.5%. The rise of 0.061 mW over release 1.1 is the free clock
  trees, whose `clk` tree has 39 more buffers (runs B3 and B4); the change
  of release 1.3 adds nothing measurable (run B5).
- The change's OR on the rule checks costs 0.87 ns on the paths from the
  instruction register into issue and the stop, which keep +0.597 ns in the
  flow (record of the release 1.3 change).
- The hand-made mutants of the new logic are all caught, but the illegal
  run tries an illegal H reload only in the RELEASED state and a release
  only in EXCHANGED (verification document).
- The metal-only procedure has been carried out on the slice only; a tile
  change has not been tried (integration notes, section 9).
- The tile's logic uses no 2:1 mux cell; its spare modules hold the slice's
  `sg13g2_mux2_1` so that both levels share one mix (datasheet, section
  11.2). Spare distances are measured centre to centre, not along routes.
- The slice top's 1,947 hold delay cells sit almost all on SRAM inputs,
  because of the SRAM's 0.39 ns hold time at the fast corner, which the
  SRAM clock advance limit leaves no room to clock away (run H2). The SRAM
  clock move after the tree found no pin to move in the release layout.
- The testbench is held as released in 1.0, so no bench test sees a unit
  gate held open; the idle power check fails on each (run M4).
- Three mutants survive sign-off's draws, each recorded with its reasoning
  in the verification document. At the slice: the root clock gate enable
  held on, which changes no port and fails the idle power check (run M2),
  and a column control register held on load, recorded as equivalent. At
  the tile (run M1, and again in runs F13, F14, F17 and F21): survivor
  19, `~rst_n` inverted in the enable of `ctl_update` in `pea_tile`,
  recorded as equivalent in the slice, because the broadcast register
  clears at the same edge and the next edge clears the north register.
- The four-state reset check in the order `presetn` first is a listed miss,
  and reset edges are simulated at the bench's one clock phase only
  (verification document).
- The kit gives one nominal extraction rule set. The corners scale its
  capacitance by 1.12 and 0.88 as sign-off does, and resistance is not
  scaled.
- Abutted slices connect each output stream to its neighbour's input
  stream, because the plan sets every east output at the offset of its
  west input (integration notes). The link check times these links, and
  the fold check the links at a fold on a modelled route.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model
tests, builds both levels from RTL through detailed routing to GDS, holds
the routed levels to zero router DRC markers, no unrouted net and
non-negative slack, runs the spare check, the sign-off command's early
constraint checks on the placed levels, the floorplan check, the equivalence proof of each final
netlist, the four-state reset check, and the sign-off command's lock,
design, bench, coverage and mutant checks at both levels, and then applies
the release 1.3 change, holds it to the base layers of release 1.2 and runs
the lock, design, bench, coverage and mutant checks of the changed slice's
configuration, and then makes the release 1.4 supply pins and runs their
frozen check, the base-layer check against release 1.2, the link check on
the committed views, the arrangement and fold checks, and their fault runs.
It passed at `c194271` in 17 min 26 s and at `e59e44f` in 14 min 31 s.

`make signoff` runs these steps in this order, each in a make call of its
own: `gds` (every level of release 1.2 to GDS), `eco-slice-metal` and
`gds-eco` (the metal-only change of release 1.3 on the release 1.2 slice),
`supply-slice` and `gds-row` (the supply pins of release 1.4 on the
release 1.3 slice), `handoff` (the hand-off views, the slice's from the
release 1.4 slice), the sign-off command in full on the tile
(`signoff-pea_tile`) and then on the release 1.4 slice
(`signoff-pea_slice_row`, whose level check reads the tile's report), and
then the project's own checks on that slice and the patched RTL: the exit
criteria (`check-exit`), the spare cells (`check-spares`), flat timing and
the tile views against it (`checks`), scan shift, clock gating, idle power
and IR drop (`check-test-power`), the four-state reset check (`xcheck`),
the equivalence proof (`equiv`), the slice views against flat timing
(`check-model-slice`), the base layers against release 1.2
(`check-base-layers-row`), the links of abutted slices on the views, the
arrangement of eight slices and the links at a fold, the links on the flat
netlists and the fault runs of both link checks (`check-links`,
`check-folds`, `check-links-flat`, `check-faults-links`,
`check-faults-folds`) and the supply current density with its fault runs
(`check-current`, `check-faults-current`). `SIGNOFF_FLAGS=--record` renews
`runs/signoff.csv` and `SIGNOFF_FLAGS=--release` applies the release bars.
A failed check does not stop the steps after it; a failed build step
(`gds`, `handoff`) does, and the steps after it count as not run. The
target ends with a summary of every step, also written to
`build/steps/signoff/summary.txt`, and exits non-zero only for a failure
that `signoff/pending` does not list, a step that was not run, or a listed
step that passes. While the slice views row stays listed, the last step
fails as listed and `make signoff` ends with `steps: signoff: pass with 1
listed failure(s)` and exit status 0. `make ci` and `make handoff` run
their steps in the same way, with logs in `build/steps/ci` and
`build/steps/handoff`. `make handoff` builds the hand-off views of both
levels in `build/handoff`, and `make views` copies the text views into
`views/`. `make check-base-layers BASE_REF_DIR=DIR` compares each level's
GDS with the one in `DIR` on every layer under Metal1, the check of a
metal-only change, and `make hold-breakdown` splits the slice top's hold
delay cells by path class. `make check-arrangements` checks the three
arrangements of eight slices of the integration notes, `make
arrangement-picture` draws the recommended one into
`doc/images/pea_chip_arrangement.png`, and `make arrangement-currents`
renews the slice's supply pin currents in `tests/cases/arrangement` from a
passing current density report.

The project needs the sign-off command `signoff`, the IHP SG13G2 PDK in
`$PDK_ROOT`, the OpenROAD flow platform files in `$FLOW_HOME`, Verilator,
OpenROAD, KLayout and Python 3. The synthesis, place-and-route, simulation
and equivalence tools, their versions and the steps each one runs are listed
in `tools/README.rst`.

## Contents

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of the tile (`rtl/tile`), the slice units (`rtl/slice`), wrappers (`rtl/lib`) and the slice top, as released in 1.2 |
| `eco/` | release 1.3: patches of the RTL, model, cases and testbench, the metal-only stage, its make include and design description; release 1.4: the supply pin stage and its make include |
| `tb/` | self-checking slice testbench |
| `model/` | reference model, microcode assembler and routines, case generator |
| `tests/cases/` | generated testbench cases (microcode, input and expected frames) and the inputs of the own checks' fault runs, with the slice's supply pin currents for the arrangement check |
| `constraints/` | SDC of each level in the functional and scan shift modes |
| `flow/` | layout scripts of each level and the shared flow library |
| `tools/` | tool-specific make include, synthesis script, runners and notes |
| `checks/` | the project's own checks of targets that sign-off does not measure, the link, fold and arrangement checks of slices in a chip among them |
| `signoff/` | sign-off configurations, the specification's limits and open items |
| `doc/` | specification, interface, review, constraints, flow, model and verification documents |
| `runs/` | run table and the records of the runs that decided something |
| `views/` | committed text views of both levels (abstract LEF, Liberty at three corners, pin order), generated by `make views` |
