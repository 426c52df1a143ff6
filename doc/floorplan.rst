Floorplan and power grid
========================

The block is an L: a square bounding box with its northeast quarter cut away,
because the equalizer's SRAMs fill that notch and abut the uplink spine. The
pilots come in on the west edge, the estimates leave through the two notch
edges, and AHB, clocks, resets and scan sit on the south edge. All figures
below are in um and come from ``flow/outline.tcl``, which the floorplan script
and the floorplan check both read.

Outline
-------

The die is a polygon of six corners, so rows, taps and the power grid exist
only over the L and nothing can be placed in the notch. The core keeps 1.08 um
(four rows) from every die edge, the two inner edges included.

With a bounding box of side ``B`` and core margin ``m``, the core of the L is

``A = (B - 2m)(B/2 - 2m) + (B/2 - 2m) B/2``

We size ``B`` so that the placed cells, taps and macros cover 52% of ``A``.
The macros alone take 7,342 um2 (five 256x32 RAMs of 351 um2 and two 256x256
RAMs of 2,793 um2). The placement of the frozen netlist (scan flops, taps and
the placer's repair buffers included) holds 7,266 um2 of standard cells and
taps, 14,608 um2 with the macros, so

``A`` = 14,608 / 0.52 = 28,092 um2, between ``B`` = 196 (``A`` = 27,970 um2,
52.2% full) and ``B`` = 197 (``A`` = 28,260 um2, 51.7% full).

The outline is frozen at ``B`` = 197 um, on which every layout so far was
built. The floorplan check holds the placement to 52% within three points.
With the register file's C read ports and L write port built, the placement
holds 7,743 um2 of standard cells and taps, and the check reads 53.8% of
``A`` (run ``coef-1``'s layout rebuilt at commit ec4e8d8). The outline did
not move.

=============================== ===============
Figure                          Value
=============================== ===============
Bounding box (``die_area_um2``) 197 x 197 um, 38,809 um2
Die, the L                      29,107 um2
Core, the L                     28,260 um2
Notch                           98.5 x 98.5 um
Inner corner                    (98.5, 98.5)
=============================== ===============

The first trial of 185 um was sized before the sequencer existed and came
out 59% full. The outline is not changed after RTL freeze.

Macros
------

Every macro has its pins on its west edge (M4) in R0, so it is placed either
in R0 (pins facing west) or mirrored in MY (pins facing east), never rotated.
Each faces the logic that reads it, and keeps a halo of 2 um in which the rows
are cut away. The script finds each macro by its instance name and derives
its place from the outline and the knot.

================================== ====== =====================================================
Instance                           Orient Place
================================== ====== =====================================================
``u_tpose.u_bank0``, ``u_bank1``   MY     column west of the knot, 4 um off it, bank0 on top
``u_tpose.u_bank2``, ``u_bank3``   R0     column east of the knot, 4 um off it, bank2 on top
``u_pdp.u_ram``                    MY     north of the knot's east end, pins towards the PDP unit
``u_interp.u_hold1``               MY     far end of the north arm, pins towards the notch
``u_interp.u_hold0``               R0     far end of the east arm, pins towards the notch
================================== ====== =====================================================

Each hold RAM reads out a 256-bit word, so its interpolation slice sits
between the RAM and the nearest notch edge, and that word never crosses the
knot. The 4 um between a bank and the knot is the halo plus a 2 um channel
for the pins' wires. The two banks of a column stand 8 um apart, their halos
and a 4 um channel. The wires from the knot to the east arm cross the east
column there, on the horizontal layers that the banks block, and with the
halos alone global routing overflowed by one track in seven places.

Knot
----

The register file, the lanes and the sequencer form the knot, the block's
densest logic. It belongs in the elbow of the L with its northeast corner
15 um short of the inner corner, so that wires can pass it on all four sides,
in a box of 46 by 66 um (x 37.5 to 83.5, y 17.5 to 83.5 at 197 um). The
transpose banks stand on either side of that box and the PDP RAM north of
it, so the placer pulls the knot's logic there by its wires to the macros'
pins.

The first layouts held the knot's registers and clock gates in a placement
region. A region keeps every other cell out, so the knot's own logic was
pushed beyond the transpose banks and global routing overflowed over them
(run ``route-0``). The region is gone, and the placer's target density
of 0.65 caps the local density instead. The floorplan check measures the
density inside the box.

Pins
----

================================================================ ========================= ======
Ports                                                            Edge                      Layer
================================================================ ========================= ======
``pil_*``                                                        west, level with the knot M4
``est_data[127:64]``                                             notch west edge           M4
``est_valid``, ``est_ready``, ``est_last``, ``est_data[63:0]``   notch south edge          M5
``ahb_*``                                                        south, below the knot     M5
``clk``, ``hclk``, ``rst_n``, ``hrst_n``                         south, just east of knot  M5
``scan_*``                                                       south, east arm           M5
``VDD``, ``VSS``                                                 chip grid straps          M8, M9
================================================================ ========================= ======

The router's pin placer knows only the bounding box's four edges, so the
estimate pins are placed by the script, one every 17 tracks (0.816 um) from
3 um off the inner corner, which keeps all of them within 60 um of it.
Stream 1 leaves on the notch's west edge beside the north arm's
interpolation slice, and stream 0 with the handshake on its south edge
beside the east arm's. No pin is placed on the north or east edge.

The other pins were placed along their edges by the router's pin placer,
next to their logic, and are now fixed: release 1.1's level reads every
signal pin from ``flow/chest_pins.def``, the pins handed off with release
1.6 (written by ``flow/pins_def.py`` from that release's floorplan), and
every other level copies them from release 1.1's floorplan. A change of
the netlist therefore leaves the pins where the chip has them.
``tests/compare_pins.py`` checks release 1.1's floorplan and final layout
against the file (``make check-pins``, ``make check-pins-final``), and
fails on copies with one pin moved by one unit or left out.

Power grid
----------

=========== ========= ======== ========================================
Layer       Width     Pitch    Role
=========== ========= ======== ========================================
M1, M2      0.018     0.54     rails along the rows
M5          0.12      5.4      straps, joined to the rails and macros
M6          0.288     5.4      straps
M7          0.544     10.8     straps
M8, M9      1.9       12.5     chip grid, the block's supply pins
=========== ========= ======== ========================================

The vias between M6 and M7 use a cut pitch of 0.078 um and those between M8
and M9 one of 0.114 um, because the default arrays break the V6 spacing rule
and the GDS check. The macros' supply pins are M4 stripes, which the M5 straps
cross and join. The chip's grid runs on M8 and M9 at a pitch of 12.5 um per
rail pair (our choice, as the requirements give none), and its straps over the
L are the block's ``VDD`` and ``VSS`` pins.

For the static drop analysis the chip feeds the grid from bumps, which stand
as points on the M9 straps every 50 um in x and y for each rail, within the L.
A bump lands where a strap of its rail on M9 crosses one on M8, so each point
sits on the crossing nearest to its lattice point and feeds the grid through
that crossing's via array. ``make feed-points`` writes them, and
``make check-feed-points`` fails when the sign-off configuration's
``[power]`` sources differ from those of the built grid.

The chip's bump grid can sit at any offset to the block, and a derivative's
drop is signed off at the offset that leaves the rails the fewest points.
``flow/feed_points.py --offset DX,DY`` moves the lattice of both rails by DX
and DY um, with ``VSS`` still 12.5 um east of ``VDD``, and offset 0,0 is the
lattice above. ``--offset worst`` and ``--offset best`` search DX and DY from
0 to 49 um on a 1 um step. The offsets rank by the smaller of the two rails'
counts, then by the sum of both, then by DX and DY, so the worst is the first
in that order and the best the first with the largest counts. ``--offsets
FILE`` writes the counts of every offset, and the script prints how many
offsets leave each smaller count. ``make check-feed-offsets`` fails when the
worst offset's points differ from the first row of that ranking, and
``make check-feed-offsets-bad`` makes sure doctored counts and the best
offset's points fail.

On release 1.4's grade the smaller count is 12 at 1,716 of the 2,500
offsets, fewer at 564 and 14 at 220. A rail loses a column where its lattice
starts 47 um or more from the die's west edge, because its fourth column then
falls off the 197 um box. A point must also lie on the span of an M9 strap,
which covers the core from 1.07 to 195.76 um in y, so a rail loses a row where
its lattice starts 46 um or more from the south edge or less than 2 um from it.
The worst offset is DX 10 um, DY 23 um, with 8 points on ``VDD`` and 7 on
``VSS``. A lattice point over the notch or just west of the core still counts
when its nearest crossing is inside the L and within 25 um of it, which is how
an offset can give 14 points, as at the best offset (DX 25 um, DY 0 um).

The grid's two upper layers set the drop. The kit gives M8 and M9 0.4 ohm a
square, so a 1.6 um strap has 0.25 ohm per um, and the first grid (1.6 um
straps every 25 um, points on the lattice between crossings) dropped 7.8% on
``VDD`` and 4.1% on ``VSS`` against the limit of 3%. Replayed on the same
placed cells and power, points on the crossings alone brought the old grid to
2.0% and 2.1%, and the present straps, 1.9 um wide (the rules allow 2 um)
every 12.5 um, to 1.4% on ``VDD``. The straps cover 30% of M8 and M9, which
carry no signals. The analysis is recorded as run ``ir-1``.

Clock tree
----------

The tree builder balances the flops of each clock, with a skew bound of
25 ps. The SRAMs are left out of that balance, because their inputs need
about 50 ps of hold at every corner and about 740 inputs padded by delay
cells alone would take most of the hold-buffer budget. Each macro's clock
gate (``chest_sram``) is sized to an ICGx4 in LVT, since the synthesized
ICGx1 takes 190 ps on the macro's 25 fF clock pin at SS, and it is placed
beside that pin with a BUFx12 of its own next to it. The buffer is fed from
the tree net that brings the macro's pin, through buffer and gate, closest
to 40 ps ahead of the mean arrival at the flops that launch the macro's
inputs, so skew covers most of the hold. After the repairs each tap moves
by its macro's slacks (SRAM clock taps after the repairs, below). The clock
stage reports each lead and fails when one is under 30 ps.

The PDP RAM faces east. Its registers gather east of it, between the macro
and the east banks whose data they take: with the pins west, the mean of
the logic on the macro's data nets lay 4 um east of its middle once its
clock came from its own gate, and only 0.8 um west of it before (run
``signoff-4``). The floorplan check leaves the macros' clock pins out of
that mean, since a shared clock net would bring in every flop.

Scan
----

After the floorplan every flop becomes its scan twin (``DFFHQNx*`` to
``SDFHx*``, same name and group), and every clock gate that synthesis inferred
gets ``scan_en`` on its test enable, which synthesis ties low. After the first
global placement the flops are stitched into sixteen chains: chains 0 to 14
over the ``clk`` flops and chain 15 over the ``hclk`` flops, each taking a
stretch of a Hilbert curve over the die, so neighbours in a chain are
neighbours on the die. The ``clk`` chains differ in length by one flop at
most. A chain never ends on a synchronizer's first stage (a flop fed straight
from ``rst_n``, ``hrst_n`` or the other clock), and the tie cells that drove
the scan outputs in the RTL are removed. ``build/chest/scan_chains.txt``
lists each chain's clock, length and end flops. ``scan_en`` gets a buffer tree
of its own from the repair step.

Release 1.2's ECO
-----------------

The noise report is built into release 1.1's routed layout by
``flow/eco_noise.tcl``, and no base cell moves. ``flow/eco_netlist.py``
finds what the patched netlist changes by simulating both synthesized
netlists side by side on 16,384 random words, because synthesis of the
patched RTL restructures thousands of cones whose function did not change.
It found the 148 new registers, one changed register (the AHB slave's
address decode flop, now mapping ``0x024``) and the 32 read-data outputs,
with 765 cells in their cones. A change that the random words miss would
fail the equivalence checks of the ECO's netlist.

The new registers are placed beside the base registers of the same job,
and their cones settle between them:

================================= ==========================================
New registers                     Beside
================================= ==========================================
PDP accumulator and pass count    the PDP unit's noise floor, north of the
                                  knot by the inner corner
published noise and pass count    the crossing's slot count, south edge
status word's bits 14 to 49       its bits 0 to 13, south edge
fabric ``NOISE`` and ``PASSES``   the AHB slave's slot count, south edge
================================= ==========================================

The accumulator's sum crosses the die from the PDP unit to the crossing
(about 120 um), which the repair buffers. Each new flop hangs on a leaf of
its clock's tree that already clocks the registers beside it (through their
clock gate where they have one), at most four new flops or a quarter more
sinks to a leaf, and the SRAMs' taps take none, so their leads stay above
30 ps. Every new flop joins the shortest chain of its clock ahead of the
member nearest to it, which keeps the ``clk`` chains within one flop of each
other (564 or 565) and puts the fabric copies into chain 15 (225). The four
read-data pins that release 1.1 tied low get a port buffer like their
neighbours'. ``build/chest_noise/eco.png`` shows the new cells, and the run
record ``eco-noise-1`` the attempts that led to this.

The 1.25 GHz grade
------------------

Release 1.3 builds release 1.2's patched copy again from synthesis, at
800 ps, as level ``chest_fast`` (``flow/fast.mk``). The outline, the
macros, the knot, the grid and the scan scheme are those above, and the
pins are copied from release 1.1's floorplan DEF, so ports, pins and pin
order equal release 1.2's, which the sign-off's frozen check confirms
against ``build/chest_noise/final.def``. The level sets the core period
and one constraint variable for every stage (``CHEST_CLK_PS=800``,
``CHEST_FUNC_SCAN_HCLK=0``) and reads ``flow/fast.tcl`` after
``flow/outline.tcl``, where it turns on the SRAM taps by slack. No macro
or region moved.

Threshold flavours
~~~~~~~~~~~~~~~~~~

Release 1.2 mapped logic to LVT and RVT and kept 80% of its cells in RVT.
At 800 ps the threshold mix is the first lever, and leakage does not bind
it (the standard cells leak about 0.07 mW at the typical corner), so the
grade's plan is:

=========================== ================================= ==================================
Stage                       Flavours                          Result on the grade's layout
=========================== ================================= ==================================
Synthesis                   LVT for all logic, at the         98.5% LVT; the RTL's clock gates
                            higher effort; RVT is read only   (``chest_icg``) stay ICGx1 in RVT
                            for the clock gates that the RTL
                            instantiates
Placement repair            LVT, RVT and SLVT, every cell     23.5% LVT, 69.8% RVT, 6.8% SLVT
                            resized for slack and area
Clock tree                  LVT buffers, ICGx4 in LVT at the  as release 1.1
                            SRAMs
Repair after the tree, at   any flavour, SLVT where a repair  24.3% LVT, 68.3% RVT, 7.4% SLVT
global route and on the     needs it                          of 52,667 cells on the final
routed block                                                  layout
=========================== ================================= ==================================

Synthesis in LVT starts every cone fast, and the placement repair gives
RVT back to two thirds of the cells where they have slack, so the LVT
mapping costs nothing on paths that do not need it. SLVT is allowed in
every repair within the 32% of cells that the requirements allow, and the
layout uses a quarter of that. Hold at FF is met by the repairs' delay
cells and buffers with a 10 ps margin, as in release 1.1: faster cells
make hold harder, and the grade needs 3,015 hold buffers, 3.0% of the
standard-cell area against 1.6% in release 1.2, inside the 8% budget.
Run ``fast-trial-1`` records what each step bought at placement.

SRAM clock taps after the repairs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree's nets arrive in steps of about 40 ps, and the repairs after the
tree move the launching flops' arrivals by up to 20 ps, so a tap aimed at
40 ps can end under the 30 ps floor. The clock stage of every level
therefore taps each macro at 40 ps first, repairs, and then reads each
macro's worst setup slacks at SS:
its inputs, its clock gate's enable and the paths that its read data
starts. A picosecond more lead takes one from the inputs and the enable
and gives it to the read data. The lead may therefore lie anywhere in a
window from the lead that leaves the read data 10 ps, but never under the
30 ps floor plus a 10 ps guard, up to the lead that leaves the inputs and
the enable 10 ps. Taps come in steps and the next repair moves the
arrivals again, which the guards allow for.

Release 1.3 aimed each tap at the middle of that window and took whatever
tree net came closest. Four macros then hung on the root net with up to
200 um of wire. The tree is deep (the root buffer's output arrives at
about 60 ps, the second level at 120 to 160 ps and the leaves at 260 to
285 ps), and a macro's own buffer and gate (BUFx12 and ICGx4 in LVT) take
about 97 ps, two levels of the tree. A lead of 40 ps or more thus needed a
driver at about 135 ps or earlier, and only the root and the second level
qualified, while the search had no cost for distance. The long root stubs
also slowed the tree: hold RAM 0 on the root moved its own launching flops
by 19 ps, and the root's worst slew was 173 ps.

Release 1.4 takes all SRAM buffers off the tree, then gives each macro the
tree net with the least added wire whose lead falls inside its window,
trying its own buffer and gate from the slowest pair to the fastest (97 to
68 ps through BUFx6f and ICGx5 in SLVT), with the root net last. The stage
reports a macro that ends on the root, outside its window or on more than
60 um of wire, and fails on a lead under 30 ps. On the grade's layout no
macro ends on the root (run ``signoff-7``, the same as the main checkout's build):

================== ======== ======== ========= ========= ====================== =======
Macro              Lead     Inputs   Enable    Read      Tap                    Wire
================== ======== ======== ========= ========= ====================== =======
``u_hold0``        39.3 ps  123.3 ps 119.3 ps  21.8 ps   second level           39 um
``u_hold1``        40.5 ps  50.3 ps  66.6 ps   41.4 ps   second level           33 um
``u_pdp.u_ram``    40.7 ps  239.0 ps 204.9 ps  491.6 ps  fourth level           14 um
``u_bank0``        43.0 ps  75.6 ps  139.3 ps  87.2 ps   fourth level           19 um
``u_bank1``        46.4 ps  68.7 ps  106.5 ps  71.2 ps   leaf                   15 um
``u_bank2``        53.7 ps  98.2 ps  125.3 ps  94.9 ps   second level           5 um
``u_bank3``        52.6 ps  84.7 ps  151.7 ps  84.2 ps   second level           18 um
================== ======== ======== ========= ========= ====================== =======

Leads and slacks are from the clock stage's report (``clock_taps.txt``),
the wire from the tap net's nearest other pin. Release 1.3's taps had
leads of 36.5 to 80.6 ps, four of them on the root. With the spare cells
in place as well, the clock stage ends at 17.0 ps of setup against 3.8 ps
in release 1.3, with 1,163 hold buffers against 1,642. No enable missed,
so no unit supplies its enable a cycle early.

Clock gating of the noise report
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2's 148 noise registers were clocked in every cycle. Synthesis
keeps a register's enable as a multiplexer where the enable lies under a
timing exception, and ``scan_mode`` reaches every synchronous reset through
the reset synchronizers. With the scan controls strobed on both clocks in
func mode, the ``hclk`` to ``clk`` crossing bound covered the reset and
enable of every ``clk`` register with a synchronous reset, the new ones
among them. The grade's constraints leave the ``hclk`` strobe of
``scan_en`` and ``scan_mode`` out of func mode, where both are held at 0,
and synthesis gates 89 more sets (794 clock gates against 705). Of the
noise report's registers, 111 are now gated:

=========================================== ====== ==================================================
Registers                                   Bits   Clock
=========================================== ====== ==================================================
PDP accumulator and pass count              39     gated on the PDP's pass done or the reset
published noise and pass count              36     gated on slot done or the reset
status word's bits 14 to 49                 36     gated with bits 0 to 13 on the status load
fabric ``NOISE`` and ``PASSES``             36     not gated: their enable and reset come through
                                                   the fabric reset, which ``scan_mode``'s ``clk``
                                                   strobe puts under the ``clk`` to ``hclk`` bound
``noise_restart``                           1      not gated: a single bit, below the four bits that
                                                   a gate needs
=========================================== ====== ==================================================

The ``clk`` strobe stays, because shift mode needs it, so the fabric copies
would need an RTL change or another exception to be gated. Releases 1.1 and
1.2 keep both strobes and their netlists.

Spare cells
~~~~~~~~~~~

Release 1.4 gives the grade spare cells, so that a fix found after the base
layers are made needs new metal masks only. ``flow/spares.tcl`` places them
after the first global placement and before the chains are stitched, in
clusters of 14 cells: two INVx1, two BUFx2, two NAND2xp5, two NOR2xp33, an
AOI22xp5, an OAI22xp5, an XOR2xp5, a hold buffer (HB1xp67), one SDFHx1 and
the cluster's TIELOx1, all RVT. The logic's inputs and the flop's D sit on
the tie cell and the outputs are open. Logic and ties are marked so that no
repair sizes, buffers or removes them. The flop is left free while the
tree is built, because a fixed flop stops the tree builder, and takes its
clock's root net, so the tree puts it on an ungated leaf, and ``scan_en``,
so the stitch puts it on a chain of that clock like any other flop. Once
the tree and the SRAM taps stand, the clock stage marks the spare flops
too, so that no repair sizes them or changes their threshold.

The clusters sit on a 20 um grid over the L, and on an 8 um grid over the
AHB slave and the crossing at the south edge, where register-map fixes
land. A point is dropped where it lies within 5 um of the knot's region or
within 2 um of a macro's halo, or within 5 um of the core's edge. A grid
cluster's flop takes the clock of most of its twenty nearest flops, and the
dense clusters take ``hclk``. On the grade's layout of run ``signoff-7``:

=========================================== ==========================
Spare cells                                 Grade, release 1.4
=========================================== ==========================
Clusters                                    41 (35 on ``clk``, 6 on
                                            ``hclk``)
Cells                                       574, 1.10% of 52,104
Area                                        50.8 um2, 0.63% of 8,107 um2
Free logic spares within 30 um of the AHB   132
slave's cells
Free ``hclk`` spare flops within 30 um      6
Utilization of the L with spares, without   55.1%, 54.9%
=========================================== ==========================

In that layout one grid flop (cluster ``c33``) came out of hold repair as
SDFHx2, before the clock stage marked the spare flops. The spare flops
lengthen the ``clk`` chains to 566 or 567
flops and the ``hclk`` chain to 231. The final layout fills 55.1% of the L,
under the final bound of 57% (see Checks). The spare cells add 0.2 points,
and the shorter SRAM taps took about 0.3 points of hold buffers away.

The error interrupt ECO
~~~~~~~~~~~~~~~~~~~~~~~

Level ``chest_error_irq`` adds ``CTRL.ERR_IRQ_EN`` and the error term of
``ahb_irq`` to the grade's final database (``build/chest_fast/final.odb``,
after its own hold repair and fill) in metal alone. ``flow/eco_error_irq.tcl``
writes the change against the base's own nets, found by query:

- the new register's D is (select and ``ahb_hwdata[2]``) or (its own output
  and keep), where select and keep are the nets of ``IRQ_EN``'s load gate
  (the decoded write of ``CTRL`` byte 0, and low on that write and in
  reset), so the reset term comes with them,
