.. ============================================================================
.. r12-clock-gates-and-long-nets.rst : clock tree and long-net fixes
.. ============================================================================

r12 Clock tree of the gated branches, long nets at global routing
=================================================================

Port-register skew
------------------

Run 11 left the queue scheduler OPEN on port-register skew::

    mcs_qsched:clocks:port_skew/*/SS/clk  0.066 ns against 0.0556 ns

A script of the project's own that repeats the check (the registers at the
ports, each one's clock arrival midway between early and late, against the
mean arrival of all registers) read the routed run 11 at -66.3 to +66.5 ps,
264 registers beyond the limit, and its placed clock tree at -66.9 to
+64.7 ps. The tree stage therefore decides the skew, and the trials below
each rebuilt only the tree of run 11's placement (run 14), in about four
minutes each.

The clock paths showed the cause. The tree builder puts the 101 clock gates
on the clock's macro net, whose clusters of four reached 94 um across
(average sink wire 108.8 um), and the register tree spans 91 um. After the
tree was balanced, the flow's hook cut every clock wire to 25 um::

    [INFO RSZ-0047] Found 74 long wires.
    [INFO RSZ-0048] Inserted 166 buffers in 74 nets.

A late register (u_sched.u_timers.u_write.count[5]) had six of these
repeaters on its path and an early one (read_launched) one, and the sector-
beat registers had five ahead of their gate. The repeaters were added after
balancing, so nothing evened them out.

======= =============================================== ============== ===== ===========
Trial   Tree settings                                   Ports (ps)     Over  Hold cells
======= =============================================== ============== ===== ===========
base    run 11's                                        -66.9 / +64.7  280   1,545
A       gates clustered within 25 um                    -57.0 / +66.5  57    1,545
B       A and -balance_levels                           -57.0 / +66.5  57    1,545
C       A and buffers every 20 um in the tree           -30.3 / +49.3  0     1,660
D       A, no wire cutting after the tree               -16.5 / +8.4   0     1,225
E       C, no wire cutting after the tree               -25.9 / +7.9   0     1,282
======= =============================================== ============== ===== ===========

Trial D was taken: gates in clusters of four within 25 um, and no cutting of
clock wires after the tree is built. Its worst clock-pin slew at the typical
corner was 36.5 ps estimated against the 60 ps limit, the reason the cutting
had been added in r10. The change is in the flow settings shared by both
partitions, so the front end was rebuilt from its tree too.

Long nets
---------

The queue scheduler's global routing (run 15) then ended with three slew
misses that no repair had cured::

    place5721/A    320.00  327.36   -7.36 (VIOLATED)
    clone7374/A    320.00  326.92   -6.92 (VIOLATED)
    place5716/A    320.00  325.74   -5.74 (VIOLATED)

All three are loads of net6017, one BUFx24 driving 24 loads along 90 um of
the south edge. Sizing had gone as far as it could, since the slew comes from
the wire. The global-routing hook now puts the far half of the loads of any
net above 95% of the limit behind a BUFx12f at their centre, repairs timing,
and checks again, up to three rounds. In run 15 it split net6017 alone.

Routing and the final stage
---------------------------

Detailed routing of run 15 took 2 h 16 min on eight threads of a loaded
machine and ended with no violation. The routed queue scheduler then read
-5.9 ps of setup at SS on one endpoint, u_sched.port_row_n[1], reached from
an entry's candidate flag through two BUFx2 repeaters with 154 to 176 ps of
slew, and one clock-gate enable at 325 ps of slew at SS (the project's own
timing on the final report's parasitics, which read run 11 within 0.1 ps of
sign-off). The final stage of the queue scheduler now swaps cells to SLVT on
the extracted parasitics: the driver of any pin over 310 ps, then every
cell on a path under 10 ps of setup slack. It moved 12 cells. The routes
stay, since the three threshold voltages share one layout, and the final
report and GDS are written again. repair_timing could not be used there, as
it stops in the global router's callbacks on a routed database.

The first sign-off run of run 15 stopped in the IR check, because the
buffer that split net6017 is dont_touch and global_connect had left its
supply pins on no net. The final stage now connects them, and the global
routing hook does too.

Front end
---------

The front end was rebuilt from its tree with the same settings (run 16).
Its whole sign-off run, with ``--record``, read::

    SIGNOFF PASS mcs_frontend: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

Queue scheduler
---------------

The whole sign-off run of run 15, with ``--record``, read::

    SIGNOFF PASS mcs_qsched: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

============================ ============ ============ ============ ============
Figure                       mcs_qsched   mcs_qsched   mcs_frontend mcs_frontend
                             run 11       run 15       run 10       run 16
============================ ============ ============ ============ ============
Setup slack, SS              +0.005 ns    +0.038 ns    +0.178 ns    +0.165 ns
Hold slack, FF               +0.001 ns    +0.0035 ns   +0.005 ns    +0.0065 ns
Clock skew                   0.133 ns     0.077 ns     0.105 ns     0.045 ns
Port-register skew, SS       0.066 ns     0.037 ns     0.044 ns     0.018 ns
Clock-pin slew, TT           passes       51.6 ps      \-           34.0 ps
Worst data slew, SS          0.3435 ns    0.290 ns     \-           passes
Utilization (signoff)        \-           51.45%       \-           53.41%
IR drop, VDD / VSS           0.89%        0.89 / 0.88% 0.39%        0.39 / 0.31%
Power, workload              19.5 mW      19.4 mW      14.2 mW      14.2 mW
Mutants, all / control       28/30, 20/20 28/30, 20/20 27/30, 17/20 29/30, 19/20
============================ ============ ============ ============ ============

The survivors are the tRRD timer's decrement in the queue scheduler, which a
small proof outside sign-off shows equivalent (the mutation changes the
value after zero from 0 to 4, and the timer's ready flag only tests for 4
or less), the queue scheduler's BIST done two cycles early, which only a
QBIST read in a two-cycle window about 1,286 cycles into a run could see,
and two slot clock-gate enables of the front end held at 1, which only
differ when a slot that the queue never reaches is loaded (the dispatch
queue's ready falls with 6 of 16 slots free, and the beat buffer's odd slots
are never the free one when it fills). Each stays a survivor, listed.

The five worst paths of each partition in the functional mode, from the
sign-off timing reports (setup at SS, hold at FF), are listed below. Logic
counts cells other than buffers, inverters and hold cells; the hold paths
that start and end at unrelated registers with no logic are scan links
into SI pins.

=========================================== ===================================== ========== ===== ==========
Start                                       End                                   Slack      Logic Class
=========================================== ===================================== ========== ===== ==========
**mcs_qsched, setup at SS**
u_sched.port_valid_n                        nom_valid                             +37.7 ps   0     reg-out
grant                                       u_beat_gate clock gate                +45.7 ps   3     in-gate
u_sched.port_type_n[0]                      nom_type[0]                           +47.5 ps   0     reg-out
sec_valid                                   sector_valid                          +48.3 ps   1     in-reg
u_sched.port_type_n[1]                      nom_type[1]                           +52.7 ps   0     reg-out
**mcs_qsched, hold at FF**
u_sched.u_age.arrived_first[285]            sector_beat[64]                       +3.5 ps    0     scan link
sector_cmd[20]                              g_entry[46].u_entry.row[10]           +4.5 ps    0     scan link
u_sched.u_age.arrived_first[954]            u_sched.u_age.arrived_first[643]      +5.0 ps    0     scan link
wr_data[139]                                g_entry[24].u_entry.row[13]           +5.2 ps    0     scan link
g_entry[41].u_entry.age[0]                  g_entry[41].u_entry.age[2]            +6.6 ps    0     scan link
**mcs_frontend, setup at SS**
u_miss_table.write_entry[7]                 u_lookup.u_meta_data_ram              +164.6 ps  4     reg-reg
u_miss_table.write_entry[4]                 u_lookup.u_meta_data_ram              +240.6 ps  4     reg-reg
wdat_data[211]                              u_beats.beat_q_data[211]              +257.7 ps  0     in-reg
cfg_in_flit[23]                             u_regs.u_cfg_node.flit[23]            +269.8 ps  0     in-reg
cfg_in_flit[20]                             u_regs.u_cfg_node.flit[20]            +270.7 ps  0     in-reg
**mcs_frontend, hold at FF**
fill_valid                                  u_miss_table.fill_q_valid             +6.5 ps    1     in-reg
u_lookup.stage2_cmd[37]                     u_dispatch.g_slot[3].id[5]            +8.2 ps    0     scan link
u_beats.beat_q_data[147]                    u_beats.g_slot[4].data[147]           +8.3 ps    0     reg-reg
bist_busy                                   u_dispatch.g_slot[15].id[14]          +8.5 ps    0     scan link
u_miss_table.g_entry[2].data[5]             u_miss_table.g_entry[11].data[5]      +8.6 ps    0     scan link
=========================================== ===================================== ========== ===== ==========

The queue scheduler's setup now ends at its output port registers, whose
budget of 85% of the period for the nomination ports leaves 167 ps for the
register and its output buffers. Next on these would be port registers of
a faster flop placed beside their pins. Its hold paths are scan links of
one or two cells that hold repair left at 3.5 to 6.6 ps; a hold cell on
each short link is the next step if a margin is wanted. The front end's
worst setup path runs into the metadata SRAM's typical-only view and is an
estimate.
