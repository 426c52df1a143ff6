Static drop of the power grid
=============================

The first whole sign-off run (``signoff-1``, commit fb4eaf9) read 7.8% of
static drop on ``VDD`` and 4.1% on ``VSS``, both worst at the transpose bank
``u_tpose.u_bank1``, against the limit of 3% per rail. Its voltage file
showed that the drop was not local: even the best cell pin sat 25 mV under
the 0.7 V supply, and the whole block sagged in a smooth slope from 26 mV
in the north arm to 54 mV at the south edge.

Two things caused it. The kit's resistance of M8 and M9 is 0.4 ohm a square,
so a 1.6 um strap has 0.25 ohm per um, and the grid had one such strap per
rail every 25 um on each layer. The feed points, one per rail every 50 um,
sat on the lattice between the crossings of M8 and M9 straps, so no via
array was under them and their current had to run along thin M9 to reach
one. A bump lands on a crossing, so the points now sit on the crossing of
the rail's M9 and M8 straps nearest to the lattice point, and the chip grid
has 1.9 um straps (the rules allow 2 um) every 12.5 um.

We judged the variants by replaying sign-off's drop analysis on the routed
block of ``signoff-1`` with its cells and power, the grid above M7 rebuilt
for each (the layout otherwise unchanged), before building a new layout:

======================== ================== ========== ==========
M8 and M9 straps         Feed points        VDD        VSS
======================== ================== ========== ==========
1.6 um every 25 um       between crossings  7.71%      3.94%
1.6 um every 25 um       on crossings       1.97%      2.09%
1.9 um every 12.5 um     between crossings  3.76%      2.75%
1.9 um every 12.5 um     on crossings       1.35%      1.91%
1.9 um every 6.25 um     between crossings  1.11%      1.86%
1.9 um every 6.25 um     on crossings       1.13%      1.46%
======================== ================== ========== ==========

The first row repeats sign-off's own figure within 0.1%. We took the 12.5 um
grid with points on the crossings. The denser grid gains only 0.2 to 0.4%,
because what is left is mostly local: with 12.5 um straps the worst pins are
the transpose banks at 13 mV on ``VSS``, where the cells around them read 7
to 8 mV, so about 5 mV lies in the M5 straps that join each bank's M4
supply pins. The replay is our own experiment and not a check; the figures
of the new layout come from run ``signoff-2``.
