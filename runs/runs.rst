.. ============================================================================
.. runs.rst : table of implementation runs
.. ============================================================================

Runs
====

Each run below was made from the repository at the commit named in its record
or, for rows without a record, at the commit of the same day that changed the
level last. Setup and hold are at SS (0.63 V, 100 C) with 5% OCV and 30 ps of
setup uncertainty; placed figures use estimated wires and ideal clocks,
later stages the built tree. From run 9 on, rows of a whole sign-off run give
signoff's figures on extracted parasitics, and the hold column is the worst of
the slow and fast corners. Area is the core area with its utilization
(cells, taps and macros over the core). A dash marks a figure that the stage
does not give.

=== ============ ======================== ======== ======== ========= ======== === ============================ ======
Run Level        Stage reached            WNS (ns) TNS (ns) Hold (ns) Overflow DRC Area                         Record
=== ============ ======================== ======== ======== ========= ======== === ============================ ======
1   mcs_qsched   placement, depth 64      0.000    0.000    -0.010    \-       \-  16,305 um2, 50.21%           r01
2   mcs_qsched   placement, depth 48      0.000    0.000    \-        \-       \-  13,372 um2, 52.08%           r01
3   mcs_frontend placement, 14 chains     +0.074   0.000    -0.000    \-       \-  7,984 um2, 52.93%            r02
4   mcs_top      placement                -0.297   -184.663 +0.011    \-       \-  85,348 um2, 669.7 x 127.4 um r06
5   mcs_top      placement                +0.126   0.000    +0.011    \-       \-  88,850 um2, 697.2 x 127.4 um r06
6   mcs_qsched   clock tree, 102.6 um row -0.008   -0.046   +0.015    \-       \-  13,679 um2, 53.08%           r07
7   mcs_frontend global route             +0.014   0.000    +0.018    0        \-  8,922 um2, 52.25%            r07
8   mcs_frontend detailed route, GDS      \-       \-       \-        0        0   8,922 um2                    r07
9   mcs_qsched   detailed route, GDS      +0.019   0.000    +0.002    0        0   14,172 um2                   r09
10  mcs_frontend whole sign-off, PASS     +0.178   0.000    +0.005    0        0   8,922 um2, 52.97%            r10
11  mcs_qsched   whole sign-off, FAIL     +0.005   0.000    +0.001    0        0   14,172 um2, 51.88%           r10
12  mcs_top      global route, 18 um      \-       \-       \-        1,668    \-  700.24 x 129.6 um            r11
13  mcs_top      whole sign-off, FAIL     +0.111   0.000    +0.0004   0        0   700.24 x 135.6 um            r11
14  mcs_qsched   clock tree, six trials   +0.003   \-       +0.024    \-       \-  run 11's placement           r12
15  mcs_qsched   whole sign-off, PASS     +0.038   0.000    +0.0035   0        0   14,172 um2, 51.45%           r12
16  mcs_frontend whole sign-off, PASS     +0.165   0.000    +0.007    0        0   8,922 um2, 53.4%             r12
17  mcs_top      detailed route, GDS      +0.073   0.000    +0.004    0        0   700.24 x 135.6 um            r13
18  mcs_top      whole sign-off, FAIL     +0.084   0.000    +0.0045   0        1   700.24 x 135.6 um            r14
19  mcs_frontend make signoff, PASS       +0.165   0.000    +0.0065   0        0   8,922 um2, 53.41%            r15
20  mcs_qsched   make signoff, PASS       +0.038   0.000    +0.0035   0        0   14,172 um2, 51.45%           r15
21  mcs_top      make signoff, FAIL       +0.117   0.000    +0.0011   0        0   700.24 x 135.6 um            r15
22  mcs_top      whole sign-off, PASS     +0.117   0.000    +0.0011   0        0   700.24 x 135.6 um            r15
23  mcs_frontend make signoff, PASS       +0.165   0.000    +0.0065   0        0   8,922 um2, 53.41%            r16
24  mcs_qsched   make signoff, PASS       +0.037   0.000    +0.0052   0        0   14,172 um2, 51.45%           r16
25  mcs_top      make signoff, FAIL       +0.111   0.000    -0.0089   0        0   700.24 x 135.6 um            r16
26  mcs_qsched   whole sign-off, PASS     +0.033   0.000    +0.0052   0        0   14,172 um2, 51.45%           r16
27  mcs_top      placement, DPL-0036      \-       \-       \-        \-       \-  700.24 x 135.6 um            r16
28  mcs_top      GDS, part of sign-off    +0.146   0.000    +0.0017   0        \-  700.24 x 135.6 um            r16
29  mcs_frontend make signoff, PASS       \-       \-       \-        \-       \-  8,922 um2                    r17
30  mcs_qsched   make signoff, cut off    \-       \-       \-        \-       \-  14,172 um2                   r17
31  mcs_frontend make signoff, PASS       +0.165   0.000    +0.0065   0        0   8,922 um2, 53.41%            r17
32  mcs_qsched   make signoff, PASS       +0.033   0.000    +0.0052   0        0   14,172 um2, 51.45%           r17
33  mcs_top      make signoff, PASS       +0.145   0.000    +0.0032   0        0   700.24 x 135.6 um            r17
34  mcs_frontend make signoff, PASS       +0.165   0.000    +0.0065   0        0   8,922 um2, 53.41%            r18
35  mcs_qsched   make signoff, PASS       +0.033   0.000    +0.0065   0        0   14,172 um2, 51.46%           r18
36  mcs_top      make signoff, FAIL       +0.061   0.000    -0.0029   0        0   700.24 x 135.6 um            r18
37  mcs_top      hold ECO 5 ps, on 36     +0.062   0.000    +0.0049   \-       \-  700.24 x 135.6 um            r18
38  mcs_top      hold ECO 10 ps, on 36    +0.063   0.000    +0.0097   \-       \-  700.24 x 135.6 um            r18
39  mcs_top      final stage with ECO     +0.063   0.000    +0.0097   0        \-  700.24 x 135.6 um            r18
40  mcs_qsched   make signoff, stopped    \-       \-       \-        \-       \-  14,172 um2                   r19
41  mcs_qsched   clock tree, 15 trials    \-       \-       \-        \-       \-  run 40's placement           r19
42  mcs_frontend clock tree, 3 trials     \-       \-       \-        \-       \-  run 40's placement           r19
43  mcs_frontend make signoff, PASS       +0.165   0.000    +0.0065   0        0   8,922 um2, 53.41%            r19
44  mcs_qsched   make signoff, PASS       +0.033   0.000    +0.0052   0        0   14,172 um2, 51.45%           r19
45  mcs_top      make signoff, PASS       +0.145   0.000    +0.0093   0        0   700.24 x 135.6 um            r19
46  mcs_top      clock tree, 3 trials     \-       \-       \-        \-       \-  run 45's placement           r19
47  mcs_frontend make signoff, PASS       +0.165   0.000    +0.0065   0        0   8,922 um2, 53.41%            r20
48  mcs_qsched   make signoff, PASS       +0.033   0.000    +0.0065   0        0   14,172 um2, 51.46%           r20
49  mcs_top      make signoff, FAIL       +0.069   0.000    +0.0100   0        0   700.24 x 135.6 um            r20
50  mcs_qsched   first tree, stopped      \-       \-       \-        \-       \-  14,172 um2                   r20
51  mcs_qsched   first tree, stopped      \-       \-       \-        \-       \-  14,172 um2                   r20
52  mcs_qsched   clock tree, 21 trials    \-       \-       \-        \-       \-  run 48's placement           r20
53  mcs_qsched   first tree, PASS         +0.033   0.000    +0.0052   0        0   14,172 um2, 51.45%           r20
54  mcs_top      final stage, DRT-1231    \-       \-       \-        \-       \-  700.24 x 135.6 um            r20
55  mcs_frontend make signoff, PASS       +0.165   0.000    +0.0065   0        0   8,922 um2, 53.41%            r21
56  mcs_qsched   detailed route, OOM      \-       \-       \-        \-       \-  14,172 um2                   r21
57  mcs_top      hold ECO trials          \-       \-       \-        \-       386 run 54's database            r21
58  mcs_top      final stage, first tree  +0.016   \-       -0.015    0        0   700.24 x 135.6 um            r21
59  mcs_top      first tree, FAIL levels  +0.177   0.000    +0.0100   0        0   700.24 x 135.6 um            r21
60  mcs_frontend make signoff, PASS       +0.165   0.000    +0.0065   0        0   8,922 um2, 53.41%            r21
61  mcs_qsched   make signoff, PASS       +0.033   0.000    +0.0065   0        0   14,172 um2, 51.46%           r21
62  mcs_top      make signoff, PASS       +0.144   0.000    +0.0100   0        0   700.24 x 135.6 um            r21
63  mcs_frontend make signoff, PASS       +0.165   0.000    +0.0065   0        0   8,922 um2, 53.41%            r22
64  mcs_qsched   make signoff, PASS       +0.033   0.000    +0.0065   0        0   14,172 um2, 51.46%           r22
65  mcs_top      detailed route, stopped  \-       \-       \-        \-       \-  700.24 x 135.6 um            r22
66  mcs_top      whole sign-off, PASS     +0.153   0.000    +0.0100   0        0   700.24 x 135.6 um            r22
67  mcs_frontend whole sign-off, PASS     +0.165   0.000    +0.0065   0        0   8,922 um2, 53.41%            r22
68  mcs_qsched   first tree, PASS         +0.033   0.000    +0.0052   0        0   14,172 um2, 51.45%           r22
69  mcs_top      first tree, FAIL record  +0.172   0.000    +0.0087   0        0   700.24 x 135.6 um            r22
70  mcs_top      clock tree, input margin +0.179   0.000    +0.007    \-       \-  700.24 x 135.6 um            r22
71  mcs_frontend sign-off, gatesim fail   \-       \-       \-        \-       \-  8,922 um2, 53.41%            r23
72  mcs_qsched   sign-off stopped         \-       \-       \-        \-       \-  \-                           r23
73  mcs_top      global placement, stop   \-       \-       \-        \-       \-  700.24 x 135.6 um            r23
74  mcs_frontend make signoff, PASS       +0.165   0.000    +0.0065   0        0   8,922 um2, 53.41%            r24
75  mcs_qsched   make signoff, FAIL clock +0.011   0.000    +0.0076   0        0   14,172 um2, 51.55%           r24
76  mcs_top      detailed route, stopped  \-       \-       \-        \-       \-  700.24 x 135.6 um            r24
77  mcs_qsched   clock ECO, DRT-1231      \-       \-       \-        \-       \-  run 75's database            r24
78  mcs_qsched   clock ECO, stopped       \-       \-       \-        \-       \-  run 75's database            r24
79  mcs_frontend make signoff, PASS       +0.165   0.000    +0.0065   0        0   8,922 um2, 53.41%            r24
80  mcs_qsched   make signoff, FAIL clock +0.011   0.000    +0.0076   0        0   14,172 um2, 51.55%           r24
81  mcs_top      sign-off stopped in drc  \-       \-       \-        0        \-  700.24 x 135.6 um            r24
82  mcs_qsched   gated leaves split, GDS  +0.010   0.000    +0.0001   0        0   14,172 um2                   r25
83  mcs_frontend make signoff, PASS       +0.165   0.000    +0.0065   0        0   8,922 um2, 53.41%            r25
84  mcs_qsched   make signoff, PASS       +0.008   0.000    +0.0073   0        0   14,172 um2, 51.74%           r25
85  mcs_top      sign-off stopped in drc  +0.168   0.000    +0.0097   0        \-  700.24 x 135.6 um            r25
86  mcs_frontend empty folder, PASS       +0.165   0.000    +0.0065   0        0   8,922 um2, 53.41%            r26
87  mcs_qsched   empty folder, PASS       +0.008   0.000    +0.0073   0        0   14,172 um2, 51.74%           r26
88  mcs_top      hold ECO route, stopped  \-       \-       \-        0        \-  700.24 x 135.6 um            r26
=== ============ ======================== ======== ======== ========= ======== === ============================ ======
