.. ============================================================================
.. integration.rst : notes for integrating mcs_top into the SoC
.. ============================================================================

=================================
Pontedera-MCS integration notes
=================================

1 The block in the SoC
======================

The SoC carries two instances of mcs_top, each serving two LPDDR6 channels
through four 12-bit sub-channels. Each instance is placed between the PHY and
the fabric, with its south edge along the PHY. The DFI ports of sub-channels 0
to 3 leave the south edge from west to east, each above its PHY slice. The
fabric and read-completion ports leave the north edge, and the ring, scan,
reset and test ports the west edge. The ports and registers are specified in
the interface specification, and the floorplan in the specification, section 7.

The outline is 700.24 by 135.6 um (run 13), the outline of the RTL freeze
(specification, section 10.4). The block is hardened whole, with its two
partitions and ten SRAMs inside. It routes on M1 to M7 and carries its supply
mesh on M8 and M9, whose M9 straps are its supply pins (section 12).

The ``ring_node_id`` strap of each instance takes a value that no other node
on its register ring uses. The strap is tied off and does not change while
the block is out of ring reset.

2 Clocks and resets
===================

2.1 Clocks
----------

Table 1 lists the clocks that the SoC provides to each instance. They are
asynchronous to each other, and no path between them needs SoC timing.

=========== ============================ ============== ==========================
Port        Functional use and BIST      Scan shift     Pin
=========== ============================ ============== ==========================
clk         900 MHz (1.111 ns)           100 MHz        north edge, x = 350.2 um
ring_clk    100 MHz, asynchronous to clk 100 MHz        west edge, y = 112.9 um
=========== ============================ ============== ==========================

The block's clock tree runs from ``clk`` along the north strip and down the
channels. Its registers see the clock a mean of 613 ps after the pin at SS,
with a skew of 153 ps over all 31,126 registers and 66 ps over the top's own
(flat clock report, run 13). The top's port registers lie within 35 ps of
their mean. The top's timing views are written from the routed database with
this tree, and the SoC balances its clock against them.

2.2 Resets
----------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Each may be
asserted asynchronously and must stay low for at least 16 cycles of its clock
with that clock running. The block synchronizes both in two stages and then
applies them synchronously. The two resets may be released in either order.
At power-up both are held low for those 16 cycles with both clocks running,
and the start of section 4 follows the core reset. Table 2 gives what the SoC sees at the ports around each reset.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Event
     - Seen at the ports
   * - ``rst_n`` falls
     - ``fab_req_ready`` and ``fab_wdat_ready`` are low from the fourth
       ``clk`` edge. Commands already on a DFI port complete with their write
       data and completion report.
   * - ``rst_n`` low
     - no fabric transfer is accepted. The ring node passes flits and answers
       accesses to core registers with an error response.
   * - ``rst_n`` rises
     - the block stays frozen until the start of section 4. Fills on
       ``rdc_fill_*`` are discarded for 1,024 cycles.
   * - ``ring_rst_n`` falls
     - ``ring_out_valid`` is low from the third ``ring_clk`` edge. Traffic
       goes on, flits that arrive are lost, and an access in progress loses
       its response.
   * - ``ring_rst_n`` rises
     - the node takes flits again from the third ``ring_clk`` edge.

A core reset alone leaves the DRAM rows and the PHY as they were. The block
closes all banks with PREA before it releases traffic. A core reset during a
frequency-set handshake lowers ``dfi_init_start`` before the PHY has answered.
The PHY must then finish or abandon that handshake and raise
``dfi_init_complete``, since the block starts the handshake for set 0 only
while ``dfi_init_complete`` is high.

An access answered with an error after a core reset may have been executed
before the reset, and one that a ring reset lost may have been executed by
the core. Software repeats such an access. Before it repeats a COMMAND write,
it reads STATUS, because a switch or BIST run may already be under way or
finished. The specification, section 4.6, gives the behaviour of each reset
alone in full.

3 Pins
======

