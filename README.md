# Coalinga-CHEST

CHEST is the uplink DMRS channel estimator of a 5G base-station baseband SoC.
One block serves two receive streams of a 400 MHz FR2 carrier (264 PRBs at
120 kHz). It descrambles the comb-2 pilots of two DMRS symbols into
least-squares estimates, cleans them in the delay domain with a 256-point
four-step transform and a power-delay-profile window, and interpolates an
estimate for every subcarrier of the twelve data symbols of each slot. It is
one flat hardened block on ASAP7, with seven SRAM macros, in an L-shaped
outline whose notch holds the equalizer's SRAMs. It comes in two grades:
1.125 GHz (releases 1.1 and 1.2) and 1.25 GHz (releases 1.3 and 1.4, levels
`chest_fast` and `chest_error_irq`), with the same 197 um outline and pins,
and release 1.5 offers release 1.4's function at 1.25 GHz in a 185 um L
(level `chest_compact`) beside them.

![Compact derivative, routed](runs/signoff-8-compact-routed.png)

The picture is release 1.5's compact derivative on M6 and M7 from run
`signoff-8`: the hold RAMs at the far ends of the arms, the notch at the
northeast, the transpose banks flanking the knot in the elbow.
`runs/signoff-8-compact-congestion.png` is its global route and
`runs/signoff-8-compact-placed.png` its placement. Release 1.4's grade is
`runs/signoff-7-fast-routed.png`, with its congestion map and the error
interrupt ECO's pictures beside it.

## Status

Release **1.5** is commit e22da89df1fde4fbc5c56b0cc1a0d3e669f9a041 (run
`release-1.5`). It adds level `chest_compact`, release 1.4's function
(release 1.2's noise patch, then release 1.4's error interrupt patch, on a
copy of the RTL) built from synthesis at 800 ps with the grade's settings in
an L whose bounding box is 185 x 185 um, 11.8% smaller than the 197 um box
of releases 1.1 to 1.4 (`flow/compact.mk`, `flow/compact.tcl`,
`compact/design.json`, `signoff/chest_compact.toml`). The same flow
scripts build it with the level's own outline and settings. Its ports, pin
edges and pin order are release 1.4's, each pin moved 6 um along its edge
with the inner corner, and its drop is signed off with the chip's bump
lattice at the offset that leaves the fewest feed points. It starts at 62%
utilization of its L core, where the specification's block starts at 52%
(floorplan document, The compact derivative), and late fixes go through its
378 spare cells. Releases 1.1 to 1.4 do not change.

`make signoff` on a clean worktree of the release commit with an empty
build (run `signoff-8`) rebuilt all five levels and ended with
**SIGNOFF PASS on all five**: `chest` (release 1.1), `chest_noise`
(release 1.2), `chest_fast` and `chest_error_irq` (release 1.4) with their
recorded figures, and `chest_compact` with its figures recorded for the
first time. Every check of our own passed on each, and the final DEFs of
releases 1.1 to 1.4 are byte for byte those of run `signoff-7`. The commits
after the release commit add documents, run records and pictures only.

Releases are named by their full commit hash (`runs/release-1.5.rst` says
how to rebuild one):

| Release | Level | Commit | Sign-off run |
| --- | --- | --- | --- |
| 1.5, compact derivative | `chest_compact` | e22da89df1fde4fbc5c56b0cc1a0d3e669f9a041 | `signoff-8` |
| 1.4, spare cells and the error interrupt ECO | `chest_fast`, `chest_error_irq` | e0309d97af0d7b8bc529588cfda99ea5c5021deb | `signoff-7`, again in `signoff-8` |
| 1.3, 1.25 GHz grade | `chest_fast` | 547f884eeca05c3db876d1ab1edc42138e52cca0 | `signoff-6` |
| 1.2, noise report ECO | `chest_noise` | ce16282b1bd87dcdfd84ec00b3e7d79c2a528b40 | `signoff-5`, again in `signoff-6` to `signoff-8` |
| 1.1, power recovery | `chest` | 899f3b1e4a50a761cde60d29871c182d4255432d | `signoff-4`, again in `signoff-5` to `signoff-8` |
| 1.0 | `chest` | ec4e8d8685a3aa66d531607c1e8582ef962a5e16 | `signoff-3` |

The derivative as measured in run `signoff-8`, beside release 1.4's grade
(run `signoff-7`, the same figures again in `signoff-8`):

