# Coalinga-CHEST

CHEST is the uplink DMRS channel estimator of a 5G base-station baseband SoC.
One block serves two receive streams of a 400 MHz FR2 carrier (264 PRBs at
120 kHz). It descrambles the comb-2 pilots of two DMRS symbols into
least-squares estimates, cleans them in the delay domain with a 256-point
four-step transform and a power-delay-profile window, and interpolates an
estimate for every subcarrier of the twelve data symbols of each slot. It is
one flat hardened block on ASAP7 at 1.125 GHz, with seven SRAM macros, in an
L-shaped outline whose notch holds the equalizer's SRAMs.

![ECO layout](runs/signoff-5-eco.png)

The picture is release 1.2's layout from run `signoff-5`, drawn cell by
cell: release 1.1's cells grey and its SRAMs dark, the cells that the noise
report ECO added red and its new flops blue. The accumulator sits by the
PDP unit north of the knot, the published register, the status word's new
bits and the fabric copies at the south edge by the crossing and the AHB
slave, and the repair buffers run between them. `runs/signoff-4-routed.png`
is release 1.1's routed block on M6 and M7 (the hold RAMs at the far ends of
the arms, the transpose banks flanking the lanes in the elbow, the PDP RAM
north of them, the notch at the northeast), `runs/signoff-4-congestion.png`
its global route and `runs/signoff-4-routed_corner.png` the inner corner
with the estimate pins.

## Status

Release **1.2** is commit ce16282b1bd87dcdfd84ec00b3e7d79c2a528b40 (run `release-1.2`). It adds the
`NOISE` register and `STATUS.PASSES` (interface, Noise of a slot) as a
functional ECO on release 1.1's routed layout. Release 1.1's RTL, testbench
and scripts are unchanged; the change is a patch in `eco/noise/` that the
build applies to a copy, and `flow/eco_noise.tcl` builds it into release
1.1's final database. `make signoff` on a clean checkout of commit
ce16282 with an empty build (run `signoff-5`) rebuilt release 1.1,
ran the ECO and ended with **SIGNOFF PASS on both levels**, `chest`
(release 1.1, with the same figures as run `signoff-4`) and `chest_noise`
(release 1.2), and every check of our own passed on both. The commits after
it add documents and run records, `runs/signoff.csv` with both levels'
figures among them. Two later commits tidy the ECO picture's script and
the change list's enable handling; rerun here, both gave the same picture,
change list and final layout.

Releases are named by their full commit hash (`runs/release-1.2.rst` says
how to rebuild one):

| Release | Commit | Sign-off run |
| --- | --- | --- |
| 1.2, noise report ECO | ce16282b1bd87dcdfd84ec00b3e7d79c2a528b40 | `signoff-5` (`chest_noise`) |
| 1.1, power recovery | 899f3b1e4a50a761cde60d29871c182d4255432d | `signoff-4`, again in `signoff-5` (`chest`) |
| 1.0 | ec4e8d8685a3aa66d531607c1e8582ef962a5e16 | `signoff-3` |

The table gives release 1.2 (`chest_noise`) as measured in run
`signoff-5`; release 1.1's column is the same run's `chest`, equal to run
`signoff-4`.

