# Coalinga-CHEST

CHEST is the uplink DMRS channel estimator of a 5G base-station baseband SoC.
One block serves two receive streams of a 400 MHz FR2 carrier (264 PRBs at
120 kHz). It descrambles the comb-2 pilots of two DMRS symbols into
least-squares estimates, cleans them in the delay domain with a 256-point
four-step transform and a power-delay-profile window, and interpolates an
estimate for every subcarrier of the twelve data symbols of each slot. It is
one flat hardened block on ASAP7 at 1.125 GHz, with seven SRAM macros, in an
L-shaped outline whose notch holds the equalizer's SRAMs.

![Routed block](runs/route-3-routed.png)

The picture is the routed block of run `route-3` on M6 and M7: the two hold
RAMs at the far ends of the arms, the four transpose banks flanking the
register file and lanes in the elbow, the PDP RAM north of them, and the
notch at the northeast.

## Status

The RTL, the testbench and the flow from synthesis to a routed, ECO-repaired
layout and its GDS are complete at full size. The block is **not signed
off**. The first whole sign-off run (`runs/signoff-1.rst`, commit fb4eaf9)
passed 25 checks and failed three: structure and crossings, which were
faults of the configuration and pass since commit 9251345, and the static
IR drop, which is open.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Slot cycles x lanes, full band | at most 130,000 | 59,908 x 2 = 119,816 | sign-off bench in `make check`, commit f2440f3 |
| Lane count | 1 to 3 | 2 | `runs/lanes.rst` |
| Core clock setup at SS, 889 ps, OCV, extracted | slack >= 0 | +31.4 ps | `signoff-1`, commit fb4eaf9 |
| Hold at SS and FF, extracted | slack >= 0 | +7.0 ps (FF) | `signoff-1` |
| Slew, capacitance, fanout, port buffers | pass | pass | `signoff-1` |
| Clock tree, port-register skew | pass | pass | `signoff-1` |
| Routing: opens, shorts, rules | pass | pass | `signoff-1` |
| Utilization over the L core | 52% at the start | 51.7% after placement (197 um outline) | `make check` on commit fb4eaf9 |
| SLVT share of cells | at most 32% | 5.2% | `route-3` |
| Hold buffers | under 8% of cell area | 2.3% | `route-3` |
| Static IR drop per rail | at most 3% | 7.8% VDD, 4.1% VSS (estimate) | `signoff-1`, open |
| Placed cells | about 50,000 (estimate) | 48,962 and 3,990 taps | `route-3` |
| Coverage, mutants | sign-off's bars | pass; 3 survivors that change no port | `signoff-1`, `runs/mutants-1.rst` |
| Final netlist against RTL and synthesis | equivalent | equivalent | `signoff-1` |
| Constraints, taps (early sign-off) | pass | pass in both modes | `make check` on commit fb4eaf9 |
| DRC, LVS, gate-level simulation | pass | pass | `signoff-1` |
| Power on the workload | reported | 56.2 mW (estimate) | `signoff-1` |
| Structure, crossings | pass | pass | `signoff run --only structure,crossings`, commit 9251345 |

The run names refer to records in `runs/`, and `runs/runs.csv` holds the
table of runs.

What is closed: the specification and interface, the reference model and its
accuracy check, the full RTL at two lanes, the testbench (eleven runs, both
simulators), unit tests, the four-state and random-start reset runs, the
constraints for both modes, synthesis, the L-shaped floorplan with its power
grid, scan insertion and stitching, placement, the clock tree with early SRAM
clock taps, routing, the ECO stage and the GDS merge, the equivalence checks
of the placed and final netlists, the floorplan check, and a shift through
all sixteen chains of the placed netlist in both simulators.

What is open:

- The static IR drop is 7.8% on VDD and 4.1% on VSS at the west transpose
  bank against the 3% limit, with feed points every 50 um on M9. The cause is
  not analysed yet.
- The register file's C read ports and L write port are tied off, because the
  schedule takes twiddles from the twiddle table and first-stage operands
  straight from the banks. The gates therefore hold four read and four write
  ports, not the six and five that the requirements name.
- Three mutants survive; each changes no port (`runs/mutants-1.rst`).
- The router leaves 262 markers where the estimate pins touch the notch,
  which sign-off's routing check does not count; the pins may need to stand
  back from the die edge.
- The RTL and the outline are not frozen yet, and the hand-off views
  (`make handoff`) do not exist. Flat timing across levels does not apply to
  a flat block.
- The equivalence check leaves the interpolation unit's out-of-range FIFO
  reads free (`tools/logs/equivalence-trial.rst`).

## Using the repository

The test command, which CI runs, is

    make check

It runs the model's tests and accuracy check, the unit tests, the testbench
under both simulators with the four-state and random-start reset runs, the
sign-off's lock, design, bench, coverage and mutant checks, and the flow
through global placement with the floorplan check, the equivalence check and
the early sign-off run, and the scan shift through every chain. It takes
about 25 minutes on 15 cores.

The flow's stages are `make synth`, `make floorplan`, `make place`,
`make cts`, `make route`, `make eco` and `make gds` (`make final` runs the
last four with the pictures and the final equivalence check); each saves its
database under `build/chest/` and is redone only when the content of its
inputs changes. `build/` may be a link to a cache folder. From an empty build
the whole chain to GDS takes about five minutes on 8 threads.

The project needs the installed sign-off command `signoff` (configured in
`signoff/chest.toml` with the locked `signoff/chest.limits.toml`), the
synthesis, place-and-route, simulation and equivalence tools described in
[tools/README.rst](tools/README.rst), Verilator, OpenROAD, KLayout, the
ASAP7 kit in `$FLOW_HOME/platforms/asap7`, and Python 3 with numpy and
pytest (`.ci/run` installs the Python packages).

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `doc/` | specification, interface, unit connections, floorplan, integration notes, design review |
| `rtl/` | the block's SystemVerilog, one module per file |
| `tb/` | the top-level testbench |
| `model/` | bit-exact model, floating-point reference, schedule model |
| `tests/` | unit testbenches, cases, SRAM simulation models, floorplan check |
| `constraints/` | the SDC for modes `func` and `shift` |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, ECO and GDS scripts, and the flow's make file |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration and locked limits |
| `runs/` | the table of runs and a record of each run that decided something |
