Despina-EC interface
====================

This document gives what is seen at the ports and registers of ``despina_ec``.
The function behind them is in the Despina-EC specification.

Ports
-----

=================  ===  =====  =========  ====  ==================================================
port               dir  width  clock      edge  function
=================  ===  =====  =========  ====  ==================================================
clk                in   1                 S     core clock, 943 ps
rst_n              in   1      async      S     core reset, active low
s_tok_tdata        in   64     clk        W     one token a beat
s_tok_tvalid       in   1      clk        W
s_tok_tlast        in   1      clk        W     last beat of a pass
s_tok_tready       out  1      clk        W
m_bs_tdata         out  64     clk        E     bitstream, first byte in bits 7:0
m_bs_tkeep         out  8      clk        E     bytes that hold data
m_bs_tvalid        out  1      clk        E
m_bs_tlast         out  1      clk        E     last word of a frame
m_bs_tready        in   1      clk        E
cfg_clk            in   1                 N     register clock, 5 ns, asynchronous to clk
cfg_rst_n          in   1      cfg_clk    N     register port reset, active low, asserted from
                                                a cfg_clk register, released at any time
reg_req            in   1      cfg_clk    N     four-phase request
reg_we             in   1      cfg_clk    N     1 for a write
reg_addr           in   12     cfg_clk    N     32-bit word address
reg_wdata          in   32     cfg_clk    N
reg_ack            out  1      cfg_clk    N     acknowledge
reg_rdata          out  32     cfg_clk    N     valid while reg_ack is 1
reg_irq            out  1      cfg_clk    N     interrupt, level, active high
scan_en            in   1                 S     scan shift enable
scan_mode          in   1                 S     test mode
scan_in            in   16                S     chain 0 on cfg_clk, chains 1 to 15 on clk
scan_out           out  16                S
=================  ===  =====  =========  ====  ==================================================

Both streams follow AXI4-Stream. A beat passes in a cycle in which ``tvalid`` and
``tready`` are both 1. ``s_tok_tready`` is 1 in at most every second cycle in
pass 1, and only in pass 1, in the header phase and in pass 2. Once
``m_bs_tvalid`` is 1 it stays 1 with its data unchanged until the beat passes,
except that a core reset drops it. Both ``s_tok_tready`` and ``m_bs_tvalid``
fall at the fourth ``clk`` edge after ``rst_n`` falls, when the synchronized
reset reaches the core logic, and stay low until the engine runs again. A
handshake at that edge itself still passes its beat or word, but the frame is
abandoned all the same and ``STATUS.DONE`` is not set. At the same edge
``m_bs_tlast`` is set to 0 and ``m_bs_tkeep`` to 0x01, and they hold those
values until the first word of the next frame is offered.

Register handshake
------------------

A transfer is a four-phase handshake on ``cfg_clk``.

1. The host sets ``reg_addr``, ``reg_we`` and ``reg_wdata`` and raises ``reg_req``.
   They must stay stable while ``reg_req`` is 1.
2. The block carries out the access in the core domain and raises ``reg_ack``.
   For a read, ``reg_rdata`` is valid from that cycle while ``reg_ack`` is 1.
3. The host lowers ``reg_req``.
4. The block lowers ``reg_ack``. The host may raise ``reg_req`` again in the cycle
   after it sees ``reg_ack`` at 0.

``reg_rdata`` is 0 while ``reg_ack`` is 0. A transfer takes 8 to 9 cycles of
``cfg_clk``, most of it in the synchronizers of the two crossings. They are
counted from the edge after which ``reg_req`` rises to the first edge that
samples ``reg_ack`` at 0, with a host that lowers ``reg_req`` in the cycle after
it sees ``reg_ack`` at 1. Transfers are carried out one at a time and in order,
so two requests never meet in the block.

The core carries out each request in a single ``clk`` cycle, after ``reg_req``
has risen and before ``reg_ack`` rises. A write takes effect and a read samples
its register in that cycle. Where a request meets the engine's own work, the
outcome below is stated against that cycle. Seen at the ports, an event of the
engine in a cycle before ``reg_req`` rose comes before the request, one in a
cycle after ``reg_ack`` rose comes after it, and one in between can fall on
either side.

