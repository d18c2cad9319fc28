# Conchoid-PEA

Conchoid-PEA is one slice of a bit-serial SIMD processing array for a
radar and imaging processor: 512 processing elements in 16 rows by 32
columns, built from four identical 16 x 8 tiles (`pea_tile`) and a slice top
(`pea_slice`) with a broadcast sequencer, AXI4-Stream corner-turns, an APB
interface and 13 SRAMs. It is laid out in IHP SG13G2 for 125 MHz at the slow
corner (1.08 V, 125 C), as a tile hardened once and placed four times.

![Routed slice: SRAM row at the south, four tiles, north band with the microcode store and the staging SRAMs](doc/images/pea_slice.png)

## Targets and results

The figures come from the layout of commit `eda2bbb` (layout runs T3 and S6)
and the runs named in the last column (run table in `runs/runs.rst`).

| Target | Limit | Result | Source |
|---|---|---|---|
| Core clock, slow corner, setup | 8 ns, WNS >= 0 | tile +1.70 ns, slice +0.48 ns | runs T3, S6 |
| Hold, slow and fast corners | >= 0 | tile +0.30 / +0.10 ns, slice +0.23 / +0.07 ns | runs T3, S6 |
| Masked 16-bit add, start to done | <= 70 cycles | 66 cycles | bench run `add16` |
| Input and output stream | >= 1000 samples per 1000 cycles | 1000 and 1000 | bench run `workload` |
| Tile insertion, every instance | <= 2.7 ns | 1.49 ns on all four | clock tree check |
| Slice insertion | <= 5.1 ns | 3.33 ns | clock tree check |
| Skew across the slice | <= 0.8 ns | 0.41 ns | clock tree check |
| Tile views against flat timing, tile-port paths | within 100 ps | fast corner: all within 52 ps; slow corner: 16 of 4,424 paths miss, worst -184 ps (open) | view check |
| Matched east and west pin offsets | equal | 0 um apart, tile and slice | pin check |
| Idle standard-cell power | <= 15% of full load | 6.7% (slice with its tiles) | power check |
| Flops behind clock gates | >= 95% | 99.8% | gating check |
| Static IR drop per rail | 1.5% each level | tile 0.19%, slice 0.18% | IR check and sign-off |
| Slice die area | <= 7 mm2 | 6.87 mm2 | floorplan check |
| Tile outline | about 2.4:1 at 68% | 2.39:1, 67.7% routed | floorplan check |
| Channels between tiles | <= 20 um | 19.68 um | floorplan check |
| Scan chains | <= 800 flops | at most 682 | scan shift check |

## Status

The tile is signed off: its whole sign-off run gives SIGNOFF PASS (run F7).
Every check of the slice has passed on its final layout, in runs F8 to F10
(F10 repeated DRC, LVS, timing and routing after the last SRAM spacing
fix), but no single whole run has yet been made on that layout, so the
slice is not signed off. The RTL is
frozen at commit `cabe2ee`: later RTL changes need a reason from a
report, a review or a failing test.

Closed at both levels: the testbench (11 runs) on RTL and on the
synthesized and final netlists, coverage, mutants, equivalence, crossings,
setup and hold in both modes at the slow and fast corners, clocks, slew,
capacitance and fanout, placement, routing, antennas, grid, power and IR
drop, LVS and DRC. The project's own checks pass: pin offsets,
clock insertion and skew, flat timing, scan shift through every chain,
gated flops, idle power, IR drop, the four-state reset check and the
equivalence proof of CI.

Open, each with its figure and cause in `signoff/pending`:

- Tile views against flat timing at the slow corner: 16 of 4,424 tile-port
  paths differ by more than 100 ps (worst 184 ps). All of them end at a
  slice port, whose delay counts from the mean clock arrival, and that mean
  includes the tile flops only in the flat session. Paths between registers
  agree within 9 ps.
- One whole sign-off run of the slice on layout S6, which `make signoff`
  makes.

Known weaknesses, written down in the documents named:

- Idle power is 6.7% for the slice with its tiles, but the top's own cells
  keep 17% of their full-load power, mostly their clock tree (test and power
  checks document).
- Some slice registers arrive up to 0.24 ns before the tiles' mean, over the
  0.10 ns share of the skew budget, while the total skew (0.41 ns) meets
  0.8 ns. The SRAM clock advance is zero and is not measured.
- Three mutants survive: a root clock gate enable held on (power only) and
  two reset terms of the tile's column control, whose only effect is how many
  in-flight instructions complete after `rst_n` falls, which the
  specification leaves open (verification document).
- Slice power and IR drop count each tile by its own run's power, because
  the tile's timing view carries no power.

## Building and testing

The test command is `make ci`. It runs the model tests, builds both levels
from RTL through detailed routing to GDS, holds the routed levels to zero
router DRC markers, no unrouted net and non-negative slack, runs the
sign-off command's early constraint checks on the placed levels, the
floorplan and scan check, the equivalence proof of each final netlist, the
four-state reset check, and the sign-off command's lock, design, bench,
coverage and mutant checks at both levels.

`make signoff` rebuilds every level to GDS and runs the sign-off command in
full on both levels, then the project's own checks: pin offsets, clock tree,
flat timing, tile views against flat timing, scan shift, clock gating, idle
power and IR drop.

The project needs the sign-off command `signoff`, the IHP SG13G2 PDK in
`$PDK_ROOT`, the OpenROAD flow platform files in `$FLOW_HOME`, Verilator,
OpenROAD, KLayout and Python 3. The synthesis, place-and-route, simulation
and equivalence tools, their versions and the steps each one runs are listed
in `tools/README.rst`.

## Contents

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of the tile (`rtl/tile`), the slice units (`rtl/slice`), wrappers (`rtl/lib`) and the slice top |
| `tb/` | self-checking slice testbench |
| `model/` | reference model, microcode assembler and routines, case generator |
| `tests/cases/` | generated testbench cases (microcode, input and expected frames) |
| `constraints/` | SDC of each level in the functional and scan shift modes |
| `flow/` | layout scripts of each level and the shared flow library |
| `tools/` | tool-specific make include, synthesis script, runners and notes |
| `checks/` | the project's own checks of targets that sign-off does not measure |
| `signoff/` | sign-off configurations, the specification's limits and open items |
| `doc/` | specification, interface, review, constraints, flow, model and verification documents |
| `runs/` | run table and the records of the runs that decided something |
