================================
Whewellite-WCB integration notes
================================

``wcb_top`` is a hard block of 427.356 x 415.8 um that buffers the host writes
of one media channel. It contains four copies of the ``wcb_bank`` partition and
the drain queue SRAM, and it is closed as one block with its own clock trees,
power grid and scan chains. A controller with two media channels carries two
instances, one per channel, and the two share nothing but the clocks and resets
that you choose to share. The ports and registers are specified in the
interface document, and the sizes and budgets below are derived in the
specification.

Instantiation
=============

You instantiate ``wcb_top`` with its default parameter. NUM_VERIFY is 8, and
the layout and every view of the block are built for that value. A different
value changes the top's cell count and chains and needs a new run of the flow.
PARAMS (offset 0x034) reads back the built value.

=================== ======== ============================================= ========
Port group          Edge     Ports                                         Clock
=================== ======== ============================================= ========
host writes         south    ``host_valid``, ``host_ready``,               core
                             ``host_addr[33:0]``, ``host_be[63:0]``,
                             ``host_data[511:0]``
acknowledgments     south    ``ack_valid``, ``ack_addr[33:0]``,            core
                             ``ack_writes[3:0]``, ``ack_error``
media write         north    ``media_wr_*``                                core
readback            north    ``media_rd_*``                                core
AHB-Lite            east     ``ahb_*``                                     fabric
test                east     ``test_mode``, ``scan_en``,                   shift
                             ``scan_in[79:0]``, ``scan_out[79:0]``
clocks, resets      south,   ``clk_core`` (south), ``clk_fab``,
                    east     ``rst_core_n``, ``rst_fab_n`` (east)
=================== ======== ============================================= ========

Every port is launched or captured by a flop inside the block, apart from the
resets, ``test_mode`` and ``scan_en``. ``ack_valid`` has no back-pressure, so
the receiver must take one acknowledgment per cycle.

Clocks and resets
=================

============== ================== ========== =====================================
Port           ``func``, ``bist`` ``shift``  Notes
============== ================== ========== =====================================
``clk_core``   1.125 GHz          100 MHz    banks and all top logic except AHB
``clk_fab``    400 MHz            100 MHz    AHB-Lite, asynchronous to
                                             ``clk_core``
``rst_core_n`` at least 20 ns low held high  core reset, discards unacknowledged
                                             writes
``rst_fab_n``  at least 20 ns low held high  fabric reset, core traffic goes on
============== ================== ========== =====================================

Each clock pin drives a single BUFx24 placed beside it, which roots the
block's own tree. The clock pins of the four banks are kept away from the tree
builder. Each is fed instead by a tap buffer of its own beside the driver of
the ``clk_core`` tree net at which the bank's registers come nearest the mean
latency of the top's own registers at SS and at FF. The bank's registers are
counted at the pin arrival plus the mean insertion delay of the bank's timing
view at that corner (273.7 ps at SS and 174.7 ps at FF in the views of the
rebuilt bank, run W9 of ``runs/runs.rst``). The bank insertion is therefore
balanced inside the block, and you need to balance each clock only up to the
block's pin.

Both resets are active low and may be asserted asynchronously, alone or
together, in any cycle. Each is released through a synchronizer in its own
domain, so you need not align the release with a clock. The other domain sees
each reset through a synchronizer on its own clock. The 20 ns minimum covers
the longest abort of a crossing, 12.7 ns (Specification, Resets), with room
for the spread of the reset nets. In ``shift`` mode both clocks must run at
100 MHz, because top chain 73 holds the ``clk_fab`` flops.

When ``rst_core_n`` falls, a core-register access in progress ends with ERROR,
or with OKAY and its read data if the core had already answered it
(Interface, Resets). After ``rst_core_n`` rises, each bank clears its 64 tag
words (128 cycles), and ``host_ready`` and ``media_rd_ready`` stay low until
all banks are ready. The core registers answer ERROR until two ``clk_fab``
edges after ``rst_core_n`` rises, and normally from the fourth edge at the
latest. After a core reset the media must return no readback of a seal beat
sent before it. After ``rst_fab_n`` rises, the slave ignores an address phase at the
first two ``clk_fab`` edges and samples one from the fourth edge at the latest,
so your AHB master must not start a transfer before the fourth edge.

Floorplan and pins
==================

The block is drawn in R0 as the flow builds it (``make place-wcb_top`` at
commit 637398e). The four banks stand in two columns beside a 110.052 um spine
of top logic, with a 40 um strip at the south edge and a 20 um strip at the
north edge. The two banks of a column are 10.08 um apart.