3.1 Edges
---------

Table 3 counts the block's signal pins on each edge of the routed top (run
13). Pins on the north and south edges are on M5, at least two tracks apart.
The west edge uses every track of M4 and M6.

.. list-table::
   :header-rows: 1
   :widths: 12 46 10 32

   * - Edge
     - Ports
     - Pins
     - Span (um)
   * - South
     - ``dfi0_`` to ``dfi3_`` (320 each), ``dfi_``
     - 1,283
     - x from 39.5 to 660.7
   * - North
     - ``fab_``, ``clk``, ``rdc_``
     - 498
     - x from 319.9 to 422.8
   * - West
     - ``scan_in`` and ``scan_out`` 0 to 79, ``scan_en``, ``test_mode``
     - 162
     - y from 0.5 to 8.5, beside the south strip
   * - West
     - ``ring_``, ``rst_n``, ``ring_clk``, ``scan_in`` and ``scan_out`` 80 to 103
     - 165
     - y from 112.9 to 134.4, beside the north strip

3.2 South edge and PHY slices
-----------------------------

Each sub-channel's 320 pins lie within the width of its queue scheduler, above
its PHY slice. The command pins sit at the end of the slice next to the pair
channel, where the pair's allocator is. u_qsched0 and u_qsched2 are mirrored,
so the write-data pins of sub-channels 0 and 2 run from bit 287 in the west to
bit 0 in the east, and those of sub-channels 1 and 3 from bit 0 to bit 287
(design review, C7). The PHY's pin map of each slice must follow this order,
or the connection must reverse it. Table 4 gives the pins of each slice.

.. list-table::
   :header-rows: 1
   :widths: 8 16 18 16 24 18

   * - Slice
     - Partition
     - Slice x (um)
     - Command pins, x (um)
     - ``wrdata`` bits, x (um)
     - ``wrdata_valid``, x (um)
   * - 0
     - u_qsched0, MY
     - 2.02 to 145.32
     - 131.2 to 143.7
     - 287 at 39.9 to 0 at 142.9
     - 39.5, west end
   * - 1
     - u_qsched1
     - 155.33 to 298.63
     - 156.9 to 169.4
     - 0 at 157.7 to 287 at 260.7
     - 261.1, east end
   * - 2
     - u_qsched2, MY
     - 401.67 to 544.97
     - 530.9 to 543.4
     - 287 at 439.6 to 0 at 542.6
     - 439.2, west end
   * - 3
     - u_qsched3
     - 554.98 to 698.28
     - 556.6 to 569.1
     - 0 at 557.3 to 287 at 660.4
     - 660.7, east end

The command pins of a slice (``cmd_valid``, ``cmd_type``, ``cmd_bank``,
``cmd_row``, ``cmd_col``, ``cmd_target``) are placed in bit order across their
buses, bit 0 of each first, and lie among the write-data pins at that end of
the slice. The three shared handshake pins lie above the front end, in the
middle of the edge: ``dfi_frequency`` at x = 344.1, ``dfi_init_complete`` at
350.1 and ``dfi_init_start`` at 356.2 um.

3.3 North edge
--------------

The fabric ports lie above the front end and the read-completion ports just
east of it. Table 5 gives their spans. Within a group the buses run in bit
order from west to east, bit 0 of each bus first.

======================================= ====== ==================
Ports                                   Pins   x (um)
======================================= ====== ==================
``fab_req_valid``, ``fab_req_ready``,   98     319.9 to 354.5
``fab_req_cmd[95:0]``
``clk``                                 1      350.2
``fab_wdat_valid``, ``fab_wdat_ready``, 258    353.6 to 378.4
``fab_wdat_data[255:0]``
``rdc_*``, lanes and fill               141    402.1 to 422.8
======================================= ====== ==================

3.4 West edge
-------------

