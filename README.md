# Conchoid-PEA

Conchoid-PEA is one slice of a bit-serial SIMD processing array for a
radar and imaging processor: 512 processing elements in 16 rows by 32
columns, built from four identical 16 x 8 tiles (`pea_tile`) and a slice top
(`pea_slice`) with a broadcast sequencer, AXI4-Stream corner-turns, an APB
interface and 13 SRAMs. It is laid out in IHP SG13G2 for 125 MHz or, from
release 1.6, 135 MHz at the slow corner (1.08 V, 125 C), as a tile hardened
once and placed four times, and is handed to chip integration as a block
that a chip places eight times unchanged. The sequencer broadcasts one
64-bit microinstruction a cycle from a 512-word store, with loops, calls,
branches with two delay slots and waits on the shift plane, and stops with
an error in STATUS on a port collision, an H order or stack error, and,
from release 1.3, on an illegal operation (codes 11 to 15), which it never
issues.

Release 1.6, at commit `7fddd42`, is the signed-off release, and the
figures below are its own. It is release 1.2's slice carrying four stages
on its routed database: the metal-only change of release 1.3, the supply
pins of release 1.4 at the north and south edges, the abstract of release
1.5, which a chip places mirrored or turned, and the SRAM clock edit and
timing repair of release 1.6, which adds the 135 MHz grade (release notes,
sections 1 to 4). Release 1.6 stays buildable from its commit.

Main holds release 2.0 in progress, the slice laid out again from RTL in
one flow with the changes of releases 1.3 to 1.6 designed in. `rtl/`,
`tb/`, `model/` and `tests/cases/` hold the merged sources, the stages of
releases 1.3 to 1.6 have left the build, and until the slice flow of 2.0
lands the slice is built by release 1.2's flow on the merged RTL, which
signs off only at 125 MHz and lacks the supply pins of release 1.6 at the
edges; both misses stand in `tb/pending`.

![Two-grade slice of release 1.6: SRAM row at the south, four tiles, north band with the microcode store and the staging SRAMs](doc/images/pea_slice_dual.png)

![Release 1.6: the wires that the two-grade stage added or moved (clock branches of the SRAMs along the south and north bands, and repaired paths)](doc/images/pea_slice_dual_change.png)

![Release 1.3: the wires that the metal-only change added or moved, over the cell outlines of the sequencer band](doc/images/pea_slice_change.png)

![Release 1.5: recommended arrangement of eight slices in four rows of two, returning rows mirrored (FN), with the channels' rails and the folds at the row ends](doc/images/pea_chip_arrangement.png)

![Release 1.4: supply pins at the north-west corner. TopMetal1 straps (blue) with the added TopMetal1 (red) and the 3 x 3 um pins (hatched) at the die edge, over the TopMetal2 straps (green), which end 4.80 um inside the west edge](doc/images/pea_slice_supply.png)

## Targets and results

Every figure below comes from release 1.6, the tile's layout T5 and the
two-grade slice (layout D4), built from an empty build folder at commit
`e3797ca` by `make signoff SIGNOFF_FLAGS=--record`, which rebuilt release 1.5
(layouts S28, E2 and E4) and the two-grade slice on it, and from the runs
named in the last column on that build: the whole sign-off runs F39 to F43
and the project's own checks that the same `make signoff` ran (records in
`runs/`). The figures of release 1.5, which the same run signed off again
unchanged (run F41), are in the release notes.

