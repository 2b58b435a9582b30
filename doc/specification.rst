Despina-EC specification
========================

Despina-EC is the VP9 coefficient probability-update search and token encoder
of one encoder core. It is hardened as one flat ASAP7 block, ``despina_ec``,
and closed at 1.06 GHz (943 ps) on the core clock ``clk``. A frame is processed
in two passes over the same coefficient tokens. Pass 1 counts branch events for
the 528 coefficient contexts. The search then chooses a new probability, or
none, for each of the 1,584 model nodes. Pass 2 codes the probability updates
and then the tokens with one boolean coder, and streams the bitstream out.

The ports, the register map and the handshake rules are given in the
Despina-EC interface document. This document gives the function, the number
formats, the units, the memories, the clocking and reset scheme and the
floorplan. The Python reference model in ``model/`` implements the function
bit-exactly, and where the two differ this document is right.

Frame operation
---------------

The host loads the Pareto table once, and the current probabilities for each
frame, through the register port. It then writes ``CTRL.START``. The engine runs
these phases in order.

============  =================================================  ==========================
phase         work                                               rate
============  =================================================  ==========================
clear         zero words 0 to 131 of all four count banks        132 cycles
              together; skipped when ``CTRL.KEEP_COUNTS`` is
              set with ``START``
pass 1        accept beats until the beat with ``s_tok_tlast``,  one beat every two cycles
              update counts
search        one node every ``ceil(32/K)`` cycles, in node      1,584 x 4 = 6,336 cycles
              order                                              at K = 8
header        in node order, each node's update flag followed    one bin every two cycles
              at once by its delta when the node is updated
pass 2        accept the replayed beats until ``s_tok_tlast``,   one bin every two cycles
              expand them to bins and code them
flush         finish the coder, drain the output buffer, send    
              ``m_bs_tlast``
============  =================================================  ==========================

``s_tok_tready`` first rises within three ``clk`` cycles after the clear ends,
or after ``CTRL.START`` when the clear is skipped.

Pass 2 starts to accept beats as soon as the header phase starts, so that the
first token bins are ready when the last header bin is coded. Pass 2 need not
repeat pass 1. Its beats are coded as they come, and an invalid one sets
``STATUS.TOKEN_ERROR``. From the first header bin to the last token bin the
coder takes one bin every second cycle with no gap, as long as beats arrive in
time and the output is not held off. Pass 2 takes at most one beat a cycle, so
a beat that gives no bin can cost the coder a cycle.

The coder's bytes wait for the carry resolver in a queue of eight bytes. A bin is
taken only while the waiting bytes, together with the bins in the coder's
normalize, add and take stages, leave room in the queue for the new bin's byte.
The carry resolver sends a run of 0xFF bytes out one byte a cycle once the byte
that ends the run is known, so a run of L bytes of 0xFF can hold the coder for
up to L cycles.

``STATUS.BUSY`` is set from the start command until the beat of the last output
word is accepted with ``m_bs_tlast``. ``STATUS.DONE`` is set at the edge at
which ``BUSY`` falls.

Numbering
---------

Within a transform size ``tx`` (0 to 3), the context of a token is

    context = (plane x 2 + reference) x 33 + band position

where the band position is the token's context ``c`` in band 0 (``c`` from 0 to
2), and ``3 + (band - 1) x 6 + c`` in bands 1 to 5 (``c`` from 0 to 5). The
context index over all sizes is ``tx x 132 + context`` (0 to 527). Node ``n`` of
a context is

    n = (context index) x 3 + k

with ``k = 0`` for end of block against more, ``k = 1`` for zero against
nonzero and ``k = 2`` for one against larger. The probability of node ``n`` is
byte ``n mod 8`` (bits ``8(n mod 8) + 7`` down to ``8(n mod 8)``) of word
``n / 8`` of a probability memory. Words 0 to 197 hold the 1,584 nodes.

A probability is the chance of a 0 bin, in 1/256. A stored current probability
of 0 is not a valid probability, and the engine uses 1 wherever it reads one.
In this document the old probability of a node is its current probability with
that substitution.

Tokens
------

