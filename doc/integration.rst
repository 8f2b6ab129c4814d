.. ===========================================================================
.. integration.rst  chip integration datasheet of the l1d block
.. ===========================================================================

=========================
Ossipee L1D integration
=========================

The top level ``l1d`` is the four-port load pipeline and 32 KB L1 data cache
of one server core, in ASAP7 at 800 MHz. It is a hard block of 279.504 x
244.080 um that contains eight copies of the hardened bank ``l1d_bank``
(``u_bank0`` to ``u_bank7``), each with two ``fakeram_256x64`` SRAMs. One
copy of ``l1d`` is placed for each core, and every copy uses the same views.
Its function is given in the Ossipee L1D specification and its ports in the
Ossipee L1D interface.

1. Hand-off views
=================

``make views`` builds the hand-off views of both levels from their routed,
filled databases. It runs ``views-l1d_bank``, copies the bank's GDS and then
runs ``views-l1d``. Every stage of the top reads the bank's views, so a
changed bank is taken through its flow first. Every timing model and SPEF is written in an OpenROAD
session of its own for each corner. The top's views are listed in the
following table, and the bank's have the same form under
``build/l1d_bank/views``.

===================================== =========================================
File in ``build/l1d/views``           Content
===================================== =========================================
``l1d.lef``                           abstract, blocked whole up to M7, the
                                      top's own top routing layer, with the
                                      VDD and VSS pins on M9
``l1d_<corner>.lib``                  timing model at SS, TT and FF, from the
                                      routed database with propagated clocks
``l1d.v``                             netlist, with the banks as instances
``l1d_<corner>.spef``                 parasitics of each corner, extracted
                                      with the kit's rules
``l1d.func.sdc``, ``l1d.shift.sdc``   constraints of the two modes (section 4)
``l1d.gds``                           layout, with the banks' GDS merged into
                                      the top's own
===================================== =========================================

The timing models are written without the drivers and loads that the SDC
sets on the ports, because the model would otherwise count the clock port's
driver into every arc. The chip's own drivers and loads apply when the
models are read.

Some figures are estimates. The SRAM macro has a typical-only Liberty
model, so timing through it at SS and FF is an estimate, and its arcs carry
10% of on-chip variation in place of 5%. Power rests on the same model, with
each SRAM taken as 3 mW and read every cycle, and on the flow's own
extraction. The workload draws 95.4 mW at TT, of which 84.0 mW is in the
banks, and the idle standard-cell power is 7.2% of the workload's (Routed
levels and sign-off runs, sections 4 and 5).

2. Pins
=======

The die is 279.504 x 244.080 um. The banks stand in two rows that reach the
north and south edges, and the top's own logic lies in a horizontal strip
of 54 um between them, from y = 95.040 um to y = 149.040 um. The north and
south pins are therefore on M7 over the middle banks, and the west and east
pins on M4 beside the strip. Pins of each group are in bit order.

The pin groups are given in the following table. Spans on the north and
south edges are along x, and on the west and east edges along y.

========== ====================================== ====== ===== ================== =====
Group      Ports                                  Edge   Layer Span (um)          Pins
========== ====================================== ====== ===== ================== =====
issue      ``iss0_*`` to ``iss3_*``               north  M7    78.261 to 139.752  288
writeback  ``wb0_*`` to ``wb3_*``                 north  M7    139.752 to 201.243 304
L2         ``fill_*``, ``miss_*``, ``tlbreq_*``,  south  M7    69.876 to 209.628  335
           ``tlbfill_*``
register   ``reg_*``, with ``reg_clk`` and        west   M4    100.440 to 143.640 73
           ``reg_rst_n``
control    ``clk``, ``rst_n``, ``scan_en``,       east   M4    100.440 to 143.640 84
           ``scan_mode``, ``scan_in``,
           ``scan_out``
========== ====================================== ====== ===== ================== =====