| Target | Limit | 1.5, `chest_compact` | 1.4, `chest_fast` | Source |
| --- | --- | --- | --- | --- |
| Core clock period in `func` | 800 ps | 0.800 ns | 0.800 ns | sign-off |
| Setup at SS, OCV, 27 ps uncertainty, extracted | slack >= 0 | +47.4 ps | +23.5 ps | sign-off |
| Hold at FF and SS, 8 ps | slack >= 0 | +12.0 ps, +30.0 ps | +9.7 ps, +25.7 ps | sign-off |
| Shift mode setup and hold | slack >= 0 | +508.0 ps, +12.0 ps | +488.6 ps, +9.7 ps | sign-off |
| Power on the workload at 1.25 GHz | at most 50 mW (goal) | 43.56 mW (estimate) | 43.07 mW (estimate) | sign-off |
| Static IR drop per rail | at most 3% | 1.88% VDD, 1.86% VSS at the worst offset (7 points a rail); 1.17%, 1.34% at the best | 1.10%, 1.27% at the grade's lattice (12 points) | sign-off |
| Slot cycles x lanes, full band | at most 130,000 | 60,832 x 2 = 121,664 | the same | sign-off |
| Port-register skew at `clk`, `hclk` | at most 40 ps, 125 ps | 12.0 ps, 2.7 ps | 9.7 ps at `clk` | sign-off |
| SRAM clock leads, taps on the root net | at least 30 ps | 40.9 to 48.3 ps, none | 39.3 to 53.7 ps, none | own check |
| SLVT share of cells | at most 32% | 17.7% | 8.3% | own check |
| Hold buffers | under 8% of cell area | 2.59% (2,746 cells) | 1.82% (1,824 cells) | own check |
| Utilization over the L core at placement | the level's start +- 3 points | 61.2% (start 62%) | 54.0% (start 52%) | own check |
| Utilization of the final layout, with and without spares | the start + 5 points | 63.0%, 62.9% (at most 67%) | 55.1%, 54.9% (at most 57%) | own check |
| Spare cells | about 1% of cells, under 1% of area | 378 in 27 clusters (0.71%), 33.5 um2 (0.41%) | 574 in 41 clusters (1.10%), 50.8 um2 (0.63%) | own check |
| Scan chains | 16, balanced, one clock each | 565 to 566 on `clk`, 232 on `hclk` | 566 to 567, 231 | own check, scan shift |
| Placed cells | about 50,000 (estimate) | 53,043 | 52,104 | sign-off |
| Standard-cell area, wire length | | 8,226 um2, 394,791 um | 8,107 um2, 371,271 um | sign-off |
| Coverage, lines and branches | at least 90% | 99.8%, 99.7% | 99.8%, 99.7% | sign-off |
| Mutants, all and control | at least 85%, 70% | 90.0%, 90.0% | 90.0%, 90.0% | sign-off |
| Ports and pin order | release 1.4's | equal | equal to release 1.2's | sign-off (frozen) |
| Pins and outline | moved with the corner (1.5) | every pin 6 um along its edge | equal to release 1.2's | own LEF comparison |
| Routing, DRC, LVS, gate-level simulation | pass | pass | pass | sign-off |
| Bounding box, `die_area_um2` | at most 34,225 um2 (1.5), 38,809 um2 | 34,225 um2 | 38,809 um2 | sign-off |

Releases 1.1 to 1.4 rebuilt in the same run with their recorded figures
(`record` passed), and their final DEFs are byte for byte those of run
`signoff-7`: `chest` setup +26.2 ps, hold +9.9 ps, 38.64 mW; `chest_noise`
setup +23.7 ps, hold +9.9 ps, 38.96 mW; `chest_fast` and `chest_error_irq`
setup +23.5 ps, hold +9.7 ps, 43.07 mW. Run `compact-1` records the
derivative's floorplan trials (the register file's fence and why its read
muxes belong in it), `release-1.5` the hand-off views and their checksums,
and `runs/runs.csv` holds the table of runs.

The derivative's wires are 6% longer than the grade's although its box is
smaller. The fence holds the register file and its read muxes across the
knot, so the lanes stand further from the banks, and the trial without a
fence had 3% less wire (run `compact-1`). Its SLVT share is 17.7% against
the grade's 8.3% because the router's repair before detailed routing
resized 9,502 cells for slack and area on the derivative, 6,872 of them to
a faster threshold, where on the grade it changed nothing. Both stay within
their limits, and power is 0.5 mW above the grade's.

