Release 1.0
===========

Release 1.0 of CHEST is commit ec4e8d8685a3aa66d531607c1e8582ef962a5e16. Its RTL is that of
commit a531878, frozen in the specification (RTL freeze). The whole
sign-off of run ``signoff-3``, ``make signoff`` on a clean checkout of
ec4e8d8 with an empty build, ended with

.. code-block:: text

   SIGNOFF PASS chest: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and every check of our own passed in the same run. The commits after
ec4e8d8 change only documents, run records and tests, none of what the flow
or the sign-off reads.

Hand-off views
--------------

``make handoff`` builds the views under ``build/chest/handoff/``; they are
not committed. As built in run ``signoff-3`` (SHA-256):

.. code-block:: text

   eed287ab7ceea00c7cf45dc32ff057509006f58a97bf195b66b39b1f339349b1  chest.gds
   2fe185b2137530b6b3099d9f98fd13c2ee0434f19f80863bca2ef1263e7c7ef4  chest.lef
   c7cf385c52b360f932c57d7778f2e04536112777a31229276eafd495e5654383  chest.sdc
   b8b348f0a800b71e674fe17d2906185e4efaffa44cd92520acf09d523efbd9d2  chest.spef
   5decb1fea711e3db8b574d8b72f5aab8d8f6674c85456659040e210c9e1f4eb2  chest.v
   a60404ab6318f175440b28728da628c1064fff3018d6c163f5db8f64ca542715  chest_ff.lib
   b5a337fd836ea1a8f336980d07fc2b4f7c23707e061c7ab9516314cbe808ffca  chest_ss.lib

The GDS is merged with fill, the netlist leaves out fill and taps, and each
Liberty model was written in a session with only its own corner loaded. The
abstract carries the L outline as a polygon on an ``OVERLAP`` layer, which
the chip's technology LEF must declare (integration notes, Outline and
pins).

Open items
----------

- Both lanes held together in stages 2 and 3 for five cycles or more stall a
  transform group for good under the coefficient rule; the coefficient unit
  test's held run fails on it and is kept out of ``make check``. The built
  schedule never holds a lane that long.
- Five mutants survive the sign-off's mutant check, which runs without
  assertions; 12, 25, 96 and 108 fail their assertions in our own mutant
  check, and 23 is caught only by the coefficient unit test.
- The equivalence job accepts two findings of open values that the
  reference writer makes itself (x Const, x Index).
- The register file's registers sit east of the east transpose banks; the
  operand cycle keeps +86 ps on the final layout.
- The DRC deck ran on 80 of 400 windows, and 63,587 markers in 14 rules that
  stock blocks also break were not judged. Power (57.2 mW) and static drop
  (1.45% and 1.93%) are estimates on the SRAMs' stated powers, without
  glitch power.
- The clock trees' delays in the integration notes are from run
  ``signoff-2``.
- Flat timing across levels does not apply to a flat block.