- ``ahb_irq``'s new D is its old D net or (``LAST_ERR``'s D net and the new
  register's D), both flops being ungated, so their D nets carry the next
  values,
- ``ahb_hrdata[2]`` is the old read mux's output or (the ``CTRL`` index,
  decoded from the four ``data_index`` flops, and the new register).

That is twelve gates and one flop. The script takes for each gate the
nearest free spare of its kind to the cells that it connects, and for the
register the ``hclk`` spare flop nearest ``IRQ_EN``, which keeps its name,
place and chain position. It moves the changed pins from the tie cells and
old nets, removes the wires of the nets whose pins changed, and routes
them again, with no detailed placement and no change to fill or ties.
``build/chest_error_irq/eco.png`` shows the used spares in red and blue,
the free ones in green and the new wires in orange, and the run record
``eco-error-irq-1`` gives the spares, the nets and the timing of the new
paths.

The compact derivative
----------------------

Level ``chest_compact`` lays release 1.4's function out again in a 185 um
box, because the SoC carries eight instances. It is built from synthesis at
800 ps with the grade's settings (``flow/compact.mk``, ``flow/compact.tcl``)
and shares every script with the other levels. Releases 1.1 to 1.4 keep the
197 um outline that the specification's 52% starting utilization fixed, and
the derivative is a second outline offered beside them.

