Building and testing
====================

The repository builds every level from its own checkout with the installed
tools (``tools/README.rst`` names them and the step that each runs). The
flow is a set of stages driven by make. Each stage saves its database and is
redone only when the content of its inputs changes, so a second ``make``
after an edit restarts from the first stage that the edit reaches.
``build/`` may be a link to a cache folder, which needs about 35 GB for a
whole sign-off. Pass the same ``THREADS`` to every make of a checkout,
because the thread count is part of each stage's command and a different
count rebuilds the stages.

Levels
------

=================== ======================== ========================= =========================================
Level               Release                  Build folder              Stages
=================== ======================== ========================= =========================================
``chest``           1.1, 1.125 GHz           ``build/chest``           ``make synth`` to ``make final``
``chest_noise``     1.2, noise report ECO    ``build/chest_noise``     ``make noise-src`` to ``noise-final``
``chest_fast``      1.3 and 1.4, 1.25 GHz    ``build/chest_fast``      ``make fast-src`` to ``fast-final``
``chest_error_irq`` 1.4, error interrupt ECO ``build/chest_error_irq`` ``make eirq-src`` to ``eirq-final``
``chest_compact``   1.5, 185 um L            ``build/chest_compact``   ``make compact-src`` to ``compact-final``
``chest_mbist``     1.6, memory self-test    ``build/chest_mbist``     ``make mbist-src`` to ``mbist-final``
=================== ======================== ========================= =========================================

The stages of a full implementation are ``synth``, ``floorplan``,
``place``, ``cts``, ``route``, ``eco`` and ``gds``, and ``final`` runs the
last four with the pictures and the final equivalence check. The ECO levels
start from their base level's routed database. A level's sources are a copy
of ``rtl/`` and ``tb/`` in ``build/<level>/src`` with the level's patches
applied in order: the noise report patch, the error interrupt patch and the
self-test patch (``eco/*/``). ``make handoff`` and the levels'
``*-handoff`` targets write the views under ``build/<level>/handoff/``, and
the ``*-clock-insertion`` targets the clock trees' delays for the
integration notes.

Tests
-----

The test command, which CI runs, is ``make check``. It runs its groups three
at a time:

* the model's tests and accuracy check,
* the unit tests, the crossing test at 889 and 800 ps among them with a
  broken synchronizer that must fail,
* the testbench under both simulators, with the seeded and spoiled random
  runs and once more with SRAM outputs spoiled outside the cycle after a
  read, the surviving mutants against their assertions, and the four-state
  and random-start reset runs,
* the sign-off's ``lock``, ``design`` and ``bench`` checks of all six
  levels, and its early check of each level's synthesized netlist,
* release 1.1's flow through global placement with the floorplan check, its
  pins against the pins file (one moved and one left out must fail) and
  the equivalence check, the register file's port count and the scan shift
  through every chain,
* for the ECO and derivative levels, their patched testbenches in both
  simulators and their mutants of the new logic (``check-noise``,
  ``check-fast``, ``check-eirq``, ``check-compact``, ``check-mbist``).

Coverage, the sign-off's mutants and gate-level simulation run in the whole
sign-off of each level.

Sign-off
--------

``make signoff`` rebuilds everything from an empty build: release 1.1's
layout to GDS, the noise report ECO on it, the 1.25 GHz grade with spare
cells, the error interrupt ECO on the grade, the compact derivative and the
self-test level from synthesis, the hand-off views and our own checks of
each, and the whole sign-off of all six levels. It builds the layouts two at
a time and then runs the sign-offs in three chains side by side at 4 jobs
each, with our own checks one at a time beside them:

* release 1.1, then its noise ECO,
* the grade, then its error interrupt ECO,
* the derivative, its drop at the best offset of the bump lattice, then the
  self-test level.

A sign-off run holds up to 7 GB and its tools 2 to 4 GB more, and five at
once ran the machine's 47 GB out of memory, so the self-test level joins the
derivative's chain rather than a fourth. ``make signoff`` ends with make's
own exit status, which the release run records.