The north and south pins are 0.032 x 0.3 um, spread evenly over the M7
tracks (0.064 um pitch) of their span that keep clear of the M7 supply
straps. The west and east pins have at least two tracks between pins.

The exact place of each pin is read from the abstract. Each ``PIN`` entry
holds its layer and a ``RECT`` in um from the die's lower-left corner, for
example:

.. code-block:: sh

   sed -n '/PIN wb0_data\[0\] *$/,/END wb0_data\[0\] *$/p' build/l1d/views/l1d.lef

3. Power
========

The supplies are ``VDD`` and ``VSS``, with pins on the M9 straps. The strip
has the bank's own grid of M1 and M2 rails and M5 and M6 straps, and the
M7, M8 and M9 straps span the whole die. The strip's M6 straps stop at the
banks, whose own M6 straps are their supply pins, and the M7 straps land on
them. The straps are given in the following table.

===== ========== ============ ========== =========== ====================
Layer Width (um) Spacing (um) Pitch (um) Offset (um) Extent
===== ========== ============ ========== =========== ====================
M1    0.018      rail         0.54       0           strip, on the rows
M2    0.018      rail         0.54       0           strip, on the rows
M5    0.12       0.072        5.4        0.30        strip
M6    0.288      0.096        5.4        0.513       strip, bank pins
M7    0.544      0.192        10.8       2.0         die
M8    1.6        0.4          10.8       4.0         die
M9    1.6        0.4          10.8       4.0         die, supply pins
===== ========== ============ ========== =========== ====================

The IR analysis assumes that the block is fed at the core's bumps. Each
rail's bumps lie on a 50 um grid, the VDD grid centred on the die and the
VSS grid moved by 25 um in x and in y. Each bump has a 16 um pad, and the
sources are points every 4 um along each M9 strap of the rail under the
pad, which gives 25 VDD bumps with 160 points and 24 VSS bumps with 144
points. The M8 and M9 pitch of 10.8 um puts a strap of each rail under
every pad. The points are written by ``scripts/bump_sources.tcl`` from the
floorplan into the ``[power]`` sources of the top's sign-off configuration.
The pad size is an assumption, since the specification gives only the
pitch (Ossipee L1D specification, section 9.2). A chip whose bumps differ
from this pattern must repeat the analysis with its own sources.

The static drop limit is 3% a rail in all, split as 1% inside the bank and
2% at the top, because the two drops add. The last measured drops are given
in the following table.

====== ======= ======= ====== ================================================
Level  VDD     VSS     Limit  Run
====== ======= ======= ====== ================================================
bank   0.18%   0.20%   1%     sign-off on bank-route-4 (Routed levels and
                              sign-off runs, section 3)
top    0.92%   1.11%   2%     sign-off on top-55 (same record, section 4)
====== ======= ======= ====== ================================================

The two drops add to 1.10% on VDD and 1.31% on VSS.

4. Clocks
=========

The block has two clocks, asynchronous to each other, and two modes.

=========== ========== ============= ============ =============================
Clock       Port edge  ``func``      ``shift``    Domain
=========== ========== ============= ============ =============================
``clk``     east       1.25 ns       10 ns        core, banks and most of the
                                                  top
``reg_clk`` west       10 ns         10 ns        register port side
=========== ========== ============= ============ =============================

Both modes use 35 ps of setup and 8 ps of hold uncertainty and 5% of
on-chip variation. In ``shift`` both clocks come from the tester. Every
path between the clocks is a handshake level through a two-flop
synchronizer or held data that the handshake qualifies, so it is bounded to
1.25 ns without a hold check.

Port budgets count from the mean clock arrival at the top's registers and
are given in the following table. Every input has a minimum delay of 0, and
the SDC times every port with a ``BUFx4_ASAP7_75t_L`` driver and a 4 fF
load.