Outline and utilization
~~~~~~~~~~~~~~~~~~~~~~~

With ``B`` = 185 um the formula above gives an L core of 24,874 um2. The
grade's final layout holds about 8,100 um2 of standard cells and taps with
its spares, so with the 7,342 um2 of macros the derivative starts near
(8,100 + 7,342) / 24,874 = 62%, where the specification's block starts at
52%. A 52% start would need about 29,700 um2 of core, a box near 200 um, so
no smaller outline can meet it. The rows outside the macros and their halos
go from about 41% to about 52% full for the same cells, and the knot keeps
its local density, so the added density lands in the arms. The cost is less
room for a late fix by placement, which is why late fixes on the derivative
go through its spare cells.

=============================== =====================================
Figure                          Value
=============================== =====================================
Bounding box (``die_area_um2``) 185 x 185 um, 34,225 um2 (11.8% less)
Die, the L                      25,669 um2
Core, the L                     24,874 um2
Arm's core across               90.34 um, notch core edge at 91.42 um
Inner corner                    (92.5, 92.5)
Starting utilization            62 +- 3% at placement
Final bound                     67%
=============================== =====================================

Macros and knot
~~~~~~~~~~~~~~~

Macros are never rotated, so an arm's 90.34 um of core bounds what stands in
it. A hold RAM upright takes 84 um plus two 2 um halos, 88 um. A column of
two transpose banks must stay below the core's notch edge too, since the
east column's halo reaches past x = 91.42 um: 2 + 42 + 2 + 42 + 2 = 90 um,
with the halos between the two banks shared. The macros snap up to the
48 nm grid, so the level sets the bank gap to 2.05 um, which lands at
2.016 um, and the upper bank's halo ends at 91.14 um, 0.28 um under the
core edge and clear of the rows' 0.27 um snap. A 184 um box would leave that
stack 0.16 um short.