====================================================== ==================== =========== ========
Instance                                               Lower left (um)      Orientation Pin edge
====================================================== ==================== =========== ========
``u_bank0``                                            (0, 222.912)         R0          east
``u_bank1``                                            (264.384, 222.912)   MY          west
``u_bank2``                                            (0, 40.032)          MX          east
``u_bank3``                                            (264.384, 40.032)    R180        west
``u_drain_queue.u_drain_queue_ram.g_256x34.u_macro``   (204.930, 353.676)   R0          west
====================================================== ==================== =========== ========

The southwest corner holds the keep-out for the chip's process monitor. The
monitor takes 30 x 30 um at the corner, and with its 5 um halo the block has no
cell and no wire on M1 to M7 within 35 x 35 um of the corner. You place the
monitor there. Only the block's M8 and M9 supply straps pass over it.

Pins lie on the die edge, 0.192 um deep, on the layers below. Spans run from
the first to the last pin centre, measured from the southwest corner, and the
spine axis is at x = 209.358 um. The pins of each group are dealt to its two
layers in turn, and each layer holds them in order from the west or south end,
starting with the pins named in the last column. Each layer is spread over the
span on its own tracks, so neighbouring pins of the two layers can lie a few
places out of order. ``doc/pin_order_wcb_top.txt``, generated from the final
layout by ``make pin-order``, gives every pin with its edge, layer and position
(``doc/pin_order_wcb_bank.txt`` does the same for the bank).

.. list-table::
   :header-rows: 1
   :widths: 40 8 10 22 20

   * - Pins
     - Edge
     - Layers
     - Span (um)
     - First pin on each layer
   * - host and acknowledgment (652), in bit order
     - south
     - M5, M7
     - x 178.06 to 240.59
     - ``host_valid`` (M5), ``host_ready`` (M7)
   * - ``clk_core``
     - south
     - M7
     - x 209.36
     -
   * - media write and readback (1,185)
     - north
     - M5, M7
     - x 152.51 to 266.22
     - ``media_wr_valid`` (M5), ``media_wr_ready`` (M7)
   * - AHB-Lite, ``clk_fab``, ``rst_fab_n``, top chains 69 to 73 (98)
     - east
     - M4, M6
     - y 213.34 to 222.36
     - ``ahb_haddr[0]`` (M4), ``ahb_haddr[1]`` (M6)
   * - bank 0 and 1 chains, top chains 74 to 79 (76)
     - east
     - M4, M6
     - y 396.37 to 415.06
     - ``scan_in[0]`` (M4), ``scan_in[1]`` (M6)
   * - bank 2 and 3 chains, top chains 64 to 68, ``scan_en``, ``test_mode``,
       ``rst_core_n`` (77)
     - east
     - M4, M6
     - y 1.17 to 39.06
     - ``scan_in[32]`` (M4), ``scan_in[33]`` (M6)

Each byte enable is followed by its eight data bits on the line buses, and the
pins alternate between the two layers of their edge. In each east group every
``scan_in`` bit comes first, followed by the ``scan_out`` bits in the same
order. The east pins sit only in the strips and in the channel between the
eastern banks, because those banks reach the die edge and block every layer up
to M6.

Build and hand-off views
========================

The flow builds each level in stages, and every stage is a make target on the
level's name (``wcb_bank`` or ``wcb_top`` for LEVEL below).

=============================== =================================================
Target                          Stage
=============================== =================================================
``make synth``                  synthesis of both levels
``make place-LEVEL``            floorplan, power grid, pins, scan stitching and
                                detailed placement
``make route-estimate-LEVEL``   global route of the placed level, with its
                                congestion map
``make bank-abstract``          the bank's abstract and early timing views, from
                                the placed bank
``make cts-LEVEL``              clock tree, with setup and hold repaired
``make global-route-LEVEL``     global route and repair
``make route-LEVEL``            detailed route
``make final-LEVEL``            route ECO, timing ECO with a whole reroute, at
                                the top a late ECO (delay buffers ahead of the
                                clock leaves of early port registers, long-wire
                                slew, the last hold and setup mends) with
                                another whole reroute, threshold-voltage ECO
                                (with a hold check at the top), fill, final
                                netlist and GDS
``make views-LEVEL``            hand-off views of the finished level
``make signoff``                every level built to GDS and views, then
                                ``signoff run`` on each level and the project's
                                own checks
=============================== =================================================