Equivalence is proved in part by the sign-off and in full by our own jobs.
The sign-off's RTL comparison of each level passed with the note "not a
full proof" for the lanes' product bits, which rest on 20,000 random
cycles. The flow's own equivalence jobs proved the final netlists of all
five levels equal to their RTL, with `scan_en` held at 0, clock gates read
as the enables of their flops and glitches on clocks and resets not looked
for (tools README, Equivalence). For the error interrupt ECO our job reads
a copy of the netlist in which the used spare flop takes the name of the
register that it stands for, because the job found no partner for it by
name; the layout and the sign-off's netlist keep the spare's name.

What is closed: the specification and interface, the reference model, the
schedule model, the full RTL at two lanes, the testbench and unit tests,
constraints for both modes, synthesis, the L-shaped floorplan, the power
grid up to M9, scan, placement, the clock tree with early SRAM taps,
routing, the ECO stage, the GDS merge, the hand-off views, the equivalence
checks, our own checks of the final layout, and releases 1.0 to 1.4. For
release 1.5: the derivative's floorplan with the macros' fit, the register
file fenced between the banks, the pins moved with the corner, the feed
points at the worst offset of the bump lattice with the count by offset,
the floorplan check's band at placement and bound on final layouts for all
five levels (the final-layout miss of releases 1.2 to 1.4 is closed by
that rule), the halo-in-core rule, the abstract comparison with moved pins,
`make signoff` running the five sign-offs side by side, and review rows D1
to D4.

What is open:

- The testbench runs on the derivative's final netlist only in the
  sign-off's gate simulation; our two simulators run it on the RTL copy.
- The drop was run at the worst and the best offsets of the bump lattice,
  ranked by their count of feed points. An offset with the same count as
  the worst but a worse spread of points was not run.
- The derivative's wire length and SLVT share are above the grade's (see
  above); no trial of a smaller fence or of a setup margin in the router's
  repair was made.
- The ECO stage has no automatic timing fix: a miss on the new paths would
  need a spare buffer or a shorter route by hand. None occurred (the new
  paths hold at least 40.8 ps at FF, run record `eco-error-irq-1`).
- The ECO's estimate of rerouted nets is written in the run record
  `eco-error-irq-1`, committed after release 1.4's commit; the bound of 80
  in the configuration predates it and came from the same count of 27 to 28
  nets in a trial.
- One spare flop of the grade (cluster `c33`) was upsized to SDFHx2 by hold
  repair, since spare flops are left free for the tree builder.
- The fabric copies of `NOISE` and `PASSES` (36 bits) and `noise_restart`
  stay ungated in the grade and the derivative: their enables come through
  the fabric reset, which `scan_mode`'s `clk` strobe puts under the
  crossing bound (floorplan document, Clock gating of the noise report).
  Releases 1.1 and 1.2 keep their netlists, the 148 registers ungated.
- Workload power at placement was estimated by our own script with the
  activity of a sign-off power run on the placed DEF, which stops at
  extraction (run `fast-trial-1`); it is not a sign-off figure.
