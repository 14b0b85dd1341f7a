Multihit flag margin
====================

At the time of these runs, the multihit flag of the specification (section Multihit flag) marked a row where the exact begin score ``Bx(i-1)`` exceeds the used one ``Bu(i-1)`` by more than ``flag_margin`` and where a domain beginning there would carry nearly all of the path mass.
The rule has since become two-sided, with the margin as the least difference (run record Multihit flag at a strip boundary), and the figures of that record replace the single-domain counts below.
At the reset margin of 64 (4 bits), tandem repeats whose junction falls inside one strip often went unflagged, and some of them lost a domain that exact multihit finds.
The example of an 8-node profile with copies at residues 2 to 9 and 10 to 17 gives T = 108 and one domain 2 to 17 in fixed point, against two domains under exact multihit, and its largest excess is 21 (row 10).

Cause
-----

When the first copy ends in row r of strip s, the strip's J hand-over ``Jh(s)`` lacks the last r residues of that copy.
The excess ``Bx - Bu`` at the rows that follow is therefore about the match score of those r residues.
With the match scores of the generated profiles (consensus emission 32, within 3, and ``tMM`` -2), a junction in row 1 gives a median excess of 28 and a smallest of 13, and each further row adds about 30.
Single-domain envelopes stay at an excess of 8 or less at every row that passes the nearness test, in all but 4 of 3,000 (at 12, 27, 47 and 87).
The margin therefore has to lie below the smallest one-row excess and above the single-domain excess.
A margin of 64 lies above the excess of most junctions in rows 1 and 2.

Mend
----

``flag_margin`` now resets to 8 (half a bit), and ``flag_near`` stays at 64.
A margin of 16 (1 bit) is not enough: it leaves 3, 7 and 6 of 2,000 tandem envelopes unflagged on seeds 1, 2 and 3, with excesses of 13 to 16, and in 15 of these 16 the first copy ends in row 1 of its strip, in the other in row 2.
A margin of 8 leaves none unflagged on all three seeds and flags 1, 2 and 1 of 1,000 single-domain envelopes, where 16 flags 1, 2 and 0.
With profiles of 40 to 100 nodes (tandem copies up to 50 nodes, single domains up to 128 residues, seed 4, 600 of each) a margin of 8 again leaves no tandem envelope unflagged and flags none of the single-domain envelopes, whose largest excess is 1.
With ``flag_near`` at 128, 20% to 24% of the single-domain envelopes are flagged at margins 8 and 16.
At 32 the count of tandem envelopes moved by the rule and left unflagged is the same as at 64 on all three seeds, and no single-domain envelope is flagged.

Fixed-point rounding alone moves the records of 6, 4 and 8 tandem envelopes on the three seeds, where the floating-point run with the strip-synchronous rule gives exact multihit's records.
Of these, 1, 0 and 1 are split by exact multihit and left unflagged at margins 8 and 16.
Seed 1 envelope 1905 is one of them, with begin(4) at 449 in fixed point against 515 in floating point and an excess of only 3.
The flag measures the re-entry rule and not a posterior rounded across a threshold, so the check counts these apart.

Run
---

The figures of seeds 1 to 3 were taken on commit ``640f09a``, and those of the longer profiles with the script's ``--nodes`` option, which was added after it.
The script passes every register value to the model explicitly, so the model's own reset values do not enter.
It generates 2,000 tandem envelopes (two 95%-identical copies of an 8- to 40-node profile from the bench generator, 0 to 3 linker residues, the junction inside one strip at P = 8) and 1,000 single-domain envelopes of similar profiles and lengths, with the special states from the bench's local multihit configuration and thresholds of 512.
It fails when the checked margin leaves unflagged any tandem envelope that exact multihit splits and the strip-synchronous rule moves, or when it flags more than 0.5% of the single-domain envelopes.
Each run takes about 70 s on 4 workers.

::

   python3 model/flag_margin.py --margin 16 --seed 1 --list
   python3 model/flag_margin.py --margin 64 --seed 1
   python3 model/flag_margin.py --margin 8 --seed 1
   python3 model/flag_margin.py --margin 8 --seed 2
   python3 model/flag_margin.py --margin 8 --seed 3
   python3 model/flag_margin.py --margin 8 --seed 4 --nodes 40 100 --tandem 600 --single 600