A token beat carries these fields in ``s_tok_tdata``. Bits 63 to 30 are ignored.

=========  =============  ==============================================================
bits       field          meaning
=========  =============  ==============================================================
3:0        token          0 ZERO, 1 ONE, 2 TWO, 3 THREE, 4 FOUR, 5 to 10 categories 1 to 6,
                          11 EOB, 15 no token
17:4       extra          category extra bits, right-aligned
18         sign           1 for a negative coefficient
20:19      size           transform size, 0 (4x4) to 3 (32x32)
21         plane          0 luma, 1 chroma
22         reference      0 intra, 1 inter
25:23      band           0 to 5
28:26      context        0 to 2 in band 0, 0 to 5 in bands 1 to 5
29         eob check      1 when the end-of-block branch is coded before this token
=========  =============  ==============================================================

A beat is invalid when its token is 12, 13 or 14, its band is 6 or 7, its
context is out of range for its band, or it is an EOB token with ``eob check``
at 0. An invalid beat is accepted, counts nothing, gives no bin, and sets
``STATUS.TOKEN_ERROR``. The bit is set within eight ``clk`` cycles after an
invalid beat passes in pass 1. For a beat of pass 2 it is set when bin
expansion reaches the beat, before the frame's last word passes. A beat with
token 15 is valid, counts nothing and gives no bin, whatever its ``eob check``.
It lets a frame with no coefficients end a pass with ``s_tok_tlast``. The band
and context checks apply to every beat, token 15 included.

Counts
------

Each count bank word holds one context's five saturating 20-bit counts. Field
``f`` is bits ``20f + 19`` down to ``20f``. Bits 127 to 100 are written as zero
by the engine and are not read by it.

=====  ============  ====================================================
field  name          incremented by
=====  ============  ====================================================
0      zero          token ZERO
1      one           token ONE
2      larger        tokens TWO to category 6
3      eob           token EOB
4      eob checks    every valid token (0 to 11) with ``eob check`` set
=====  ============  ====================================================

A count at 2^20 - 1 stays there. The bank of a beat is its transform size and
the word is its context. A beat that counts nothing (token 15 or an invalid
beat) leaves its count word unchanged. Counts of one frame start from zero
unless the start command keeps them.

The branch pair ``(n0, n1)`` of a node comes from its context's counts:

====  ===========================  ==============================
k     n0                           n1
====  ===========================  ==============================
0     eob                          eob checks - eob, or 0 if negative
1     zero                         one + larger
2     one                          larger
====  ===========================  ==============================

``n0`` is at most 2^20 - 1 and ``n1`` at most 2^21 - 2.

Cost table
----------

The cost of a bin whose probability is ``p`` (1 to 255) is

    cost(p) = floor(256 x log2(256 / p) + 1/2)

in 1/256 bit. It runs from cost(1) = 2,048 to cost(255) = 1. Notable values are
cost(4) = 1,536, cost(128) = 256 and cost(252) = 6. The RTL holds the table as a
constant ROM that ``model/gen_cost_rom.py`` writes from this formula.

Search
------

For each node the engine computes a maximum-likelihood estimate and a window
start:

    p = (256 x n0 + floor((n0 + n1) / 2)) / (n0 + n1), clamped to 1 to 255, or
    p = 128 when n0 + n1 = 0

    s = p - 16, clamped to 1 to 224

The integer division truncates. The 32 window candidates are ``c = s`` to
``s + 31``. Each has the total

    total(c) = n0 x cost(c) + n1 x cost(256 - c) + cost(4) + 256 x length(delta(c, old))

which counts the bits of the node's bins at ``c``, the update flag coded as 1 at
probability 252, and the subexponential delta. The old probability has the total

    total(old) = n0 x cost(old) + n1 x cost(256 - old) + cost(252)

which counts the flag coded as 0. A window candidate equal to the old
probability is left out, because the old-probability total stands for it.
Totals are exact and fit in 34 bits.

The chosen probability is the one with the smallest total among the window
candidates and the old probability. A tie goes to the smaller distance from the
old probability, and then to the smaller probability, so the old probability
wins every tie that it is part of. The node is updated when the chosen
probability differs from the old one. A probability outside the window is never
chosen, even where its shorter delta code would give a smaller total.

