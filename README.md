# Coalinga-CHEST

CHEST is the uplink DMRS channel estimator of a 5G base-station baseband SoC.
One block serves two receive streams of a 400 MHz FR2 carrier (264 PRBs at
120 kHz). It descrambles the comb-2 pilots of two DMRS symbols into
least-squares estimates, cleans them in the delay domain with a 256-point
four-step transform and a power-delay-profile window, and interpolates an
estimate for every subcarrier of the twelve data symbols of each slot. It is
one flat hardened block on ASAP7 at 1.125 GHz, with seven SRAM macros, in an
L-shaped outline whose notch holds the equalizer's SRAMs.

![Routed block](runs/signoff-4-routed.png)

The picture is the routed block of run `signoff-4` on M6 and M7: the two
hold RAMs at the far ends of the arms, the four transpose banks flanking the
lanes in the elbow with the register file east of the east banks, the PDP
RAM north of them, and the notch at the northeast. `runs/signoff-4-congestion.png`
is its global route and `runs/signoff-4-routed_corner.png` the inner corner
with the estimate pins.

## Status

Release **1.1** is commit 899f3b1, tagged `v1.1` (run `release-1.1`). The
block **signs off**: `make signoff` on a clean checkout of that commit (run
`signoff-4`) rebuilt the layout to GDS and the hand-off views, passed every
check of our own, and ended with SIGNOFF PASS in both modes (28 checks
passed, six with nothing to judge). Release 1.1 brings the workload's power
from 57.2 mW to 38.6 mW against the goal of at most 50 mW: every SRAM is
clocked through a gate of its own only in the cycles in which it is
accessed, and the PDP and Doppler registers load only under their valids
(run `power-1` has the analysis, the specification's RTL freeze section the
reason). Outputs and slot cycles did not change. The RTL is frozen again at
commit 5478a6e and the outline did not move (specification, RTL freeze;
floorplan, outline).

Release 1.0 is tag `v1.0` (commit ec4e8d8, run `signoff-3`). A worktree of
that tag with an empty `build/` rebuilds it with `make signoff`, against the
limits that the tag holds (run `release-1.1`).

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Power on the workload | at most 50 mW (goal) | 38.6 mW (estimate) | `signoff-4` |
| Slot cycles x lanes, full band | at most 130,000 | 60,832 x 2 = 121,664 | `signoff-4` |
| Lane count | 1 to 3 | 2 | run `lanes` |
| Register file ports in gates | 6 read, 5 write | 6 read, 5 write, all driven | `signoff-4`, own check |
| Core clock setup at SS, 889 ps, OCV, extracted | slack >= 0 | +26.2 ps | `signoff-4` |
| Hold at SS and FF, extracted | slack >= 0 | +9.9 ps (FF), +25.7 ps (SS) | `signoff-4` |
| Shift mode setup and hold | slack >= 0 | +561.3 ps, +9.9 ps | `signoff-4` |
| Slew, capacitance, fanout, port buffers | pass | pass | `signoff-4` |
| Clock tree, port-register skew | pass | 11.9 ps of 44.5 at `clk` | `signoff-4` |
| SRAM clock leads at the clock stage | at least 30 ps | 30.5 to 75.4 ps | `signoff-4`, own check |
| Routing: opens, shorts, rules | pass | pass | `signoff-4` |
| Static IR drop per rail | at most 3% | 0.85% VDD, 1.21% VSS (estimate) | `signoff-4` |
| Utilization over the L core | 52% at the start | 54.7% final | `signoff-4`, own check |
| SLVT share of cells | at most 32% | 5.5% | `signoff-4`, own check |
| Hold buffers | under 8% of cell area | 1.44% | `signoff-4`, own check |
| Scan chains | 16, balanced, one clock each | 556 to 557 flops on `clk`, 189 on `hclk` | `signoff-4`, own check |
| Placed cells | about 50,000 (estimate) | 52,752 and 3,973 taps | `signoff-4` |
| Coverage, lines and branches | at least 90% | 99.8%, 99.7% | `signoff-4` |
| Mutants, all and control | at least 85%, 70% | 90.0%, 90.0% | `signoff-4` |
| Final netlist against RTL and synthesis | equivalent | equivalent (see below) | `signoff-4` |
| DRC, LVS, gate-level simulation | pass | pass | `signoff-4` |
| Bounding box, `die_area_um2` | at most 38,809 um2 | 197 x 197 um, 38,809 um2 | `signoff-4` |

Run names refer to records in `runs/`, and `runs/runs.csv` holds the table
of runs. The outline's figures are in the floorplan document: the L die is
29,107 um2 and its core 28,260 um2. The schedule model gives 60,859 cycles
for the slot at two lanes (run `coef-1`).