================================== ======== ============== ===============
Ports                              Clock    Input delay    Output delay
================================== ======== ============== ===============
issue                              clk      560 ps         n/a
writeback                          clk      n/a            680 ps
fill, miss, DTLB request, refill   clk      500 ps         500 ps
scan in ``func``, chains 0 to 38   clk      625 ps         625 ps
register port, chain 39            reg_clk  5,000 ps       5,000 ps
every port in ``shift``            own      5,000 ps       5,000 ps
================================== ======== ============== ===============

The mean is the top's own registers'. Timed flat, the mean takes in the
banks' registers, which sit about 16 ps later at FF (the feed offset
below), so every register input that an input port reaches within 20 ps of
hold at FF has a delay cell in front of it (216 in run top-60). A parent
that counts the budgets from its own registers' mean should check input
hold against that margin.

An output delay is the time that the outside takes after the port, so the
writeback outputs are valid within 570 ps of the clock edge and the L2
outputs within 750 ps.

``clk`` enters at the east edge. The tree builder clocks the top's registers
and clock gates with a BUFx12 root and BUFx4, BUFx8 and BUFx12 buffers, and
every gated branch that runs early of the median branch gets delay cells at
its gate's clock pin. The bank clock pins are kept off that tree. A separate
feed of BUFx12 buffers starts beside the clock port, runs as a trunk along
the strip to its centre, splits into halves and ends in one buffer under
each bank column, which drives its north and south bank. Each bank's
``clk`` pin is fed early by the bank's own insertion, taken as the midpoint
of the earliest and latest clock tree paths in the bank's timing view. The
feed is trimmed in rounds to within 10 ps of the top registers' mean, and
its nets are routed at double spacing (``clock_feed`` rule). The tree
trims it on estimated wires, and the routed feed extracts at less than half
the estimate's resistance, so the banks come out up to 40 ps early at SS.
The top's timing ECO stage therefore measures each bank's offset again on
the extracted route and, when the mean of the eight lies more than 10 ps
early, puts delay cells ahead of the feed's root buffer ``clkfeed``, routed
under the same rule. Flat timing judges the offset of each bank's register
mean at SS and FF against the specification's 30 ps.

The insertion figures in the run records are given in the following table.
All rows are from runs before run release-3.

=============================== =============== =============== =======================
Figure                          SS              FF              Run
=============================== =============== =============== =======================
Bank tree, min, mean and max    298, 324, 363   172, 188, 215   bank route-2, placement
                                ps              ps              estimate
Bank view, clock tree paths     272.8 to 343.9  161.7 to 208.4  bank view of the global
                                ps              ps              route, read by top-54
Top registers, mean latency     315.5 ps        190.5 ps        top route-1b, placement
                                                                estimate
Register skew, bank and top     66.9, 52.3 ps   n/a             bank-route-4, top-55
Bank feed offset after routing  +31.6 ps worst  +36.2 ps worst  top-55
=============================== =============== =============== =======================

The figures come from the following run records, in the order of the rows:

* Runs route-1 and route-2 (``l1d_bank`` to GDS), section 2
* First pass to routing and GDS, section 4
* Run route-1 (top level from placement to GDS), section 2
* Routed levels and sign-off runs, sections 3 to 5