At K candidates a cycle, group ``g`` evaluates candidates ``s + gK`` to
``s + gK + K - 1``. The zero-branch window reads the cost table upward from
``s + gK``, and the one-branch window reads it upward from ``257 - s - (g + 1)K``
with its lanes reversed, so that lane ``i`` holds ``cost(256 - s - gK - i)``.
Lanes past candidate 31 are masked.

Delta code
----------

The delta of a new probability ``v`` against the old one ``m`` (both 1 to 255,
``v`` not equal to ``m``) is VP9's remapped difference. With ``v' = v - 1`` and
``m' = m - 1``:

    r = recenter(v', m') when 2m' <= 255, else recenter(254 - v', 254 - m')

    recenter(x, y) = x when x > 2y; 2(x - y) when y <= x <= 2y; 2(y - x) - 1 when x < y

``r`` runs from 1 to 254. The delta ``d`` is the position of ``r`` in this list
of 254 values: first the 20 values 7, 20, 33 and on in steps of 13 up to 254,
then the values 1 to 253 that are not among them, in increasing order. So
``d = (r - 7) / 13`` for ``r`` in the first group, and otherwise ``d = r + 19 -
(number of first-group values below r)``.

``d`` is coded in bins at probability 128, most significant bit first:

===============  =========================================================  ======
d                bins                                                       length
===============  =========================================================  ======
0 to 15          0, then 4 bits of d                                        5
16 to 31         1, 0, then 4 bits of d - 16                                6
32 to 63         1, 1, 0, then 5 bits of d - 32                             8
64 to 128        1, 1, 1, then 7 bits of d - 64                             10
129 to 253       1, 1, 1, then 7 bits of 65 + (d - 129) / 2, then 1 bit of  11
                 (d - 129) mod 2
===============  =========================================================  ======

In the last row ``65 + (d - 129) / 2`` is written with ``v = d - 64``: 7 bits of
``65 + (v - 65) / 2`` and 1 bit of ``(v - 65) mod 2``.

Header bins
-----------

For each node ``n`` from 0 to 1,583, the header codes the update flag (1 when
updated) at probability 252. An updated node's flag is followed at once by the
bins of ``d = delta(new, old)``. The old value is read from the current
probabilities and the new one from the updated probabilities.

Token bins
----------

In pass 2 each valid token is expanded to bins with the updated probabilities
``P0``, ``P1`` and ``P2`` of nodes 0, 1 and 2 of its context, and, for tokens
larger than ONE, the eight probabilities ``Q0`` to ``Q7`` of Pareto row
``P2 - 1``. The bins, in order:

1. When ``eob check`` is set: EOB codes 0 at ``P0`` and ends the token; every other
   token codes 1 at ``P0``.
2. ZERO codes 0 at ``P1`` and ends the token. Other tokens code 1 at ``P1``.
3. ONE codes 0 at ``P2``. Larger tokens code 1 at ``P2``, then this tree:

   ==========  ===================================
   token       bins (probability: value)
   ==========  ===================================
   TWO         Q0: 0, Q1: 0
   THREE       Q0: 0, Q1: 1, Q2: 0
   FOUR        Q0: 0, Q1: 1, Q2: 1
   category 1  Q0: 1, Q3: 0, Q4: 0
   category 2  Q0: 1, Q3: 0, Q4: 1
   category 3  Q0: 1, Q3: 1, Q5: 0, Q6: 0
   category 4  Q0: 1, Q3: 1, Q5: 0, Q6: 1
   category 5  Q0: 1, Q3: 1, Q5: 1, Q7: 0
   category 6  Q0: 1, Q3: 1, Q5: 1, Q7: 1
   ==========  ===================================

4. A category token then codes its extra bits, most significant first, at these
   probabilities. Unused upper bits of the ``extra`` field are ignored.

   ==========  ====  ===============================================================
   category    bits  probabilities, most significant bit first
   ==========  ====  ===============================================================
   1           1     159
   2           2     165, 145
   3           3     173, 148, 140
   4           4     176, 155, 140, 135
   5           5     180, 157, 141, 134, 130
   6           14    254, 254, 254, 252, 249, 243, 230, 196, 177, 153, 140, 133, 130, 129
   ==========  ====  ===============================================================