Equivalence is proved in part by the sign-off and in full by our own job.
The sign-off's RTL comparison passed with the note "not a full proof: 420
of 26542 compare points rest on 20000 random cycles" (the lanes' product
bits). The flow's own equivalence job (tools README, Equivalence) proves
the final netlist equal to a reference written from the RTL, those points
included: it ended EQUIVALENT with its checker's certificate accepted, with
`scan_en` held at 0, clock gates read as the enables of their flops and
glitches on clocks and resets not looked for.

What is closed: the specification and interface, the reference model and its
accuracy check, the schedule model with the coefficient tokens, the full RTL
at two lanes with all register-file ports in use and every SRAM clock gated,
the testbench (twelve runs in both simulators, random runs under three
seeds, spoiled cases that must fail, every run again with spoiled SRAM
outputs outside the cycle after a read), unit tests (the coefficient entries
and the SRAM gates among them, with broken copies that must fail), the
four-state and random-start reset runs, the surviving mutants against their
assertions, constraints for both modes, synthesis, the L-shaped floorplan,
the power grid up to M9, scan insertion and stitching, placement, the clock
tree with early SRAM clock taps from each SRAM's gate, routing with no
marker of the router's own check, the ECO stage, the GDS merge, the hand-off
views with the L outline on an overlap layer, the equivalence checks with no
freedom for unknown values of the RTL, our own checks of the final layout,
the whole sign-off, and releases 1.0 and 1.1.

What is open:

- The PDP's keep mask is still clocked in every cycle, because synthesis
  splits its one enable into one a bit and infers no gate for it (0.35 mW,
  run `signoff-4`).
- Six of the seven SRAM clock leads lie between 30.5 and 40.7 ps, close to
  the clock stage's floor of 30 ps, since the tree's taps come in steps of
  about 40 ps (run `signoff-4`).
- Both lanes held together in stages 2 and 3 for five cycles or more stall
  a transform group for good under the coefficient rule (the coefficient
  unit test's held run, `make -f tools/unit_coef.mk unit-coef-held`, fails
  and is kept out of `make check`). The built schedule never holds a lane
  that long, and a one-lane hold of 8 or 40 cycles completes (specification,
  Coefficients in the register file).
- Five mutants survive the sign-off's own check, which runs without
  assertions. Four are caught by assertions in our own mutant check and one
  (23) only by the coefficient unit test, since no bench run reaches it (run
  `signoff-4`).
- The equivalence job accepts two findings of open values that the
  reference writer makes itself (tools README, Equivalence).
- The register file's registers sit east of the east transpose banks rather
  than in the elbow (run `coef-1`).
- The DRC deck ran on 80 of 400 windows, and markers in 15 rules that stock
  blocks also break were not judged. Power and drop rest on the SRAMs'
  stated powers and leave out glitches.
- Flat timing across levels does not apply to a flat block.

## Using the repository

The test command, which CI runs, is

    make check

It runs the model's tests and accuracy check, the unit tests (the
coefficient entries and the SRAM gates with their broken copies among
them), the testbench under both simulators with the seeded and spoiled
random runs and once more with SRAM outputs spoiled outside the cycle after
a read, the surviving mutants against their assertions, the four-state and random-start
reset runs, the sign-off's lock, design, bench, coverage and mutant checks,
the flow through global placement with the floorplan check, the equivalence
check and the early sign-off run, the register file's port count in the
synthesized netlist and on a tied-off copy, and the scan shift through every
chain. On a clean clone of commit b6edfa1 with an empty home folder it took
37 minutes at 4 threads, beside a whole sign-off on the same 15 cores.

`make signoff` rebuilds everything from an empty build to GDS and the
hand-off views, runs our own checks and then the whole sign-off. Run
`signoff-4` took 42 minutes, most of it in the sign-off command; the flow's
stages alone, synthesis to GDS, took about 3 minutes on 8 threads (the
rebuild of run `power-1`). `make handoff` builds the views for chip
integration under `build/chest/handoff/`, and `make clock-insertion` the
clock trees' delays for the integration notes.

The flow's stages are `make synth`, `make floorplan`, `make place`,
`make cts`, `make route`, `make eco` and `make gds` (`make final` runs the
last four with the pictures and the final equivalence check); each saves its
database under `build/chest/` and is redone only when the content of its
inputs changes. `build/` may be a link to a cache folder.

The project needs the installed sign-off command `signoff` (configured in
`signoff/chest.toml` with the locked `signoff/chest.limits.toml`), the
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
| `tests/` | unit testbenches, cases, SRAM simulation models, our own checks of the floorplan, the final layout and the hand-off views |
| `constraints/` | the SDC for modes `func` and `shift` |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, ECO and GDS scripts, and the flow's make file |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration and locked limits |
| `runs/` | the table of runs and a record of each run that decided something |
