Release 1.7
===========

Release 1.7 of CHEST is commit e1e2b9c2a4c329f3b912c8a9a5a4053605a6e752.
It builds all six levels again with the commit crossing mended: a commit
of ``ENABLE`` 0 that lands while the block waits for a slot now stops a
first beat offered in the next cycle (interface, Configuration and commit).
Registers, ports and the function are otherwise those of releases 1.1 to
1.6, level by level. The pins keep their edges, layers and sizes, but 175
of the 325 stand elsewhere along their edges (integration notes, Release
1.7).

Run ``signoff-10`` built the six layouts from commit e7aa8d6 and signed
them off: SIGNOFF PASS on all six levels, the noise level's with the
exceptions of commit d244bda on the same layouts, and every level's figures
written to ``runs/signoff.csv``. The inputs of every layout stage are the
same in the release commit. Two floorplan checks of our own fail on the
derivative and the self-test level (run record ``signoff-10``).

Hand-off views
--------------

The views of each level (SHA-256), as the run built them:

``build/chest/handoff/``:

.. code-block:: text

   56a7759f3518f0c5adca223c2a42c5a73926abf454e1ac7f64231ac28fb73b57  chest.gds
   f374e4e592958696cd2268ab8e068c7b09c527ae45bfc60d86699449db5c4ed0  chest.lef
   098ef5b478b48848b897dac762a3668a75ef45e1810addefa5089b9106202dcb  chest.sdc
   abf07b80b362905d0b8ebf031b38a4486d28bc9c35d424b08a9ab613723d5171  chest.spef
   73418cf3f217bba89808e0a2ce85b0af838bc609187c53b1be91c8b937a53c3c  chest.v
   929ed4fe043cf4f05058d8523a491476b84d368d58182477fa6890f337728d60  chest_ff.lib
   fa1ff054dd23a70196d3ea7746597769eca4fda1d9422dc67def1e5d8e76d93c  chest_ss.lib

``build/chest_noise/handoff/``:

.. code-block:: text

   806918e0a46f1ccd16196b41e79096181d4c752407cb1fd9bb451a870fec31ea  chest.gds
   4c035adaa2eac4f4a0dcdc3bbaa89f2cf85866e6403271539951ac793f2a5d79  chest.lef
   eb4882fbcb05a5a4a688b7f8c57e5fd57b51b2de4694d8642e9c1557e1a109c6  chest.sdc
   12ed90700388a340443494a000c2279f60e707d05897f3463905010e3f14bd34  chest.spef
   b335b6e52d4c99d2f6f508e7fab4ddaa26326a636032b02396cfa01191968de3  chest.v
   cbe0f94792b59fdfa5db4d57df5b60c8e9c4c1e720062d077b920167838ad342  chest_ff.lib
   a62b3e2e6562a126a6300b4ab5a6c77a9eea903102ea9f5527c6bebffbc041e9  chest_ss.lib

``build/chest_fast/handoff/``:

.. code-block:: text

   a098af837ec89d28b02bef944672189d2c42d03353247c6fff9aa436ff6100f3  chest.gds
   1554e28f455710dd8b3846e4eb3618d401c4eab45fdccbf5bbee3286cbd0c10f  chest.lef
   35b98e7092bff71986dff67486f8f9ec6bb116a6de82690fe0d463d645817fbb  chest.sdc
   2164a0583785da54996e2936c2c6d151bdb3f7a180721259bfb9296a2daa3d8b  chest.spef
   4feccfd27909dafb70b8a0113830e762e807ac97de1a1816e9a880ca44a3e92e  chest.v
   226a8450512cb3f2456ee5d3345d184e939d323f85bea6e8afde2ead035031be  chest_ff.lib
   d5771be0f6311a2a434d3688b71ec66207d6f5049341de1f07d9279e3c37abbc  chest_ss.lib

``build/chest_error_irq/handoff/``:

.. code-block:: text

   6c30f08005d40b4fb39e4c893ca539a40c7750c175ff8bb786677a65932e34df  chest.gds
   5502355a72eeed45c274f5060c2723f4e34b41627cf8f02ba6d555e51d419aa8  chest.lef
   2af58ecc52813a7f082e02fc523e05a7b753642cd7120890b2819ed2119dd55d  chest.sdc
   77d32c61122e674f7cfd0e79e4b390d5bdbec81ecb446fc91b80f5c05abdf325  chest.spef
   af67b64ce051b7b523bbbc9c8a575d024b34f7e4e0b1ab0d666db39ec5c125b8  chest.v
   f6572a67998b10e68c570a2f1ef81a3f56add2382c274dde152f8334e81bfa73  chest_ff.lib
   b67f096c615bccbe0e8ef4af8f444123c559a62a3dbf1d1260b9eeed7f130be9  chest_ss.lib

``build/chest_compact/handoff/``:

.. code-block:: text

   bea69e8fcca052e2b6985c3ebe6d70d0c701511913f6dc2ba8cab294d3338971  chest.gds
   a839d83b33a887c8d410721b379bf1701c8a53c58459ad312d9de68d18af2d0c  chest.lef
   16965cc87b3d0ba6e0fc46c6b8a51819b3810203efe01287e5210a247b1b0aa4  chest.sdc
   9d286833c06f62678bc3203b2735d2f3d6d6a21bcb0b0f18cd5d09262b5415d6  chest.spef
   e7103bfc3cf57b24181ab7405891e056b53ea309d0e14262ab6876f631a31d90  chest.v
   a89fc6ba4d7f9affa632be69d0088f5f49d428efaeb6a2f631e71a6ab6aa7ebd  chest_ff.lib
   3ad205ee78e847fbcd47c7549df00610585d0268bc06e7f30564d66cf8236528  chest_ss.lib

``build/chest_mbist/handoff/``:

.. code-block:: text

   828d1785e7f59a9e41450b55b491265980c2fe65b269880dd822c8b6a10d8637  chest.gds
   fd6bdac972a17882440cfdf50a5fbd7fd79dd2619acd2fa5a74a7044568473d7  chest.lef
   e09f3c94eee13adf0b54de6fc3d9904dc27c4b780231b8cef5645506e20363f4  chest.sdc
   d1db2784804251f2ecee8f67261273bfce69ef376f440856c146049e95d9acd4  chest.spef
   1079406456677d868394e7a8d42177ae9b2ab52185b128f0aafcd37c53a449a9  chest.v
   53dd61f3c9526bd1181b9019fca7a291e2930451c86673943f14c05b4e9068b9  chest_ff.lib
   03fb05bfbf62626746132c8ff7e2f58388512e7a6dc62755866ebfb232379254  chest_ss.lib

Rebuilding a release
--------------------

================ ==========================================
Release          Commit
================ ==========================================
1.7              e1e2b9c2a4c329f3b912c8a9a5a4053605a6e752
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

    git worktree add ../chest-1.7 e1e2b9c2a4c329f3b912c8a9a5a4053605a6e752
    cd ../chest-1.7 && make signoff

For release 1.7 this rebuilds all six levels and signs them off (the six
layouts took 16 minutes and the sign-offs about 3 hours 20 minutes on 15
cores at 8 threads, with a CI rehearsal beside them). Release 1.7's own
``make signoff`` ends with a non-zero status, because the two floorplan
checks above fail. Pass the same ``THREADS`` to every make of a worktree.

Open items
----------

The open items are in the verification document (Open items). Of them,
this release adds the moved pins and the two floorplan checks that fail on
the 185 um levels, and it closes the self-test's surviving mutant of the
command's odd bit.
