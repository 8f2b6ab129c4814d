.. ===========================================================================
.. interface.rst  ports, registers and ordering rules
.. ===========================================================================

======================
Ossipee L1D interface
======================

1. Ports of ``l1d``
===================

Every port is sampled or driven on the rising edge of its clock. Outputs come
from registers, except ``fill_ready`` and ``tlbfill_ready``, which are the
inverse of the registered core reset, and ``tlbreq_vpn``, which is a register
gated with ``tlbreq_valid``. Every output field is 0 while
its valid or acknowledge is low. The top's ports are listed below.

============================ ===== ====== ======= ===============================
Port                         Dir   Width  Edge    Meaning
============================ ===== ====== ======= ===============================
``issN_valid`` (N = 0..3)    in    1      north   a load is issued on port N
``issN_base``                in    48     north   base address
``issN_offset``              in    12     north   signed offset, added to base
``issN_size``                in    2      north   2^size bytes (1, 2, 4, 8)
``issN_signed``              in    1      north   sign-extend the data
``issN_age``                 in    8      north   age, smaller is older (mod 256)
``wbN_valid``                out   1      north   writeback of the load issued
                                                  6 edges earlier
``wbN_data``                 out   64     north   data, 0 unless hit
``wbN_hit``                  out   1      north   outcome hit
``wbN_miss``                 out   1      north   outcome miss
``wbN_replay``               out   1      north   outcome replay
``wbN_age``                  out   8      north   the load's age
``fill_valid``               in    1      south   a fill beat is offered
``fill_ready``               out   1      south   the beat is accepted
``fill_line``                in    34     south   PA[39:6] of the line
``fill_vtag``                in    14     south   VA[25:12] of the line
``fill_beat``                in    2      south   chunk number
``fill_data``                in    128    south   chunk data, byte 0 in [7:0]
``miss_valid``               out   1      south   a miss request is offered
``miss_ready``               in    1      south   the request is accepted
``miss_line``                out   34     south   PA[39:6] of the line
``miss_vtag``                out   14     south   VA[25:12] of the line
``tlbreq_valid``             out   1      south   a DTLB miss request
``tlbreq_ready``             in    1      south   the request is accepted
``tlbreq_vpn``               out   36     south   VA[47:12] wanted
``tlbfill_valid``            in    1      south   a refill is offered
``tlbfill_ready``            out   1      south   the refill is accepted
``tlbfill_vpn``              in    36     south   page number
``tlbfill_ppn``              in    28     south   page frame number
``tlbfill_fault``            in    1      south   no translation exists
``reg_clk``                  in    1      west    register port clock
``reg_rst_n``                in    1      west    register port reset, low
``reg_req``                  in    1      west    transfer request
``reg_write``                in    1      west    1 for a write
``reg_addr``                 in    4      west    register number
``reg_wdata``                in    32     west    write data
``reg_ack``                  out   1      west    transfer acknowledge
``reg_rdata``                out   32     west    read data, held with reg_ack
``clk``                      in    1      east    core clock
``rst_n``                    in    1      east    core reset, low
``scan_en``                  in    1      east    scan shift enable
``scan_mode``                in    1      east    test mode
``scan_in``                  in    40     east    chain inputs
``scan_out``                 out   40     east    chain outputs
============================ ===== ====== ======= ===============================

2. Issue and writeback
======================

A load presented with ``issN_valid`` high at edge e is written back on the
same port at edge e + 6 with ``wbN_valid`` high and exactly one of
``wbN_hit``, ``wbN_miss`` and ``wbN_replay``. A port takes one load an edge.
The data is the load's bytes, little-endian, zero- or sign-extended to 64
bits.

The core must keep the ages of the loads in flight unique, and the four loads
issued at one edge within 127 of each other. It issues a replayed load again
at most 12 edges after its writeback. A missed load is issued again at any
later time, and hits once its line has been filled.

The core issues no load on a port that ``CTRL`` disables. A load that replays
for its disabled port keeps writing back with its age, so as retrain owner it
would never time out and would block every other retrain.

3. Fill and miss
================