The places come from the same rules as the grade's, taken from the inner
corner: the knot's box is 46 x 66 um with its northeast corner 15 um short
of the corner (x 31.5 to 77.5, y 11.5 to 77.5), the banks flank it 4 um off,
the PDP RAM stands north of its east end, and the hold RAMs stand at the far
ends of the arms with their interpolation slices towards the notch. With the
banks of a column 2 um apart there is no channel between them, and the
knot's wires to the east arm cross the east column on M5 and above, which
the banks leave free. Global routing ends with two tracks of overflow and
detailed routing with none.

======================== ====== ============================= ==================
Instance                 Orient Place (lower left)            Halo's top or end
======================== ====== ============================= ==================
``u_bank0``, ``u_bank1`` MY     (19.14, 47.14), (19.14, 3.12) y 91.14
``u_bank2``, ``u_bank3`` R0     (81.50, 47.14), (81.50, 3.12) y 91.14
``u_pdp.u_ram``          MY     (69.14, 81.50)                x 79.50
``u_hold1``              MY     (3.08, 97.92)                 y 183.92, the core
``u_hold0``              R0     (148.67, 3.12)                x 183.92, the core
======================== ====== ============================= ==================

The register file's registers sit between the banks inside the knot, where
their write bus from the banks and their operand buses to the lanes go. A
fence across the knot (x 31.5 to 77.5, y 21.5 to 71.5, 2,300 um2) holds the
register file and its read muxes, found as every cell whose inputs all come
from the fence's cells. That is 7,356 cells of 1,407 um2, 61% of the fence.
A fence of the registers alone (30 x 40 um) kept their read muxes out, and
global routing then started with 11,238 tracks of overflow against 7,541,
and the lanes' worst slack after routing fell from 43.7 to 22.7 ps. Without
a fence, 61% of the registers landed in the knot and 169 west of the west
banks. The lanes take the knot's south edge and the north arm's elbow, as
on the grade.