- Bits 25 to 31 of `NOISE` cannot be set from the ports; the bound is
  tested in the model alone (verification, Release 1.2's noise report).
- The PDP's keep mask is clocked in every cycle in releases 1.1 and 1.2.
- Both lanes held together in stages 2 and 3 for five cycles or more stall
  a transform group under the coefficient rule (`unit-coef-held` fails and
  is kept out of `make check`); the built schedule never holds a lane that
  long.
- Five mutants survive the sign-off's own check on every level; four are
  caught by our assertions, one (23) only by the coefficient unit test.
- The equivalence jobs accept two findings of open values that the
  reference writer makes itself (tools README, Equivalence).
- The DRC deck ran on a sample of the die's windows, and markers in rules
  that stock blocks also break were not judged. Power and drop rest on the
  SRAMs' stated powers and leave out glitches.
- Releases 1.1 to 1.4 keep their layouts without a register file fence:
  84% of its flops stand in the knot's box in release 1.1 and 73% in
  release 1.4 (11 east of the east banks). Only the derivative fences them.

## Using the repository

The test command, which CI runs, is

    make check

It runs its groups three at a time: the model's tests and accuracy check,
the unit tests (the crossing test at 889 and 800 ps with a broken
synchronizer that must fail among them), the testbench under both
simulators with the seeded and spoiled random runs and once more with SRAM
outputs spoiled outside the cycle after a read, the surviving mutants
against their assertions, the four-state and random-start reset runs, the
sign-off's lock, design and bench checks of all five levels, the flow
through global placement with the floorplan check, the equivalence check
and the early sign-off run, the register file's port count, and the scan
shift through every chain. `make check-noise` adds release 1.2's patched
testbench, its sixteen mutants and its early check, `make check-fast`
the same testbench at 0.800 ns in both simulators, the four-state runs and
the early check of the grade's synthesized netlist, `make check-eirq`
release 1.4's patched testbench at 0.800 ns in both simulators, its
four-state runs, its thirteen mutants, the sign-off's function checks and
early check of `chest_error_irq`, and `make check-compact` the sign-off's
function checks and early check of the derivative. On a clean clone of
commit 0e78b9b (the same checks as the release commit) with an empty home
folder it took 19.1 minutes, beside a whole sign-off on the same 15 cores.
Coverage and the mutants of the sign-off run in `make signoff`.

`make signoff` rebuilds everything from an empty build: release 1.1's
layout to GDS, the noise report ECO on it, the 1.25 GHz grade with spare
cells from synthesis, the error interrupt ECO on the grade, the compact
derivative from synthesis, the hand-off views and our own checks of each,
and the whole sign-off of `chest`, `chest_noise`, `chest_fast`,
`chest_error_irq` and `chest_compact`. It builds the layouts two at a time
and then runs the sign-offs in three chains side by side at 4 jobs each
(release 1.1 then its ECO, the grade then its ECO, the derivative then its
drop at the best offset), with our own checks one at a time beside them.
Five sign-off runs at once ran the machine out of memory. Run `signoff-8`
took 150 minutes; each level's flow stages take about 3 to
6 minutes at 8 threads. `make handoff`, `make noise-handoff`, `make
fast-handoff`, `make eirq-handoff` and `make compact-handoff` build the
views under `build/<level>/handoff/`, and `make clock-insertion`, `make
noise-clock-insertion`, `make fast-clock-insertion` and `make
compact-clock-insertion` the clock trees' delays for the integration
notes. Pass the same `THREADS` to every make of a checkout, because the
thread count is part of each stage's command.

The flow's stages are `make synth`, `make floorplan`, `make place`,
`make cts`, `make route`, `make eco` and `make gds` (`make final` runs the
last four with the pictures and the final equivalence check), for the ECO
`make noise-src`, `make noise-synth`, `make noise-eco` and `make
noise-final`, for the grade `make fast-src`, `make fast-synth`, `make
fast-place`, `make fast-cts`, `make fast-route` and `make fast-final`, which
run the same stages with the level's period, constraint variables and
settings in `build/chest_fast/`, for the error interrupt `make eirq-src`,
`make eirq-synth`, `make eirq-eco` and `make eirq-final` in
`build/chest_error_irq/`, and for the derivative `make compact-src` to
`make compact-final` in `build/chest_compact/`. Each saves its database and
is redone only when the content of its inputs changes. `build/` may be a
link to a cache folder, which needs about 40 GB for a whole sign-off.

The project needs the installed sign-off command `signoff` (configured in
`signoff/chest.toml`, `signoff/chest_noise.toml`,
`signoff/chest_fast.toml`, `signoff/chest_error_irq.toml` and
`signoff/chest_compact.toml` with their locked limits files), the synthesis,
place-and-route, simulation and equivalence tools described in
[tools/README.rst](tools/README.rst), Verilator, OpenROAD, KLayout, the
ASAP7 kit in `$FLOW_HOME/platforms/asap7`, and Python 3 with numpy and
pytest (`.ci/run` installs the Python packages).

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `doc/` | specification, interface, unit connections, floorplan, integration notes, verification, design review |
| `rtl/` | the block's SystemVerilog, one module per file |
| `tb/` | the top-level testbench |
| `model/` | bit-exact model, floating-point reference, schedule model |
| `tests/` | unit testbenches, cases, SRAM simulation models, the mutants of both register changes, our own checks of the floorplan, the spare cells, the final layout and the hand-off views |
| `constraints/` | the SDC for modes `func` and `shift` |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, ECO and GDS scripts, the noise report ECO (`eco_netlist.py`, `eco_noise.tcl`, `noise.mk`), the grade's settings (`fast.mk`, `fast.tcl`), spare cells (`spares.tcl`), the error interrupt ECO (`eco_error_irq.tcl`, `error_irq.mk`), the derivative's settings (`compact.mk`, `compact.tcl`), and the flow's make files |
| `eco/noise/` | the noise report's RTL and testbench changes as a patch, and the ECO level's design file |
| `eco/error_irq/` | the error interrupt's RTL and testbench changes as a patch, and its level's design file |
| `fast/` | the 1.25 GHz grade's design file |
| `compact/` | the compact derivative's design file |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration and locked limits |
| `runs/` | the table of runs and a record of each run that decided something |