The first three end as follows::

   pass  example at margin 64: T 108, flag 0 (rows []), domains [(2, 17)]
   pass  example at margin 16: T 108, flag 1 (rows [10, 11, 12]), domains [(2, 17)]
   pass  example under exact multihit: [(2, 9), (10, 17)]
   pass  row flags from Bx, Bu, BB and T match the model's in 3000 of 3000 envelopes
   FAIL  margin 16 leaves 3 tandem envelopes unflagged that exact multihit splits and the rule moves
   pass  margin 16 flags 1 of 1000 single-domain envelopes (limit 0.5%)
   1 checks failed, 69 s

   FAIL  margin 64 leaves 672 tandem envelopes unflagged that exact multihit splits and the rule moves
   pass  margin 64 flags 1 of 1000 single-domain envelopes (limit 0.5%)
   1 checks failed, 69 s

   pass  margin 8 leaves 0 tandem envelopes unflagged that exact multihit splits and the rule moves
   pass  margin 8 flags 1 of 1000 single-domain envelopes (limit 0.5%)
   0 checks failed, 75 s

The envelopes that margin 16 misses on seed 1::

   tandem  485  M 36  L  83  row 1  excess   16  fixed [(6, 79)]  exact [(6, 41), (44, 79)]  sync [(6, 79)]
   tandem  554  M 20  L  55  row 1  excess   16  fixed [(14, 31), (36, 54)]  exact [(14, 33), (36, 54)]  sync [(14, 31), (36, 54)]
   tandem 1416  M 36  L  95  row 1  excess   13  fixed [(14, 47), (52, 95)]  exact [(14, 49), (52, 95)]  sync [(14, 47), (52, 95)]
   tandem 1905  M 32  L  72  row 1  excess    3  fixed [(35, 66)]  exact [(4, 31), (35, 66)]  sync [(4, 31), (35, 66)]

The last of these is the rounding case above, which the check does not count.

Figures
-------

On seed 1, exact multihit splits 1,686 of the 2,000 tandem envelopes, and the fixed-point records differ from exact in 1,831.
The single-domain envelopes are never split by exact multihit.
A domain counts as lost where exact multihit finds more domains than the fixed-point records at thresholds 480, 512 and 544 alike.

======  ====  =======  ================  ============  ================  ================  =============
Margin  Near  Tandem   Differ,           Lost,         Split by exact,   Moved by rule,    Single
              flagged  no flag           no flag       no flag           no flag           flagged
======  ====  =======  ================  ============  ================  ================  =============
0       64    1,976    2                 0             0                 0                 122 (12.2%)
8       64    1,937    16                0             1                 0                 1 (0.1%)
16      64    1,913    35                1             4                 3                 1 (0.1%)
32      64    1,552    367               23            305               304               1 (0.1%)
64      64    1,127    766               103           673               672               1 (0.1%)
16      32    1,891    36                1             4                 3                 0
16      128   1,932    27                0             3                 2                 221 (22.1%)
8       32    1,914    17                0             1                 0                 0
8       128   1,951    12                0             1                 0                 233 (23.3%)
======  ====  =======  ================  ============  ================  ================  =============

The column that the check holds to zero is the one of tandem envelopes moved by the rule and left unflagged.
Before and after on all three seeds, at ``flag_near`` 64:

======  ===============================  ========================  ========================
Margin  Moved by rule, no flag           Lost, no flag             Single flagged
        (seeds 1, 2, 3)                  (seeds 1, 2, 3)           (seeds 1, 2, 3)
======  ===============================  ========================  ========================
64      672, 692, 675                    103, 103, 115             1, 0, 0
16      3, 7, 6                          1, 4, 5                   1, 2, 0
8       0, 0, 0                          0, 1, 0                   1, 2, 1
======  ===============================  ========================  ========================

The lost envelope of seed 2 at margin 8 is not split by exact multihit, which finds one domain where the fixed-point records have none, and no margin flags it.

Excess of the tandem envelopes moved by the rule, by the strip row in which the first copy ends (seed 1):

===  =====  ========  ======
Row  Count  Smallest  Median
===  =====  ========  ======
1    267    13        28
2    326    17        57
3    324    21        87
4    288    25        115
5    231    42        146
6    141    49        175
7    64     62        206
===  =====  ========  ======

Not checked
-----------

The runs cover profiles of 8 to 100 nodes from the bench generator, copies without insertions or deletions, two copies an envelope and P = 8.
Weaker copies, three or more repeats, other special-state values and the other strip heights that the architecture accepts (P = 6 to 10) were not run.
Because the one-row excess follows the match score of the copy's last residue, profiles with weaker match scores than these would need a lower margin still.
The cost of the extra host rescoring was not measured.