Pins, grid and feed points
~~~~~~~~~~~~~~~~~~~~~~~~~~

The pins are release 1.4's, read from release 1.1's floorplan DEF and moved
6 um towards the origin along their edges with the inner corner (``set
pin_shift``), so every pin keeps its edge, layer, size and order. Pins on
the west edge move down, pins on the south edge move west, and the estimate
pins on both notch edges move with the corner, so they stay 3 um from it
and within 60 um. 6 um is 125 tracks of M4 and M5. The grid is the grade's.

The chip's bump lattice can sit at any offset to an instance, and in the
smaller box more offsets lose feed points. ``flow/feed_points.py --offset
worst`` counts each rail's points over the 2,500 offsets on a 1 um step:

==================== =====================
Smaller count        Offsets
==================== =====================
7                    270
8                    446
10                   1,048
12                   736
==================== =====================

The worst offset (dx 10 um, dy 17 um) leaves 7 points on each rail, and the
best (dx 25 um, dy 0 um) leaves 14 on ``VDD`` and 12 on ``VSS``. The
sign-off takes the worst, and ``make compact-drop-best`` runs the drop at
the best for the integration notes.

The memory self-test level
--------------------------

Level ``chest_mbist`` builds the derivative's function with the memory
self-test in the derivative's outline, with its pins, macros, grid and SRAM
taps (``flow/mbist.tcl`` reads ``flow/compact.tcl`` and then sets its own
register file fence, band and one repair setting). The outline, pins and pin order
are release 1.5's, which the sign-off's ``[frozen]`` table and our own LEF
comparison hold.

