Wollongong-PDD interface guide
==============================

You talk to the block over two 128-bit AXI4-Stream ports.
Configuration, profile-load and envelope packets go in on ``s_axis``, and envelope results and error records come out on ``m_axis``.
The streams use TDATA, TVALID, TREADY and TLAST only, and a beat moves in a cycle where TVALID and TREADY are both high.

Block ports
-----------

The ports are listed in pin order, west to east along the south edge.
Every bus is placed LSB first from the west.

=====================  ======  =====  =============================================================
Port                   Dir     Width  Use
=====================  ======  =====  =============================================================
``s_axis_tdata``       in      128    ingress data
``s_axis_tlast``       in      1      last beat of a packet
``s_axis_tvalid``      in      1      ingress beat valid
``s_axis_tready``      out     1      the block takes the beat
``m_axis_tdata``       out     128    egress data
``m_axis_tlast``       out     1      last beat of an envelope's result or of an error record
``m_axis_tvalid``      out     1      egress beat valid
``m_axis_tready``      in      1      the receiver takes the beat
``scan_in``            in      20     scan chain inputs, 0 to 15 into lanes 0 to 3 (four each), 16 to 19 the top's
``scan_out``           out     20     scan chain outputs, in the same order
``scan_en``            in      1      scan shift enable, held low in functional mode
``rst_n``              in      1      asynchronous reset, active low, at least 8 cycles
``clk``                in      1      ``core_clk`` (1.0666 ns) or ``scan_clk`` (5.0 ns)
=====================  ======  =====  =============================================================

Ingress timing is 427 ps of input delay and egress timing 480 ps of output delay, both counted from the mean clock arrival at the registers.

Ingress packets
---------------

The first beat of a packet is its header, and bits 3 to 0 of the header give its type.
A packet ends at the beat with TLAST.
Bits that no field uses are ignored.

===========  ===============  ====================================================
Type         Packet           Length
===========  ===============  ====================================================
1            configuration    one beat
2            profile load     one header beat and 4 x M node beats
3            envelope         one header beat and ceil(L/24) residue beats
===========  ===============  ====================================================

Beats after the length that the header gives are discarded up to TLAST.
A packet of another type is discarded up to TLAST.
An envelope whose TLAST comes early is discarded and gets no result, and a profile load whose TLAST comes early leaves no valid profile.

Configuration
~~~~~~~~~~~~~

=========  =========  ===================================
Bits       Field      Meaning
=========  =========  ===================================
3:0        type       1
15:8       register   register index
31:16      value      16-bit value
=========  =========  ===================================

A write to an index above 12 is ignored.
The write is applied only when every envelope ahead of it has left the block, so it never changes a batch in flight.

Profile load
~~~~~~~~~~~~

=========  =========  ===================================
Bits       Field      Meaning
=========  =========  ===================================
3:0        type       2
16:8       nodes      M, 1 to 256
=========  =========  ===================================

