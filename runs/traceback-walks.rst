Traceback walks and throughput
==============================

The requirements hold a lane to 27,000 cycles a full-size envelope at P = 8.
The sweeps of a full-size batch take 25,641 cycles and the batch start 122, and the walks of a batch run while the next batch starts and makes its F sweeps, since the next batch's first R sweep waits for them.
The bench's throughput figure was one interval between two batches of short walks, and it read 25,763 cycles.

Cause
-----

The result packer takes alignment entries from one lane at a time, and a lane held only two entries, its traceback's output register and the top's capture register.
``pdd_traceback`` stops at its next emitting step while both wait, so the four walks ran one after another instead of side by side.
A D step also cost about 1.5 cycles, since the engine's one-word pointer cache missed every fourth D step.
A walk has an entry for every residue and a step for every D state, so a profile with cheap deletions makes long walks: with 16 domains of 254 D steps each (4,064 D steps a walk) each lane's result header followed the previous lane's by about 6,830 cycles, and the sequencer held the next batch's first R sweep for the rest.

Fix
---

The walk now writes its entries, eight to a word, into edge words 208 to 223, which no sweep uses, and sends them to the top from there in order, so it never waits for the packer.
In D the engine crosses the rest of its pointer word in one cycle and reads the next word of the row in every cycle while it is in D.
The lane's ports and the top are unchanged.
The specification's Cycle budget now states the walk's cost and its bound: the longest walk that the OA fill allows has 64 domains of two matched residues joined by 254 D steps each.

Runs
----

The traceback's own bench (``python3 tests/traceback/run.py``, 71 runs, seeds 1 to 3) times each walk from its start to the write of its last entry and to the fall of ``busy``, and holds every walk to 6,000 cycles:

========================================  =============  ===============
Case (grant at once, ready always)         walk end       busy falls
========================================  =============  ===============
64 domains of 254 D steps (L 128, M 256)   4,704          4,717
D runs from and to every slot, M 256       996            1,010
D runs across diagonal 255 to 256, M 256   1,763          1,777
========================================  =============  ===============

With ``aln_ready`` held low for 12,000 cycles the worst case still ends its walk at 4,704 cycles, with all 128 entries waiting in the edge words and the output register.

The top bench's ``workload`` run now has three phases, each over three batches of four full-size envelopes after a lone first envelope, and measures from the result header of each batch's first envelope to the next batch's.
``signoff run signoff/pdd_top.toml -D lane=rtl --only bench`` on the RTL before and after the fix, with the same bench:

=============================================  ======================  ======================
Phase                                          before (``640f09a``)    after (``ee0e520``)
=============================================  ======================  ======================
domains (the earlier workload)                 25,763 / 25,737         25,763 / 25,737
cheap deletions, random residues               28,183 / 26,679         25,763 / 25,763
delete runs (4,064 D steps a walk)             44,465 / 44,465         25,763 / 25,763
``envelope_cycles`` (worst)                    44,465                  25,763
=============================================  ======================  ======================

Before the fix the bench printed ``figures: bench_envelope_cycles=44465`` with every record correct, so the locked goal of 27,000 failed on the figure alone.

Not checked
-----------

The cheap-deletion phase's walks average about 1,100 D steps, fewer than the 1,500 to 1,700 that an ordinary profile can give, and the delete-run phase has 16 domains a walk, not the 64 of the bound, which only the traceback's bench runs.
The bench assumes that every batch after the lone first envelope takes four envelopes, as the generator queues them, and does not observe the lanes.
A full-size batch followed by a batch of fewer strips gives the walks less time, and that case is not measured.
The figures above come from RTL simulation; the lane's layout with the new engine is recorded in the sign-off records.