The queue schedulers' scan ports lie beside the south strip, because their
chains run west through it. ``scan_en`` and ``test_mode`` come first from the
south corner, at y = 0.46 and 0.53 um, followed by the pairs ``scan_in[k]``
and ``scan_out[k]`` for k = 0 to 79, up to y = 8.5 um. Beside the north strip
lie ``ring_clk`` (y = 112.9 um), the ring valids, ``ring_rst_n``, ``rst_n``, the
flit and node-ID buses in bit order up to y = 128.1 um, and the pairs for
chains 80 to 103 up to y = 134.4 um.

4 Start-up
==========

After a core reset the block is frozen and holds the reset values of both
timing sets. It releases traffic only once software has set CTRL.START, at
least 1,024 cycles have passed since the reset ended and
``dfi_init_complete`` is high. Table 6 gives the register sequence over the
ring. The addresses are those of the interface specification, section 3.

.. list-table::
   :header-rows: 1
   :widths: 6 30 64

   * - Step
     - Access
     - Effect
   * - 1
     - write TIMING[k] at 0x1F00 + k, for k = 0 to 12
     - writes all four queue schedulers at once, into both timing sets
   * - 2
     - write CTRL with START set, and EFFICIENCY set if wanted
     - the block issues PREA on each sub-channel and then runs the DFI
       handshake for set 0
   * - 3
     - read STATUS until RELEASED is 1
     - traffic is accepted
   * - 4
     - write TIMING[k] at 0x1F00 + k with the values of frequency set 1
     - reaches only the inactive set, set 1

Before START a TIMING write reaches both sets, so the start-up values apply
to either set, and the values of the second set are written after the
release. CTRL is written as a whole, and each later write of CTRL restates
START and EFFICIENCY. The ring node handles one request at a time and answers
a request that arrives before its previous response has left with an error
response. The ring master therefore waits for each response.

A frequency-set switch is requested with COMMAND.FSP_SWITCH once the new set
has been written. The block freezes, drains, closes the banks, runs the DFI
handshake and releases traffic again on the new set.

5 Port budgets
==============

Every data port is registered in the top, so the SoC meets the budgets of
table 7 against the block's own port registers. A budget is the external
part of the cycle, and it counts from the clock edge as it arrives at the
register nearest the mean clock arrival of the top's registers. The SoC's
side of each path is checked with the top's timing views, which hold the
clock insertion delay of section 2.1.

===================================================== ============ ===================
Ports                                                 Clock        Input and output
===================================================== ============ ===================
``dfi0_`` to ``dfi3_``, ``dfi_``                      clk          390 ps
``fab_``                                              clk          550 ps
``rdc_``                                              clk          500 ps
``ring_in_``, ``ring_out_``, ``ring_node_id``         ring_clk     4 ns
``scan_in``, ``scan_out`` 0 to 102, ``scan_en``,      clk          5 ns
``test_mode``
``scan_in[103]``, ``scan_out[103]``                   ring_clk     5 ns
===================================================== ============ ===================

The scan ports get half of the 10 ns shift period in every mode. At speed
they carry no data, and their clk paths are given nine core cycles. The
constraints drive every input with a BUFx2_ASAP7_75t_L and load every output
with 5 fF. The block is closed for a transition of at most 320 ps and a
fanout of at most 32, at SS with 5% OCV, 30 ps setup and 8 ps hold
uncertainty, and hold also at FF. The SoC's drivers and loads at the pins
should stay within those assumptions.

The partitions' own budgets (specification, section 9.2) lie inside the
block and need nothing from the SoC.

6 Modes and case analysis
=========================

The block is signed off in three modes. Table 8 gives the clocks and the
constant values that hold each of them. ``bist_mode`` is not a port but the
output of the CTRL.BIST_MODE register, and the constraints hold that register's
output pin (``u_regs/bist_mode``, the QN pin of a scan flop, which carries the
inverse).

