``make signoff`` from a clean checkout
======================================

A run of ``make signoff`` alone in a clean checkout of commit ``6e69b38`` passed the partitions'
sign-off targets and then stopped at the top, because the top's GDS was never written::

    ERROR drc          0 of 1 items passed, 96 s
    error run: files.gds: there is no file build/shuffle_engine/final.gds
    ERROR lvs          0 of 1 items passed, 96 s
    SIGNOFF FAIL shuffle_engine (not signed off): 28 passed; failed: drc, lvs; not applicable: frozen, antenna, rebuilt, faults
    make: *** [Makefile:139: signoff-shuffle_engine] Error 1

Each figure on the top's ``figures:`` line of that run (setup slack 0.0265 ns, 4,327 synthesized
cells, 1,031.2 um2 of cells, 439.76 mW) equals the one that ``runs/signoff.csv`` records from run
record 21. Only DRC and LVS, which read the GDS, failed.

Cause and fix
-------------

A partition's GDS is streamed in the same recipe as its routed database, so asking for the
database writes both. The top's GDS has a rule of its own after routing, since it waits for the
partitions' GDS, and only ``make layout`` named it. The sign-off target of a level asked for the
routed database alone, so a build that started from ``make signoff`` routed the top and judged it
without a GDS. Run records 20 and 21 ran ``make layout`` first, which hid this. Commit ``1f5de65``
makes every level's sign-off target ask for the level's GDS too.

``make -n signoff-shuffle_engine`` in the working build shows the change. At ``6e69b38`` it lists
no step that writes ``build/shuffle_engine/final.gds``, and at ``1f5de65`` it lists the stream
step of the top after the partitions' steps. The failing run above was not repeated here.

Clean run at ``1f5de65``
------------------------

The run started from a fresh clone with no build folder, with an empty home folder and only the
platform's variables set, as CI runs. ``make -j 2`` built the two partitions' routed databases
side by side (6.5 minutes), and ``make signoff`` then did the rest serially: the partitions'
sign-off, the timing views, synthesis, layout and GDS of the top, the top's sign-off and the
project's own checks. ``make layout`` was not run, so the top's GDS came from the new
prerequisite alone. All tools ran on 4 threads, and ``make signoff`` ended with exit 0 after
78 minutes::

    SIGNOFF PASS compute_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS stream_unit: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  lvs          7 of 7 items passed, 483 s
    PASS  drc          3 of 3 items passed, 2071 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS shuffle_engine: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

================== ====================== ====================== =================================
Level              ``6e69b38``            ``1f5de65``            Time at ``1f5de65``
================== ====================== ====================== =================================
``compute_tile``   target ended without   PASS, 28 checks        19 min
                   error
``stream_unit``    target ended without   PASS, 28 checks        19 min
                   error
``shuffle_engine`` FAIL, DRC and LVS      PASS, 29 checks        4 min layout and GDS, 35 min
                   without a GDS                                 sign-off (DRC 35 min of it)
================== ====================== ====================== =================================

The clone had no locked limits beside it, so the lock check had nothing to judge at any level.
``signoff run --only lock`` in the working checkout, which has them, passed at all three levels.
The release bars were not asked for in this run.

The three layouts equal those of run record 21. Their stage reports give the same cell counts,
slack and router figures (table of runs), the sign-off command's figures are the same (top setup
slack 26.5 ps and hold slack 4.6 ps, tile 10.1 and 5.9 ps, stream unit 10.4 and 2.8 ps), and the
top's record check found all 16 recorded figures within their bounds.

The project's own checks then passed on the same build with the figures of run record 21: flat
setup +10.1 ps and hold +2.8 ps, ``core_clk`` insertion 511.1 ps and skew 71.7 ps at SS and
97.6 ps at FF, ``cfg_clk`` insertion 499.6 ps, hold cells 1.13%, 1.98% and 5.87% of cell area,
SLVT 2.8%, 2.6% and 3.2% of cells, 5 exchange edges on all 16 pairs, scan shift of all twelve
chains, six reset releases from unknown state, all twelve bench runs in four states, the
floorplan, placed and routed checks, and both mutant proofs.

What was not run
----------------

``make handoff`` was not run on this build. The open items of run record 21 stand unchanged.