For the views of run release-3 (commit eb67175), the bank's insertion is
298.6 ps at SS and 179.5 ps at FF (the midpoint that the top's tree read
from the bank's views), and the mean latency from ``clk`` to the top's
registers is 551.8 ps at SS and 328.3 ps at FF after the top's ECO stage,
which put two feed delay cells ahead of the bank feed's root.

For run top-64 (commit 6de1203, on release-3's bank), the top's report
after its ECO stage gives a mean latency from ``clk`` to the top's
registers of 557.2 ps at SS and 331.5 ps at FF, with two feed delay cells
and 426 port hold delay cells; flat timing puts each bank's register mean
+3.1 to +18.7 ps from the top registers' mean at SS and +5.1 to +15.3 ps
at FF (``runs/closure.rst``, section 12.4).

Run release-4, the clean-clone ``make signoff`` of the release (section 13
of the same record), rebuilt every view with the same content as
release-3's bank and top-64's top, so these figures stand for release 1.0.

For run release-5 (commit 7d8dfad), the top's report
after its ECO stage gives a mean latency from ``clk`` to the top's
registers of 562.6 ps at SS and 334.7 ps at FF, with two feed delay cells
and 484 port hold delay cells. Flat timing puts each bank's register mean
+7.6 to +14.6 ps from the top registers' mean at SS and +9.0 to +14.6 ps
at FF (``runs/closure.rst``, section 15).

For run release-6 (commit dcc1da8, the current views, which runs release-7
and release-8 kept), the top's report after its ECO stage gives a mean
latency from ``clk`` to the top's registers of 560.2 ps at SS and 334.7 ps
at FF, with two feed delay cells and 393 port hold delay cells. Flat
timing puts each bank's register mean +9.3 to +13.0 ps from the top
registers' mean at SS and +7.1 to +12.6 ps at FF (``runs/closure.rst``,
section 16).

5. Resets
=========

``rst_n`` resets the core domain and ``reg_rst_n`` the register port side.
Both are active low, asserted asynchronously and released through a
two-stage synchronizer in their own domain. Each also goes through a
synchronizer in the other domain, through which the register side sees the
core reset and the core side the register reset. Every other register resets synchronously. The pins need
no timing to their clocks beyond a delay of at most 1.25 ns to their
synchronizers, and no removal or hold check applies. With ``scan_mode`` high
the synchronized resets follow the pins directly.

The minimum lengths are given in the following table (Ossipee L1D
specification, section 7.2).

============== ===================== =========================================
Reset          Minimum length        What the length covers
============== ===================== =========================================
``rst_n``      4 cycles of ``clk``   assertion reaches the bank's registers
                                     at the fourth edge
``reg_rst_n``  4 cycles of           the register side holds the true
               ``reg_clk``           acknowledge level afterwards
============== ===================== =========================================

After ``rst_n`` rises, the first load accepted is the one presented at the
fourth rising edge of ``clk``.

A reset of one domain alone acts as follows.

============== ===============================================================
Reset          Effect
============== ===============================================================
core alone     Every core register is reset, the cache and DTLB are empty
               afterwards, and ``CTRL`` returns to 0x1F with the counters
               at 0. A register transfer in flight is acknowledged after
               the reset ends, at the third rising edge of ``reg_clk``
               after ``rst_n`` rises at the earliest, and its write or read
               is carried out after the reset.
register alone Only the register side is reset. ``CTRL`` and the counters
               keep their values, and a transfer in flight is abandoned, so
               a write may or may not have taken effect.
============== ===============================================================

From the first rising edge of ``clk`` after ``rst_n`` falls until the third
rising edge after it rises, loads are ignored and produce no writeback, and
``fill_ready`` and ``tlbfill_ready`` are low. ``miss_valid``,
``tlbreq_valid`` and every ``wbN_valid`` are low over the same span from the
second edge. From the first rising edge of ``reg_clk`` after ``reg_rst_n``
falls, ``reg_ack`` is low. After a core reset, fill beats are accepted and
dropped until a beat 0 arrives.

The L2 and the L2 TLB must cancel every request of the core that they have
accepted, and every answer not yet delivered, while ``rst_n`` is asserted.
The block asks for each line at most once, and a fill that answers a request made
before the reset would be taken for the answer to a new one.

6. Scan
=======

Every flop but the synchronizer stages is a scan flop. The block has 40
chains of at most 800 flops each, and every chain stays within one clock
domain. The chains are listed in the following table.

================= ========================= =========================== ======
Chains            ``scan_in`` bits          ``scan_out`` bits           Clock
================= ========================= =========================== ======
bank b (0 to 7)   ``scan_in[4b+3:4b]``      ``scan_out[4b+3:4b]``       clk
top, 32 to 38     ``scan_in[38:32]``        ``scan_out[38:32]``         clk
top, 39           ``scan_in[39]``           ``scan_out[39]``            reg_clk
================= ========================= =========================== ======

Each bank has 4 chains on its own ``scan_in[3:0]`` and ``scan_out[3:0]``
ports. Chain 39 holds the register port's flops and is timed on
``reg_clk``. The scan shift simulation on the final netlists traced all 40
chains and 26,390 flops and passed its 46 checks (run release-6, run
records, section 16).

In shift mode ``scan_en`` and ``scan_mode`` are held at 1, both clocks run
at 10 ns from the tester, and every clock gate is open, because its test
enable is ``scan_en``. Each port has half the shift period (5,000 ps) on
either side, and the crossing between the clocks keeps its 1.25 ns bound.
Flat timing of the shift mode passes with +208.7 ps of setup at SS and
+10.3 ps of hold at FF (run release-6). In ``func`` both ``scan_en`` and
``scan_mode`` are held at 0.

7. L2 interface rules
=====================

The fill, miss, DTLB request and refill ports face the core's L2 and L2
TLB. Their rules are given in full in the Ossipee L1D interface, section 3,
and are summarised here.

* A transfer happens at a rising edge of ``clk`` where valid and ready are
  both high. A valid, once raised, stays high with its fields unchanged
  until the transfer.
* ``fill_ready`` and ``tlbfill_ready`` are high whenever the core domain is
  out of reset, so fills and refills are never held off in operation.
* Each accepted miss request is answered by exactly one fill of that line,
  four beats in chunk order 0 to 3. Fills of different lines are not
  interleaved, and beats may have gaps between them. A fill that no request
  asked for, such as a prefetch, is allowed for a line with no request
  outstanding.
* Each accepted DTLB request is answered by one refill for that page, with
  ``tlbfill_fault`` set when the page has no translation.
* The L2 TLB must not raise ``tlbfill_valid`` for a request earlier than 20
  cycles after it accepted that request. For a request accepted at edge A,
  ``tlbfill_valid`` may first be high at edge A + 20.
* While the core reset is asserted, the L2 and the L2 TLB cancel every
  accepted request of the core and every answer not yet delivered.

The answer time covers the core's replay loop of at most 18 cycles, so
that a waiting load looks up the DTLB again before the miss slot frees
(Ossipee L1D specification, section 6.5).

8. Bank partition
=================

The bank is 66.096 x 95.040 um, with every signal pin on its short edge,
which faces the strip. Every bank input is captured by a register at the
pin edge and every output comes from a register. Its budgets count from
the mean arrival of its own registers' clock and are given in the following
table.

========================================= ======= ================ =======================
Ports                                     Mode    Input delay      Output delay
========================================= ======= ================ =======================
``req*``, ``fill*``, ``clk_en``, ``rst``  func    55% (687.5 ps)   n/a
``rsp*``                                  func    n/a              65% (812.5 ps), so
                                                                   valid by 35% (437.5 ps)
``scan*``                                 func    50% (625 ps)     50% (625 ps)
every port                                shift   50% (5,000 ps)   50% (5,000 ps)
========================================= ======= ================ =======================

Every minimum delay is 0. The top keeps 562 ps of the cycle from its launch
registers to a bank and 812 ps from a bank to the writeback stage for the
wire across the strip (Ossipee L1D specification, section 9.1). Every bank
port is timed with a ``BUFx4_ASAP7_75t_L`` driver and a 4 fF load, and
every pin's transition must stay within the Liberty limit of 0.32 ns at SS.

The bank's ``clk`` pin is fed early by the bank's insertion, so that the
midpoint of the bank's registers lies within 30 ps of the top registers'
mean arrival at SS and at FF. The bank's own spread falls on both sides of
that point and is judged as the bank's skew. After routing, banks 1 and 5
stand up to 31.6 ps after the mean at SS and 36.2 ps at FF (top-55), so
this item is open.

The banks are placed in two rows of four, as the following table gives.
The south row is mirrored about the x axis so that every bank's pins face
the strip.

============================ ==================== ============ ============
Instances                    Row                  Orientation  Lower y (um)
============================ ==================== ============ ============
``u_bank0`` to ``u_bank3``   north, west to east  R0           149.040
``u_bank4`` to ``u_bank7``   south, west to east  MX           0
============================ ==================== ============ ============

The columns start at x = 0, 71.136, 142.272 and 213.408 um, so bank b and
bank b + 4 share a column.

The channels between the banks of a row are 5.04 um wide, which is 5 um
rounded up to the top's M5 track, and carry routing only. Rows are left in
the strip only, with a halo of 1.08 um above and below the banks. The
bank's abstract is blocked from M1 to M5 and its M6 straps are supply pins,
so the top routes over the banks on M6 and M7.

9. Late change
==============

The late change replaces the bank's way-prediction hash (Ossipee L1D
specification, section 11). It leaves the bank's ports, pins, outline and
SRAM places frozen, so the abstracts of both levels keep their pins. The
bank's netlist, timing models, SPEF and GDS change, and the top is timed
again with the new bank views. The 32 top paths to ``req_vtag[13:12]`` and
``fill_vtag[13:12]`` of the eight banks are timed for the first time and
must meet the bank's input budget of section 8. ``make views`` builds the
frozen design's views, and the targets below build the change's.

