Wollongong-PDD specification
============================

Wollongong-PDD rescores protein envelopes against one profile hidden Markov model.
Four identical lanes run local multihit Forward, Backward and posterior decoding on four envelopes at once, in lockstep, while the top level streams the profile to them, defines domains from the posteriors and packs the results.
Each lane also fills an optimal-accuracy (OA) matrix and traces the best alignment.
The block is built in ASAP7 at 937.5 MHz (period 1.0666 ns), timed at SS, 0.63 V, 100 C.

The ports, packets and registers that you see from outside are in the interface guide.
This document gives the function exactly enough to reproduce every output bit, then the pipeline, memories, clocks, resets and floorplan.

Levels and names
----------------

=======================  =========================================================
Item                     Name
=======================  =========================================================
Block                    ``pdd_top``
Lane partition           ``pdd_lane``, instances ``u_lane0`` to ``u_lane3``
Clock port               ``clk`` at both levels
SDC clocks               ``core_clk`` (mode ``func``, 1.0666 ns), ``scan_clk`` (mode ``shift``, 5.0 ns)
Reset                    ``rst_n``, active low
Sizing parameter         ``LANE_PES`` in ``pdd_pkg``, written P below
=======================  =========================================================

The profile has M nodes (1 to 256) and an envelope has L residues (1 to 128).
Rows are numbered i = 1 to L and nodes k = 1 to M.
A lane sweeps all 256 node slots in every pass, and slots above M are treated as absent.

Number formats
--------------

Scores
~~~~~~

Every score is a 16-bit two's complement number in units of 1/16 bit (log base 2).
The code 0x8000 (-32768) is minus infinity, written MINF.
Finite scores lie between -32767 and 32767.

Three operations are used on scores.

``add(a, b)``
  MINF if either input is MINF.
  Otherwise the exact sum, clamped to the range -32767 to 32767, so a finite sum never becomes MINF.

``logsum(a, b)``
  If a is MINF the result is b, and if b is MINF the result is a.
  Otherwise let m be the larger input and d the difference of the two (0 to 65534).
  The result is ``add(m, LS[d])``, where ``LS[d] = floor(16 * log2(1 + 2^(-d/16)) + 0.5)`` for d below 128 and 0 above.
  The table is 16 at d = 0 and falls to 0 at d = 89.

``lin(x)``
  Converts a log-space posterior into a linear probability in units of 2^-16.
  ``lin(MINF) = 0`` and ``lin(x) = 65535`` for x of 0 or more.
  Otherwise let n = -x, a = n >> 4 and b = n & 15.
  For a of 16 or more the result is 0, else it is ``EX[b] >> a``, with ``EX[b] = min(65535, floor(65536 * 2^(-b/16) + 0.5))``.

Where an order of ``logsum`` operations is given below, it must be kept, because the table makes ``logsum`` non-associative.

Posterior terms
~~~~~~~~~~~~~~~

A posterior is taken from a forward score f, a backward score b and the envelope's total score T as
``post(f, b) = MINF`` if any of f, b or T is MINF, and otherwise ``f + b - T`` computed exactly and clamped to -32767 to 32767.

Posterior outputs are 10-bit linear probabilities: ``p10 = lin(x) >> 6`` (0 to 1023).

OA values
~~~~~~~~~

OA values are 16-bit signed numbers that are either MINF or between 0 and 32767.
They add 8-bit posteriors (``lin(x) >> 8``), at most 255 a residue, so 128 residues cannot overflow.
``oadd(a, p)`` is MINF for a = MINF and a + p otherwise.
Comparisons are signed, so MINF loses to every finite value.

The profile
-----------

A node holds 27 fields of 16 bits, 432 bits in all.

=====  ============================  ==========================================
Field  Name                          Meaning
=====  ============================  ==========================================
0-19   ``e[0]`` to ``e[19]``         match emission score for residue codes 0 to 19
20     ``tMM``                       M(k) to M(k+1)
21     ``tMI``                       M(k) to I(k)
22     ``tMD``                       M(k) to D(k+1)
23     ``tIM``                       I(k) to M(k+1)
24     ``tII``                       I(k) to I(k)
25     ``tDM``                       D(k) to M(k+1)
26     ``tDD``                       D(k) to D(k+1)
=====  ============================  ==========================================

