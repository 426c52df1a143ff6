# Coalinga-CHEST

CHEST is the uplink DMRS channel estimator of a 5G base-station baseband SoC.
One block serves two receive streams of a 400 MHz FR2 carrier (264 PRBs at
120 kHz). It descrambles the comb-2 pilots of two DMRS symbols into
least-squares estimates, cleans them in the delay domain with a 256-point
transform and a power-delay-profile window, and interpolates an estimate for
every subcarrier of the twelve data symbols of each slot. It is one flat
hardened block on ASAP7 with seven SRAM macros, in an L-shaped outline whose
notch holds the equalizer's SRAMs. Release 1.6 adds an at-speed March C-
self-test of the seven SRAMs to the 185 um derivative (level
`chest_mbist`).

![Release 1.6, routed](runs/signoff-9-mbist-routed.png)

Release 1.6's layout on M6 and M7 from run `signoff-9`: the hold RAMs at the
far ends of the arms, the notch at the northeast, the transpose banks
flanking the knot in the elbow.

## Targets and results

Release 1.6 (`chest_mbist`, run `signoff-9` of the release commit, the
test's power from run `mbist-1` on the same layout) beside release 1.5
(`chest_compact`, run `signoff-8`, equal again in `signoff-9`), from which
it derives:

| Target | Limit | 1.6, `chest_mbist` | 1.5, `chest_compact` | Source |
| --- | --- | --- | --- | --- |
| Core clock in `func` | 800 ps | 0.800 ns | 0.800 ns | sign-off |
| Setup at SS, OCV, 27 ps uncertainty | slack >= 0 | +23.2 ps | +47.4 ps | sign-off |
| Hold at FF and SS, 8 ps | slack >= 0 | +12.0 ps, +30.6 ps | +12.0 ps, +30.0 ps | sign-off |
| Power on the workload at 1.25 GHz | at most 50 mW | 43.30 mW | 43.56 mW | sign-off (estimate) |
| Power during a test of all seven SRAMs | within 50 mW | 41.90 mW | no test | sign-off's power check on the test's window |
| Static drop per rail, worst bump offset | at most 3% | 1.73%, 1.79% | 1.88%, 1.86% | sign-off |
| Self-test length, all seven SRAMs | at most 12,000 cycles | 10,263 | no test | sign-off (goal) |
| Slot cycles x lanes | at most 130,000 | 121,664 | 121,664 | sign-off |
| SLVT share of cells | at most 32% | 8.0% | 17.7% | own check |
| Hold buffers | under 8% of cell area | 2.66% | 2.59% | own check |
| Utilization of the L core, placed and final | band and bound of the level | 62.7%, 64.2% (63 +- 3, 68) | 61.2%, 63.0% (62 +- 3, 67) | own check |
| Placed cells, standard-cell area | about 50,000 (estimate) | 55,647, 8,520 um2 | 53,043, 8,226 um2 | sign-off |
| Wire length | | 414,630 um | 394,791 um | sign-off |
| Coverage, lines and branches | at least 90% | 99.8%, 99.4% | 99.8%, 99.7% | sign-off |
| Mutants, all and control | at least 85%, 70% | 86.7%, 95.0% | 90.0%, 90.0% | sign-off |
| Ports, pins, pin order, outline | release 1.5's | equal | release 1.4's ports and order | sign-off (frozen), own LEF check |
| Bounding box | at most 34,225 um2 | 34,225 um2 | 34,225 um2 | sign-off |
| Routing, DRC, LVS, gate-level simulation, scan chains | pass | pass | pass | sign-off, own scan shift |

Releases 1.1 to 1.5 rebuilt in run `signoff-9` with their recorded figures
and byte-equal final layouts (run record `signoff-9`).

## Releases

Each release is named by its full commit hash; `runs/release-<n>.rst` says
how to rebuild it and lists its views' checksums.

| Release | Level | Commit | Sign-off run |
| --- | --- | --- | --- |
| 1.6, memory self-test | `chest_mbist` | 22ff57507b7b0ab2d54e5ad29e0fdb0a2330722d | `signoff-9` |
| 1.5, compact derivative | `chest_compact` | e22da89df1fde4fbc5c56b0cc1a0d3e669f9a041 | `signoff-8` |
| 1.4, spare cells and the error interrupt ECO | `chest_fast`, `chest_error_irq` | e0309d97af0d7b8bc529588cfda99ea5c5021deb | `signoff-7` |
| 1.3, 1.25 GHz grade | `chest_fast` | 547f884eeca05c3db876d1ab1edc42138e52cca0 | `signoff-6` |
| 1.2, noise report ECO | `chest_noise` | ce16282b1bd87dcdfd84ec00b3e7d79c2a528b40 | `signoff-5` |
| 1.1, power recovery | `chest` | 899f3b1e4a50a761cde60d29871c182d4255432d | `signoff-4` |
| 1.0 | `chest` | ec4e8d8685a3aa66d531607c1e8582ef962a5e16 | `signoff-3` |

## Status

Closed: release 1.6. `make signoff` on a clean worktree of the release
commit with an empty build (run `signoff-9`, 157 minutes) ended with exit
status 0 and SIGNOFF PASS on all six levels, every check of our own passing
on each; releases 1.1 to 1.5 rebuilt byte for byte and passed `record`, and
the self-test level's figures were recorded. Review rows B1 to B5 are
covered (doc/design_review.rst), and the CI rehearsal of the release commit
passed in 24 minutes (run record `signoff-9`).

Open: one mutant of our own list survives; the fault cases that answer the
sign-off's surviving mutant of the checkerboard came after the release
commit and have run only in our own targets; the testbench's twelve runs
take about 44 s against the sign-off's guide of 40 s. These and the items
carried over from earlier releases are in the verification document (Open
items). The commits after the release commit add documents, run records,
pictures and those fault cases.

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