Where the new logic goes
~~~~~~~~~~~~~~~~~~~~~~~~

The self-test's data flow has one source and seven ends. The controller
takes the start from the crossing at the south edge and returns its result
there, and it sends one 19-bit command bus (valid, write, address, the two
bit values and seven select lines) to every wrapper and takes one fail bit
from each. Its place is therefore between the knot and the south edge beside
the crossing, where its two handshakes are short and its bus fans out to
both arms. The placer puts it there unaided, and no region is needed: its
128 flops lie in x 94.6 to 116.2 um and y 17.3 to 35.6 um, north of the
crossing and the AHB slave (their flops' centroids at y 19.0 and 11.8 um).

Each wrapper's command stage drives the test multiplexer in front of its
macro's inputs, up to 256 data inputs from two bits, and its comparator
takes the macro's read word, so the wide nets stay at the macro's pins and
only the command bus and one fail bit cross the die. The stages are not
fenced either. The comparators of the hold RAMs stand in their arms by their
read words (their difference flops' centroids at (137.6, 31.1) and (46.1,
120.2) um), and the command stages sit where their bus from the controller
meets the buffer trees of their multiplexers, along the inner edges of the
arms near the corner.

The transpose banks' multiplexers and comparators stand in the channels
between the banks' pins and the register file's fence, beside the banks'
own read and write logic. In the derivative's fence, which spans the
knot's width, the channel is 2 um wide, and with the self-test's cells
the placer moved banks 2 and 3's comparators and read multiplexers to the
banks' far side, away from their west pins (the logic on their nets at
x 93.5 and 92.8 um on a first placement of release 1.8's netlist, the
banks' middles at 85.7 um). The level's fence is therefore 2 um narrower
on each side and 5 um taller (42 x 55 um from (33.5, 19.0) um, the same
61% full), and the logic on those nets lies at x 80.3 and 81.7 um, on the
pin side. Setup slack at placement was +24.5 ps before and +25.3 ps after. The path from the controller's register to a command stage is one
register-to-register hop of up to about 90 um at 800 ps, and none of the
worst 100 paths of the level is on it (run record ``mbist-1``).

