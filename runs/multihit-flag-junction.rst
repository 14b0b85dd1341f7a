Multihit flag at a strip boundary
=================================

Two tandem repeats at the reset values of the flag and threshold registers (margin 8, nearness 64, thresholds 512)
kept their records from the strip-synchronous rule with the flag clear, where exact local multihit finds two domains.
In both, the first copy ends in one strip and the second begins in the next.
Both are now envelopes 5001 and 5002 of bench case ``dr1_tandem``, each sent after a reset with the 13 register
writes, a profile and the envelope alone in its batch.

Causes
------

Rows of the model's terms at the reset registers, before the mend (``Bx - Bu`` is the exact begin score's excess over
the used one, ``Bx + BB - T`` the nearness term):

============  ======  ==========  ===========  ===========  ==========
Envelope      Row     Bx - Bu     Bx + BB - T  Bu + BB - T  begin(i)
============  ======  ==========  ===========  ===========  ==========
5001 (M 15)   18      -2          -19          -17          490
5001          22      -8          -66          -58          82
5001          24      -11         -41          -30          279
5002 (M 13)   25      0           -21          -21          412
5002          28      8           -59          -67          56
5002          29      8           -40          -48          127
============  ======  ==========  ===========  ===========  ==========

In 5001 the first copy ends at 14 and the second begins at 18, in strip 3 (rows 17 to 24).
Every row of that strip takes ``Jh = J(16)``, while the exact J falls by ``tJJ`` (-2) at each row, so the used begin
score exceeds the exact one from row 18 on, and begin mass moves from row 18 to the strip's later rows
(``begin(24)`` 279).
The flag counted only an excess of ``Bx`` over ``Bu``, so no row could meet it.

In 5002 exact multihit also counts paths that begin at 25, end inside the strip and begin again in it, which the rule
forbids; on the forward side they show as ``Bx - Bu`` of 8 at rows 28 to 30, with rows 28 and 29 near enough, and a
margin of 8 asked for more than 8.

Mend
----

``5b2b1c8``: a row is flagged when ``Bx - Bu >= flag_margin`` and ``Bx + BB >= T - flag_near``, or when
``Bu - Bx >= flag_margin`` and ``Bu + BB >= T - flag_near``; the reset values stay at 8 and 64.
The specification's Multihit flag section states the rule; the register table is unchanged.
The RTL computes both pairs side by side in the special-state unit's flag stage, and the model, its literal form in
``model/selftest.py`` and the margin check's row rule take the same rule.
Envelope 5001 is flagged at rows 22 to 24 and 5002 at rows 28 and 29; neither's records change.

On the bench (``verilator --binary`` of the block and ``tb/pdd_top_tb.sv``, case ``dr1_tandem``): the RTL of
``26bb9d0`` fails at the first header beat of envelope 5001 (flag bit 48 clear where the model sets it), and the RTL of
``5b2b1c8`` passes (417 beats sent, 34 checked).
The model's self-checks fail on both envelopes and on two literal-form comparisons with the model before the mend, and
pass after it (79 of 79).

Figures
-------

Margin check on its own generator (junction inside one strip, P = 8; ``model/flag_margin.py --margin 8 --seed N
--list``, run at ``5b2b1c8``):

====  ===================  ============================  ====================
Seed  Tandem flagged       Moved by the rule, no flag    Single-domain flagged
====  ===================  ============================  ====================
1     1,941 of 2,000       0                             2 of 1,000 (was 1)
2     1,957 of 2,000       0                             4 of 1,000 (was 2)
3     1,926 of 2,000       0                             2 of 1,000 (was 1)
====  ===================  ============================  ====================

All three runs pass.

Junction near a strip boundary (``model/flag_junction.py --tandem 99200 --single 10000 --workers 4 --list``, seed 1,
run at ``5b2b1c8`` with the two envelopes in a case of their own; 1,970 s): 8- to 16-node profiles with consensus
emissions of 30 to 60 and others of -45 to -1, two copies of the consensus (5% substituted, 3% insertions and
deletions), 0 to 3 linker residues, the first copy's end from two rows before to seven rows after a strip's last row,
and the special states drawn at random around local multihit values (``tJB`` -10 to -40).
A record counts as changed by the rule where the rule in floating point and the fixed-point records both differ from
exact local multihit.

=====  =======  =======  ===============  ===============  ==========  ===============
Place  Tandem   Changed  Unflagged, now   Unflagged,       Domain      Of those,
                                          before                       unflagged now
=====  =======  =======  ===============  ===============  ==========  ===============
-2     9,868    4,747    58               85               699         20
-1     10,012   3,487    76               127              513         30
0      9,956    2,095    88               135              414         33
1      9,991    7,808    121              151              762         7
2      10,023   8,264    80               98               1,468       5
3      9,885    8,328    35               46               2,557       1
4      9,803    8,143    21               27               2,293       5
5      9,917    6,281    32               42               1,167       18
6      9,942    4,320    42               54               524         20
7      9,803    2,292    53               99               275         25
all    99,200   55,765   606              864              10,672      164
=====  =======  =======  ===============  ===============  ==========  ===============

Place is the first copy's end in rows after a strip's last row.
Both of the check's bars fail: 606 changed envelopes and 164 with a domain lost stay unflagged (312 before the mend).
The single-domain envelopes of this generator are flagged in 3,397 of 10,000 (2,882 before): its profiles score a
random residue at up to -1, so a copy's flanks often hold weak hits with begin mass of their own, and the check
reports this figure without a bar.

What the flag does not see
--------------------------

A probe on 40,000 envelopes of the same generator read the row terms of every unflagged envelope with a domain lost.
In them no row has both terms: the largest mass that the rule moves at any one row is about 2 to 6% of the total, and
the records move because small changes add up over several rows, or because the backward J differs (exact multihit's
``BJ`` takes the begin scores of the rows of its own strip, the rule's only those of the next).
A test of the backward side built like the forward one (``BE`` under both rules against ``E + BE >= T - flag_near``)
cut those misses by a quarter in the probe (60 to 46), and a margin of 4 on both sides to 32, at the cost of more
single-domain flags; neither brings them to zero, and neither was built.
A flag that catches every such envelope needs the exact recurrences themselves, or a test on the posteriors, which
the block does not compute.

Not run
-------

Three or more repeats, strip heights other than 8, and the cost of the extra host rescoring.
The probe's figures above are of a scratch script and are not repeated by a committed one.
