# Coalinga-CHEST

CHEST is the uplink DMRS channel estimator of a 5G base-station baseband SoC.
One block serves two receive streams of a 400 MHz FR2 carrier (264 PRBs at
120 kHz). It descrambles the comb-2 pilots of two DMRS symbols into
least-squares estimates, cleans them in the delay domain with a 256-point
transform and a power-delay-profile window, and interpolates an estimate for
every subcarrier of the twelve data symbols of each slot. It is one flat
hardened block on ASAP7 with seven SRAM macros, in an L-shaped outline whose
notch holds the equalizer's SRAMs. The newest level, `chest_mbist`, adds an
at-speed March C- self-test of the seven SRAMs to the 185 um derivative.
Release 1.8 builds all six levels again with a mended commit crossing (an
`ENABLE` 0 commit that lands while the block waits now stops the next
first beat) and with the pins that release 1.6 handed off.

![Release 1.8, chest_mbist, routed](runs/signoff-11-mbist-routed.png)

`chest_mbist`'s layout of release 1.8 on M6 and M7 from run `signoff-11`:
the hold RAMs at the far ends of the arms, the notch at the northeast, the
transpose banks flanking the knot in the elbow.

## Targets and results

Release 1.8's self-test level from run `signoff-11` of commit d54cfcb, the
release commit, beside the same level in release 1.6 (run `signoff-9`):

| Target | Limit | 1.8, `chest_mbist` | 1.6, `chest_mbist` | Source |
| --- | --- | --- | --- | --- |
| Core clock in `func` | 800 ps | 0.800 ns | 0.800 ns | sign-off |
| Setup at SS, OCV, 27 ps uncertainty | slack >= 0 | +24.9 ps | +23.2 ps | sign-off |
| Hold at FF and SS, 8 ps | slack >= 0 | +12.0 ps, +30.6 ps | +12.0 ps, +30.6 ps | sign-off |
| Power on the workload at 1.25 GHz | at most 50 mW | 43.35 mW | 43.30 mW | sign-off (estimate) |
| Static drop per rail, worst bump offset | at most 3% | 1.87%, 1.87% | 1.73%, 1.79% | sign-off |
| Self-test length, all seven SRAMs | at most 12,000 cycles | 10,263 | 10,263 | sign-off (goal) |
| Slot cycles x lanes | at most 130,000 | 121,664 | 121,664 | sign-off |
| SLVT share of cells | at most 32% | 7.5% | 8.0% | own check |
| Hold buffers | under 8% of cell area | 2.24% | 2.66% | own check |
| Utilization of the L core, placed and final | 63 +- 3%, 68% | 62.6%, 64.1% | 62.7%, 64.2% | own check |
| Spares by the AHB slave (logic, `hclk` flops within 30 um) | at least 40, 4 | 132, 6 | 120, 6 | own check (1.6: its placement built again in run `pins-1`) |
| Placed cells, standard-cell area | about 50,000 (estimate) | 55,444, 8,482 um2 | 55,647, 8,520 um2 | sign-off |
| Wire length | | 407,514 um | 414,630 um | sign-off |
| Coverage, lines and branches | at least 90% | 99.8%, 99.4% | 99.8%, 99.4% | sign-off |
| Mutants, all and control | at least 85%, 70% | 90.0%, 95.0% | 86.7%, 95.0% | sign-off |
| Ports, pins, pin order, outline | the derivative's | equal | equal | sign-off (frozen), own LEF check |
| Bounding box | at most 34,225 um2 | 34,225 um2 | 34,225 um2 | sign-off |
| Routing, DRC, LVS, gate-level simulation | pass | pass | pass | sign-off |

All six levels of release 1.8 in the same run:

| Level | Period | Setup SS | Hold FF | Power | Drop VDD, VSS | Cells | Wire |
| --- | --- | --- | --- | --- | --- | --- | --- |
| `chest` (1.1) | 0.889 ns | +21.3 ps | +12.6 ps | 38.58 mW | 1.10%, 1.17% | 53,261 | 375,342 um |
| `chest_noise` (1.2) | 0.889 ns | +21.3 ps | +12.6 ps | 38.84 mW | 1.10%, 1.18% | 54,173 | 391,089 um |
| `chest_fast` (1.3, 1.4) | 0.800 ns | +20.8 ps | +12.0 ps | 42.65 mW | 1.19%, 1.37% | 52,956 | 365,060 um |
| `chest_error_irq` (1.4) | 0.800 ns | +20.8 ps | +12.0 ps | 42.65 mW | 1.19%, 1.37% | 52,956 | 365,215 um |
| `chest_compact` (1.5) | 0.800 ns | +20.3 ps | +12.0 ps | 43.05 mW | 1.73%, 1.86% | 52,725 | 395,540 um |
| `chest_mbist` (1.6) | 0.800 ns | +24.9 ps | +12.0 ps | 43.35 mW | 1.87%, 1.87% | 55,444 | 407,514 um |