| Target | Limit | 125 MHz (8 ns) | 135 MHz (7.4 ns) | Source |
|---|---|---|---|---|
| Core clock, setup at the slow corner | slack >= 0 | tile +1.717 ns, slice +0.650 ns | tile +1.117 ns, slice +0.049 ns | sign-off F39, F42; F40, F43 |
| Hold, every corner | slack >= 0 | tile +0.101 ns, slice +0.064 ns | tile +0.101 ns, slice +0.064 ns | sign-off F39 to F43 |
| Masked 16-bit add, start to done | <= 70 cycles | 66 cycles, equal to the model | 66 cycles | bench run `add16`, F42, F43 |
| Illegal operations stop the run | datasheet 4.4 | every code 11 to 15, at each position of the run, ILLEGAL and cause 0 in STATUS | the same | bench run `illegal`, F42, F43 |
| Release 1.5 kept | rebuilt to its published sums and signed off | 24 of 24 hand-off files equal their sums, SIGNOFF PASS, setup +0.504 ns | misses 7.4 ns by 0.096 ns, so not offered | F41, `check-handoff-1.5`, GT2 |
| Two-grade slice on the release 1.5 layout | outline, pins, pin order, supply pins, symmetry and function kept | kept; 27 cells added, 14 resized, 9 moved, 109 nets routed again, nothing changed on TopVia1 to TopMetal2 | the same layout | sign-off frozen, F42, F43 |
| Links between abutted slices | every mesh and stream link meets setup and hold at the chip's 0.15 ns neighbour skew | window -0.510 to +0.494 ns of neighbour skew; worst slack +0.344 ns at 0.15 ns | the same window and slack; setup at zero skew 2.669 ns | link check (runs G3, G4) |
| Links at a fold, four rows of two | every link meets setup and hold through a chip route at 0.15 ns skew | most route delay 3.099 ns at slow; modelled route of 1.41 mm, worst setup slack +1.706 ns | most 2.498 ns at slow; route over the 250.32 um channels, worst setup slack +1.093 ns | fold check |
| Eight slices in the exposure field | 26 x 33 mm with the pad ring | four rows of two, mirrored returning rows, 13,699.84 x 6,565.84 um, channels 230.16 um | 13,699.84 x 6,666.64 um, channels 250.32 um | arrangement check (AR1, AR5) |
| Input and output stream | >= 1000 samples per 1000 cycles | 1000 and 1000 | 1000 and 1000 | bench run `workload`, power check |
| Tile insertion, every instance | <= 2.7 ns | 1.535 to 1.538 ns slow, 0.619 to 0.620 ns fast | the same tree | clock tree check |
| Slice insertion | <= 5.1 ns | 3.666 ns slow, 1.437 ns fast | the same tree | clock tree check |
| Skew across the slice | <= 0.8 ns | 0.630 ns slow, 0.220 ns fast | the same tree | clock tree check |
| SRAM clock advance on the tiles' mean | <= 0.30 ns | 0.270 ns slow | the same tree | clock tree check |
| Clock gates of every sink | as in the synthesized netlist | 0 differences in 5,379 slice and 5,624 tile sinks | the same netlist | clock tree check |
| Slice timing on the tile views against flat timing | within 100 ps on every tile-port path | 4,424 of 4,424 paths, worst 10 ps | worst 10 ps | view check |
| Matched east and west pin offsets | equal | 0 um apart on 48 tile and 32 slice pairs | the same pins | pin check |
| Idle standard-cell power, slice with its tiles | <= 15% of full load | 1.619 of 30.962 mW, 5.23% | 1.742 of 33.465 mW, 5.21% | power check |
| Idle standard-cell power, top's own cells | <= 15% of their full load (check: 13.5%) | 13.17% | 13.13% | power check |
| Flops behind clock gates | >= 95% | 99.81% | 99.81% | gating check |
| Static IR drop per level, fed at the level's pins | 1.5% each | tile 0.18%, slice 0.23% | tile 0.19%, slice 0.25% | IR check |
| Supply current density | process limits | highest 6.01% of its limit | highest 6.50% | current density check |
| Slice die area | <= 7 mm2 | 6.969 mm2 (6313.44 x 1103.76 um) | the same | sign-off F42 |
| Tile die area | <= 800,000 um2 | 795,060 um2 (1374.72 x 578.34 um) | the same | sign-off F39 |
| Scan chains | <= 800 flops | at most 682 | the same | scan shift check |
| Spare cells | >= 1% of each level's cells, each kind within 300 um of every logic cell | free: tile 288 (1.23%), slice top 1,059 | the same | spare check |
| Hold delay cells of the slice top | as few as hold needs | 1,947 as in release 1.5, and 27 hold buffers | the same | hold cell check (run H4) |

The 15% idle target is judged on the standard cells of the whole slice,
tiles included, because the budget is for the array that waits between
frame tiles, and since release 1.1 on the top's own cells as well, which
then draw nearly all of the array's idle power (test and power checks
document).

## Status

Release 1.6 is signed off at both grades: the tile at 125 and 135 MHz (runs
F39 and F40), the release 1.5 slice at 125 MHz (run F41) and the two-grade
slice at 125 and 135 MHz (runs F42 and F43) gave SIGNOFF PASS in one `make
signoff SIGNOFF_FLAGS=--record` from an empty build folder at commit
`e3797ca`, which ended with exit status 0 and `steps: signoff: pass with 3 listed failure(s)` in 116 min 30 s. The
figures are recorded in `runs/signoff.csv`. Only SIGNOFF PASS of the
`signoff` command counts as signed off. The release runs F44 to F48 gave
SIGNOFF PASS at every configuration (30 checks at each tile and 33 at
each slice) with the release bars on the same build at commit `e3797ca`,
with the figures of the record. The first release run of the release 1.5
slice failed its record item, because it took its tile's power from the
tile's 135 MHz release run beside it (20.406 against 19.614 mW), and passed
once that run had a folder of its own (release notes, section 1.2). CI
passed at `56e729e` in 26 min 11 s, beside the sign-off runs, and at
`92a54a4` in 25 min 40 s on a quiet machine. The same `make signoff` rebuilt release 1.5
to its 24 published hand-off sums and signed it off as before, so release
1.5 stays as released for 125 MHz. At that commit the two-grade slice keeps its own
configurations (`signoff/pea_slice_dual.toml` at 125 MHz and
`signoff/pea_slice_135.toml` at 135 MHz, with the locked limits of each
grade), a [frozen] table on the release 1.5 slice, whose check passed with
the logic, ports, pins, pin order and outline kept and no change on TopVia1
to TopMetal2, and `[[rebuilt]]` entries on its committed views in
`views/pea_slice_dual`. The base-layer check does not apply to it, since
its stage adds and resizes cells; it keeps running on release 1.5. The
release notes, with each figure before and after at each grade and the
hand-off checksums of both layouts, are in `doc/release.rst`, and the
integration notes give both grades (sections 4, 5, 7.3 and 9).

