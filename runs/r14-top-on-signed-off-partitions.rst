.. ============================================================================
.. r14-top-on-signed-off-partitions.rst : the top on the signed-off partitions
.. ============================================================================

r14 The top on the signed-off partitions
========================================

Run 18 built the top from synthesis to GDS on the views of runs 15 and 16,
with the lane repeaters, the M7 and M8 straps and the fabric-input hold
margin of r13, and ran the whole sign-off with ``--record``. Detailed
routing took 32.5 minutes on eight threads.

Global routing
--------------

The first attempt stopped in the global-routing hook::

    [INFO FLW-0982] grt_post.tcl: net13215 split, 1 of 1 loads behind split_slew_013845
    [ERROR RSZ-3017] insertBufferBeforeLoad: Failed to insert buffer before load
                     for load pin 'split_slew_013845/A'

A net with a single load had come within 5% of the slew limit. The hook put
its buffer at the load, where it changed nothing, and then tried to split
the buffer's own input. A single-load net now gets its buffer halfway along,
and a net that takes no buffer is left to sign-off's slew check. The rerun
split net13215 once and found no net near the limit after it.

Detailed routing
----------------

The router ended after its 64 iterations with one violation::

    violation type: Metal Spacing
        srcs: net:VSS net:net11520
        bbox = (654.6600, 1.5890) - (654.6780, 1.6030) on Layer M3

net11520 is the scan enable of the DFI write-data registers of sub-channel
3, and the pin that it reaches there is the SE pin of dfi3_wrdata[273] at
(654.32, 1.35), in the bottom row beside a VSS via stack of the M2-to-M7
connection. Destroying the net's wires and routing it again (20 minutes)
left the same violation, so the pin's access and not the route is the
cause. Moving that flop off the via stack before detailed routing is the
next step. Sign-off's routing check fails on it, and it stands in
signoff/pending.

Sign-off
--------

The whole sign-off run fails on that one spacing in the routing check, and
on the DRC deck::

    fail rule/V6.S.1-2-3: 73469 of 'Min. spacing between V6 : 45nm' at
    (363.43, 123.93) in mcs_top ... (in the grid's via arrays, give
    add_pdn_connect a wider -cut_pitch)

The M7 straps widened in r13 to 0.544 um take via arrays from the M2-to-M7
connection of the top's core grid, which has no cut pitch, so the V6 cuts
stand closer than 45 nm. Run 17 had not been checked by the deck. That
connection needs -cut_pitch 0.078, as the partitions' M6-to-M7 connection
has, and the top must then be built again from its floorplan; both misses
stand in signoff/pending. Levels, goals, mutants, LVS, IR and every timing
check passed. The top's figures, from its timing, IR and clock reports:

============================== ============ ============ ============
Figure                         Run 13       Run 17       Run 18
============================== ============ ============ ============
Setup slack, SS                +0.111 ns    +0.073 ns    +0.084 ns
Hold slack, FF                 +0.0004 ns   +0.0039 ns   +0.0045 ns
Hold slack, SS                 +0.0064 ns   +0.0138 ns   +0.0144 ns
IR drop, VDD / VSS             1.70 / 2.16% 0.93 / 1.30% 0.93 / 1.29%
Electrical (slew, cap, fanout) 2 pins over  passes       passes
Routing violations             0            0            1 (M3)
============================== ============ ============ ============

The five worst paths of the top in the functional mode (setup at SS, hold
at FF) are these. The setup paths run from the efficiency bit of the
top's registers into the second pair allocator's even command registers;
a copy of the bit for each allocator is the next step if margin is wanted. The hold paths are scan
links between DFI write-data registers and one fill-data input.

=============================== ===================================== ========== ===== ==========
Start                           End                                   Slack      Logic Class
=============================== ===================================== ========== ===== ==========
u_regs/efficiency               u_allocator1/even_cmd_target          +84.1 ps   3     reg-reg
u_regs/efficiency               u_allocator1/even_cmd_bank[0]         +89.6 ps   4     reg-reg
u_regs/efficiency               u_allocator1/even_cmd_bank[3]         +91.5 ps   4     reg-reg
u_regs/efficiency               u_allocator1/even_cmd_col[1]          +94.4 ps   4     reg-reg
u_regs/efficiency               u_allocator1/even_cmd_col[0]          +96.5 ps   4     reg-reg
dfi0_wrdata[85]                 dfi0_wrdata[43]                       +4.5 ps    0     scan link
dfi0_wrdata[168]                dfi0_wrdata[161]                      +6.5 ps    0     scan link
dfi0_wrdata[139]                dfi0_wrdata[82]                       +6.7 ps    0     scan link
dfi0_wrdata[182]                dfi0_wrdata[192]                      +6.8 ps    0     scan link
rdc_fill_data[51]               fill_data_q[51]                       +7.1 ps    0     in-reg
=============================== ===================================== ========== ===== ==========

Flat timing and the project's checks
------------------------------------

``make flat`` on the netlists and parasitics of runs 15, 16 and 18 passes in
every mode at both corners, timing the top's ports from the top's own
reference register::

    FLAT PASS func SS: setup WNS 64.7 ps TNS 0.0 ps, hold WNS 14.4 ps TNS 0.0 ps
    FLAT PASS func FF: setup WNS 331.4 ps TNS 0.0 ps, hold WNS 4.5 ps TNS 0.0 ps
    FLAT PASS bist SS: setup WNS 64.7 ps TNS 0.0 ps, hold WNS 14.4 ps TNS 0.0 ps
    FLAT PASS bist FF: setup WNS 331.4 ps TNS 0.0 ps, hold WNS 4.5 ps TNS 0.0 ps
    FLAT PASS shift SS: setup WNS 365.1 ps TNS 0.0 ps, hold WNS 14.4 ps TNS 0.0 ps
    FLAT PASS shift FF: setup WNS 672.5 ps TNS 0.0 ps, hold WNS 4.5 ps TNS 0.0 ps

Its worst setup paths at SS are the four queue schedulers' nom_busy flag to
an entry's candidate flag (+64.7 ps, 11 logic cells), inside the
partitions; its worst hold paths at FF are the top's scan link above
(+4.5 ps) and the queue schedulers' age-matrix scan links (+5.0 ps). The
fabric input that missed by 3.5 ps in r11 now holds +24 ps at FF.

On the same netlists ``make scan`` shifts all 104 chains of the top flat
(31,280 scan flops, every flop of the block, with the 452 clock-gate latches
the only sequential cells off the chains), ``make checks`` passes at every
level with its failing cases failing, ``make bist-gl`` reads 5,126 cycles
and pass for all ten macros in the clean run and fail for the faulted macro
alone in each fault run, and ``make xcheck`` passes.
