Release 1.8
===========

Release 1.8 of CHEST is commit d54cfcbc0395e1388bfcfa1b68cb6ae32ac90551.
It builds all six levels again with the commit crossing mended: a commit
of ``ENABLE`` 0 that lands while the block waits for a slot now stops a
first beat offered in the next cycle (interface, Configuration and commit).
Registers, ports and the function are otherwise those of releases 1.1 to
1.6, level by level, and every pin stands where release 1.6 had it
(integration notes, Outline and pins): release 1.1's floorplan reads the
pins from ``flow/chest_pins.def``. It replaces release 1.7, whose views had
175 pins elsewhere along their edges.

Run ``signoff-11`` ran ``make signoff`` on a clean worktree of this commit
with an empty build: SIGNOFF PASS on all six levels, every check of our own
passed, make's exit status 0, and every level's figures written to
``runs/signoff.csv``.

Hand-off views
--------------

The views of each level (SHA-256), as the run built them:

``build/chest/handoff/``:

.. code-block:: text

   a60d29a8973c8c2329ae9d08129f83b342760fbf151f1458f82b0c3beb72b95c  chest.gds
   605dc642d3e2afeb6954b6ba1107c5622c16138ffa382863b71cc73f28705630  chest.lef
   9b9c09d4cfe9471d41749c9663196143b2427bc3ff6f1f1af78e4f660835aece  chest.sdc
   838b754e0e0b6f0d1a9cd1c76734c4bad0c4537625ff3de12710e495abe93cae  chest.spef
   04ec33682c4ff7888171574990d06798f1078d7fcc2c46797728bdcea2563f2c  chest.v
   5252713999462350f0ab29a7fcdab3ae6cc8fe1c88ae0b915589b63c3ee556db  chest_ff.lib
   ab1cf48e81b58c3a1b94e8fbd24343628575d84fe7fcff71349c9d57574e638f  chest_ss.lib

``build/chest_noise/handoff/``:

.. code-block:: text

   7d122041c1c0796f23bc7d8b617e0db3ebd4f2162233b77a11a5a88936c699a4  chest.gds
   a995463e50c712d16840647ed14ece6a9c3b181ba282a3a34b982244e727f2d5  chest.lef
   0bdbedbfe4f27448b43a0048e23f7ad8a7db669dc81758f9701aed02e7546359  chest.sdc
   357ca6cfaa03dff24c23fd3e33ca7a2de1fcb78b9b378612a0cef63f2f75bcca  chest.spef
   f8d4b8bf0989c0dfba7eb3da74712e0e42a78f0a2dcdf9d2850fc6ec47520316  chest.v
   8ba95aa20ea48ca3086b7f1258837979064cba973173b96d1d2d65549ddcfb61  chest_ff.lib
   a58cf0c3ac86d018193df76a284ab10c66f27f96188470fc55260ee859755b46  chest_ss.lib

``build/chest_fast/handoff/``:

.. code-block:: text

   99a42dfabd43c6dc9a42a1db4ee6440b0c7ec24f6fb99377f8e7fc50ac9a782d  chest.gds
   af9a6290395fdd11a71145df4ee9d08516379f9d6db5eb6c0dfa3a7e7b9cb844  chest.lef
   0b06cef1c2610f0b785ca520fa4945b89f6757a65e0075130db50abd0b91ee42  chest.sdc
   5b34dd716b6cd7ccc7f1bc8d690fe741758d6d728ac6f11b885946512127c39a  chest.spef
   178134b1c580a6a805af2de6ed29b64fb82eaa8ef73849df0c916a94a214c695  chest.v
   b86bba20b4a8914374262f0d70488239d2c871713a2c8b27b7c79bc658b0543d  chest_ff.lib
   62050038f4f39a3f94029134aa346a845f6b72d5265197aed8deebce87110fe8  chest_ss.lib

``build/chest_error_irq/handoff/``:

.. code-block:: text

   2b0dc9dfad2438f3e1d000aa4645cd161a653579ff526cb8eafeec984627d6b9  chest.gds
   623004f6d41a4d4da1878e4b6710575378905f90324175b6814107461765ce9c  chest.lef
   a6193b5069c627f52db1707935318aaacfdb502e9e1893b2441e25943703a290  chest.sdc
   40b06133d1f2fe86910a9ace34f40095e0d2eed8622495d0253397c591c149cc  chest.spef
   261af024e9ab2bd97e6132e144a2932a96a5ceccc817891f53209103101beda8  chest.v
   bb38e82c211caa68a2faba3919e3f3becb16495164e7a3c0a5aac832985aaa43  chest_ff.lib
   ec6e22d63b233c7055eb0bd0b720540d3d9e533c6165e6a82c97325058cec259  chest_ss.lib

``build/chest_compact/handoff/``:

.. code-block:: text

   80f1818e9673642d6eb847105d063ed8ac088d764521f43585c20f7d92c288ae  chest.gds
   828b2aa2445a5d80a193c9ee80cd304dc9e5a9965db7f21f7fe8bd166cf9bd1d  chest.lef
   6500a7e77fcf5d841d45e10a5484dc7f07fd786a37090db50ce932fbbaefe15d  chest.sdc
   fa7ff5d1d0dd6531ccdc34355127c863954c1e15a64d573d716b1dce3b2a4f27  chest.spef
   99e85505535af504b47b10b95d5c36098764cd9b2d435fa0dfdda8e6a75a127e  chest.v
   ca495788bdfdf26707325b636233105e4004034e045b54790565670a1c54cd4b  chest_ff.lib
   f13b7dbcc29d07661995a3e98d926dd468bf734f087cfa2f690db60c0e5ec7d6  chest_ss.lib

``build/chest_mbist/handoff/``:

.. code-block:: text

   67e3096df809791a45d16a65f266f679759789f3badbd177576b4f8c0857cf3e  chest.gds
   b4d1f48ce34d30a010a4420d3d3df5d5861647828afb1933de14b77300d594d6  chest.lef
   dd9e4d4092815e881e64790376a8dd06e2091a6692023a98942557bad5896cab  chest.sdc
   cadbf073de919fff12cabba5a997bed3c55bb2846bf2f16a0fc50665e48603b6  chest.spef
   ad1aa52eff2b858ed68bcfe98baef61f413ad838e6d37d1068b6a3357309fa77  chest.v
   4cc24d0ab53d1d54bed40b7ac5a3749d08f2d1c90f11c53b87c6b7bcad5e82ac  chest_ff.lib
   2f165e7e142067f67ddc9776b29cc353936385ca6e9514b5f9e334f2b0ae7e15  chest_ss.lib

Rebuilding a release
--------------------

================ ==========================================
Release          Commit
================ ==========================================
1.8              d54cfcbc0395e1388bfcfa1b68cb6ae32ac90551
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

    git worktree add ../chest-1.8 d54cfcbc0395e1388bfcfa1b68cb6ae32ac90551
    cd ../chest-1.8 && make signoff THREADS=8

For release 1.8 this rebuilds all six levels and signs them off (2 hours 51
minutes on 15 cores at 8 threads, with a CI rehearsal beside it for its
first 21 minutes). Pass the same ``THREADS`` to every make of a worktree.

Open items
----------

The open items are in the verification document (Open items). This
release closes the moved pins, the two floorplan checks of release 1.7's
185 um levels, and the grade's upsized spare flop.