======= ============ ============ =========== ========= ========== ================================
Mode    clk          ring_clk     test_mode   scan_en   bist_mode  Use
======= ============ ============ =========== ========= ========== ================================
func    1.111 ns     10 ns        0           0         0          traffic
bist    1.111 ns     10 ns        0           0         1          memory BIST (section 10)
shift   10 ns        10 ns        1           1         free       scan shift (section 11)
======= ============ ============ =========== ========= ========== ================================

In functional use and in BIST the SoC must hold ``test_mode`` and ``scan_en``
at 0. Every bench run drives new data on ``scan_in`` at each clk edge and fails
if either rises while clk runs at speed. The crossings between the clocks are
bounded by one core period and have no hold check. The resets are bounded
the same way into their synchronizers.

7 PHY connection
================

Each sub-channel drives one command port and one 288-bit write-data port, with
all outputs registered and no back-pressure. The PHY must take a command on
any cycle. In standard mode port *n* carries sub-channel *n*, and the two
sub-channels of a pair issue in alternate cycles. In efficiency mode
port 2\ *p* carries both sub-channels of pair *p*, with ``dfiN_cmd_target``
naming the sub-channel, and port 2\ *p* + 1 is idle. The data of a WR
appears on the write-data port of its target sub-channel four cycles after
the command. Bits 287 to 256 hold the check bits of four (72,64) SEC-DED
codes, laid out in the interface specification, section 2.4.

The frequency-set handshake has four phases. The block drives
``dfi_frequency`` and raises ``dfi_init_start``. The PHY lowers
``dfi_init_complete``, switches to the set named and raises
``dfi_init_complete`` again, and the block lowers ``dfi_init_start`` on that
rise. The PHY holds ``dfi_init_complete`` high while no handshake runs. The
block also runs this handshake for set 0 after each core reset, and it stays
frozen until the PHY answers, since it has no time-out.

8 Refresh and reset bounds
==========================

The block issues REF for each sub-channel at the mean interval tREFI (3,510
cycles at the reset value, 3.9 us), also while frozen and during BIST, and
nothing else refreshes the DRAM. At most eight refreshes are owed, as the DRAM
allows. Refresh pauses in two cases:

- from a core reset until the end of the start handshake that follows it,
  since the refresh timers restart there and a core reset clears the owed
  count
- from the PREA of a switch until the end of its handshake, which keeps REF
  out of the DFI handshake

A refresh that falls due with eight already owed is lost. The queue scheduler
of that sub-channel then sets QSTATUS.REFRESH_DROPPED (bit 8 of QSTATUS, at
0x1120, 0x1220, 0x1320 and 0x1420 for sub-channels 0 to 3), a sticky bit that
a write of 1 clears (specification, section 4.2). Software that finds it set
treats the sub-channel's contents as suspect. The bit is a core register, so
a core reset clears it with the owed count, and a refresh missed across a
core reset is not reported. Two bounds keep the block inside the DRAM's
allowance:

- The PHY must finish a frequency-set handshake within seven tREFI (24,570
  cycles at the reset values, 27.3 us).
- Software must set CTRL.START soon enough after a core reset that the reset,
  the 1,024-cycle quiet time and the start handshake fit in the same seven
  tREFI.

9 Read-return block
===================

The read data of the DRAM goes from the PHY to the SoC's read-return block,
not through this block. The block reports each read it issues on the
completion lane of its sub-channel two cycles after the command appears on
the DFI port, with the request ID and the kind of the interface
specification, table 3. The reports of a sub-channel come in the order of its
read commands, and the read-return block pairs them with the read data in
order. The lanes have no back-pressure, and a report must be taken in the
cycle in which it appears.

A report of kind 3 is a metadata read, and ``rdc_id`` bits 3 to 0 hold its
miss-table index. The read-return block sends bits 63 to 0 of that read's data
back on ``rdc_fill_*`` with the same index, at most one fill a cycle, within
512 cycles of the report. The word holds the 4-bit allocation tags of 16
lines, placed as the interface specification, section 2.3, gives. Fills of
different indices may arrive in any order. The block takes fills in every
state. A switch or test freeze does not wait for them, and a fill that arrives
while CTRL.BIST_MODE is 1 is held until BIST_MODE is cleared. The block
discards a fill that arrives in the 1,024 cycles after a core reset ends,
which is the intended outcome for a read issued before the reset. The
read-return block decodes the check bits of each read, metadata reads
included.