| Target | Limit | Release 1.2 | Release 1.1 | Source |
| --- | --- | --- | --- | --- |
| Power on the workload | at most 50 mW (goal) | 38.96 mW (estimate) | 38.64 mW | sign-off |
| Slot cycles x lanes, full band | at most 130,000 | 60,832 x 2 = 121,664 | the same | sign-off |
| Lane count | 1 to 3 | 2 | 2 | run `lanes` |
| Register file ports in gates | 6 read, 5 write | 6 read, 5 write, all driven | the same | own check |
| Core clock setup at SS, 889 ps, OCV, extracted | slack >= 0 | +23.7 ps | +26.2 ps | sign-off |
| Hold at SS and FF, extracted | slack >= 0 | +9.9 ps (FF), +23.9 ps (SS) | +9.9 ps, +25.7 ps | sign-off |
| Shift mode setup and hold | slack >= 0 | +561.6 ps, +9.9 ps | +561.3 ps, +9.9 ps | sign-off |
| Slew, capacitance, fanout, port buffers | pass | pass | pass | sign-off |
| Clock tree, port-register skew | pass | 21.4 ps of 44.5 at `clk` | 11.9 ps | sign-off |
| SRAM clock leads | at least 30 ps | 30.8 to 78.1 ps (final wires) | 30.5 to 75.4 ps (clock stage) | own check |
| Routing: opens, shorts, rules | pass | pass | pass | sign-off |
| Static IR drop per rail | at most 3% | 0.85% VDD, 1.21% VSS (estimate) | the same | sign-off |
| Utilization over the L core | 52% at the start | 55.2% final | 54.7% | own check |
| SLVT share of cells | at most 32% | 5.8% | 5.5% | own check |
| Hold buffers | under 8% of cell area | 1.58% | 1.44% | own check |
| Scan chains | 16, balanced, one clock each | 564 to 565 flops on `clk`, 225 on `hclk` | 556 to 557, 189 | own check |
| Placed cells | about 50,000 (estimate) | 53,885 and 3,973 taps | 52,752 | sign-off |
| Coverage, lines and branches | at least 90% | 99.8%, 99.7% | 99.8%, 99.7% | sign-off |
| Mutants, all and control | at least 85%, 70% | 90.0%, 90.0% | 90.0%, 90.0% | sign-off |
| Mutants of the new logic | every one caught | 16 of 16 | | own check |
| Final netlist against RTL and synthesis | equivalent | equivalent (see below) | equivalent | sign-off, own job |
| DRC, LVS, gate-level simulation | pass | pass | pass | sign-off |
| Bounding box, `die_area_um2` | at most 38,809 um2 | 197 x 197 um, 38,809 um2 | the same | sign-off |
| ECO: ports, pins, outline, placement, clock tree | frozen | 0 changes beyond the listed cells | | sign-off |
| ECO: base cells moved | 0 (goal) | 0 | | sign-off |
| ECO: cells added | at most 1,400 (goal) | 1,212 | | sign-off |
| ECO: cells removed | at most 120 (goal) | 79 | | sign-off |
| ECO: nets rerouted | at most 2,600 (goal) | 2,231 | | sign-off |

Run names refer to records in `runs/`, and `runs/runs.csv` holds the table
of runs. The outline's figures are in the floorplan document: the L die is
29,107 um2 and its core 28,260 um2. The ECO's own bounds (cells added and
removed, nets rerouted, no base cell moved) were written from the trial
figures of run `eco-noise-1` before the release run.

Equivalence is proved in part by the sign-off and in full by our own jobs.
The sign-off's comparison of release 1.2's final netlist with the patched
copy's synthesized netlist proved every register, output and macro input;
its RTL comparison passed with the note "not a full proof: 427 of 26986
compare points rest on 20000 random cycles" (the lanes' product bits, as in
release 1.1). The flow's own equivalence jobs (tools README, Equivalence) prove
release 1.1's final netlist equal to its RTL and the ECO's final netlist
equal to the patched RTL: both ended EQUIVALENT with the checker's
certificate accepted, with `scan_en` held at 0, clock gates read as the
enables of their flops and glitches on clocks and resets not looked for.

What is closed: the specification and interface, the reference model and its
accuracy check, the schedule model with the coefficient tokens, the full RTL
at two lanes with all register-file ports in use and every SRAM clock gated,
the testbench (twelve runs in both simulators, random runs under three
seeds, spoiled cases that must fail, every run again with spoiled SRAM
outputs outside the cycle after a read), unit tests, the four-state and
random-start reset runs, the surviving mutants against their assertions,
constraints for both modes, synthesis, the L-shaped floorplan, the power
grid up to M9, scan insertion and stitching, placement, the clock tree with
early SRAM clock taps, routing, the ECO stage, the GDS merge, the hand-off
views with the L outline on an overlap layer, the equivalence checks, our
own checks of the final layout, the whole sign-off and releases 1.0 and 1.1.
For release 1.2: the noise report's specification, model and patched
testbench with its sixteen mutants, the ECO stage with its change list,
placement beside the neighbouring registers, clock leaves, scan chains,
repair and incremental routing, the ECO level's sign-off configuration with
its frozen table and bounds, its hand-off views and the review rows E1 to
E5.

What is open:

- Bits 25 to 31 of `NOISE` cannot be set from the ports, because a noise
  floor stays below about 2^24 after the transform's scaling; the bound is
  tested in the model alone and the testbench reaches bit 22 (verification,
  Release 1.2's noise report).
- The accumulator's total crosses the die from the PDP unit to the
  crossing (about 120 um), and its adders are the slowest of the new paths
  (+33 ps and +54 ps in the flow's timer, run `signoff-5`).
- New flops joined existing clock leaves, so the `clk` tree's skew rose
  from 29.9 to 51.5 ps, the port-register skew from 11.9 to 21.4 ps and the
  largest clock slew from 25.8 to 44.8 ps, all within the sign-off's
  bounds (run `signoff-5`).
- `make check` took 55 minutes in the last rehearsal, beside a sign-off,
  against the aim of 20.
- The PDP's keep mask is still clocked in every cycle, because synthesis
  splits its one enable into one a bit and infers no gate for it (0.35 mW,
  run `signoff-4`).
- Six of the seven SRAM clock leads lie between 30.5 and 40.7 ps, close to
  the clock stage's floor of 30 ps, since the tree's taps come in steps of
  about 40 ps (run `signoff-4`; 30.8 to 78.1 ps on the ECO's final wires).
- Both lanes held together in stages 2 and 3 for five cycles or more stall
  a transform group for good under the coefficient rule (the coefficient
  unit test's held run, `make -f tools/unit_coef.mk unit-coef-held`, fails
  and is kept out of `make check`). The built schedule never holds a lane
  that long.
- Five mutants survive the sign-off's own check of release 1.1, which runs
  without assertions. Four are caught by assertions in our own mutant check
  and one (23) only by the coefficient unit test (run `signoff-4`).
  The same five survive at the ECO level, none in the new logic.
- The equivalence jobs accept two findings of open values that the
  reference writer makes itself (tools README, Equivalence).
- The register file's registers sit east of the east transpose banks rather
  than in the elbow (run `coef-1`).
- The DRC deck ran on 80 of 400 windows, and markers in 15 rules that stock
  blocks also break were not judged. Power and drop rest on the SRAMs'
  stated powers and leave out glitches.
- The floorplan check's utilization and knot-density rules count fill, so
  they run at placement only and not on the ECO's final layout (run
  `eco-noise-1`).
- Flat timing across levels does not apply to a flat block.

## Using the repository

The test command, which CI runs, is

    make check

It runs the model's tests and accuracy check, the unit tests (the
coefficient entries and the SRAM gates with their broken copies among
them), the testbench under both simulators with the seeded and spoiled
random runs and once more with SRAM outputs spoiled outside the cycle after
a read, the surviving mutants against their assertions, the four-state and
random-start reset runs, the sign-off's lock, design, bench, coverage and
mutant checks, the flow through global placement with the floorplan check,
the equivalence check and the early sign-off run, the register file's port
count in the synthesized netlist and on a tied-off copy, and the scan shift
through every chain. For release 1.2 it adds `make check-noise`: the
patched testbench under both simulators, its sixteen mutants and a
comment-only change that must survive, the sign-off's lock, design, bench,
coverage and mutant checks and its early check of `chest_noise` on the
patched copy's synthesized netlist, the register file's ports and the
four-state runs. On a clean clone of commit ce16282 with an empty home
folder it took 55 minutes at 8 threads, beside a whole sign-off on the same
15 cores.

`make signoff` rebuilds everything from an empty build: release 1.1's
layout to GDS and its hand-off views, then the noise report ECO with its
GDS, equivalence job, picture and views, our own checks of both levels, and
the whole sign-off of `chest` and then of `chest_noise`. Run `signoff-5`
took 92 minutes, most of it in the sign-off command; the flow's stages
alone take about 3 minutes for release 1.1 and about 2 more for the ECO on
8 threads. `make handoff` and `make noise-handoff` build the views for chip
integration under `build/chest/handoff/` and `build/chest_noise/handoff/`,
and `make clock-insertion` and `make noise-clock-insertion` the clock
trees' delays for the integration notes.

The flow's stages are `make synth`, `make floorplan`, `make place`,
`make cts`, `make route`, `make eco` and `make gds` (`make final` runs the
last four with the pictures and the final equivalence check), and for the
ECO `make noise-src` (the patched copy), `make noise-synth`, `make
noise-eco` and `make noise-final`. Each saves its database under
`build/chest/` or `build/chest_noise/` and is redone only when the content
of its inputs changes. `build/` may be a link to a cache folder.

The project needs the installed sign-off command `signoff` (configured in
`signoff/chest.toml` with the locked `signoff/chest.limits.toml` for
release 1.1, and in `signoff/chest_noise.toml` with the locked
`signoff/chest_noise.limits.toml` for the ECO level), the
synthesis, place-and-route, simulation and equivalence tools described in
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
| `tests/` | unit testbenches, cases, SRAM simulation models, the noise report's mutants, our own checks of the floorplan, the final layout and the hand-off views |
| `constraints/` | the SDC for modes `func` and `shift` |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, ECO and GDS scripts, the noise report ECO (`eco_netlist.py`, `eco_noise.tcl`, `noise.mk`), and the flow's make files |
| `eco/noise/` | the noise report's RTL and testbench changes as a patch, and the ECO level's design file |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration and locked limits |
| `runs/` | the table of runs and a record of each run that decided something |
