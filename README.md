# Coalinga-CHEST

CHEST is the uplink DMRS channel estimator of a 5G base-station baseband SoC.
One block serves two receive streams of a 400 MHz FR2 carrier (264 PRBs at
120 kHz). It descrambles the comb-2 pilots of two DMRS symbols into
least-squares estimates, cleans them in the delay domain with a 256-point
four-step transform and a power-delay-profile window, and interpolates an
estimate for every subcarrier of the twelve data symbols of each slot. It is
one flat hardened block on ASAP7 at 1.125 GHz, with seven SRAM macros, in an
L-shaped outline whose notch holds the equalizer's SRAMs.

![Routed block](runs/signoff-2-routed.png)

The picture is the routed block of run `signoff-2` on M6 and M7: the two
hold RAMs at the far ends of the arms, the four transpose banks flanking the
register file and lanes in the elbow, the PDP RAM north of them, and the
notch at the northeast. `runs/signoff-2-congestion.png` is its global route.

## Status

The block **signs off**: `make signoff` on a clean checkout of commit
b42b81e (run `signoff-2`, `runs/signoff-2.rst`) rebuilt the layout to GDS
and the hand-off views, passed every check of our own, and ended with
SIGNOFF PASS in both modes (28 checks passed, six with nothing to judge).
The RTL and the outline are frozen (specification, RTL freeze; floorplan,
outline). One deviation from the requirements stays open: the register file
has four read and four write ports in gates, not six and five (below).

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Slot cycles x lanes, full band | at most 130,000 | 59,908 x 2 = 119,816 | `signoff-2` |
| Lane count | 1 to 3 | 2 | `runs/lanes.rst` |
| Core clock setup at SS, 889 ps, OCV, extracted | slack >= 0 | +36.0 ps | `signoff-2` |
| Hold at SS and FF, extracted | slack >= 0 | +5.7 ps (FF) | `signoff-2` |
| Shift mode setup and hold | slack >= 0 | +529.6 ps, +5.7 ps | `signoff-2` |
| Slew, capacitance, fanout, port buffers | pass | pass | `signoff-2` |
| Clock tree, port-register skew | pass | 16.0 ps of 44.5 at `clk` | `signoff-2` |
| Routing: opens, shorts, rules | pass | pass, no global-route overflow | `signoff-2` |
| Static IR drop per rail | at most 3% | 1.34% VDD, 1.89% VSS (estimate) | `signoff-2` |
| Utilization over the L core | 52% at the start | 51.7% after placement, 52.8% final | `signoff-2`, own check |
| SLVT share of cells | at most 32% | 4.6% | `signoff-2`, own check |
| Hold buffers | under 8% of cell area | 2.56% | `signoff-2`, own check |
| Scan chains | 16, balanced, one clock each | 542 to 543 flops on `clk`, 189 on `hclk` | `signoff-2`, own check |
| Placed cells | about 50,000 (estimate) | 49,148 and 3,973 taps | `signoff-2` |
| Coverage, lines and branches | at least 90% | 99.8%, 99.6% | `signoff-2` |
| Mutants, all and control | at least 85%, 70% | 96.7%, 90.0% | `signoff-2` |
| Final netlist against RTL and synthesis | equivalent | equivalent | `signoff-2` |
| DRC, LVS, gate-level simulation | pass | pass | `signoff-2` |
| Power on the workload | reported | 55.8 mW (estimate) | `signoff-2` |
| Bounding box, `die_area_um2` | fixed at freeze | 197 x 197 um, 38,809 um2 | `signoff-2` |

Run names refer to records in `runs/`, and `runs/runs.csv` holds the table
of runs. The outline's figures are in the floorplan document: the L die is
29,107 um2 and its core 28,260 um2.

What is closed: the specification and interface, the reference model and its
accuracy check, the full RTL at two lanes, the testbench (twelve runs in both
simulators, random runs under three seeds, spoiled cases that must fail),
unit tests, the four-state and random-start reset runs, constraints for both
modes, synthesis, the L-shaped floorplan, the power grid up to M9, scan
insertion and stitching, placement, the clock tree with early SRAM clock
taps, routing, the ECO stage, the GDS merge, the hand-off views, the
equivalence checks, our own checks of the final layout, and the whole
sign-off.

What is open:

- The register file's C read ports and L write port are tied off, because
  the schedule takes twiddles and weights from the twiddle unit and
  first-stage operands straight from the banks. With all 32 entries holding
  the two interleaved 16-point transforms, no entry is free for a
  coefficient, so the gates hold four read and four write ports, not the six
  and five that the requirements name (`rf_ports` in `signoff/pending`,
  design review F3). This needs a decision on the requirements.
- Three mutants survive; each is argued to change no port
  (`runs/mutants-1.rst`).
- The router's own check reports 262 markers where the estimate pins end on
  the notch edge, against its blockage of the notch. Sign-off's run of the
  router's checker, LVS and the DRC deck find nothing there.
- The equivalence check in the flow leaves unknown values of the RTL free
  (`tools/logs/equivalence-trial.rst`); sign-off's own equivalence check
  proves every register and output.
- The DRC deck ran on 80 of 400 windows, and markers in 14 rules that stock
  blocks also break were not judged. Power and drop rest on the SRAMs'
  stated powers and leave out glitches.
- Flat timing across levels does not apply to a flat block.

## Using the repository

The test command, which CI runs, is

    make check

It runs the model's tests and accuracy check, the unit tests, the testbench
under both simulators with the seeded and spoiled random runs, the
four-state and random-start reset runs, the sign-off's lock, design, bench,
coverage and mutant checks, and the flow through global placement with the
floorplan check, the equivalence check and the early sign-off run, and the
scan shift through every chain. It takes about 20 minutes on 15 cores.

`make signoff` rebuilds everything from an empty build to GDS and the
hand-off views, runs our own checks and then the whole sign-off. Run
`signoff-2` took 35 minutes, most of it in the sign-off command; the flow's
stages alone took about 12 minutes on 8 threads when their inputs were new. `make handoff` builds the views for
chip integration under `build/chest/handoff/` (integration notes).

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