Closed at both levels and both grades: the testbench (11 runs, 12 with
`illegal` on the slice; at 7.4 ns with the grade's patched copy of the
reset sweeps) on RTL and on the synthesized and final netlists, coverage,
mutants, equivalence, crossings, setup and hold in both modes at three
corners, clocks, slew, capacitance and fanout, placement, routing,
antennas, grid, power and IR drop fed at the levels' pins, LVS and DRC,
the committed views against a fresh hand-off, and the level check. The own
checks that pass on the two-grade slice at each grade: pin offsets, clock
insertion and skew with the SRAM clock advance and the clock gates of every
sink, flat timing and the tile views against it at three corners, spare
cells, scan shift through every chain, gated flops, idle power of the
slice and of the top's own cells and stream rate on the final netlists, IR
drop fed at the slice's north and south pins, the four-state reset check,
equivalence, the links of three abutted slices on the views and on the flat
netlists, the links at a fold on a modelled chip route, the arrangement of
eight slices in four rows of two with the grade's channels, the supply
current density, and the Liberty views written from either grade's
constraints, which are equal. Release 1.5 passes its own checks as before,
the base-layer check against release 1.2 among them.

Open on main, listed in `tb/pending`, while release 2.0 is in progress:

- The slice built by release 1.2's flow on the merged RTL misses 7.4 ns on
  its PE SRAM reads (-0.183 ns at slow in a timing-only sign-off run), so
  its 135 MHz configuration is listed (`pea_slice_135:slack`).
- Its abstract differs from release 1.6's in the supply pins, which are
  release 1.2's TopMetal2 straps, so the abstract check fails as listed.

Open in release 1.6 and on main, listed in `tb/pending`:

- The slice's own Liberty views against the slice's flat timing: 596 of 598
  port paths agree within 12 ps, but `rst_n` and `presetn` are up to 1.28 ns
  slower in the view (3.25 ns in release 1.1), because the SDC bounds these
  asynchronous inputs with `set_max_delay -ignore_clock_latency`, which a
  Liberty view can't carry, so the view counts the clock insertion. The
  view is pessimistic and keeps positive slack (`rst_n` +6.31 ns at slow).
  The same holds for the two-grade slice at both grades (runs G3 and G4),
  so the row lists three steps of `make signoff`.

Known weaknesses, written down in the documents named:

- The two-grade slice's worst reads at 7.4 ns keep +0.049 ns in sign-off
  (`u_pemem5` into `u_memport2.east_rdata[62]`). `u_pemem4` and `u_pemem5`
  share the driver above their leaf buffers, which could not place them
  further ahead than 0.182 ns without passing the 0.30 ns advance limit
  (record of runs D1 to D4).
- The 135 MHz grade was closed with the slice port budgets in ns, as the
  specification keeps them; two stream budgets of 3.8 ns and the
  uncertainty then exceed 7.4 ns, so the links between slices are closed
  by their own paths, and a chip's own logic on a stream port must keep to
  its budget (datasheet, section 9; integration notes, section 4.2).
- The testbench runs at 7.4 ns on a patched copy of its reset sweeps; the
  APB start sweeps and the edge-select check keep the 8 ns phase pattern,
  and passed at ten `pclk` phases without a patch (record of runs R1 to
  R8).
- The clock gate comparison checks which gates each sink lies behind, not
  the gates' enables or the clock's polarity, and reads flat netlists only
  (record of runs CG1 to CG5).
- The 125 MHz pin currents that the arrangement check reads are those of
  release 1.4, within 0.3% of the two-grade slice's full load (record of
  runs W1 to W4).
- No MTBF of the synchronizers is given at either grade, since the PDK's
  views carry no resolution constant; each first stage has at least 5.3 ns
  to its next flop at 7.4 ns (design review, V7).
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

