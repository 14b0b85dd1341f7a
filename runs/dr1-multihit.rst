DR1: strip-synchronous against exact multihit
=============================================

``model/exact_multihit.py`` scores every envelope of the bench cases twice in floating point, once with exact multihit (J feeding every row) and once with the strip-synchronous re-entry, and compares both with the bit-exact fixed-point model.
Run on commit ``fe76562`` with the cases of the commit after it, 224 envelopes.

The re-entry rule alone (sync against exact, both in floating point) moves domain bounds in 3 envelopes, by at most 3 residues, and loses one domain.
Fixed-point rounding (fixed against sync) moves bounds in 8 envelopes, all where a posterior sits next to a threshold.
The largest of these is ``dr9_lengths`` envelope ff07, where end(72) is 534 in fixed point and 473 in floating point, so two domains merge and a bound moves by 76 residues.

===============  ====  ====  ==================  ==================  ==================
Case             Env.  Flag  fixed/exact moved   sync/exact moved    fixed/sync moved
===============  ====  ====  ==================  ==================  ==================
workload         12    0     1 (1 lost)          1 (1 lost)          0
dr1_tandem       4     1     2, up to 3          2, up to 3          0
dr3_reset        6     0     1 (1 lost)          0                   1 (1 lost)
dr9_lengths      12    0     1, up to 76         0                   1, up to 76
queue_full       144   0     6 (5 lost)          0                   6 (5 lost)
all cases        224   1     11                  3                   8
===============  ====  ====  ==================  ==================  ==================

The tandem-repeat envelopes of ``dr1_tandem``:

====  =======  =======  ====  ===================  ===================
Id    T fixed  T exact  Flag  Fixed point          Exact
====  =======  =======  ====  ===================  ===================
2001  127.94   133.50   1     (3, 44), (49, 93)    (3, 44), (46, 93)
2002  66.81    66.95    0     (41, 88)             (41, 88)
2003  129.69   133.37   0     (1, 40), (45, 92)    (1, 42), (45, 92)
2004  121.88   121.96   0     (3, 38), (42, 89)    (3, 38), (42, 89)
====  =======  =======  ====  ===================  ===================

Envelope 2001 is flagged, and its second domain starts 3 residues late, as the rule predicts.
Envelope 2002, a single domain over residues 41 to 88, is not flagged (DR10).
Envelope 2003, with the review's own geometry, is not flagged at the reset margin of 64 (4 bits), because its exact begin score exceeds the used one by only 58 to 60.
Its first domain ends 2 residues early.
A host that needs every such case flagged can lower ``flag_margin``, at the cost of more rescoring.
Workload envelope 1007 loses a domain at residues 92 to 121 that exact multihit finds, without a flag, and its total is 3.3 bits below exact.

The deviation from exact multihit stays open, as the design review says.