Node k (1 to M) follows as four beats, b = 0 to 3, and field f of the node (see the specification's profile table) is bits ``16(f - 8b) + 15`` to ``16(f - 8b)`` of beat b = f / 8.
Fields 27 to 31 of beat 3 are unused.
The load waits at the ingress until every envelope ahead of it has left the block.
Its header beat clears the profile-valid flag, and the last beat of node M sets it.
A header with M = 0 or M above 256 is treated as 256.

Envelope
~~~~~~~~

=========  =========  ===================================
Bits       Field      Meaning
=========  =========  ===================================
3:0        type       3
23:8       id         envelope id, returned in its records
31:24      length     L, 1 to 128
=========  =========  ===================================

Residue r (0 to L - 1) is bits ``5(r mod 24) + 4`` to ``5(r mod 24)`` of residue beat r / 24.
Codes 0 to 19 are the 20 amino acids in the profile's emission order, and codes 20 to 31 (degenerate and unknown residues) score 0 at every node.
A header with L = 0 or L above 128 is treated as 128.
The queue holds about 20 full-size envelopes.
An envelope header waits at the ingress until 12 queue words, the room of a full-size envelope, are free, and ``s_axis_tready`` falls while it waits, after at most one more beat.

Egress records
--------------

Each envelope that is scored gives one packet: a header beat, one beat for each domain, then ceil(L/7) alignment beats, TLAST on the last.
An envelope that reaches the head of the queue while no valid profile is held gives a single error beat with TLAST instead.
Packets leave in the order in which their envelopes arrived.
Unused bits are 0.

Header (type 1)

=========  ===========  =========================================
Bits       Field        Meaning
=========  ===========  =========================================
3:0        type         1
23:8       id           envelope id
31:24      length       L
47:32      total        total score T, 1/16 bit
48         flag         multihit flag of the envelope
=========  ===========  =========================================

Domain (type 2)

=========  ===========  =========================================
Bits       Field        Meaning
=========  ===========  =========================================
3:0        type         2
23:8       id           envelope id
31:24      index        domain number, from 0
39:32      start        first residue
47:40      end          last residue
65:48      sum          sum of ``match(i)`` over the domain
66         flag         multihit flag of the envelope
=========  ===========  =========================================

Alignment (type 3)

=========  ===========  ===========================================================
Bits       Field        Meaning
=========  ===========  ===========================================================
3:0        type         3
15:8       beat         beat number, from 0
127:16     entries      seven 16-bit entries, residue 7 x beat + n + 1 at bits 16n + 31 to 16n + 16
=========  ===========  ===========================================================

An entry gives the state that emits the residue in bits 15 to 13 (0 N, 1 M, 2 I, 3 J, 4 C) and, for M and I, the node k - 1 in bits 7 to 0.
Entries beyond L are 0.

Error (type 4)

=========  ===========  =========================================
Bits       Field        Meaning
=========  ===========  =========================================
3:0        type         4
23:8       id           envelope id
31:24      length       L
39:32      code         1: no valid profile
=========  ===========  =========================================

Configuration registers
-----------------------

=====  ==================  ========  ==================================================================================================================================
Index  Name                Reset     Use
=====  ==================  ========  ==================================================================================================================================
0      ``tNN``             0         N to N
1      ``tNB``             0         N to B
2      ``tEC``             0         E to C
3      ``tEJ``             0         E to J
4      ``tCC``             0         C to C
5      ``tCT``             0         C to T
6      ``tJJ``             0         J to J
7      ``tJB``             0         J to B
8      ``entry``           0         B to any M, local entry score
9      ``flag_margin``     8         multihit flag margin, 1/16 bit, unsigned
10     ``flag_near``       64        multihit flag nearness to T, 1/16 bit, unsigned
11     ``begin_thr``       512       domain begin threshold, 10-bit probability, compared as a 16-bit unsigned value, so a value above 1023 never opens or closes a domain
12     ``end_thr``         512       domain end threshold, 10-bit probability, compared as a 16-bit unsigned value, so a value above 1023 never opens or closes a domain
=====  ==================  ========  ==================================================================================================================================

Scores are 16-bit two's complement in 1/16 bit, with 0x8000 as minus infinity.

Where requests meet
-------------------

==========================================================  ======================================================================
Case                                                        Outcome
==========================================================  ======================================================================
configuration or profile load behind queued envelopes       held at the ingress until every envelope ahead has left the packer, then applied
envelope behind a configuration or profile load             queued after it is applied, so it is scored with the new values
envelope at the queue head with no valid profile            error record in stream order, envelope dropped
reset during a profile load                                 profile invalid until a complete load
egress back-pressure                                        the packer stalls, then the definer and traceback, then the sequencer at a sweep boundary; nothing is lost
full envelope queue                                         ``s_axis_tready`` low until an envelope leaves the queue
posterior records of the next batch                         written only after the definer has read the previous batch's
traceback of the previous batch still running               the next batch's first R sweep waits for it
residue codes 20 to 31                                      emission score 0 at every node
==========================================================  ======================================================================

Lane ports
----------

Every lane port except ``clk`` and ``scan_en`` is registered inside the lane near its pin, and every top signal into a lane leaves a top register placed near that lane.
The budget is 40% of the period from a lane pin to its register, or from a register to a lane pin.

==========================  ======  =====  =================================================================
Port                        Dir     Width  Use
==========================  ======  =====  =================================================================
``clk``                     in      1      clock
``rst_n``                   in      1      synchronous reset from the top's pipeline, active low
``scan_en``                 in      1      scan shift enable
``scan_in``                 in      4      scan chain inputs
``scan_out``                out     4      scan chain outputs
``prof_valid``              in      1      node step strobe, one cycle in every step of a sweep
``prof_pass``               in      2      0 F, 1 R, 2 B
``prof_strip``              in      5      strip number
``prof_step``               in      9      step t within the sweep, 0 to 256 + P - 2
``prof_index``              in      8      node slot k - 1 broadcast in this step (t in F and R, 255 - t in B)
``prof_node``               in      432    the node's 27 fields, field f at bits 16f + 15 to 16f
``prof_last``               in      1      the strip is the batch's last
``env_valid``               in      1      envelope word valid
``env_first``               in      1      the word is the header
``env_data``                in      64     header {id, L} or 12 residues of 5 bits
``env_ready``               out     1      the lane takes the word
``cfg_nodes``               in      9      M
``cfg_tnn`` to ``cfg_tjb``  in      16     eight special transitions, stable during a batch
``cfg_entry``               in      16     local entry score
``cfg_flag_margin``         in      16     multihit flag margin
``cfg_flag_near``           in      16     multihit flag nearness
``post_valid``              out     1      posterior record word valid
``post_addr``               out     6      row pair a (rows 2a + 1 and 2a + 2)
``post_data``               out     64     two row records
``post_ready``              in      1      the top takes the word
``aln_valid``               out     1      alignment entry valid
``aln_data``                out     16     entry, as in the alignment beat
``aln_last``                out     1      entry of residue L
``aln_ready``               in      1      the top takes the entry
``stat_busy``               out     1      a batch is in the lane, from its header to its last record
``stat_tb_busy``            out     1      traceback is running
``stat_total``              out     16     T of the lane's envelope, valid from the end of the last F sweep
``stat_flag``               out     1      envelope flag, valid once ``stat_busy`` falls
==========================  ======  =====  =================================================================

Every batch gives every lane one header word, with L = 0 for a lane that has no envelope, followed by ``ceil(L/12)`` residue words.
The header word holds L in bits 7 to 0 and the id in bits 23 to 8.
A residue word holds residues 12w to 12w + 11 in bits 5n + 4 to 5n, n = 0 to 11.
A record word's rows beyond L are 0 and are never sent on their own.