10 Memory BIST
==============

Each of the ten SRAMs has a BIST collar beside it, and each partition has one
controller, five in all. BIST runs at the functional clock with ``test_mode``
at 0, in the bist mode of section 6, and is started and read back over the
ring. Table 9 lists the registers that it uses.

=========== ============ ====== ================================================
Address     Register     Access Use in BIST
=========== ============ ====== ================================================
0x0000      CTRL         RW     TEST_FREEZE (bit 2), BIST_MODE (bit 3)
0x0001      COMMAND      W      BIST_START (bit 1)
0x0002      STATUS       R/W1C  TEST_FROZEN (2), BIST_BUSY (4), BIST_DONE (5), BIST_REFUSED (7)
0x0003      BIST_RESULT  R      bit k set when macro k failed, table 11
0x0004      BIST_CYCLES  R      clk cycles of the last run, start to last done
0x1000      FSTATUS      R      bits 3 to 0: miss-table entries in use
0x1001      FBIST        R      front-end controller: busy, done, 256x64 and 256x32 failed
0x1n21      QBIST        R      controller of sub-channel n - 1 (n = 1 to 4): busy, done, 64x64 and 64x256 failed
=========== ============ ====== ================================================

Table 10 gives the sequence, in which each write of CTRL restates START and
EFFICIENCY.

.. list-table::
   :header-rows: 1
   :widths: 6 40 54

   * - Step
     - Access
     - Effect
   * - 1
     - write CTRL with TEST_FREEZE set
     - the block freezes and drains
   * - 2
     - read STATUS until TEST_FROZEN is 1
     - the front end and the queues are empty
   * - 3
     - read FSTATUS until bits 3 to 0 are 0
     - the last metadata fills have arrived and the miss table is empty
   * - 4
     - write CTRL with TEST_FREEZE and BIST_MODE set
     - the collars take the macro inputs
   * - 5
     - write COMMAND with BIST_START set
     - all five controllers start on one pulse and run March C- with a solid
       and a checkerboard background on their macros in parallel
   * - 6
     - read STATUS until BIST_DONE is 1
     - the run has finished
   * - 7
     - read BIST_RESULT and BIST_CYCLES
     - a set bit names a failed macro (table 11)
   * - 8
     - write CTRL with TEST_FREEZE set and BIST_MODE clear
     - the collars release the macros
   * - 9
     - write CTRL with TEST_FREEZE clear
     - traffic is released

A start outside these conditions is refused and sets STATUS.BIST_REFUSED, and
a switch requested during a run is refused. The run takes 20 passes over the
256 words of the front end's macros, 5,120 cycles, and the queue schedulers
finish within it (1,280 cycles). The bench's clean run takes 5,126 cycles
(``FIGURE bist_cycles``, run r03 and the sign-off bench of run 13), against
the limit of 10,000.
Refresh continues during the test freeze, and the DRAM contents survive a BIST
run. The metadata cache is emptied at the end of the run, so the first lookups
after it miss. Table 11 numbers the macros in BIST_RESULT.

=== ============================ ============ ==================== ================
Bit Macro                        Controller   Wrapper instance     March cycles
=== ============================ ============ ==================== ================
0   fakeram_256x64, metadata     u_frontend   u_meta_data_ram      5,120
1   fakeram7_256x32, tags        u_frontend   u_meta_tag_ram       5,120
2   fakeregfile_64x64, payload   u_qsched0    u_payload_rf         1,280
3   fakeram7_64x256, write data  u_qsched0    u_wdata_ram          1,280
4   payload                      u_qsched1    u_payload_rf         1,280
5   write data                   u_qsched1    u_wdata_ram          1,280
6   payload                      u_qsched2    u_payload_rf         1,280
7   write data                   u_qsched2    u_wdata_ram          1,280
8   payload                      u_qsched3    u_payload_rf         1,280
9   write data                   u_qsched3    u_wdata_ram          1,280
=== ============================ ============ ==================== ================