5. Every token from ONE upward codes its sign at probability 128.

EOB is only coded with ``eob check`` set (other EOB beats are invalid). A token
thus gives 1 to 22 bins.

The Pareto memory holds row ``r`` (0 to 254) in word ``r``, with ``Qi`` in byte
``i``. Its contents are the host's, and the engine uses them as stored (a 0
gives a split of 1 in the coder).

Boolean coder
-------------

The coder is VP9's boolean encoder. Its state is ``low`` (32 bits), ``range``
(8 bits) and ``count``. At the start of a frame ``low = 0``, ``range = 255``,
``count = -24``, and the coder codes one 0 at probability 128 before the first
header bin. To code bit ``b`` at probability ``p``:

    split = 1 + ((range - 1) x p) / 256
    b = 0: range = split; b = 1: low = low + split, range = range - split
    shift = number of leading zeros of range in 8 bits
    range = range << shift, count = count + shift

When ``count`` reaches 0 or more, one byte leaves the coder. With
``offset = shift - count``, a carry out of ``low << (offset - 1)`` past bit 31
adds 1 to the bytes already out, as a carry through every trailing 0xFF byte
(each becomes 0x00) into the last byte that is not 0xFF. The byte is bits 31 to 24
of ``low << offset``, then ``low = (low << offset) mod 2^24``, ``shift = count``
and ``count = count - 8``. Finally ``low = low << shift``.

The RTL resolves carries by holding the last byte that is not 0xFF and a
32-bit count of the 0xFF bytes behind it, so that no byte leaves the block
before it is final.

After the last token bin of pass 2, the coder codes 32 zeros at probability 128.
When the last byte is then of the form 110xxxxx (``byte & 0xE0 = 0xC0``), one 0x00
byte is added. The initial bin and the 32 final bins are not counted in
``PASS2_BINS``.

Output
------

The bytes are packed into 64-bit words in order, first byte in bits 7 to 0.
Every word but the last has ``m_bs_tkeep`` 0xFF. The last word carries
``m_bs_tlast`` and sets ``m_bs_tkeep`` bit ``i`` for each byte ``i`` that holds
data, from bit 0 up. Unused bytes of the last word are zero. The output buffer
is a FIFO of 2,048 bytes, 256 words, in ``u_out_buffer``.

Units
-----

One module a file. The cell counts of the first synthesis are in the run
records.

=================  ========================================================================
module             function
=================  ========================================================================
despina_ec         top: memories, clock gates, reset synchronizers, memory port muxes
token_input        AXI4-Stream skid buffer, beat decode, context index, validity
count_update       clear sweep, read-modify-write of the five counts, bank select
node_counts        branch pair of a node from its count word
search_array       ML estimate, window network, K + 1 evaluators, argmin
ml_estimate        pipelined divider and window start
window_network     two K-wide cost windows per group, aligned and broadcast
candidate_eval     n0 x cost(c) + n1 x cost(256 - c) + update cost, two stages
update_cost        flag and delta-length cost of one candidate
argmin_reduce      tree over K totals, running minimum with the old total
header_bins        flag and delta bins of every node
bin_expand         token to bins through P0 to P2 and the Pareto row
bool_encoder       boolean coder and carry resolution
stream_output      byte packing, output FIFO, AXI4-Stream master
encode_path        header_bins, bin_expand, bool_encoder and stream_output together
sequencer          phases, node and address counters, clock gate enables, decisions,
                   statistics
register_port      request/acknowledge on cfg_clk, crossing, register file, interrupt
sram_256x128       count bank wrapper (fakeram_256x128)
sram_256x64        probability, Pareto and output wrapper (fakeram_256x64)
clock_gate         ICG wrapper (ICGx1, test enable on ``scan_en``)
sync_cell          two-stage synchronizer
reset_sync         reset synchronizer, assertion and release both synchronous
=================  ========================================================================

``CANDIDATES`` (K) is a parameter of ``despina_ec`` and ``search_array``. A
node takes ``ceil(32/K)`` cycles.