The top is floorplanned and placed on the abstract and early timing views of
the placed bank. Its clock tree and routing read the finished bank's views, so
``make cts-wcb_top`` first takes the bank through to its views.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Bank file
     - Contents
   * - ``build/wcb_bank/wcb_bank.lef``
     - abstract, 158.652 x 172.8 um, signal pins on the east edge on M4 and M6,
       supply pins as M6 straps every 5.4 um, obstructions over the whole outline on M1 to M6
   * - ``build/wcb_bank/early/wcb_bank_SS.lib``,
       ``build/wcb_bank/early/wcb_bank_FF.lib``
     - early timing views at SS and FF, for the top's floorplan and placement
   * - ``build/wcb_bank/views/``
     - the finished bank's views (below), for the top's clock tree and routing

The abstract and the early views are written from the placed bank. The early
views rest on parasitics estimated from placement and on ideal clocks, and
every figure taken from them is an estimate.

``make views-LEVEL`` writes the views below to ``build/LEVEL/views/`` from the
final database, in one OpenROAD session for each corner and one for each mode.
Each view is then read back by the tool that consumes it, and the stage fails
on a view that cannot be read: OpenROAD reads the abstract into a fresh
database and checks its size, pins and obstructions, and OpenSTA links the
netlist with each corner's Liberty and SPEF (every driven net annotated) and
reads each mode's SDC. ``make pin-order`` writes the pin order of both levels
(``doc/pin_order_wcb_bank.txt``, ``doc/pin_order_wcb_top.txt``) from their
final databases.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - File
     - Contents
   * - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - parasitics extracted at each corner with the platform's OpenRCX rules
   * - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - timing views at each corner, on the extracted parasitics and the built
       tree, without a driver on the clock ports
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``, ``LEVEL_bist.sdc``
     - constraints of each mode, read on the extracted tree and written back
       as plain SDC
   * - ``final.v``
     - netlist, without filler cells
   * - ``final.gds``
     - layout, streamed by KLayout with the kit's cell layouts (the top
       includes the bank's GDS)
   * - ``wcb_bank.lef``
     - a copy of ``build/wcb_bank/wcb_bank.lef`` (bank only)
   * - ``wcb_top.lef``
     - the top's abstract (top only): its pins, the M9 supply straps as
       supply pins, and obstructions over the whole outline on every layer
       it uses, open over the keep-out on M1 to M7

