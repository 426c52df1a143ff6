Release 1.6
===========

Release 1.6 of CHEST is commit 22ff57507b7b0ab2d54e5ad29e0fdb0a2330722d.
It adds level ``chest_mbist``: release 1.5's function with an at-speed
March C- self-test of the seven SRAMs, started through ``MBIST`` and read
in ``MBIST_RESULT``, built from synthesis at 800 ps in release 1.5's
185 um L with the same ports, pins, pin order and outline. Releases 1.1 to
1.5 are unchanged.

The whole sign-off of run ``signoff-9``, ``make signoff`` on a clean
worktree of that commit with an empty build, ended with make's exit status
0 and SIGNOFF PASS on all six levels, and every check of our own passed on
each. Releases 1.1 to 1.5 rebuilt byte for byte with their figures
(``record`` passed), and the self-test level's figures were written with
``--record`` for the first time.

Hand-off views
--------------

``build/chest_mbist/handoff/`` (SHA-256):

.. code-block:: text

   3b7188d3154f3df8da9acf89a323850ed68b446b8f0b41cba20a1be9f517a387  chest.gds
   78ca613980fcb8efe82e2550cb818393d5152d590fb56ee2df1125a7939a6a05  chest.lef
   9da0ca803c132dd882aaf68cf6696ca2d37d8714d328a2ccdffac03b5887ae47  chest.sdc
   30ff6ab5a8433bff47c2035b2f2e4c5a03dd5007cc827c7a4e11d8cee237c2fa  chest.spef
   8d1608e685f9956b6c485c5c7e2b03c631ddfb00d3a30e00f4d5d1c69467cb07  chest.v
   69d229a9fd0995a8c2f3f957085f2dfc9eae5ce572cdbb4ec784ac6d15f4f53c  chest_ff.lib
   a88b6db138fd4c5814b92655c1197be1a1980b938982d2631cd354eae13de619  chest_ss.lib

The abstract's outline and its 325 pins, with their order, layers, shapes
and directions, are equal to release 1.5's (``make check-mbist-lef``); only
the obstruction shapes differ. The models give a minimum period of
781.2 ps for ``clk`` and 957.2 ps for ``hclk`` at SS (562.5 and 503.0 ps
at FF).

Rebuilding a release
--------------------

================ ==========================================
Release          Commit
================ ==========================================
1.6              22ff57507b7b0ab2d54e5ad29e0fdb0a2330722d
1.5              e22da89df1fde4fbc5c56b0cc1a0d3e669f9a041
1.4              e0309d97af0d7b8bc529588cfda99ea5c5021deb
1.3              547f884eeca05c3db876d1ab1edc42138e52cca0
1.2              ce16282b1bd87dcdfd84ec00b3e7d79c2a528b40
1.1              899f3b1e4a50a761cde60d29871c182d4255432d
1.0              ec4e8d8685a3aa66d531607c1e8582ef962a5e16
================ ==========================================

A worktree of the commit with an empty ``build/`` rebuilds a release with
``make signoff``::

    git worktree add ../chest-1.6 22ff57507b7b0ab2d54e5ad29e0fdb0a2330722d
    cd ../chest-1.6 && make signoff

For release 1.6 this rebuilds all six levels and signs them off (157
minutes on 15 cores at 8 threads, about 33 GB of build folder). Pass the
same ``THREADS`` to every make of a worktree.

Open items
----------

The open items are in the verification document (Open items). Of them,
this release adds: the surviving mutant ``trail_short`` of our own list,
the sign-off's surviving mutant of the command's odd bit (answered by fault
cases committed after the release commit and not yet run by the sign-off),
the testbench's run time over the sign-off's guide, and the self-test's
ungated fabric flops.