Search array port
~~~~~~~~~~~~~~~~~

=================  ===  =====  ================================================
signal             dir  width  meaning
=================  ===  =====  ================================================
clk                in   1      gated search clock
rst                in   1      synchronous reset, active high
node_valid         in   1      a node is issued, at most once every ceil(32/K) cycles
node_index         in   11     node number
branch_zero        in   20     n0
branch_one         in   21     n1
old_prob           in   8      old probability, 1 to 255
decision_valid     out  1      exactly LATENCY cycles after node_valid
decision_index     out  11     node number
decision_prob      out  8      chosen probability
decision_update    out  1      chosen probability differs from old_prob
=================  ===  =====  ================================================

``LATENCY`` is a local parameter of ``search_array``, 14 + clog2(K) + ceil(32/K) (21 at K = 8), at most 26, so
that a decision is written within 32 cycles of its count read.

Search schedule
~~~~~~~~~~~~~~~

The sequencer reads the count word and the current probability word of node
``n`` in cycle 0 and issues the node to the search array in cycle 2. The
decision enters the updated word register and is written to
``u_prob_updated`` in the cycle after ``decision_valid``. The updated word
register is loaded from the current word at each node whose byte is 0 in its
word, so every word is written once for each of its nodes, the last write
holding all eight decisions.

Memories
--------

All eight memories are the kit's single-port fakeram views, one access a cycle.
Read data is valid in the cycle after the read and is not held. A write does not
return data.

=================  ===============  ===============================================
instance           cell             contents
=================  ===============  ===============================================
u_count_bank0..3   fakeram_256x128  counts of transform size 0 to 3, words 0 to 131
u_prob_current     fakeram_256x64   current probabilities, words 0 to 197
u_prob_updated     fakeram_256x64   chosen probabilities
u_pareto           fakeram_256x64   Pareto rows 0 to 254
u_out_buffer       fakeram_256x64   output FIFO
=================  ===============  ===============================================

Memory owners by phase:

=================  ===============  =========  ===============  ===================
memory             idle             clear,     search           header, pass 2,
                                    pass 1                      flush
=================  ===============  =========  ===============  ===================
count banks        register port    counts     sequencer read   none
u_prob_current     register port    none       sequencer read   header read
u_prob_updated     register port    none       sequencer write  header, pass 2 read
u_pareto           register port    none       none             pass 2 read
u_out_buffer       none             none       none             output FIFO
=================  ===============  =========  ===============  ===================

A register access to a memory while the engine is busy is acknowledged, writes
nothing, reads zero and sets ``STATUS.ACCESS_ERROR``.

Clocks, resets and modes
------------------------

``clk`` (943 ps) and ``cfg_clk`` (5 ns) are asynchronous. The crossings are the
register port handshake, with its data held stable across it, the interrupt,
and ``rst_n`` sampled on ``cfg_clk`` so that the register port knows when the
core is in reset.
Each is a two-stage synchronizer (``sync_cell``) on the control signal, and the
data it qualifies is held stable from before the control signal changes until
after its acknowledgement.

Each domain has its own reset synchronizer (``reset_sync``). The pin is
sampled by two flip-flops and the result is registered once more to drive the
domain's synchronous reset, so assertion and release both reach every flip-flop
and clock gate at one clock edge, as a single-cycle timed path. Every flip-flop
has a synchronous reset or none. While ``scan_mode`` is 1 the synchronizer is
bypassed and the pin drives the reset directly.

While a domain's reset is asserted, every clock gate of the domain is forced
open, so that the registers behind it see the reset. ``s_tok_tready`` and
``m_bs_tvalid`` come straight from registers that the synchronized core reset
clears, so they fall at the edge at which the core logic enters reset (the
fourth ``clk`` edge after the pin falls) and no stream beat passes while the
logic behind it is in reset. They are not gated by the pin itself, because the
path from ``rst_n`` through a gate to ``m_bs_tvalid`` would have 65 ps left of
the cycle after the 380 ps input and 470 ps output budgets and the 28 ps
uncertainty. ``reg_ack`` and ``reg_rdata`` are ANDed with ``cfg_rst_n``, whose
budgets leave over 400 ps, so they fall with that pin without waiting for a
clock.