The emission of residue code x at node k is ``e(k, x) = e[x]`` of node k for x below 20, and 0 for codes 20 to 31 (degenerate and unknown residues).
Insert states emit with score 0.
A transition out of the last node is never used, whatever its field holds.

The special states use the configuration registers ``tNN``, ``tNB``, ``tEC``, ``tEJ``, ``tCC``, ``tCT``, ``tJJ``, ``tJB`` and the local entry score ``entry``, which is the same for every node.
A domain ends only from a match state, with score 0.

Function
--------

Forward
~~~~~~~

The envelope is cut into strips of P rows.
Strip s holds rows sP + 1 to sP + P, and the envelope has ceil(L/P) strips.
For each row the lane first fixes its begin score, then runs the node recurrence.

Row 0 is MINF at every node.
The special states start at ``N(0) = 0``, ``J(0) = MINF`` and ``C(0) = MINF``, and for i = 1 to L:

* ``N(i) = add(N(i-1), tNN)``
* ``J(i) = logsum(add(J(i-1), tJJ), add(E(i), tEJ))``
* ``C(i) = logsum(add(C(i-1), tCC), add(E(i), tEC))``

Multihit re-entry is strip-synchronous.
Every row of strip s takes J as it stood at the end of the previous strip, ``Jh(s) = J(sP)``:

* ``Bu(i-1) = logsum(add(N(i-1), tNB), add(Jh(s), tJB))``, the begin score that row i uses
* ``Bx(i-1) = logsum(add(N(i-1), tNB), add(J(i-1), tJB))``, the begin score of exact multihit

A domain that ends inside strip s can therefore be followed by another only from strip s + 1 on.
``Bx`` is not used by the recurrence.
It is stored for the multihit flag.