The frozen sources stay as they are. The RTL and testbench changes are
patches in ``eco/``, and the change is rerun with the targets in the
following table, in order. Every output goes under ``build/eco``.

========================= =====================================================
Target                    Action
========================= =====================================================
``eco-rtl``               copies ``rtl/`` and applies every patch that touches
                          it, forward only and without fuzz, so a stale patch
                          stops the build
``eco-tb``                does the same for ``tb/``
``eco-synth``             synthesizes the patched bank with the bank's flow
                          settings
``eco-route-l1d_bank``    changes the bank's closed database by script, with
                          the new flops named as in the patched synthesis
``eco-final-l1d_bank``    filler, database, DEF, netlist and GDS
``eco-views-l1d_bank``    abstract, netlist, and timing model and SPEF at each
                          corner, one session a corner
``eco-route-l1d``         the top's closed database timed again on the new
                          bank views, with the timing ECO stage
``eco-final-l1d``         filler, database and GDS with the new banks merged
``eco-views-l1d``         the top's views, as ``views-l1d``
``eco-scan-sim``          scan shift on the change's final netlists
``eco-idle-power``        the workload and idle power on the final netlists
                          and SPEF, with the patched bench
``flat-timing-eco``       flat timing of both final netlists
========================= =====================================================

The bank's script (``eco/l1d_bank_hash.tcl``) adds the four flops, the
twelve XNOR2 gates and copies of the input buffers in free sites beside
the hash logic, with every frozen cell locked, puts the flops on the
existing clock leaves and into scan chain 1, and splits any net that
misses the slew or capacitance limit on extracted wires. It then routes
every signal net again from the global-route guides that the database
keeps: 70 minutes at 12 threads (``ECO_THREADS``). An incremental route
of only the changed nets (``ECO_HASH_ROUTE=incremental``) converged too
slowly on this bank and stopped on a pin without access points, and falls
back to the full route. The script fails on any router violation, a moved
frozen cell or a broken chain, and its report is
``build/eco/l1d_bank/eco_hash.rpt``. The sign-off configurations
``signoff/l1d_bank_eco.toml`` and ``signoff/l1d_eco.toml`` compare the
result with the closed databases.

These targets end at the bank's views, with which the top is timed again
(Ossipee L1D specification, section 11.5). The ``eco-l1d_bank`` and
``eco-l1d`` targets of the main flow are its timing ECO stage on extracted
wires and have nothing to do with the late change.
