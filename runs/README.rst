==============================
Rochlitz-NCM run records
==============================

Each run that decided something has a record beside this file. The table below lists every run with the stage it reached and its main figures. Timing figures are at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 28 ps setup uncertainty. Before the clock tree, clocks are ideal. Area is the standard-cell area without macros.

=====  ===========================  ========  ========  ========  =========  ========  =====  ==========  ===================================
Run    Stage reached                Commit    WNS ps    TNS ps    Hold ps    Overflow  DRC    Area um2    Record
=====  ===========================  ========  ========  ========  =========  ========  =====  ==========  ===================================
01     Trial synthesis              (a)       -342      -66,103   --         --        --     13,559      ``01_trial_synthesis.rst``
02     Global placement             (a)       +17.0     0         --         --        --     --          ``02_trial_placement.rst``
03     Synthesis at RTL freeze      06ca9df   -290      -39,408   --         --        --     13,057      ``03_freeze_placement.rst``
04     Global placement             (b)       +24.3     0         --         --        --     14,722      ``03_freeze_placement.rst``
05     Function checks and CI       35099e9   --        --        --         --        --     --          ``05_function_ci.rst``
10     Finish (c)                   (d)       -185.9    -6,457    -1.4       820       1,782  16,261      ``10_clock_tree.rst``
11     Global route, stopped        (d)       +35.2     0         +4.7       840       --     --          ``11_global_route.rst``
12     Global route, stopped        (d)       --        --        --         19        --     --          ``11_global_route.rst``
13     Global route, stopped        (d)       --        --        --         8         --     --          ``11_global_route.rst``
14     Global route, stopped        (d)       --        --        --         187       --     --          ``11_global_route.rst``
15     Global route, failed (e)     (d)       +11.8     0         -13.3      5,239     --     --          ``11_global_route.rst``
16     Global route, failed (e)     (d)       +11.1     0         +5.5       727       --     --          ``11_global_route.rst``
17     Global route, stopped        (d)       +15.3     0         +5.0       18        --     --          ``11_global_route.rst``
18     Finish                       (d)       -170.9    -2,923    +3.5       18        2,745  16,067      ``11_global_route.rst``
19     Global route, stopped        (d)       +17.8     0         +4.5       277       --     15,974      ``12_signoff.rst``
20     Global route, stopped        (d)       -159.4    -5,959    +4.8       33        --     16,202      ``12_signoff.rst``
21     Global route, stopped (f)    (d)       -482.4    -10,149   +0.8       60        --     16,009      ``12_signoff.rst``
22     Finish                       (d)       -134.8    -2,389    +2.6       18        2,682  15,951      ``12_signoff.rst``
23     Finish, as run 22 (c)        (d)       -134.8    -2,389    +2.6       18        2,682  15,951      ``12_signoff.rst``
24     Whole sign-off on run 22     e631a26   -111.9    -1,651    +2.6       --        (g)    15,951      ``24_full_signoff.rst``
25     CI from a fresh clone (h)    69776e8   --        --        --         --        --     --          ``05_function_ci.rst``
26     CI from a fresh clone (h)    7affeec   --        --        --         --        --     --          ``05_function_ci.rst``
27     Global route, stopped        (i)       +30.5     0         +5.6       4         --     --          ``27_east_field.rst``
28     Global route, stopped        (i)       +29.8     0         +5.8       5         --     --          ``27_east_field.rst``
29     Global route, stopped        (i)       +22.7     0         +5.0       6         --     --          ``27_east_field.rst``
30     Global route, stopped        (i)       +17.5     0         +5.3       4         --     --          ``27_east_field.rst``
31     Global route, stopped        (i)       +21.4     0         +5.2       2         --     --          ``27_east_field.rst``
32     Global route, stopped        (i)       +20.6     0         +5.7       18        --     --          ``27_east_field.rst``
33     Global route, stopped        (i)       +21.4     0         +5.2       2         --     --          ``27_east_field.rst``
34     Global route, stopped (j)    (i)       +21.4     0         +5.2       0         --     --          ``27_east_field.rst``
35     Stopped by hand              (i)       --        --        --         --        --     --          ``27_east_field.rst``
36     Global route, stopped        (i)       +20.3     0         +5.6       4         --     --          ``27_east_field.rst``
37     Finish                       (i)       +27.1     0         -2.1       0         240    16,038      ``27_east_field.rst``
38     Finish                       bc92d33   +28.5     0         +11.6      1 (k)     0      16,346      ``27_east_field.rst``
39     Whole sign-off, stopped      bc92d33   --        --        --         --        --     --          ``41_full_signoff.rst``
40     CI from a fresh clone (h)    ed76189   --        --        --         --        --     --          ``41_full_signoff.rst``
41     Whole sign-off on run 38     ed8226e   +36.1     0         +11.2      --        0      16,346      ``41_full_signoff.rst``
42     Whole sign-off, stopped      ed8226e   --        --        --         --        --     --          ``41_full_signoff.rst``
43     Release sign-off, PASS       eea42bb   +36.1     0         +11.2      --        0      16,346      ``41_full_signoff.rst``
44     Late change on run 38        acdb2c1   +25.2     0         +11.4      0         0      16,370      ``44_late_change.rst``
45     Change sign-off, stopped     acdb2c1   --        --        --         --        --     --          ``44_late_change.rst``
46     Change sign-off, PASS        42f632b   +36.1     0         +10.5      --        0      16,370      ``44_late_change.rst``
47     CI from a fresh clone (h)    42f632b   --        --        --         --        --     --          ``41_full_signoff.rst``
48     Change release, PASS         42f632b   +36.1     0         +10.5      --        0      16,370      ``44_late_change.rst``
49     Rebuild of runs 38 and 44    15427c1   +28.5     0         +11.6      1 (k)     0      16,346      ``41_full_signoff.rst``
50     CI from a fresh clone (h)    15427c1   --        --        --         --        --     --          ``41_full_signoff.rst``
51     Finish                       9904617   +16.8     0         +9.9       0         0      16,497      ``51_release_1_1.rst``
52     Finish (l)                   9904617   +21.8     0         +8.1       0         0      16,408      ``51_release_1_1.rst``
53     Finish and change            b03c0b7   +21.8     0         +8.1       0         0      16,408      ``51_release_1_1.rst``
54     Change on run 53             0a62e33   --        --        --         0         0      --          ``51_release_1_1.rst``
55     Sign-off rtl only, FAIL (m)  b03c0b7   --        --        --         --        --     --          ``51_release_1_1.rst``
56     Whole sign-off, stopped      a30efd0   --        --        --         --        --     --          ``51_release_1_1.rst``
57     Finish and change            eb7e327   +19.9     0         +6.6       0         0      16,469      ``51_release_1_1.rst``
58     Whole sign-off, PASS         eb7e327   +26.1     0         +6.8       --        0      16,469      ``51_release_1_1.rst``
59     Change sign-off, PASS        eb7e327   +26.1     0         +6.6       --        0      16,491      ``51_release_1_1.rst``
60     CI from a fresh clone (h)    eb7e327   --        --        --         --        --     --          ``51_release_1_1.rst``
61     Release, both PASS (n)       09ab211   +26.1     0         +6.8       0         0      16,469      ``51_release_1_1.rst``
62     Views of both databases      09ab211   +19.9     0         +6.6       0         0      16,469      ``51_release_1_1.rst``
63     CI from a fresh clone (h)    2253d83   --        --        --         --        --     --          ``51_release_1_1.rst``
64     Finish, chains by leaf (o)   (o)       +29.7     0         +6.4       0         0      15,561      ``64_release_1_2.rst``
65     Finish, SRAMs early (o)      (o)       +33.5     0         +10.4      0         0      15,272      ``64_release_1_2.rst``
66     Finish, SRAM leads (o)       (o)       +34.1     0         +1.6       0         0      15,235      ``64_release_1_2.rst``
67     Clock tree, stopped (p)      (o)       --        --        --         --        --     --          ``64_release_1_2.rst``
68     Finish and change            f5130bf   +34.1     0         +1.6       0         0      15,235      ``64_release_1_2.rst``
69     Sign-off subset (q)          f5130bf   +43.9     0         +5.7       --        0      --          ``64_release_1_2.rst``
70     Whole sign-off, PASS         f5130bf   +43.9     0         +5.7       --        0      15,235      ``64_release_1_2.rst``
71     Change sign-off, PASS        f5130bf   +43.9     0         +5.6       --        0      15,258      ``64_release_1_2.rst``
72     CI from a fresh clone (r)    f5130bf   --        --        --         --        --     --          ``64_release_1_2.rst``
73     Release, both PASS (n)       ebfe768   +43.9     0         +5.7       0         0      15,235      ``64_release_1_2.rst``
74     Views of both databases      f5130bf   +34.1     0         +1.6       0         0      15,235      ``64_release_1_2.rst``
75     CI from a fresh clone (s)    ebfe768   --        --        --         --        --     --          ``64_release_1_2.rst``
76     CI from a fresh clone (h)    ebfe768   --        --        --         --        --     --          ``64_release_1_2.rst``
77a    Clock tree, spare trial (t)  (t)       --        --        --         --        --     --          ``77_release_1_3.rst``
77b    Clock tree, spare trial (t)  (t)       --        --        --         --        --     --          ``77_release_1_3.rst``
77c    Clock tree, spare trial (t)  (t)       --        --        --         --        --     --          ``77_release_1_3.rst``
77d    Revision 2 trial (u)         (t)       --        --        --         --        --     --          ``77_release_1_3.rst``
78     Finish                       (v)       +24.5     0         +3.1       0         --     15,375      ``77_release_1_3.rst``
79     Finish                       (v)       +31.9     0         +9.2       0         --     15,399      ``77_release_1_3.rst``
80     Finish                       (v)       +29.8     0         +5.6       0         --     15,376      ``77_release_1_3.rst``
81     Finish, change, revision 2   3dec757   +32.1     0         +5.4       0         0      15,351      ``77_release_1_3.rst``
82     Whole sign-off, PASS         (w)       +40.1     0         +1.0       --        0      15,351      ``77_release_1_3.rst``
83     Change sign-off, PASS        (w)       +40.1     0         +0.9       --        0      15,371      ``77_release_1_3.rst``
84     Revision 2 sign-off (x)      c2103ab   --        --        --         --        --     --          ``77_release_1_3.rst``
85     Rebuild of run 81 (y)        77ae5ba   +32.1     0         +5.4       0         0      15,351      ``77_release_1_3.rst``
86     Revision 2 sign-off, PASS    77ae5ba   +40.1     0         +0.9       --        0      15,371      ``77_release_1_3.rst``
87     Views of three databases     77ae5ba   +32.1     0         +5.4       0         0      15,351      ``77_release_1_3.rst``
88     Release, FAIL (aa)           77ae5ba   +40.1     0         +1.0       0         0      15,351      ``77_release_1_3.rst``
89     CI from a fresh clone (z)    77ae5ba   --        --        --         --        --     --          ``77_release_1_3.rst``
90     Rebuild of release 1.2       ebfe768   +34.1     0         +1.6       0         0      15,235      ``77_release_1_3.rst``
91     Release, three PASS (ab)     25219b4   +40.1     0         +1.0       0         0      15,351      ``77_release_1_3.rst``
92     CI from a fresh clone (ac)   25219b4   --        --        --         --        --     --          ``77_release_1_3.rst``
93     Pending trial, PASS (ad)     (ad)      --        --        --         --        --     --          ``77_release_1_3.rst``
94     Rebuild of release 1.3 (ae)  b687539   +32.1     0         +5.4       0         0      15,351      ``97_speed_grade.rst``
95     Grade placement (af)         (af)      +44.8     0         --         --        --     15,279      ``97_speed_grade.rst``
96     Revision 2, wires held       7d523b1   +32.1     0         +5.4       0         0      15,371      ``96_revision2_held_wires.rst``
97     Grade, finish                cf1b25e   +22.6     0         +3.9       0         0      15,625      ``97_speed_grade.rst``
98     Grade timing sign-off (ag)   cf1b25e   +25.7     0         +5.2       --        --     15,625      ``97_speed_grade.rst``
99     Grade sign-off, PASS         cf1b25e   +25.7     0         +5.2       --        0      15,625      ``97_speed_grade.rst``
100    Release, four PASS (ah)      9512656   +40.1     0         +1.0       0         0      15,351      ``97_speed_grade.rst``
101    CI from a fresh clone (ai)   9512656   --        --        --         --        --     --          ``97_speed_grade.rst``
102    Revision 2 record, PASS      e92ee9c   +40.1     0         +1.1       --        0      15,371      ``102_compact_derivative.rst``
103    Compact, finish (aj)         (aj)      +21.6     0         +13.4      0         1      15,316      ``102_compact_derivative.rst``
104    Compact, finish              5eeb691   +24.8     0         +12.4      0         0      15,356      ``102_compact_derivative.rst``
105    Rebuild of five (ak)         5eeb691   --        --        --         --        --     --          ``102_compact_derivative.rst``
106    Compact, rules off (al)      (al)      +26.6     0         +11.8      0         0      15,376      ``102_compact_derivative.rst``
107    Compact sign-off (am)        5eeb691   --        --        --         --        --     --          ``102_compact_derivative.rst``
108    Compact, SRAM feeds (al)     (al)      +27.1     0         +8.6       0         0      15,355      ``102_compact_derivative.rst``
109    Compact, finish              15eb6af   +27.1     0         +8.6       0         0      15,355      ``102_compact_derivative.rst``
110    Compact sign-off, PASS       b882c99   +38.0     0         +11.7      --        0      15,355      ``102_compact_derivative.rst``
111    Compact tree trials (an)     (al)      +12.0     0         +7.0       --        --     15,152      ``102_compact_derivative.rst``
112    Compact, finish              1c4d0b8   +29.4     0         +12.6      0         0      15,241      ``102_compact_derivative.rst``
113    Compact sign-off (am)        1c4d0b8   --        --        --         --        --     --          ``102_compact_derivative.rst``
114    Compact, spares (al)         (al)      +27.3     0         +11.1      0         0      15,589      ``102_compact_derivative.rst``
115    Compact sign-off (am)        1c4d0b8   --        --        --         --        --     --          ``102_compact_derivative.rst``
116    Compact, spare flop (al)     (al)      +26.6     0         +10.5      0         0      15,252      ``102_compact_derivative.rst``
117    Compact, finish              e385e84   +26.6     0         +10.5      0         0      15,252      ``102_compact_derivative.rst``
118    Compact sign-off, FAIL       e385e84   +33.6     0         +10.9      --        0      15,252      ``102_compact_derivative.rst``
119    Compact, rules off (al)      (al)      +29.7     0         +12.1      0         0      --          ``102_compact_derivative.rst``
120    Compact, repair again (aq)   (aq)      +26.6     0         +10.5      0         0      15,252      ``102_compact_derivative.rst``
121    Compact, finish              1d7501d   +26.7     0         +12.3      0         0      15,254      ``102_compact_derivative.rst``
122    Compact sign-off, PASS       1d7501d   +33.5     0         +11.0      --        0      15,254      ``102_compact_derivative.rst``
123    Release, five PASS (ar)      0249814   +40.1     0         +1.0       0         0      15,351      ``102_compact_derivative.rst``
124    CI from a fresh clone (as)   0249814   --        --        --         --        --     --          ``102_compact_derivative.rst``
125    CI from a fresh clone (as)   9ec2e10   --        --        --         --        --     --          ``102_compact_derivative.rst``
126    CI from a fresh clone (as)   e83105f   --        --        --         --        --     --          ``102_compact_derivative.rst``
127    Rebuild of release 1.5 (at)  94f2b60   --        --        --         --        --     --          ``127_rtl_repair.rst``
128    Repair, three levels         13d900e   +31.0     0         +1.4       0         0      15,448      ``127_rtl_repair.rst``
129    Grade, finish                13d900e   +21.5     0         -1.5       0         0      15,667      ``127_rtl_repair.rst``
130    Compact, finish (au)         13d900e   +26.1     0         +8.9       0         0      15,342      ``127_rtl_repair.rst``
131    Grade timing sign-off (av)   13d900e   +25.6     0         +2.9       --        --     15,667      ``127_rtl_repair.rst``
132    Frozen sign-off, PASS (aw)   13d900e   +35.4     0         +4.4       --        0      15,448      ``127_rtl_repair.rst``
133    Compact, finish              a57a76e   +26.3     0         +13.7      0         0      15,464      ``127_rtl_repair.rst``
134    Change record (ax)           a57a76e   +35.4     0         +4.4       --        --     15,472      ``127_rtl_repair.rst``
135    Revision 2 record (ax)       a57a76e   +35.4     0         +4.3       --        --     15,472      ``127_rtl_repair.rst``
136    Compact record (ax)          a57a76e   +13.5     0         +12.5      --        --     15,464      ``127_rtl_repair.rst``
137    Grade record (ax)            a57a76e   +25.6     0         +2.9       --        --     15,667      ``127_rtl_repair.rst``
138    CI from a fresh clone (ay)   2e287a1   --        --        --         --        --     --          ``127_rtl_repair.rst``
139    Function checks (az)         5f95685   --        --        --         --        --     --          ``127_rtl_repair.rst``
140    Release, three PASS (ba)     5f95685   +35.4     0         +4.4       0         0      15,448      ``127_rtl_repair.rst``
141    CI from a fresh clone (as)   5f95685   --        --        --         --        --     --          ``127_rtl_repair.rst``
142    Grade, finish                35ba026   +18.8     0         -1.5       0         0      15,669      ``127_rtl_repair.rst``
143    Compact release, FAIL (bb)   5f95685   +13.5     0         +12.5      --        --     15,464      ``127_rtl_repair.rst``
144    Compact, finish              d5fd7cb   +25.7     0         +12.0      0         0      15,327      ``127_rtl_repair.rst``
145    Compact record (ax)          d5fd7cb   +33.6     0         +4.5       --        --     15,327      ``127_rtl_repair.rst``
146    Grade release, PASS          aaa23c1   +23.1     0         +2.7       --        0      15,669      ``127_rtl_repair.rst``
147    Compact release, PASS        aaa23c1   +33.6     0         +4.5       --        0      15,327      ``127_rtl_repair.rst``
148    Function checks (bc)         aaa23c1   --        --        --         --        --     --          ``127_rtl_repair.rst``
149    CI from a fresh clone (as)   aaa23c1   --        --        --         --        --     --          ``127_rtl_repair.rst``
150    Five levels, FAIL (bd)       6dd7d1d   +24.1     0         +5.9       0         0      15,380      ``150_ended_sort.rst``
151    Five levels                  cb3af89   +24.1     0         +5.9       0         0      15,380      ``150_ended_sort.rst``
152    Frozen record, FAIL (be)     cb3af89   +29.0     0         -1.9       --        --     15,380      ``150_ended_sort.rst``
153    Compact record, stopped      cb3af89   --        --        --         --        --     --          ``150_ended_sort.rst``
154    Change record, stopped       cb3af89   --        --        --         --        --     --          ``150_ended_sort.rst``
155    Five levels                  34a7df1   +14.4     0         +1.2       0         0      15,384      ``150_ended_sort.rst``
156    Frozen record (ax)           34a7df1   +24.0     0         +4.2       --        --     15,384      ``150_ended_sort.rst``
157    Grade record (bf)            34a7df1   +29.6     0         +9.8       --        --     15,878      ``150_ended_sort.rst``
158    Compact record (bf)          34a7df1   +37.4     0         +11.3      --        --     15,342      ``150_ended_sort.rst``
159    Change record (ax)           34a7df1   +24.2     0         +4.0       --        --     15,403      ``150_ended_sort.rst``
160    Revision 2 record (ax)       34a7df1   +24.2     0         +4.3       --        --     15,403      ``150_ended_sort.rst``
161    Release, five PASS (bg)      acd24db   +24.0     0         +4.2       0         0      15,384      ``150_ended_sort.rst``
162    CI from a fresh clone (bi)   acd24db   --        --        --         --        --     --          ``150_ended_sort.rst``
163    Frozen clocks check (bh)     34a7df1   --        --        --         --        --     --          ``150_ended_sort.rst``
=====  ===========================  ========  ========  ========  =========  ========  =====  ==========  ===================================