For 31 cycles of ``clk`` after the core reset ends, the core takes no request,
so that an acknowledge still in flight from before the reset has settled. The
outcome of a transfer that a reset meets is given in the Resets table below.

Register map
------------

Addresses are 32-bit word addresses. Reserved addresses read 0 and ignore
writes. In STATUS, IRQ_ENABLE and CONFIG the bits that the table does not list
read 0 and ignore writes, as do bits 31:2 of CTRL.

===========  ================  ======  =================================================
address      name              access  contents
===========  ================  ======  =================================================
0x000        CTRL              W       bit 0 START, bit 1 KEEP_COUNTS; reads 0
0x001        STATUS            R/W1C   bit 0 BUSY (read only), bit 1 DONE,
                                       bit 2 ACCESS_ERROR, bit 3 TOKEN_ERROR,
                                       bits 6:4 PHASE (read only)
0x002        IRQ_ENABLE        R/W     bit 0 DONE, bit 1 ERROR
0x003        CONFIG            R       bits 3:0 K (``CANDIDATES``)
0x004        UPDATED_NODES     R       nodes updated by the last search
0x005        FRAME_BYTES       R       bytes of the frame's bitstream
0x006        PASS1_BEATS       R       beats accepted in pass 1
0x007        PASS1_CYCLES      R       cycles from the first to the last beat of
                                       pass 1, plus 2
0x008        SEARCH_CYCLES     R       cycles from the first count read of the search
                                       to the last decision written, plus 1
0x009        DECISION_LATENCY  R       largest count-read-to-write latency of a node,
                                       in cycles
0x00A        PASS2_BINS        R       bins of the header and of pass 2
0x00B        PASS2_CYCLES      R       cycles from the first to the last of those bins
                                       entering the coder, plus 2
0x100-0x2FF  PROB_CURRENT      R/W     word ``w`` bits 31:0 at 0x100 + 2w, bits 63:32
                                       at 0x101 + 2w
0x300-0x4FF  PROB_UPDATED      R/W     the same layout
0x500-0x6FF  PARETO            R/W     the same layout
0x700-0xF3F  COUNTS            R/W     context index ``i`` (tx x 132 + context),
                                       bits 32j + 31 to 32j of its count word at
                                       0x700 + 4i + j
===========  ================  ======  =================================================

PHASE is 0 idle, 1 clear, 2 pass 1, 3 search, 4 header, 5 pass 2, 6 flush,
and it is 0 exactly when BUSY is 0. ``reg_irq`` is ``(DONE and IRQ_ENABLE bit
0) or ((ACCESS_ERROR or TOKEN_ERROR) and IRQ_ENABLE bit 1)``, passed to
``cfg_clk`` through a synchronizer, so it follows a change of those bits by the
fifth ``cfg_clk`` edge after the change.

START sets BUSY and clears DONE, and leaves ACCESS_ERROR and TOKEN_ERROR as
they are. BUSY falls and DONE is set at the same edge, the one at which the
last output word passes, so a read never returns both bits at 1, and returns
both at 0 only after DONE has been cleared by a write.

The statistics registers 0x004 to 0x00B are cleared by START, count up during
the frame and never go back. Each holds its final value of the frame once the
part that it measures is over:

=======================================  =====================================
registers                                final from
=======================================  =====================================
PASS1_BEATS, PASS1_CYCLES                the search (PHASE 3)
UPDATED_NODES, SEARCH_CYCLES,            the header (PHASE 4)
DECISION_LATENCY
PASS2_BINS, PASS2_CYCLES                 the flush (PHASE 6)
FRAME_BYTES                              DONE
=======================================  =====================================

Where accesses meet
-------------------

The engine and the register port share the memories, the STATUS bits and the
statistics registers. The outcome does not depend on which memory an access
reaches or in which phase it arrives. In particular it is the same whether or
not the engine uses that memory in the phase (the owners by phase are given in
the specification).

==========================================  ===========================================
case                                        outcome
==========================================  ===========================================
access to a memory window (PROB_CURRENT,    refused. It is acknowledged, a write
PROB_UPDATED, PARETO, COUNTS) while BUSY,   changes nothing, a read returns 0 and
in clear, pass 1, search, header, pass 2    ACCESS_ERROR is set. The engine's own
or flush                                    accesses, the memories and the bitstream
                                            are as without the request.