- Some slice registers arrive up to 0.361 ns from the tiles' mean clock
  arrival on the two-grade slice (0.313 ns in release 1.5, 0.460 ns in
  release 1.1), over the 0.10 ns share of the skew budget, while the total
  skew (0.630 ns) meets 0.8 ns (clock tree check; record of runs CG1 to
  CG5).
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
  change has not been tried (integration notes, section 10).
- The tile's logic uses no 2:1 mux cell; its spare modules hold the slice's
  `sg13g2_mux2_1` so that both levels share one mix (datasheet, section
  11.2). Spare distances are measured centre to centre, not along routes.
- The slice top's 1,947 hold delay cells sit almost all on SRAM inputs,
  because of the SRAM's 0.39 ns hold time at the fast corner (run H2). The
  two-grade slice clocks its PE SRAMs and store up to 0.27 ns earlier,
  which gives those inputs the same hold, but a stage on the routed
  database removes no delay cell, so all 1,947 stay (run H4).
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
tests, checks that the 135 MHz constraints equal a fresh copy of the
125 MHz files at 7.4 ns, builds both levels from RTL through detailed
routing to GDS, holds the routed levels to zero router DRC markers, no
unrouted net and non-negative slack, and runs the spare check, the sign-off
command's early constraint checks on the placed levels, the floorplan
check, the equivalence proof of each final netlist, the four-state reset
check, the sign-off command's lock, design, bench, coverage and mutant
checks of the tile and the slice at both grades, the fault cases of the
bench's reset sweeps at 7.4 ns, the abstract check against release 1.6
with its fault cases, the link check on the committed views, the fold
check, their fault runs, and the arrangements of eight slices at both
grades.

`make signoff` builds both levels and their hand-off, runs the sign-off
command on the tile at both grades side by side and then on the slice at
both grades (`signoff-pea_tile`, `signoff-pea_tile_135`, `signoff-pea_slice`,
`signoff-pea_slice_135`; each slice configuration reads the tile report of
its own grade), and then every own check on the slice, at both grades
where a grade applies (`grade135-TARGET` runs a check at 135 MHz).
`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, and `make
release-CONFIG` runs the release bars into `build/release`. A failed check
does not stop the steps after it; a failed build step (`gds`, `handoff`)
does, and the steps after it count as not run. The target ends with a
summary of every step, also written to `build/steps/signoff/summary.txt`,
and exits non-zero only for a failure that `tb/pending` does not list, a
step that was not run, or a listed step that passes. `make ci` and `make
handoff` run their steps in the same way. `make handoff` builds the
hand-off of both levels in `build/handoff`, with the functional constraints
of both grades, and `make views` copies the text views into `views/`.
`make check-base-layers BASE_REF_DIR=DIR` compares each level's GDS with
the one in `DIR` on every layer under Metal1, the check of a metal-only
change. `make check-arrangements` checks the three arrangements of eight
slices of the integration notes.

The project needs the sign-off command `signoff`, the IHP SG13G2 PDK in
`$PDK_ROOT`, the OpenROAD flow platform files in `$FLOW_HOME`, Verilator,
OpenROAD, KLayout and Python 3. The synthesis, place-and-route, simulation
and equivalence tools, their versions and the steps each one runs are listed
in `tools/README.rst`.

## Contents

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of the tile (`rtl/tile`), the slice units (`rtl/slice`), wrappers (`rtl/lib`) and the slice top |
| `tb/` | self-checking slice testbench, and the list of open items (`tb/pending`) |
| `model/` | reference model, microcode assembler and routines, case generator |
| `tests/cases/` | generated testbench cases (microcode, input and expected frames) and the inputs of the own checks' fault runs, with the slice's supply pin currents for the arrangement check at each grade, the fault cases of the bench's reset sweeps at 7.4 ns, and release 1.6's abstract and pin order, the reference of the abstract check |
| `constraints/` | SDC of each level in the functional and scan shift modes, and the functional mode at 135 MHz (generated by `flow/grade_sdc.py`) |
| `flow/` | layout scripts of each level and the shared flow library |
| `tools/` | tool-specific make include, synthesis script, runners and notes |
| `checks/` | the project's own checks of targets that sign-off does not measure, the link, fold and arrangement checks of slices in a chip among them |
| `signoff/` | sign-off configurations and the specification's limits |
| `doc/` | specification, interface, review, constraints, flow, model and verification documents |
| `runs/` | run table and the records of the runs that decided something |
| `views/` | committed text views of both levels (abstract LEF, Liberty at three corners, pin order), generated by `make views`, and of the two-grade slice in `views/pea_slice_dual`, generated by `make views-dual` |