Utilization
~~~~~~~~~~~

The self-test adds 2,625 cells and 357 um2 to the derivative's placement
(52,072 cells and 8,137 um2 of standard cells against 49,447 and 7,780 on
release 1.5's commit), and the L core holds 62.7% at placement against
61.2%. By the rule of the other levels the level's band is its start
rounded, 63 +- 3%, and its final bound the band's top plus 2 points, 68%.
The final layout holds 64.2% (64.1% without the spares), 1.5 points above
placement, as on the derivative (1.8).

Repair before detailed routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the derivative the router's repair on the global routes resized 9,502
cells, 6,872 of them to a faster threshold, at a worst slack of +9.7 ps, and
on the self-test level it resized 7,370 (5,398 to a faster threshold) at
+2.8 ps, where on the grade it changed nothing. No path failed in either.
The repair keeps some slack in hand for the wires that detailed routing will
add, about 1% of the period on global routes, and below that it sizes all
cells together for slack and area. The level therefore repairs setup on the
global routes only on failing paths (``set groute_setup_repair failing``).
On the self-test level that resized 23 cells, the final layout came out
with more setup slack than with the full repair (+18.8 ps against +16.8 ps
in the flow's own report), and the SLVT share fell from 13.9% to 8.0%
(run record ``mbist-1``). Releases 1.1 to 1.5 keep the full repair, so
that they rebuild unchanged.

Checks
------

``make check-floorplan`` runs ``tests/check_floorplan.py --placed`` on the
placed DEF: utilization over the L within the level's band, nothing in the
notch or in a halo, every macro's halo inside the L core, the knot's local
density, pin sides by interface, macro orientations
and the side of their logic, the SLVT share (at most 32% of cells), the
sixteen chains with their clocks, lengths and ends, the scan enable of every
flop and clock gate, and the layers (signals up to M7, supply pins on M8 and
M9). ``make check-floorplan-bad`` shows that it fails on the deliberate bad
inputs of ``tests/cases/floorplan_bad.json``.

The specification's starting utilization is a figure of the placement, so
the band applies there: the placed DEF, after global placement, the spares
and the placer's repairs, and before the clock tree. After that the tree,
hold repair, routing repairs and the ECOs add cells that the outline must
hold too, but a band around the start would fail any final layout that
grew. A final layout is bounded instead by the band's top plus 2 points,
because in releases 1.1 to 1.4 the tree, repairs and ECOs added 0.9 to 1.4
points after placement, and more than that means placement room was used
up. Each level is held to its own figures:

=================== ============ ======== =========== ============= ===========
Level               Start, band  Bound    Placed      Final          Stage held
=================== ============ ======== =========== ============= ===========
``chest``           52 +- 3%     57%      53.9%       54.7%          both
``chest_noise``     52 +- 3%     57%      (base's)    55.2%          final
``chest_fast``      52 +- 3%     57%      54.0%       55.1%          both
``chest_error_irq`` 52 +- 3%     57%      (base's)    55.1%          final
``chest_compact``   62 +- 3%     67%      61.2%       63.0%          both
``chest_mbist``     63 +- 3%     68%      62.7%       64.2%          both
=================== ============ ======== =========== ============= ===========

The first four columns of figures come from release 1.4's layouts of run
``signoff-7``, the derivative's from the build of the release 1.5 commit,
and the self-test level's from run ``mbist-1``.
``make check-floorplan-levels`` runs the first four, and ``make
compact-checks`` the derivative's.

``make check-floorplan-final`` runs the same check with ``--final`` on
``$(OUT)/final.def``. The router fills every free site of the rows, so the
utilization, knot density and SLVT share leave out the fill and decap cells
(masters starting with ``FILLER`` or ``DECAP``), while taps and macros stay
counted. ``make check-floorplan-final-bad`` makes the same bad copies from
the final DEF and two more, in which fill cells keep their names but get a
tie cell's master, once for the LVT fill outside the knot and once for the
fill in the knot's region. These must fail utilization and knot density. A
bad copy only counts when the unmodified DEF passes the rule that it aims at.