For row i and node k (fields of node k-1 are the previous node's; for k = 1 those terms are MINF):

* ``M(i,k) = add(logsum(logsum(add(M(i-1,k-1), tMM(k-1)), add(I(i-1,k-1), tIM(k-1))), logsum(add(D(i-1,k-1), tDM(k-1)), add(Bu(i-1), entry))), e(k, x_i))``
* ``I(i,k) = logsum(add(M(i-1,k), tMI(k)), add(I(i-1,k), tII(k)))``
* ``D(i,k) = logsum(add(M(i,k-1), tMD(k-1)), add(D(i,k-1), tDD(k-1)))``, MINF for k = 1
* ``E(i)`` is the ``logsum`` of ``M(i,k)`` taken in increasing k, starting from MINF

M, I and D are MINF at every node above M.
The total score is ``T = add(C(L), tCT)``.

Backward
~~~~~~~~

Backward mirrors the same graph, including the strip-synchronous re-entry, so that the forward and backward scores of every state sum to the total.
``Mn(i,k)`` is the backward score of M(i,k) plus its emission, which is what a row passes to the row above it.

* ``BC(L) = tCT`` and ``BC(i) = add(BC(i+1), tCC)`` for i below L
* ``BJ(L) = MINF`` and ``BJ(i) = logsum(add(BJ(i+1), tJJ), X(i))`` for i below L, where ``X(i) = add(G(i/P), tJB)`` when i is a multiple of P, and MINF otherwise
* ``G(s)`` is the ``logsum`` of ``BB(i-1)`` over the rows i of strip s up to L, taken in decreasing i, starting from MINF
* ``BE(i) = logsum(add(BC(i), tEC), add(BJ(i), tEJ))``

For row i and node k, taken in decreasing k, with row L + 1 and node 257 (and every node above M) taken as MINF:

* ``BM(i,k) = logsum(logsum(add(Mn(i+1,k+1), tMM(k)), BE(i)), logsum(add(BI(i+1,k), tMI(k)), add(BD(i,k+1), tMD(k))))``
* ``BI(i,k) = logsum(add(Mn(i+1,k+1), tIM(k)), add(BI(i+1,k), tII(k)))``
* ``BD(i,k) = logsum(add(Mn(i+1,k+1), tDM(k)), add(BD(i,k+1), tDD(k)))``
* ``Mn(i,k) = add(BM(i,k), e(k, x_i))``
* ``BB(i-1) = add(S, entry)``, where S is the ``logsum`` of ``Mn(i,k)`` taken in decreasing k, starting from MINF

Posteriors
~~~~~~~~~~

For each row i the lane gives four results:

* ``match(i) = min(1023, (sum over k of lin(post(M(i,k), BM(i,k)))) >> 6)``, the summed match posterior
* ``begin(i) = lin(post(Bu(i-1), BB(i-1))) >> 6``, the posterior that a domain begins at residue i
* ``end(i) = lin(post(E(i), BE(i))) >> 6``, the posterior that a domain ends at residue i
* ``flag(i)``, the multihit flag below

Multihit flag
~~~~~~~~~~~~~

The strip-synchronous rule differs from exact multihit around a domain's end.
Where a domain ends and the next begins inside one strip, which is the usual shape of a tandem repeat with a short linker, the exact begin score exceeds the one that was used.
Where a domain ends near a strip's last row and the next begins in the following strip, every later row of that strip takes the J of the strip boundary while the exact J falls by ``tJJ`` a row, so the used begin score exceeds the exact one and begin mass moves to the strip's later rows.
Row i is flagged when either of these holds:

* ``Bx(i-1) - Bu(i-1) >= flag_margin`` and ``Bx(i-1) + BB(i-1) >= T - flag_near``
* ``Bu(i-1) - Bx(i-1) >= flag_margin`` and ``Bu(i-1) + BB(i-1) >= T - flag_near``

The first term of each asks that the exact and used begin scores differ by at least the margin, the second that a domain beginning at row i under the larger of them carries nearly all of the path mass.
Both are computed exactly in wide integers, MINF counting as -32768.
A row is never flagged when ``Bx(i-1)``, ``BB(i-1)`` or T is MINF.
The nearness term keeps a long single domain from being flagged: there the exact J is high only because the same domain is still running, and a new domain beginning in its middle would carry little of the mass.
The envelope's flag is the OR of its rows' flags, and it is sent with every domain record so that the host can rescore that envelope in software.

The reset values are 8 for ``flag_margin`` (half a bit) and 64 for ``flag_near``.
Where a tandem repeat's first copy ends in the first row of a strip, its second copy's exact begin score exceeds the used one by about one matched residue's score, which was 13 or more in the generated cases, and each further row of the strip adds about as much again.
Where the first copy ends in the strip before the second's, the used score's excess grows by about ``-tJJ`` a row.
The flag is a test on each row's forward terms, and it does not see every change that the rule makes: a change that builds up over several rows, or that comes from the backward J alone, can move a record with no row over the margin.
On the generated cases of the run records, the reset values flag every tandem repeat with its junction inside one strip whose records the rule changes, and two to four of every thousand single-domain envelopes.
With the first copy's end placed from two rows before to seven rows after a strip's last row and the special states drawn at random, they leave about one in a hundred of the tandem repeats whose records the rule changes unflagged, and 1.5% of those with a domain lost, most where the junction lies within three rows of a strip boundary (the run records give the counts).

OA fill
~~~~~~~

The OA fill runs with Backward, from the last row and node to the first, and leaves four pointer bits a cell.
With ``pM = lin(post(M(i,k), BM(i,k))) >> 8`` and ``pI = lin(post(I(i,k), BI(i,k))) >> 8``, and the candidates

* ``cM = OM(i+1,k+1)``, ``cI = OI(i+1,k)`` and ``cD = OD(i,k+1)``, each MINF outside rows 1 to L and nodes 1 to M
* ``cE = OEu(i)``, the value of ending the domain at residue i

the fill computes the following.
Where candidates tie, the end of the domain wins, then the first of the others in the order listed, so that flank residues with no posterior are left to N, J and C:

* ``OM(i,k) = oadd(max(cM, cI, cD, cE), pM)``, pointer ``pm`` = 0 (M), 1 (I), 2 (D) or 3 (end)
* ``OI(i,k) = oadd(max(cM, cI), pI)``, pointer ``pi`` = 0 (M) or 1 (I)
* ``OD(i,k) = max(cM, cD)``, pointer ``pd`` = 0 (M) or 1 (D)

Cells outside rows 1 to L or nodes 1 to M hold MINF and pointer bits 0.

The special states of the OA path are kept per position p = 0 to L-1, where position p means that residues 1 to p have been emitted:

* ``OB(p)`` is the largest ``OM(p+1,k)`` over k, and ``entry(p)`` is the smallest k that attains it (1 when every value is MINF)
* ``ON(L) = MINF``, ``OJ(L) = 0``, ``ON(p) = max(ON(p+1), OB(p))`` and ``OJ(p) = max(OJ(p+1), OB(p))``
* ``nb(p) = OB(p) > ON(p+1)`` and ``jb(p) = OB(p) > OJ(p+1)``: the path begins a domain at residue p + 1 only where that gains over staying in N or J

Ending a domain follows the same strip-synchronous rule as Forward.
For a row i of strip s, ``OJh(s) = OJ(min(L, sP + P))`` and

* ``OEu(i) = OJh(s)`` and ``ej(i) = 1`` where ``OJh(s) > 0``, else ``OEu(i) = 0`` and ``ej(i) = 0``: after the end the path goes to J, or to C, which scores 0

Traceback
~~~~~~~~~

Traceback walks the OA pointers forward from position 0 in state N and gives one entry for each residue.

* In N or J at position p: if p = L the walk ends.
  Otherwise, if ``nb(p)`` (in N) or ``jb(p)`` (in J) is set, a domain begins in M at row p + 1, node ``entry(p)``.
  If not, the state emits residue p + 1 and the walk goes on at p + 1.
* In M at (i,k): the entry for residue i is (M, k).
  Pointer ``pm`` leads to M(i+1,k+1), I(i+1,k), D(i,k+1) or the end of the domain at residue i.
* In I at (i,k): the entry for residue i is (I, k).
  Pointer ``pi`` leads to M(i+1,k+1) or I(i+1,k).
* In D at (i,k): no entry.
  Pointer ``pd`` leads to M(i+1,k+1) or D(i,k+1).
* At the end of a domain at residue i, the walk goes to J at position i when ``ej(i)`` is set, and otherwise to C, which emits every remaining residue.
* A move to a row above L or a node above M ends the domain at the current row instead.

J itself is exact in the walk, so an alignment can begin its next domain inside the strip where the previous one ended, while the posterior domain bounds follow the strip-synchronous rule.

The engine holds one pointer word and one record word.
A step takes one cycle when its word is held.
A pointer word that is not held takes two more cycles to read, and a record word at least three, since it is read through the edge memory's side port.
In D the engine crosses the rest of its pointer word in one cycle, which is up to four D steps, and while it is in D it reads the next word of the row in every cycle, so a D run costs one cycle a word once its second word is in.

The walk writes its entries, eight to a word, into the edge memory and sends them to the top from there in order.
It therefore never waits for the result packer, and the four lanes' walks run side by side while the packer sends one lane's alignment after another's.

Domain definition
~~~~~~~~~~~~~~~~~

The top defines domains from the posterior records of each envelope with the thresholds ``begin_thr`` and ``end_thr``.
It scans the residues in order.
While no domain is open, a residue with ``begin(i) >= begin_thr`` opens one.
While a domain is open, every residue adds ``match(i)`` to its sum, and a residue with ``end(i) >= end_thr`` closes it, which can be the residue that opened it.
Each residue is taken once, so the residue that closes a domain never opens the next one.
A domain still open after residue L closes there.
Each closed domain gives one domain record with its start, end, match sum and the envelope's flag.

Distance from exact multihit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reference model also runs exact multihit Forward and Backward in floating point and defines domains from it with the same thresholds.
The measured differences on the generated test cases are recorded in the run records, and the deviation from exact multihit stays an open item of the design review.

Pipeline and schedule
---------------------

Sweeps
~~~~~~

A lane has P processing elements (PEs).
PE j holds row sP + j + 1 of the current strip and computes one cell every node step of two cycles.
For each strip a lane makes three sweeps of the profile:

=========  =========  ==================================================================
Pass       Order      Work
=========  =========  ==================================================================
F          k rising   Forward; PE P-1 writes the strip's last row as a checkpoint
R          k rising   recompute of the forward tile (M and I of every cell) from the checkpoint above
B          k falling  Backward, posteriors and OA fill, reading the tile
=========  =========  ==================================================================

Forward runs strips 0 to S-1, then each strip s from S-1 down to 0 gets R then B, where S is the batch's largest strip count.

PE j works one node step behind PE j-1 in F and R, and one step ahead of it in B.
A sweep therefore has 256 + P - 1 steps, and in step t PE j works on node t - j + 1 (F and R) or node 256 - t + (P - 1 - j) (B).
This lag of one step is the least that the recurrences allow: I(i,k) and D(i,k) must be ready two cycles after their inputs, and M(i,k) four.
The D recurrence closes in exactly two cycles and is the PE's only loop.

Node skew
~~~~~~~~~

All lanes see the same node at the same time.
The emission is selected from the broadcast node for each PE's residue and delayed by the PE's position (j + 1 steps in F and R, P + 1 - j in B, since the emission add is the last stage of M).
The transitions move along the PE chain in the sweep's direction, one step a PE.

Because of the skew, the tile and the pointers are addressed by anti-diagonal ``d = k + j`` (1 to 256 + P - 1).
Diagonals d and d + 256 hold complementary rows, so both share address ``d mod 256``.
The first P - 1 diagonals are written as partial words and merged when their partners arrive, so each strip needs exactly 256 tile words and 256/4 = 64 pointer words.

Cycle budget
~~~~~~~~~~~~

Each sweep is followed by ``SWEEP_GAP`` idle steps, which give the special-state unit time for the J hand-over between strips and the tile its write-to-read turn, and the batch's first sweep is preceded by one more.
A batch whose largest envelope has S strips therefore takes ``2 * (3 * S * (256 + P - 1 + SWEEP_GAP) + SWEEP_GAP) + 1`` cycles from its start to the end of its last sweep.
The batch start, which loads the four envelopes into the lanes, adds at most 122 cycles for four full-size envelopes (L = 128, M = 256), measured at P = 8.

===  ========  ====================================  ==================  ========
P    S         cycles (gap 4 steps, batch start)     limit 27,000 x 8/P  headroom
===  ========  ====================================  ==================  ========
6    22        35,111                                36,000              889
7    19        30,455                                30,857              402
8    16        25,763                                27,000              1,237
10   13        21,113                                21,600              487
===  ========  ====================================  ==================  ========

P = 9 is not used, since its 15 strips need 24,251 cycles against a limit of 24,000.

Traceback runs while the next batch starts and makes its F sweeps, and the batch's first R sweep waits for it (Batches below).
At P = 8 with S = 16 the F sweeps alone take 16 x 534 = 8,544 cycles, so the walks and the packing of the four alignments must end within them for the table to hold.
The longest walk of a full-size envelope has 64 domains of two matched residues, at nodes 1 and 256, joined by 254 D steps each.
This is the most that pointers from the OA fill allow, because a domain holds a D run only between two matched residues, so an envelope has at most 64 such domains, and a domain's nodes rise from at most 1 to 256.
Each of its D runs crosses 64 pointer words at one cycle each, and the walk takes 4,704 cycles in all, about 74 a domain.
Any other walk of a full-size envelope has fewer D steps, and its 128 entries cost at most three cycles each at their pointer words, so no walk takes much more than 4,704 cycles, and the traceback's own bench holds every walk to 6,000.
The four walks run side by side, and the packer then needs about 300 cycles for each lane's alignment, so every batch of full-size envelopes keeps the period in the table, with the egress always ready.
A batch with fewer strips gives the walks less time, so a full-size batch followed by a short one can hold the short batch's first R sweep.

Batches
~~~~~~~

The dispatcher starts a batch when every lane is idle, a valid profile is held and at least one envelope is queued.
It takes up to four envelopes, in queue order to lanes 0 to 3.
A lane with no envelope, or one whose envelope is shorter, idles through the strips beyond its length with all its values at MINF.

The sequencer is the only source of node order, pass and strip, and it pauses only at a sweep boundary.
Before the first R sweep of a batch it waits until

* every lane's traceback of the previous batch has finished, because the B sweeps overwrite its pointers and records, and
* the domain definer has read every posterior record of the previous batch, because the B sweeps write new ones into the same memory.

Traceback reads only its lane's pointer memories and record words and keeps its entries in edge words that no sweep uses, so it overlaps the next batch's start and F sweeps.

Stream order
~~~~~~~~~~~~

Results leave in the order in which their envelopes arrived.
A configuration or profile-load packet is held at the head of the ingress until every envelope ahead of it has left the result packer, and only then applied.
No batch starts while a profile load is in progress.
The profile-valid flag is cleared by reset and by the first beat of a load, and set when the load's last node is written.
An envelope that reaches the head of the queue while no valid profile is held is answered with an error record, in stream order, and dropped.

Units
-----

========  ====================  ==========================================================================
Level     Unit                  Job
========  ====================  ==========================================================================
lane      PE array              M, I, D a cell, emission select and skew, logsum, posterior and OA terms
lane      checkpoint control    pass and strip sequencing in the lane, checkpoint, tile and edge addressing
lane      special states        N, J, C, E, total, backward J and C, begin and end posteriors, flag, OA chain
lane      posterior output      row records to the top
lane      OA pointers           packing four pointer bits a cell into 128-bit words
lane      traceback             walks the pointers and gives the alignment stream
top       packet ingress        parses configuration, profile-load and envelope packets
top       profile store         four memories, node read and broadcast, one node every two cycles
top       dispatcher            envelope queue, batch start, sequencer, pauses
top       domain definer        domains from the posterior records
top       result packer         headers, domain records and alignments into the egress stream
========  ====================  ==========================================================================

Memories
--------

Every memory is a ``fakeram_256x128`` or ``fakeram_256x64`` behind a project wrapper.
They have no write mask, so every write is a whole word assembled in registers first.
Read data is valid only in the cycle after a read with ``ce_in`` high, so it is captured when it is needed later.

Lane memories (P = 8)
~~~~~~~~~~~~~~~~~~~~~

================  =====  ==============================================================================
Memory            Count  Contents
================  =====  ==============================================================================
checkpoint        6      strip-edge rows, 16 rows x 256 nodes x 48 bits
tile              2      forward M and I of the current strip, by diagonal, 256 bits a word
edge              1      boundary row for B, forward row records, traceback records, alignment entries
pointer           4      OA pointers, 16 strips x 64 words
================  =====  ==============================================================================

Checkpoint and tile counts follow P: ``ceil(ceil(128/P) * 12288 / 32768)`` checkpoint memories and ``ceil(P * 32 / 128)`` tile memories.

Checkpoint words
  The six memories form one space of 1,536 words, word w in memory ``w >> 8`` at address ``w & 255``.
  The checkpoint of strip c (its last row) takes words ``96c`` to ``96c + 95``.
  Each group of eight nodes takes three words (384 bits), and node n of the group sits at bits ``48n`` to ``48n + 47`` as {D, I, M}, M in the low 16 bits.

Tile words
  Address ``d mod 256``, with PE j's cell at bits ``32j`` to ``32j + 31`` as {I, M}.
  Bits 0 to 127 are in tile memory 0 and bits 128 to 255 in tile memory 1.
  A partial word of diagonal d (below P) is written to its own address and read back in the free cycle of the step that computes diagonal d + 256, and the merged word is written in its place.

Edge words
  Words 0 to 127 hold the boundary row that strip s passes to strip s - 1 in B: node slots 2w and 2w + 1 (node k is slot k - 1) in word w, slot 2w in the low half, each 64 bits as {OI(i,k), OM(i,k), BI(i,k), Mn(i,k)}, Mn in the low bits.
  Words 128 to 191 hold the forward row records, rows 2w - 255 and 2w - 254 in word w, each 64 bits as {0, Bx(i-1), Bu(i-1), E(i)}, E in the low bits.
  Words 192 to 207 hold the traceback records, positions 8(w - 192) to 8(w - 192) + 7 in word w, 16 bits each as {0, ej(p+1), jb(p), nb(p), entry(p) - 1}, entry in the low 8 bits.
  Words 208 to 223 hold the walk's alignment entries until they are sent, entries 8(w - 208) to 8(w - 208) + 7 in word w, 16 bits each in the format of the alignment beat, the first in the low bits.

Pointer words
  The four memories form one space of 1,024 words.
  Strip s takes words ``64s`` to ``64s + 63``, and the cell of PE j on diagonal d sits in word ``64s + ((d mod 256) >> 2)`` at bits ``4 * (8 * (d mod 4) + j)`` to that plus 3, as {pd, pi, pm}, pm in the low two bits.
  At P = 8 the 16 strips fill the 1,024 words exactly.
  For another P each strip needs ``256 * P * 4 / 128`` words, which overflows the four memories at P = 6, 7 and 10 unless the last strip keeps words only for its rows up to 128.
  Those counts therefore pack the last strip by its real rows, which makes the total exactly 1,024 words.

Top memories
~~~~~~~~~~~~

==================  ======  ===================  ====================================================
Memory              Count   Type                 Contents
==================  ======  ===================  ====================================================
profile             4       256x128              node k - 1 at address k - 1, beat b in memory b
envelope queue      1       256x64               headers and residue words, about 20 full envelopes
posterior records   1       256x64               one batch: 4 lanes x 128 rows x 32 bits
==================  ======  ===================  ====================================================

A queue entry is a header word (id, L) followed by ``ceil(L/12)`` residue words of 12 residues (60 bits).
Posterior records of lane n, rows 2a + 1 and 2a + 2, sit in word ``64n + a``, the lower row in the low 32 bits, each as {0, flag, end, begin, match}, match in the low 10 bits.

Clocks, scan and clock gating
-----------------------------

There is one clock domain.
In ``func`` the clock is ``core_clk`` at 1.0666 ns, and in ``shift`` the tester drives ``clk`` at 200 MHz as ``scan_clk``.
``scan_en`` selects the mode and is held by case analysis in each.

Clock gates are ASAP7 ICG cells inserted by synthesis on every register bank with an enable, with their test enable on ``scan_en``.
The PE registers update once a node step, so their gates carry most of the saving.
All flops are scan flops (SDFH, which has only QN, so chains invert).
Each lane has four chains and the top four, 20 in all, each within one level, and none ends on a synchronizer's first stage.
``scan_en`` is a buffered static net from the block pin and is never registered, since a registered copy would shift chain data into it.

Reset
-----

``rst_n`` is asynchronous at the block pin.
The top synchronizes it with two flops, registers it once more for its own logic, and sends it through one register near each lane to the lane pin, where the lane registers it again.
All other reset behaviour is synchronous.

Hold ``rst_n`` low for at least 8 cycles of ``clk``.
That covers two synchronizer cycles, the three-register pipeline to the lanes and one cycle in which every register is cleared.
The synchronizer and the top's register put the reset on the logic three cycles after ``rst_n`` falls.
From then on, while ``rst_n`` is low, ``s_axis_tready``, ``m_axis_tvalid`` and ``m_axis_tlast`` are low, and a beat taken in the three cycles before is lost with the reset.
These three port registers are cleared from the synchronizer's output, one cycle ahead of the rest of the top, because a register cleared by the top's reset falls only one cycle after the reset has reached the logic.
After ``rst_n`` rises, ``s_axis_tready`` stays low for 6 more cycles, until the lanes have left reset, so no port accepts a transfer while the logic behind it is in reset.

Reset clears the profile-valid flag, the queue, every handshake and state machine and the configuration registers.
It does not clear the memories.
An envelope that arrives in the first cycle that ``s_axis_tready`` is high is queued, and since no profile is valid it is answered with an error record.

Floorplan
---------

The die is about 1.4:1 wide.
The top owns a full-height column in the middle.
Lanes 0 and 1 are stacked to its west in orientation R0, and lanes 2 and 3 to its east, mirrored (MY), so every lane's port edge faces the column.
Stacked lanes abut with a 2 um channel for the grid, inside the 12 um that the requirements allow.
The column is the top's own region and not a channel, since lanes never connect to each other.
Each lane's 831 ports lie on its port edge on M6, in two bands measured from the lane's south edge: the control and result band (``clk``, ``rst_n``, scan, then ``env_*``, ``cfg_*``, ``post_*``, ``aln_*`` and ``stat_*``) from 2.0 to 107.3 um, and the profile band (the step signals, then ``prof_node[0]`` to ``[431]`` in order) from 109.3 to 214.5 um.

The column's six memories stand in one file against the west lanes' port edges, mirrored (MY) so that their pins face east.
From south to north: the queue memory, the posterior memory, then profile memories 0 to 3, with 2 um between memories.
East of the file, a strip of logic runs the column's full height; it faces the west lanes across the file and the east lanes directly.
The ingress, dispatcher, definer and packer sit at the strip's south end by the block pins.
Each lane's lane-drive registers (profile node and step registers, configuration and envelope copies, posterior, alignment and status capture) are placed in the strip at the height of the lane pin that each drives or reads, before the rest of the top is placed: west lanes' registers against the memory file's pin edge, east lanes' registers against the east lanes' port edge.
Each profile memory output then runs up and down the strip to its four node registers, and each register reaches its lane pin by a short horizontal wire.
Lane pins beside the memory file are reached on M6 over the memories, whose obstructions cover only M1 to M4.
All block pins lie on the strip's south edge in the order of the interface guide.

Inside a lane, the PE array and controllers sit along the port edge.
The two tile memories are next to the PE array with their pins facing it, then the edge memory, then the checkpoint and pointer memories, placed in pairs whose pin edges face a shared channel.
Each channel leaves room for the input hold buffers of both steppings, about five a pin.

Sizes
~~~~~

A 256x128 memory is 16.72 x 84.0 um (1,404.5 um2) and a 256x64 is 16.72 x 42.0 um (702.2 um2).
With the planning estimates, a lane needs 13 x 1,404.5 = 18,259 um2 of memory and about 4,000 um2 of cells, which at 52% utilization is about 42,800 um2.
The top needs 4 x 1,404.5 + 2 x 702.2 = 7,022 um2 of memory and about 2,000 um2 of cells, about 17,000 um2 at 54%.
Four lanes and the top give about 188,000 um2, a die of about 513 x 366 um.

These estimates were corrected at RTL freeze.
A PE synthesizes to about 4,500 cells, so a lane at P = 8 is about 76,000 cells, three times the specification's estimate of 25,000, and the size check allows twice that.
P = 6 would need 9 checkpoint memories a lane and 70 in the block against the specification's 58, so P stays at 8.
The lane's core is sized from 52% of its final areas, 13,818 um2 of cells and 18,259 um2 of memory, which gives about 61,700 um2 of core and at most 62,900 um2 of die.
The flow reaches this by growing the synthesized cell area by 1.25, the growth from synthesis to sign-off that the third pass measured (10,822 to 13,581 um2).
The top's own 4,200 um2 of cells and 7,022 um2 of memory are about 20,800 um2 at 54%, and the die of four lanes, the column and the core margin is at most 274,700 um2.
The memory file is 16.72 um wide and 4 x 84.0 + 2 x 42.0 + 5 x 2.0 = 430 um tall, the column's full height.
The column's width comes from 54% of the top's own cells and memories: the synthesized cells grow by 1.27 at placement (port buffers and repair) and by 1.15 more to sign-off, 1.46 in all as the fifth pass measured, which gives a column 43.632 um wide and a logic strip of about 26.9 um.
That is 54% of the top's own core, which keeps the two lane channels and the core margin, and about 57% of the column alone.
With the lanes' outlines of 282.312 x 216.54 um, the die is about 610 x 438 um (267,160 um2).

Utilization is standard cells (taps included, fill and decap excluded) plus memories, over the level's own core.
For the top, the lanes' footprints are taken out of the core first.

Power
~~~~~

Lanes route signals on M1 to M6 and the top on M1 to M7.
The lane grid ends on M6 straps, which are its supply pins, and the top's mesh runs on M8 and M9 down to them.
Static IR drop is shared out as 1.0% inside a lane and 1.5% in the top, since the two add to the 2.5% of the requirements.
The top is fed at a stated bump pattern, never over whole straps, and it carries the lanes' current: each lane is drawn at its own sign-off power, memories included, at its M6 supply pins.
In the column, M1 and M2 rails follow the rows, M5 straps of 0.12 um and M6 straps of 0.288 um stand at a 5.4 um pitch, and M7 straps of 0.544 um at 10.8 um join them to the mesh. The memories take their supply from their M4 pins through M5 straps of a grid of their own.
The bumps are 20 um square at a 43.2 um pitch, VDD and VSS alternating along rows and columns, centred on the die (140 bumps on the present outline).
Each bump feeds its net's M9 straps where they cross the net's M8 straps under the pad.
The M8 and M9 straps are 1.6 um wide at a 5.4 um pitch, and M7 straps over each lane stand either side of the middle of its M6 pins.
Each lane supply strap is cut into 10.8 um pieces in the lane's LEF, so that its current is drawn along the strap and not at one point in its middle.
Each active 256x128 counts 2.5 mW and each 256x64 1.5 mW.

Budgets
-------

===================  =====================================================================
Item                 Budget
===================  =====================================================================
cells                about 76,000 a lane at P = 8 (the specification's estimate was 25,000 a lane and 114,000 in all)
throughput           at most 27,000 cycles a full-size envelope a lane at P = 8
setup                SS, 32 ps uncertainty, 5% OCV; placed timing within 5% of the period
hold                 6 ps uncertainty (A), 10 ps (B), at SS and FF
transition           data 120 ps (A), 80 ps (B), clock 60 ps
ports                stream inputs 427 ps, outputs 480 ps, from the mean register clock arrival
lane ports           40% of the period from pin to register or register to pin
Vt and buffering     SLVT at most 25% of cells, hold buffers under 10% of cell area
===================  =====================================================================