The miss, fill, DTLB request and refill ports are valid/ready ports. A
transfer happens at an edge where both are high. A valid, once raised, stays
high with its fields unchanged until the transfer.

Each accepted miss request is answered by exactly one fill of that line: four
beats in chunk order 0 to 3. Fills of different lines are not interleaved.
Beats may have gaps between them. The L2 may also send a fill that no request
asked for, such as a prefetch, for a line with no request outstanding. It is
written like any other, into the line's own way if the set holds it. Each accepted DTLB request is answered by
one refill for that page, with ``tlbfill_fault`` set if the page has no
translation.

The L2 and the L2 TLB cancel every request of this core that they have
accepted, and every answer not yet delivered, while the core reset is
asserted. The block asks for each line at most once for each miss queue entry, and
after a core reset a fill that answers an earlier request would be taken for
the answer to a new one.

The L2 TLB must not raise ``tlbfill_valid`` for a request earlier than 20
cycles after the edge at which it accepted that request (``tlbreq_valid`` and
``tlbreq_ready`` both high). For a request accepted at edge A, ``tlbfill_valid``
may first be high at edge A + 20. The DTLB's refused-page record protects a
waiting load only once that load has looked up the DTLB again, and the core's
replay loop is at most 18 cycles, the longest loop that the protocol models
cover.

4. Registers
============

4.1 Transfers
-------------

A transfer is a four-phase handshake on ``reg_clk``. The requester raises
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, and
holds them until ``reg_ack`` is high. It then lowers ``reg_req``, and the
block lowers ``reg_ack``. While ``reg_ack`` is high, ``reg_rdata`` holds the
read value, or 0 for a write, and it is 0 otherwise. The block acknowledges
within 8 ``reg_clk`` cycles when the core domain is out of reset.
``reg_req`` is low while ``reg_rst_n`` is low.

4.2 Register map
----------------

The registers are the following. Other numbers read 0 and ignore writes.

====== =============== ====== ======== =========================================
Number Name            Bits   Reset    Meaning
====== =============== ====== ======== =========================================
0      ``CTRL``        [3:0]  0xF      port enables, bit N for port N
                       [4]    1        bank clock gating, 0 holds clk_en high
                       [31:5] 0        read 0, writes ignored
1      ``CONFLICTS``   32     0        loads replayed for a lost bank or fifth
                                       lookup, wraps; a write clears it
2      ``MISPREDICTS`` 32     0        loads replayed for a mispredict, wraps;
                                       a write clears it
====== =============== ====== ======== =========================================

The counters count loads at their writeback edge, up to 4 an edge. A read
returns a snapshot taken in the core domain when the transfer arrives there.

5. Resets
=========

The minimum lengths are 4 cycles of ``clk`` for ``rst_n`` and 4 cycles of
``reg_clk`` for ``reg_rst_n``. From the first rising edge of ``clk`` after
``rst_n`` falls until the third rising edge after it rises, loads are ignored
and produce no writeback, and ``fill_ready`` and ``tlbfill_ready`` are low.
``miss_valid``, ``tlbreq_valid`` and every ``wbN_valid`` are low over the
same span from the second edge. A load presented at the fourth rising edge
after ``rst_n`` rises is accepted. Fill beats accepted after a core reset are
dropped until a beat 0 arrives.

From the first rising edge of ``reg_clk`` after ``reg_rst_n`` falls,
``reg_ack`` is low. A transfer that is in flight when the register reset is
asserted is abandoned, and a write may or may not have taken effect.

After both resets at their minimum lengths, from any power-up state and at
any phase of the two clocks, ``CTRL`` reads 0x1F and the counters read 0, and
no transfer has been carried out.

A transfer that is in flight when the core reset is asserted is acknowledged
only after the core reset ends, at the third rising edge of ``reg_clk`` after
``rst_n`` rises at the earliest. Its write takes effect, and its read returns
a value taken, after the core reset.

6. Meeting requests
===================

Where two requests meet on one bank, line, set, miss queue entry, DTLB entry
or register, the outcome is the following, or the order is free where the
table says so.