Power is on each level's workload at its period. The drop of the 197 um
levels is at their feed points, that of the 185 um levels at the worst
offset of the bump lattice. The test of all seven SRAMs draws 41.78 mW on
release 1.8's self-test level (the sign-off's power check on the test's
window, `make mbist-test-power` after the run). The run record `signoff-11` has
the rest.

## Releases

Each release is named by its full commit hash; `runs/release-<n>.rst` says
how to rebuild it and lists its views' checksums.

| Release | Level | Commit | Sign-off run |
| --- | --- | --- | --- |
| 1.8, the commit crossing mended on every level, release 1.6's pins | all six | d54cfcbc0395e1388bfcfa1b68cb6ae32ac90551 | `signoff-11` |
| 1.7, replaced by 1.8 (175 pins moved) | all six | e1e2b9c2a4c329f3b912c8a9a5a4053605a6e752 | `signoff-10` |
| 1.6, memory self-test | `chest_mbist` | 22ff57507b7b0ab2d54e5ad29e0fdb0a2330722d | `signoff-9` |
| 1.5, compact derivative | `chest_compact` | e22da89df1fde4fbc5c56b0cc1a0d3e669f9a041 | `signoff-8` |
| 1.4, spare cells and the error interrupt ECO | `chest_fast`, `chest_error_irq` | e0309d97af0d7b8bc529588cfda99ea5c5021deb | `signoff-7` |
| 1.3, 1.25 GHz grade | `chest_fast` | 547f884eeca05c3db876d1ab1edc42138e52cca0 | `signoff-6` |
| 1.2, noise report ECO | `chest_noise` | ce16282b1bd87dcdfd84ec00b3e7d79c2a528b40 | `signoff-5` |
| 1.1, power recovery | `chest` | 899f3b1e4a50a761cde60d29871c182d4255432d | `signoff-4` |
| 1.0 | `chest` | ec4e8d8685a3aa66d531607c1e8582ef962a5e16 | `signoff-3` |

## Status

Closed in release 1.8: all six levels were laid out again from the mended
RTL with release 1.6's pins, and `make signoff` on a clean worktree of the
release commit with an empty build (run `signoff-11`) ended with SIGNOFF
PASS on every level and make's exit status 0 (2 h 51 min on 15 cores at 8
threads); every level's figures are recorded in
`runs/signoff.csv`. Release 1.1's floorplan reads its pins from
`flow/chest_pins.def`, so a change of the netlist no longer moves them,
and our own check holds its floorplan and final layout to the file. On
the derivative and the self-test level the spares by the AHB slave and
the macro pins facing pass again. The self-test level has its own
register file fence, narrower than the derivative's, which leaves its
banks' multiplexers and comparators room at their pins, and the clock
stage keeps spare flops from repair once the tree is built, so every
spare stays RVT. There is no `signoff/pending`: no target is missed. The
ECO scripts of the noise report and the error interrupt run on the new
layouts, so none is left unused. CI rehearsals
(clean clone, empty home folder) of commit 206e675, which holds the
release commit's code, and of commit 613dac1, which adds the records,
passed in 21 and 26 minutes.

Open: the items carried over from earlier releases are in the
verification document (Open items). The commits after the release commit
add the run records, the pictures and this README.

## Building and testing

The test command, which CI runs, is

    make check

and `make signoff` rebuilds every level from an empty build and signs off
all six. doc/build.rst describes the levels, stages and targets. The project
needs the installed sign-off command `signoff` (configurations in
`signoff/`, each including its locked limits), the synthesis,
place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), Verilator, OpenROAD, KLayout, the ASAP7
kit in `$FLOW_HOME/platforms/asap7`, and Python 3 with numpy and pytest
(`.ci/run` installs the Python packages).

The plan and results are in `doc/` (specification, interface, floorplan,
integration notes, verification, design review) and `runs/` (a record of
each run that decided something, and the table of runs in
`runs/runs.csv`).