11 Scan
=======

Scan is full, with 31,272 scan flops in 104 chains of at most 400 flops, none
crossing a partition boundary. Each chain has its own ``scan_in[k]`` and
``scan_out[k]`` port on the west edge. Table 12 gives the chains behind the
ports, with the longest chain of each group in the routed runs.

=========== ================================ ========= ========= ================ ==========
Ports       Chains                           Chains    Flops     Longest chain    Clock
=========== ================================ ========= ========= ================ ==========
0 to 79     u_qsched0 to u_qsched3, 20 each  80        23,844    299 (run 11)     clk
            in instance order
80 to 95    u_frontend                       16        5,310     332 (run 10)     clk
96 to 103   the top's own flops, the ring    8         2,118     282 (run 13)     clk, ring_clk
            domain in chain 103                                                   for chain 103
=========== ================================ ========= ========= ================ ==========

A shift thus takes 332 cycles, 3.32 us at 100 MHz. The procedure is:

- Hold ``test_mode`` at 1 throughout scan test. It keeps every clock gate open.
- Set ``scan_en`` to 1 and pulse both clocks at 100 MHz to shift. Chain 103
  shifts on ``ring_clk``, every other chain on ``clk``.
- Set ``scan_en`` to 0 for capture, which also runs at 100 MHz on the paths
  of the func mode. No at-speed capture mode is signed off.

The resets are synchronous, and ``rst_n`` and ``ring_rst_n`` act as ordinary
inputs in test. The scan-chain map of the hand-off gives, for each port
index, the level and instance of its chain, its clock and its length. The
shift simulation passed through all 104 chains of the routed netlists (run
13, record r11).

12 Power
========

12.1 Rails and supply pins
--------------------------

The block has one supply, VDD and VSS, at 0.7 V typical. Table 13 gives its
grid.

============= ================================================================
Level         Grid
============= ================================================================
mcs_top       M1 and M2 rails in the strips and channels, M7 straps 0.544 um
              wide at a 4.32 um pitch over the whole block, joined to the
              partitions' M6 straps, M8 straps 1.6 um wide at a 10 um pitch,
              which puts one of each rail under every pad, and M9 straps
              1.6 um wide at a 25 um pitch for each rail
mcs_qsched,   M1 and M2 rails, M5 straps and M6 straps at a 5.4 um pitch,
mcs_frontend  supply pins on M6
============= ================================================================

The block's supply pins are its M9 straps, 28 for each rail. The SoC feeds
each rail through flip-chip bumps on a 50 um grid over the block. The VSS grid
is offset from the VDD grid by half a pitch in y and three quarters in x, so
that every 16 um pad lies over one M9 strap of its own rail. The block's IR
analysis takes as its sources the points of table 14, every 2 um along the M9
strap under each pad, 9 points a pad.

===== ================================ ================ ====== =============
Rail  Pad columns, x (um)              Pad rows, y (um) Pads   Feed points
===== ================================ ================ ====== =============
VDD   19.01 + 50 k, k = 0 to 13        30 and 80        28     252
VSS   6.51 + 50 k, k = 0 to 13         55 and 105       28     252
===== ================================ ================ ====== =============

Sparser bumps than these invalidate the top's share of the drop.

12.2 IR drop and power
----------------------