===========  ========================  ===============================================
reset        minimum length            effect
===========  ========================  ===============================================
rst_n        8 cycles of clk and       engine to idle, counters, status, control and
             1.5 cycles of cfg_clk     statistics cleared, token input and output FIFO
                                       emptied; memories keep their contents
cfg_rst_n    8 cycles of cfg_clk       register handshake state cleared; ``reg_ack``
                                       low at once; ``reg_irq`` falls by the fifth
                                       ``cfg_clk`` edge after the pin falls and stays
                                       low while the pin is low
===========  ========================  ===============================================

The 1.5 cycles of ``cfg_clk`` let the register port sample every core reset.
The two bounds of ``rst_n`` are equal at the rated clocks (7.5 ns), and the
second is the longer one wherever ``clk`` runs faster or ``cfg_clk`` slower
than rated. Eight cycles covers the two synchronizer stages, the distribution
register, the clock gate latches and the gated registers' first edge, with
three cycles of margin. The outcome of a register request that a reset interrupts is given in
the interface document.

Two modes are timed. ``func`` has ``clk`` at 943 ps and ``cfg_clk`` at 5 ns,
with ``scan_en`` and ``scan_mode`` at 0. ``shift`` has both clocks at 10 ns,
with ``scan_en`` and ``scan_mode`` at 1. The clock gates' test enable is
``scan_en``, so during capture (``scan_en`` at 0) every gate follows its
functional enable and a stuck enable is observable.

Clock gating
------------

Seven clock gates split the two clocks into branches. They are ICG cells behind
the ``clock_gate`` wrapper, placed together at the root of their clock's tree,
and each branch's tree is built below its gate. Six gates split ``clk``:

==============  =========================================  ===========================================
gate            clocks                                     open during
==============  =========================================  ===========================================
u_gate_control  sequencer, register file, token input      every phase but idle, a register request
                                                           from its synchronized arrival to the end of
                                                           its acknowledge, a pending start, and the
                                                           settling count of the register file after
                                                           a core reset
u_gate_count    count_update, node_counts, count banks     clear, pass 1, search, count bank access
u_gate_search   search_array                               search, whose last cycle writes the last
                                                           decision
u_gate_table    u_prob_current, u_prob_updated, u_pareto   search, header, pass 2, flush, table access
u_gate_encode   header_bins, bin_expand, bool_encoder      header, pass 2, flush
u_gate_output   stream_output, u_out_buffer                header, pass 2, flush
==============  =========================================  ===========================================

Each ``clk`` gate's enable is a register that is written one cycle ahead of the
edges it lets through. The enable of ``u_gate_control`` is the only one on the
free clock. It is set by the core reset, by the busy flag and by the control
wake signal of the register port, which is the synchronized request level
ORed with the register file's own work (a request in progress, a pending start,
or the settling count). A register request therefore reaches the register file
one ``clk`` cycle later than it would without the gate. The five unit enables
are registers of the sequencer on the control clock. They can change only while
that clock runs, because a phase change and a memory access from the register
port both keep ``u_gate_control`` open. A memory is clocked by the gate of the
unit that accesses it. For a register access to a count bank or to one of the
three table memories, the register file raises its memory request two cycles
ahead of the chip enable, and the gate passes every edge from the one before
the chip enable until the request falls.

The seventh gate, ``u_gate_config``, sits in the register port and clocks the
``cfg_clk`` handshake registers: the request level, ``reg_ack``, the read data,
the held request and the retry flag. Its enable is combinational, the OR of the
synchronized ``cfg_clk`` reset, ``reg_req``, the request level, ``reg_ack`` and
the retry flag. Every condition that can change one of those registers contains
one of these terms, so the port answers in exactly the cycles of an ungated one.
The ICG's latch holds the enable through the high phase of ``cfg_clk``.

Only these flip-flops see every clock edge:

===========  ======================================================  =====
clock        always-on flip-flops                                    count
===========  ======================================================  =====
clk          core reset synchronizer (two stages and the             6
             distribution register), request synchronizer (two
             stages), control enable register