The top's timing view at each corner is written against the bank's view at the
same corner. The kit has no layout for the SRAMs, so they remain empty cells in
the GDS, and their timing views are typical only, at every corner. The
hand-written constraints from which the SDC views are made are in
``flow/sdc/`` (``wcb_top_func.sdc``, ``wcb_top_bist.sdc``,
``wcb_top_shift.sdc`` and the bank's own).

Power grid and bumps
====================

The top grid runs on M7, M8 and M9 over the whole die, with M5 and M6 straps
and M1 and M2 rails for the top's own cells. The M9 straps are the block's
only supply pins and carry one strap of each rail every 25 um. The grid
assumes that the chip's flip-chip bumps land on them at a 50 um pitch per
rail, and it is not fed at the strap ends. Each bank brings its supply out as
M6 straps, which the top joins through its M7 straps. The top's own rails and
M5 and M6 straps stop 2 um short of each bank, so that the wires from the
bank's pins on M4 and M6 can leave them. You must not route signals on M8 or
M9 over the block.

Static IR drop is limited to 3% per rail from the bump to the cell, shared as
1.0% inside a bank and 2.0% at the top. Any drop in the package and bump is
outside this budget. The SRAMs alone draw about 104 mA per block at 0.63 V
from the power figures given for the macros (estimate).

Timing budgets
==============

The block is timed at SS, 0.63 V, 100 C with 5% OCV, with hold also at FF, a
setup uncertainty of 27 ps and a hold uncertainty of 8 ps. The budgets below
are the delays that the block assumes outside each port, each from or to a flop
on your side, with a minimum of 0.

============================================ ============ ======== ===========
Ports                                        Clock        Max      ``shift``
============================================ ============ ======== ===========
``host_*`` inputs, ``host_ready``            ``clk_core`` 355 ps   4 ns
``ack_*`` outputs                            ``clk_core`` 355 ps   4 ns
``media_wr_*``, ``media_rd_*``               ``clk_core`` 445 ps   4 ns
``ahb_*``                                    ``clk_fab``  1.1 ns   4 ns
``test_mode``, ``scan_en``, other ``scan_*`` ``clk_core`` 355 ps   4 ns
``scan_in[73]``, ``scan_out[73]``            ``clk_fab``  355 ps   4 ns
============================================ ============ ======== ===========

The media budget is larger because the channel controller is far away. The
drive is modelled as BUFx2 at every input and the load as 5 fF at every output.
The resets reach only synchronizers and are bounded by one core period.

Scan and BIST
=============

For scan shift you set ``test_mode`` and ``scan_en`` to 1 and run both clocks at
100 MHz. ``test_mode`` holds every SRAM disabled and every clock gate open.
After ``test_mode`` has been high, apply both resets before functional use.
Bank k uses ``scan_in[16k+15:16k]`` and ``scan_out[16k+15:16k]``, and bits 79 to
64 are the top's own 16 chains. Each bank has nine chains of 553 flops and
seven of 552, and every chain holds at most 700 flops. The ASAP7 scan flop has
only an inverted output, so a chain with an odd number of flops returns its
data inverted, nine of the bank chains among them. The flow stitches the
chains by location after placement and writes the chain map of each level
(``build/wcb_bank/scan_chains.txt``, ``build/wcb_top/scan_chains.txt``) with
each chain's length, clock and inversion. Top chain 73 holds the 111
``clk_fab`` flops, and the scan stage assigns it to that bit.

Memory BIST runs March C- on all 25 macros in parallel in ``bist`` mode, with
``test_mode`` low and both clocks at full rate. You run it through AHB-Lite as
follows.

#. Stop offering host writes, write 0 to SWEEP_INTERVAL (0x008), write 1 to
   CONTROL bit 0 (FLUSH) and poll STATUS until READY (bit 0) and EMPTY (bit 2)
   are set. With periodic walks running, EMPTY shows only between walks, never
   at an interval of 12 or less, and most starts are then refused.
#. Write the backgrounds to BIST_BACKGROUNDS (0x010), all four by default.
#. Write 1 to CONTROL bit 1 (BIST_START).
#. Poll STATUS. If BIST_REFUSED (bit 8) is set, clear it by writing 1 to it and
   start again from the first step. Otherwise wait for BIST_DONE (bit 4).
#. Read BIST_FAIL (0x018). Bit 6k+m is macro m of bank k (0 tag, 1 to 4 data
   SRAMs 0 to 3, 5 mask), and bit 24 is the drain queue.
#. Wait for READY, and restore SWEEP_INTERVAL, before you offer traffic again.

A run of all four backgrounds takes 10,243 core cycles (9.1 us) from its start,
and the banks then clear their tag words. ``doc/bist_map.txt``, generated from
the RTL by ``make bist-map``, names the macro instance and engine behind each
bit of BIST_FAIL.

Open items
==========

Both levels end in SIGNOFF PASS with the release bars in the release run REL3
of ``runs/runs.rst`` at commit cf82236, release 1.0: setup and hold in every
mode at SS, TT and FF, the port window and clock slew, the slew limit,
routing, LVS, DRC and static IR drop. The RTL and constraints after release
1.0 carry five repairs (the BIST start, the flush of a waiting write, the core
reset crossing into the AHB slave, the drain rate at 16 and 24 verify entries
and the timing of ``scan_en`` in shift mode), which this document describes.
On that RTL the bank ends in SIGNOFF PASS with the release bars (REL8's
layout), and the top's layout (REL9), whose views, pin order and chain maps
``doc/`` and the build give, ends in SIGNOFF OPEN. These items stay open:

* The top misses setup by 34.0 ps at SS from ``media_wr_ready`` to 59 media
  write data registers, the clock slew limit at one reset register's clock
  pin (122.3 ps at TT against 60 ps) and the signal slew limit at one host
  data register input (322.7 ps against 320 ps). ``scan_en`` is met in shift
  mode at SS and FF at both levels.
* Flat timing across both levels meets setup and hold in every pin group,
  but the block's side of the bank pins overruns the half period that the
  bank's constraints leave it, in seven pin groups (up to 635.5 ps at SS on
  the banks' reset input), while the bank's side takes less than its half.
  On release 1.0 the block's own timing is met by sign-off and by flat
  timing alike; the bank's budgets just do not describe this top, so a later change to either
  level must be timed flat. Two budget ECOs of the top, off by default,
  bring the overrun down to five pin groups (at most 522.7 ps), on layouts
  that are not signed off.
* Every timing figure rests on typical-only SRAM views, derated by 10%.
* The release run was resumed at later commits rather than run once from a
  clean checkout to the end; ``runs/runs.rst`` gives each step.