========================================= =====================================
Case                                      Outcome
========================================= =====================================
two loads on one bank, one edge           the older is granted, the younger
                                          replays as a conflict
two loads on one line, one edge           both ask for the bank, as above
line-crossing load, one bank lost         the whole load replays as a
                                          conflict and still blocks younger
                                          loads from the bank it owns
two page-crossing loads, one edge         the older gets the fifth lookup, the
                                          other replays as a conflict
load and fill beat on one bank, one edge  the fill beat wins, the load replays
                                          as a conflict
fill beat writing a set, and a load that  the load reaches B1 at the write
reads that set in B1 after it             edge or later and sees the new
                                          state, because the fill held the
                                          bank in the cycle before
load reading a line whose fill is under   the load misses from beat 0 on, and
way                                       merges with the entry
load missing on a line whose entry is     replay, its line enters nothing,
marked filled                             and the load's other new line is
                                          still entered
two loads missing on one line, one edge   cannot occur, because both need the
                                          line's bank, which grants one
more than two new lines, one edge         the first two in port order are
                                          entered, the others replay
miss queue full                           the load replays
two waiting miss entries                  order of the requests is free
fill of a line already valid in the set   rewrites its own way
retrain and fill last beat, one set,      the fill is written, the retrain
one edge                                  dropped
hit and fill last beat, one set, one edge pseudo-LRU takes the fill's update
retrain in the hold window                the load replays, no retrain, unless
                                          it carries the retrain permission
mispredict while a retrain owner is       the load replays, no retrain, unless
valid                                     it carries the retrain permission
refill and lookup of that page, one       the lookup sees the old entries
cycle
refill of a page already held             rewrites that entry
two loads missing the DTLB, slot free     the older takes the slot
DTLB miss while the slot is busy          the oldest refused page is requested
                                          when the slot frees
faulting refill                           ends the miss, installs nothing
register write and loads in flight        the write takes effect at one edge
                                          between ``reg_req`` rising and
                                          ``reg_ack`` rising
counter read and increment, one edge      the snapshot holds the value before
                                          the increment
counter write and increment, one edge     the counter is 0 afterwards
========================================= =====================================

7. Ports of ``l1d_bank``
========================

Every bank port lies on the bank's strip-side edge. Every input is captured by
a register at the pin edge and every output comes from a register. The inputs
come from the top's launch registers at the strip centre. The bank's ports are
listed below.

==================== ===== ====== =============================================
Port                 Dir   Width  Meaning
==================== ===== ====== =============================================
``clk``              in    1      core clock, ungated
``clk_en``           in    1      root clock gate enable
``rst``              in    1      reset, high, synchronous
``scan_en``          in    1      scan shift enable, test enable of the gates
``scan_in``          in    4      chain inputs
``scan_out``         out   4      chain outputs
``req_valid``        in    1      a load request
``req_pair``         in    1      SRAM A reads chunk + 1
``req_force``        in    1      retrain permission
``req_owned``        in    1      owner valid, retrain only with ``req_force``
``req_set``          in    3      set
``req_chunk``        in    2      chunk
``req_offset``       in    4      first byte in the chunk
``req_ptag``         in    28     physical tag
``req_vtag``         in    14     VA[25:12]
``fill_valid``       in    1      a fill beat
``fill_beat``        in    2      chunk written
``fill_set``         in    3      set
``fill_ptag``        in    28     physical tag
``fill_vtag``        in    14     VA[25:12]
``fill_data``        in    128    chunk data
``rsp_hit``          out   1      hit
``rsp_miss``         out   1      miss
``rsp_mispredict``   out   1      mispredict
``rsp_data``         out   64     8 bytes from the first byte
==================== ===== ====== =============================================

A request launched at edge L (``req_valid`` high after L) is captured at L + 1
and answered after L + 3. The response ports hold their values until the next
response, and the top samples them in the cycle after L + 3. ``clk_en`` must be
high in the cycles after L, L + 1 and L + 2 of every request and fill beat. A
fill beat is written at L + 2. The top never launches a request and a fill
beat to one bank at the same edge.