cfg_clk      configuration reset synchronizer (three), acknowledge,  10
             core reset and interrupt synchronizers (two each),
             ``reg_irq``
===========  ======================================================  =====

Idle is the engine in its idle phase with no register traffic. Every gate is
then closed, so only the clock root net, the gate cells and these 16 flip-flops
toggle. A host that polls a register keeps ``u_gate_control`` open for most of
each transfer.

The synchronized reset of a domain is ORed into the enable of every gate of that
domain after the enable register, so each gate passes the edge after the reset
asserts, and the registers behind it see the reset at the same edge as the
always-on ones. Synthesis adds fine-grained gates on register enables below the
seven, and every gate's test enable is ``scan_en``, so during shift every gate
is open. At least 85% of the flip-flops sit behind a gate.

Floorplan
---------

The die is sized from the synthesized area at a starting utilization of 46%,
counted as standard-cell and macro area over the core area, and is fixed at RTL
freeze. The macros take 8,427 um2 (four count banks of 16.72 x 84.0 um and four
256x64 macros of 16.72 x 42.0 um). At the planned 50,000 cells of about
0.115 um2 each, the core comes to (5,750 + 8,427) / 0.46, about 31,000 um2. The
east column of four 42 um macros, with a pin gap between stacks, sets the core
height at about 180 um, and the area then sets the width at about 172 um, an
aspect ratio (height to width) of about 1.05. The figures of the first
synthesis replace these estimates in the run records.

The data flows from west to east.

- West. The four count banks form a 2 x 2 block in two columns, mirrored so that
  their pins face a shared channel about 30 um wide that holds the token input,
  count update and node counts. The token pins enter through a gap at
  mid-height between the two banks of the edge column.
- Centre. The search array fills the centre: ML estimate, window network and cost
  table, the K + 1 evaluators, and the argmin tree ending near the decision
  logic. This region is wire-bound, because the two windows and the branch pair
  are broadcast to every evaluator.
- East. The four 256x64 macros stand in one column with pins facing west, from
  north to south ``u_prob_current``, ``u_prob_updated``, ``u_pareto`` and
  ``u_out_buffer``. The encode path lies between this column and the centre.
  The bitstream pins cross the column through a gap beside the output buffer.
- North. Sequencer and register port, under the register pins.
- South. Clock root, reset synchronizers and scan pins.

Macros in a stack abut apart from the pin gap, and keep a halo only on the pin
side, wide enough for the five hold buffers that each fakeram input may need.
Signals route on M1 to M7. The grid has M1 and M2 rails, M5 straps over the
macros to reach their M4 supply pins, M6 and M7 straps, and M8 and M9 straps at
the accelerator's pitch. For IR analysis the block is fed only at the
accelerator's bumps, modelled as 16 um pads on a 50 um pitch for each rail,
with feed points on the M9 straps under each pad.

Power
-----

The idle target (idle standard-cell power at most 15% of full load at SS)
rests on the gates at the clock roots and on the flavour choice. The first
measured blocks missed it by a wide margin, mainly through leakage at SS and
the ungated top of the clock tree (design review, finding R5). At SS and 100 C
an LVT inverter leaks about 6 nW, an RVT one about 1 nW and an SLVT one about
39 nW. RVT is therefore the base flavour. Synthesis maps to RVT and LVT only,
the clock tree is built of RVT buffers, and the timing repairs after placement,
after the tree and on the routed block may use SLVT only on failing paths. After
timing closure a leakage recovery step moves cells with slack toward RVT while
setup and hold keep a stated margin. Each LVT and SLVT cell is charged to the
idle budget below.

================================  ==========================================
item                              idle budget
================================  ==========================================
clock root and always-on flops    the root net, the seven gate cells and the
                                  16 always-on flip-flops
leakage                           RVT base; each LVT cell about 5 nW and each
                                  SLVT cell about 38 nW over RVT
target                            idle at most 15% of the sustained workload
================================  ==========================================

Static IR drop is analysed twice against the 3% limit: with the activity of the
whole sustained workload, and with the activity of the search phase alone,
because the search is about 8% of a frame but draws about twelve times the
average current in the centre of the block.