(a) The RTL as first integrated, before commit e4d12da landed it.
(b) RTL of 06ca9df with the flow of dc5cd73 and the outline pinned at freeze.
(c) In a scratch folder. Run 10 took the netlist before the RTL freeze.
(d) Working tree on commit a6e58fb. Runs 11 to 14 and 17 to 23 on the netlist of the synthesis script of commit ad69f9c (sha256 51d935e2f19d), 15 and 16 on one without kept hierarchy (e63b099116b6).
(e) Edges short of real tracks stop the router itself.
(f) Stopped by hand after the repair on global routes, which did not converge. Its figures are those on global routes.
(g) The routing check's markers on 43 rules and 10 open nets; the DRC deck's result is in the run's record.
(h) 9 of 9 steps passed, with the same function figures as run 05. Run 26 took 16 minutes.
(i) Working tree on commits between 7affeec and bc92d33, each run's change named in its record; all on the committed flat synthesis netlist (sha256 e63b099116b6).
(j) 0 by the router's own table after two spreading rounds; the stage stopped on a stale congestion report.
(k) 0 after one spreading round.
(l) Commit 9904617 with placement density 0.65, in a work tree of its own.
(m) Working tree on commit b03c0b7 without the ``[[retimed]]`` entry; the layout of run 53.
(n) ``make signoff SIGNOFF_ARGS=--release`` from a fresh clone: both databases rebuilt and both configurations judged with the release bars; the figures are the frozen design's sign-off figures.
(o) Working tree on commit d7c5df5 with the flow changes that commits 1deca1d and 254ad73 landed, in a layout folder of its own; each run's difference is named in its record.
(p) Stopped by hand at its clock tree stage, whose log showed the moved leaves later than before.
(q) ``--only slack,electrical,clocks,routing``: the four groups passed, so the verdict was SIGNOFF PARTIAL.
(r) 10 of 11 steps passed in 17 minutes; the constraint check before routing failed on the open SI pins of the placed database.
(s) 11 of 11 steps passed in 16 minutes, in a log shared with a stopped earlier CI; run 76 repeated it.
(t) In a scratch folder on the flow of commit 46205e0 with the spare cell stage under work; judged by the floorplan check on the clock tree stage's DEF, and their timing figures were not kept. Run 77d is revision 2's first form on the late change of run 77a's layout.
(u) Stopped after its route: the new read path of ``core_rdata[3]`` had +3.6 ps by the flow, and the stage was changed before sign-off.
(v) Working tree on commit 9899ff3 with the clock tree change of each run, named in its record; hold buffer counts and DRC in the record, where kept.
(w) Working tree on commits between d069926 and c2103ab, whose databases are byte for byte those of run 81.
(x) Started beside run 83 and ended with the machine that ran it, before it wrote a record.
(y) On a new machine, from an empty build folder: synthesis netlist 7719ab34ac25, frozen DEF ac32d9330c5f, change DEF 62740a47e1ef and revision 2 DEF 4a9331c2b6ed, each equal to run 81's, in 10 minutes.
(z) 15 of 15 steps passed in 13 minutes, with an empty HOME.
(aa) As (n), for three databases, in 96 minutes: SIGNOFF PASS with the release bars for ``rochlitz_ncm`` and ``rochlitz_ncm_eco``, and every check of ``rochlitz_ncm_metal`` passed but record, since ``runs/signoff.csv`` held no row for it before run 86.
(ab) As (n), for three databases, in 96 minutes: SIGNOFF PASS with the release bars for ``rochlitz_ncm`` (29 checks), ``rochlitz_ncm_eco`` (30) and ``rochlitz_ncm_metal`` (30), each with the record 18 of 18; the DEFs and every sign-off figure but the RTL simulation time equal run 88's.
(ac) 15 of 15 steps passed in 15 minutes, with an empty HOME, beside run 91.
(ad) The frozen design's whole sign-off with ``--release`` on run 85's databases, at eight cores, with the SI hold buffer row in ``signoff/pending`` (working tree on commit 01ef38d): SIGNOFF PASS, 29 checks, in 25 minutes.
(ae) On this machine from an empty build folder: the synthesized netlist and the three DEFs equal run 81's byte for byte.
(af) The speed grade's netlist at high synthesis effort, placed with setup repair in LVT, in a scratch folder on the working tree of commit 7d619c4; the default effort placed at -82.6 ps without that repair and at +40.7 ps with it. Area is the placed DEF's standard cells.
(ag) The sign-off's slack, electrical and clocks checks alone (``--only``), in 19 minutes.
(ah) As (n), for four databases, in 124 minutes: SIGNOFF PASS with the release bars for ``rochlitz_ncm`` (29 checks), ``rochlitz_ncm_eco`` (30), ``rochlitz_ncm_metal`` (30) and ``rochlitz_ncm_fast`` (30), each with the record 18 of 18. The DEFs equal runs 81 (frozen design, late change), 96 (revision 2) and 97 (speed grade). The figures are the frozen design's; the grade's are those of run 99.
(ai) 17 of 17 steps passed in 17 minutes, with an empty HOME, beside run 100.
(aj) Working tree on commit 5eeb691 with the stacked macros abutted; the one router violation is the M4 spacing at ``u_sss_energy``'s ``rd_out[0]``.
(ak) From a clean clone of commit 5eeb691 with an empty build folder: the frozen design's, late change's, revision 2's and speed grade's DEFs equal runs 81, 96 and 97 byte for byte (ac32d9330c5f, 62740a47e1ef, 04d2864fb599 and dd29afaed0c4), and the compact derivative's equals run 104's (39fb6e273ea0).
(al) In a scratch folder with a copy of the flow and the change named in the record, from the placement of the committed layout before it.
(am) Stopped by hand: the layout it judged was replaced before it ended.
(an) Clock tree stages on run 109's placement with skew bounds of 25 and 30 ps, a sink slew of 55 ps, and both; the figures are the 30 ps one's, at the clock tree stage.
(aq) Working tree on commit e385e84 with slew and load repaired once more after the setup and hold repair on global routes, scan_en still under case analysis; the DEF equalled run 117's.
(ar) As (n), for five databases, in 136 minutes at eight sign-off cores: SIGNOFF PASS with the release bars for ``rochlitz_ncm`` (29 checks), ``rochlitz_ncm_eco`` (30), ``rochlitz_ncm_metal`` (30), ``rochlitz_ncm_fast`` (30) and ``rochlitz_ncm_compact`` (29), each with the record 18 of 18. The DEFs equal runs 81, 96, 97 and 121. The figures are the frozen design's; the derivative's are those of run 122.
(as) 21 of 21 steps passed in about 17 minutes, with an empty HOME.
(at) From a clean clone of commit 94f2b60 on a new machine with an empty build folder: the frozen design's DEF equals run 81's (ac32d9330c5f), in 4 minutes.
(au) The floorplan check failed one rule: a ``ctrl_clk`` register 20.57 um from the nearer ``ctrl_clk`` spare flop, against 20 um.
(av) The sign-off's slack check alone (``--only slack``), in 10 minutes.
(aw) Whole sign-off with ``--record``, 28 checks; the bench ran the twelve runs of its start, since the first fault cases landed during the run.
(ax) The checks that give the recorded figures alone (``--only bench,size,placement,routing,power,slack,constrained,exceptions``) with ``--record``.
(ay) The first sign-off step failed: the design check allows twelve bench runs and found 17. A release run started beside it was stopped at its first layout.
(az) The frozen design's lock, design, bench and coverage checks (``--only``) in the working tree.
(ba) As (n), for five databases, stopped by hand during the speed grade's sign-off, in 96 minutes: SIGNOFF PASS with the release bars for ``rochlitz_ncm`` (29 checks), ``rochlitz_ncm_eco`` (30) and ``rochlitz_ncm_metal`` (30), each with the record 18 of 18; the speed grade failed bench (a race case timed for 941 ps) and electrical (scan enable slew). The DEFs equal run 128's.
(bb) Run 133's database with the release bars; electrical failed on 9 SRAM clock buffer inputs at 539 ps, and the run was stopped.
(bc) Lock, design, bench, coverage, mutant and gate-level checks (``--only``) of the frozen design, the late change and revision 2.
(bd) The compact derivative's finish stage failed its placement check on six cells of a spare cluster across a fence edge; the other four levels were built.
(be) As (ax); the slack check failed on hold at FF from re_tag[14] and re_tag[15], which the flow had timed against a port reference picked without wires.
(bf) As (ax); the routing check's rules item was killed by the machine's memory limit while three sign-off runs and the own checks ran side by side, and the release run passed it.
(bg) As (n), for five databases, from a clean clone of the release commit with an empty HOME, in 147 minutes at eight sign-off cores: SIGNOFF PASS with the release bars for ``rochlitz_ncm`` (29 checks), ``rochlitz_ncm_eco`` (30), ``rochlitz_ncm_metal`` (30), ``rochlitz_ncm_fast`` (30) and ``rochlitz_ncm_compact`` (29), each with the record 18 of 18. The DEFs equal run 155's. The figures are the frozen design's.
(bh) The sign-off's clocks and electrical checks alone (``--only``).
(bi) 21 of 21 steps passed in 23 minutes, with an empty HOME, beside run 161.

From run 10 on, WNS and TNS are those of the last stage reached: after the clock tree with placement wires for a run stopped at global route, extracted for a routed run. Hold is the worst at FF, overflow is in tracks over the adjusted capacity at the end of the first global route, and DRC counts the router's violations.

Synthesis slack is by ideal clocks and fan-out wires before any repair, so only placement figures judge the design's timing.