The 3% static drop limit of the requirements is shared as 2% for the top and
1% inside each partition, measured from the feed points, so the SoC's grid up
to the bumps lies outside it. Table 15 gives the static drops and the power
of the sustained read workload at the typical corner. The SRAM models are
typical-only abstracts, so every figure of the table is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 16 8 28 28 20

   * - Level
     - Run
     - VDD drop
     - VSS drop
     - Power
   * - mcs_top
     - 33
     - 0.93% (6.48 mV)
     - 1.30% (9.08 mV)
     - 98.9 mW, the whole block
   * - mcs_qsched
     - 32
     - 0.89% (6.21 mV)
     - 0.88% (6.14 mV)
     - 19.4 mW
   * - mcs_frontend
     - 31
     - 0.39% (2.72 mV)
     - 0.31% (2.15 mV)
     - 14.2 mW

Both rails of the top are within their 2% share. Added to a queue
scheduler's own drop, the worst case is at most 1.30% + 0.88% = 2.18%,
within the 3% limit. VSS drops more than VDD because half of its pads lie
above the partitions' north edge, 45 um from their middle, while the VDD pads
lie either side of it. The power figure of the top counts each partition with the power of its own run,
and the macros with the figures of their Liberty views.

13 Hand-off views
=================

``make handoff RUN=N`` collects the views of table 16 from the routed run N
under ``build/handoff/``, one folder for each level, with a manifest of their
sources.

.. list-table::
   :header-rows: 1
   :widths: 26 16 58

   * - View
     - Format
     - Levels
   * - Layout
     - GDS
     - mcs_qsched, mcs_frontend, mcs_top with the partitions merged
   * - Abstract
     - LEF
     - mcs_qsched, mcs_frontend, mcs_top
   * - Timing model
     - Liberty
     - mcs_qsched, mcs_frontend, mcs_top, at the slow, fast and typical
       corners
   * - Netlist
     - Verilog
     - mcs_qsched, mcs_frontend, mcs_top
   * - Parasitics
     - SPEF
     - mcs_qsched, mcs_frontend, mcs_top
   * - Constraints
     - SDC
     - mcs_qsched, mcs_frontend, mcs_top, one file for each of func, bist
       and shift
   * - Flat timing reports
     - text
     - the whole block in each mode and at each corner
   * - Scan-chain map
     - text
     - each chain port with its level, instance, clock and length
   * - Macros and BIST controllers
     - text
     - each macro with its instance, controller and bit of BIST_RESULT

14 Open items
=============

Release 1.0 is signed off: one make signoff from an empty build folder
(runs 31 to 33) gave SIGNOFF PASS at mcs_frontend, mcs_qsched and mcs_top,
and every own check passed. Table 17 lists what stands open or thin.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Item
     - Figure
     - Effect for the SoC
   * - Hold margin at the scan inputs of u_qsched0
     - flat timing at FF: +0.7 ps from ``scan_in[17]`` to a register of
       u_qsched0 (make flat on runs 31 to 33); the top's own sign-off
       +3.2 ps at FF (run 33)
     - ``scan_in`` must not change before the reference edge of section 5
       plus its hold budget; the margin is thin, not missed
   * - Refresh across a core reset
     - refresh stops from a core reset to the end of the start handshake, and
       the owed count is cleared
     - the bounds of section 8
   * - Mutant survivors
     - three survivors of signoff's draws (the queue scheduler's tRRD
       decrement, the front end's miss_room sum bit 0 and its beat-slot 3
       clock-gate enable) are proved equal in behaviour by make proofs; what
       the beat-slot 3 proof assumes of the front end's inputs is proved on
       the top's RTL, in functional mode (test_mode low) and after the
       power-up reset of section 2.2
     - none at the ports
   * - Repeatability
     - the queue scheduler's clock-tree stage writes one of two databases
       from the same inputs (records r16 and r18); a top built on the
       second failed sign-off twice (runs 25 and 36), so a rebuild is not
       certain to repeat runs 31 to 33
     - none for the hand-off views of run 33, which are signed off; a
       rebuilt block must be signed off again before it replaces them
   * - SRAM views
     - the SRAMs are abstract macros with typical-only views and simulation
       models; power and IR figures are estimates
     - the SoC's memory compiler views replace them