START while BUSY                            ignored; sets ACCESS_ERROR
START or memory access that meets the end   refused as while BUSY when it is carried
of a frame                                  out in the cycle in which the last word
                                            passes or earlier. Carried out later, it is
                                            served as in idle, and a START starts the
                                            next frame. It is never both. Between the
                                            rise of ``reg_req`` and the rise of
                                            ``reg_ack`` the order is free.
write to STATUS that clears a bit which     the set wins and the bit stays 1. A bit
the engine sets in the same cycle           set in an earlier cycle is cleared, and
                                            one set in a later cycle stays 1.
read of STATUS or of a statistics           every bit comes from the one cycle in
register while the engine changes it        which the read is carried out. A read of
                                            PASS1_BEATS in pass 1 lies between the
                                            count of beats that passed before
                                            ``reg_req`` rose and the count that passed
                                            before ``reg_ack`` rose.
write to a half of a 64-bit word            the other half keeps its value (the block
                                            reads, merges and writes the word)
write to one lane of a count word           the other lanes keep their values
token beat offered outside the passes       not accepted (``s_tok_tready`` is 0) until
                                            the engine reaches the pass
==========================================  ===========================================

Resets
------

=================================  ==============================================================
event                              outcome
=================================  ==============================================================
rst_n low during a frame           the frame is abandoned; ``s_tok_tready`` and ``m_bs_tvalid``
                                   fall at the fourth ``clk`` edge after the pin falls (a beat
                                   or word may still pass at that edge or before it); the engine
                                   is idle after the reset; words not yet sent are lost; memory
                                   contents are kept, and ``u_prob_updated`` may hold part of
                                   the frame's decisions
rst_n low while a request is       the register port samples ``rst_n`` on ``cfg_clk`` through its
pending                            own synchronizer. An acknowledge that rises at one of the
                                   first three ``cfg_clk`` edges after ``rst_n`` falls completes
                                   the transfer as before the reset, and a register it wrote is
                                   cleared by the reset like any other. A request not
                                   acknowledged by then is carried out again once the core reset
                                   has ended and is acknowledged only after that, so it takes
                                   effect exactly once after the reset. From the fourth edge
                                   until the third edge after ``rst_n`` rises, ``reg_ack`` does
                                   not rise.
rst_n low while an output word     ``m_bs_tvalid`` falls at the fourth ``clk`` edge after the pin
waits (``m_bs_tvalid`` at 1,       falls, whatever ``m_bs_tready`` does. Unless it passes at
``m_bs_tready`` at 0)              that edge, the word is lost and is not offered again.
rst_n low while a token beat       a beat that passes at the fourth ``clk`` edge is dropped with
waits                              the frame, and no beat is accepted after it.
                                   ``s_tok_tready`` stays 0 until the next START reaches pass 1,
                                   which takes the beat then offered as its first.
cfg_rst_n low during a request     ``reg_ack`` and ``reg_rdata`` fall at once and the request is
                                   dropped; a write was carried out whole or not at all (the host
                                   repeats it to be sure; every write can be repeated
                                   safely except START, which is ignored while BUSY);
                                   the core finishes any access it has started. The host lowers
                                   ``reg_req`` before ``cfg_rst_n`` rises.
cfg_rst_n low during a frame, a    no effect on the engine or the streams. A waiting output word
token beat or an output word       stays offered with its data, token beats are taken as without
                                   the reset, and the frame ends with the same bitstream.
                                   ``reg_irq`` falls by the fifth ``cfg_clk`` edge after
                                   ``cfg_rst_n`` falls and stays low while the pin is low.
both resets together (overlapping  both of the above; the engine is idle afterwards and no
low periods)                       request is pending
register request in the first      served normally. It is taken once the reset synchronizer has
cycle after either reset ends      released the domain.
stream ports in the first cycle    a token beat offered then is not accepted, and ``m_bs_tvalid``
after rst_n ends                   stays 0. Both hold until the engine is started again.
=================================  ==============================================================

A reset shorter than the minimum in the specification leaves the block in an
undefined state.
