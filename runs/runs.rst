.. ============================================================================
.. runs.rst: table of implementation runs
.. ============================================================================

==========================================
Penpont-WAM runs
==========================================

1 Runs
======

The table below lists every run that decided something. Timing is setup at the
SS corner with ideal clocks after placement, 30 ps of setup uncertainty, 5%
derates (10% on the typical-only SRAM views) and scan flops and clock gates in.
From run 9 on, timing after the clock tree has propagated clocks, and hold is
judged at FF. Each record below the table gives the tool's lines.

====  ============  ===============  ==========  =========  ==========  ======  ===========
No.   Level         Stage reached    WNS (ns)    TNS (ns)   Cells       Util.   Record
====  ============  ===============  ==========  =========  ==========  ======  ===========
1     all           synthesis        ---         ---        140,259     ---     first_synthesis
2     wam_bank      placement        -0.129      -0.570     22,469      54.0%   trial_placement
3     wam_router    placement        -0.012      -0.012     64,609      51.3%   trial_placement
4     wam_top       placement        +0.210      0.000      11,086      4.4%    trial_placement
5     wam_bank      placement        -0.042      -4.396     24,560      59.4%   bank_free_way
6     wam_bank      placement        -0.036      -3.639     ---         54.1%   bank_free_way
7     wam_router    global route     ---         ---        63,867      51.5%   router_congestion
8     wam_router    global route     +0.006      0.000      63,713      51.5%   router_congestion
9     wam_bank      clock tree       -0.071      -12.590    26,899      57.4%   bank_route
10    wam_bank      routed           -0.011      -0.023     25,569      ---     bank_route
11    wam_bank      routed           -0.014      -0.020     25,786      53.4%   bank_route
12    wam_router    global route     -0.036      -0.220     85,854      51.6%   router_congestion
13    wam_top       clock tree       +0.137      0.000      10,482      ---     top_rehearsal
14    wam_router    global route     -0.157      -34.678    74,898      52.1%   router_congestion
15    wam_top       routed           +0.028      0.000      11,710      ---     top_rehearsal
16    wam_bank      routed           -0.009      -0.019     26,046      53.4%   bank_route
17    wam_top       routed           +0.076      0.000      11,740      ---     top_rehearsal
18    wam_router    global route     -0.080      -0.818     72,333      45.4%   router_congestion
19    wam_bank      routed           +0.003      0.000      25,993      53.4%   bank_route
20    wam_router    clock tree       -0.019      ---        70,251      52.2%   router_congestion
21    wam_router    placement        -0.037      -1.680     64,262      51.3%   router_congestion
22    wam_router    routed           -0.253      -141.6     74,898      52.1%   router_congestion
23    wam_top       routed           +0.082      0.000      11,788      ---     top_rehearsal
24    all           flat timing      -0.253      -138.4     ---         ---     routed_checks
25    wam_top       sign-off         ---         ---        11,788      ---     top_closure
26    wam_top       ECO route        -0.076      -0.191     13,794      ---     top_closure
27    wam_top       routed           -0.033      -0.045     13,780      ---     top_closure
28    wam_top       routed           -0.035      -0.050     13,792      ---     top_closure
29    wam_top       routed           -0.004      -0.004     13,559      ---     top_closure
30    wam_router    global route     -0.174      -3.788     ---         56.6%   router_congestion
31    wam_router    routed           -0.391      -17.82     66,767      54.4%   router_congestion
32    wam_top       routed           -0.004      -0.004     ---         ---     top_closure
33    wam_top       routed           +0.033      0.000      ---         ---     top_closure
34    wam_router    detailed route   -0.177      -8.229     71,949      57.9%   router_congestion
35    wam_top       routed           +0.030      0.000      ---         ---     top_closure
36    wam_router    global route     -0.211      -121.7     67,223      48.6%   router_congestion
37    wam_top       global route     +0.028      ---        ---         ---     top_closure
38    wam_top       routed           +0.039      0.000      ---         ---     top_closure
39    wam_top       ECO route        +0.039      0.000      ---         ---     top_closure
40    wam_top       ECO route        +0.039      0.000      ---         ---     top_closure
41    wam_router    global route     -0.166      -2.547     71,603      57.7%   router_congestion
42    wam_router    global route     -0.050      -0.622     69,606      55.9%   router_congestion
43    wam_bank      routed           +0.003      0.000      25,993      53.4%   clean_rebuild
44    wam_router    global route     -0.050      -0.622     69,606      55.9%   clean_rebuild
45    wam_bank      routed           +0.003      0.000      25,993      53.4%   release_build
46    wam_router    routed           -0.124      -25.710    69,606      55.9%   release_build
47    wam_top       ECO route        +0.073      0.000      13,511      8.2%    release_build
48    wam_router    global route     -0.027      -0.070     69,271      55.7%   router_congestion
49    wam_router    routed           -0.119      -21.190    69,271      55.7%   router_congestion
50    wam_router    routed           -0.061      -1.871     69,624      56.1%   router_congestion
51    wam_top       ECO route        +0.030      0.000      13,526      8.2%    top_closure
52    wam_router    ECO route        ---         ---        ---         ---     router_congestion
53    wam_router    ECO route        -0.872      -88.387    ---         ---     router_congestion
54    wam_router    ECO swaps        +0.007      0.000      69,624      56.1%   release_candidate
55    wam_bank      routed           +0.003      0.000      25,993      53.4%   release_candidate
56    wam_top       ECO route        +0.077      0.000      13,536      8.2%    release_candidate
57    wam_router    global route     -0.208      -21.218    72,024      57.7%   port_skew
58    wam_bank      routed           +0.003      0.000      25,993      53.4%   port_skew
59    wam_router    global route     -0.227      -11.169    71,152      57.1%   port_skew
60    wam_top       ECO route        +0.072      0.000      14,346      8.7%    port_skew
65    wam_bank      routed           +0.003      0.000      25,993      53.4%   wake_fairness
66    wam_router    global route     -0.275      -58.235    79,713      61.7%   wake_fairness
67    wam_router    global route     -0.075      -3.555     77,012      60.1%   wake_fairness
69    wam_bank      final report     -0.022      ---        ---         ---     bounded_order
70    wam_bank      routed           +0.011      0.000      27,342      55.2%   bounded_order
71    wam_router    global route     -0.153      -6.207     77,578      60.4%   bounded_order
72    wam_bank      routed           +0.010      0.000      27,350      55.2%   bounded_order
73    wam_bank      routed           +0.010      0.000      27,350      55.2%   setup_after_hold
74    wam_router    clock tree       -0.004      ---        72,691      57.4%   setup_after_hold
75    wam_router    placement        +0.001      0.000      65,722      53.0%   setup_after_hold
76    wam_router    global route     -0.025      -0.047     77,411      60.3%   setup_after_hold
77    wam_router    global route     -0.279      -26.325    77,608      60.4%   setup_after_hold
78    wam_router    global place     ---         ---        ---         ---     setup_after_hold
====  ============  ===============  ==========  =========  ==========  ======  ===========

The table below adds hold, overflow and DRC figures for the runs that reached
them.

====  =============  ===================  ===========  ============================================
No.   Hold WNS (ns)  GR overflow          Routing DRC  Sign-off
====  =============  ===================  ===========  ============================================
7     ---            24,138 (30 rounds)   ---          ---
8     ---            14,804 (3 rounds)    ---          ---
9     +0.010         ---                  ---          ---
10    +0.003         0                    0            FAIL: ir, slack, clocks, electrical, record
11    +0.002         0                    4            OPEN: routing, slack, clocks, electrical
12    -0.002         18,721 (10 rounds)   ---          ---
13    -0.094         ---                  ---          ---
14    +0.009         3,115 (10 rounds)    148,983      --- (detailed route stopped in round 1)
15    +0.008         0                    0            --- (scratch build on early router views)
16    +0.005         0                    396          OPEN: routing, drc, lvs, slack, clocks, electrical
17    -0.004         0                    0            --- (final report of the flow; sign-off not run)
18    +0.008         1,061 (10 rounds)    ---          --- (stopped after global route)
19    +0.002         0                    0            PASS: 28 checks
20    +0.009         31,608 (3 rounds)    ---          --- (global-route probe on its placement)
21    ---            ---                  ---          --- (scratch synthesis variants, global placement)
22    -0.004         3,115 (10 rounds)    104,990      FAIL: routing, drc, lvs, slack, clocks, electrical
23    +0.005         0                    0            no verdict: second run unfinished
24    -0.010         ---                  ---          --- (budgets met; BIST 2,680 cycles)
25    ---            ---                  ---          --- (killed out of memory after 21 min; electrical, clocks, ir open)
26    +0.005         0                    0            --- (ECO route stopped at 412 markers)
27    +0.007         0                    0            in parts: 24 pass; open ir, slack, levels; drc FAIL
28    +0.006         0                    0            drc alone: no M6.W.2; the router's 696 remain
29    +0.005         0                    0            in parts: 23 pass; FAIL clocks, record; open ir, slack, levels, drc
30    ---            3,112 (10 rounds)    ---          --- (input gates moved up the tree; stopped in hold repair at GRT)
31    -0.000         172 (10 rounds)      0            FAIL on three stale rows (routing, drc, lvs pass); open slack, clocks, electrical
32    +0.005         0                    0            --- (run 29 with clock nets on M4 and M5; flat timing only)
33    +0.007         0                    0            in parts, on run 31's router: setup met; clocks open (slew)
34    -0.025         1,228 (10 rounds)    10,539       --- (detailed route stopped by the session's end after its tenth round)
35    +0.007         0                    0            in parts, on run 31's router: clock slew met; port skew and 1 slew pin open
36    -0.022         197 (10 rounds)      ---          --- (run 34 without the long-net split, to global route)
37    +0.010         ---                  ---          --- (sink clustering; clock slew estimate 320.7 ps)
38    +0.007         0                    0            in parts, on run 31's router: clocks met; 1 slew pin open
39    +0.009         0                    11,589       in parts: clocks, slack, electrical met; routing FAIL (database written after extraction)
40    +0.009         0                    0            in parts: routing, slack, electrical met (run 39 with the ECO's database written first); ir met alone under signoff 1.6d
41    -0.020         1,309 (10 rounds)    ---          --- (run 34 with clock nets on M4 and M5, to global route)
42    -0.004         213 (10 rounds)      ---          --- (run 36's placement, long nets split at global route, clock nets on M4 and M5)
43    +0.002         0                    0            PASS: 27 checks (lock not applicable outside the checkout)
44    -0.004         213 (10 rounds)      ---          --- (clean clone of 2341594, stopped at the end of global routing)
45    +0.002         0                    0            PASS: 28 checks, lock compared (the detailed route run again, same database)
46    -0.012         213 (10 rounds)      8            FAIL: routing, drc, lvs (8 markers at one VSS via stack); slack, clocks, electrical open
47    +0.009         0                    0            in two parts: FAIL on ir (tool's model) and clock slew, levels open; drc run apart
48    +0.005         151 (10 rounds)      ---          --- (VSS straps halfway between the VDD straps, to global route)
49    -0.007         151 (10 rounds)      0            stopped after slack, routing, drc and lvs: routing, drc and lvs pass; slack open
50    -0.004         163 (10 rounds)      0            FAIL on three stale pending rows (routing, drc, lvs pass); slack, clocks, electrical open
51    +0.008         0                    0            in parts: clocks fail on a stale pending row, ir open (tool's model), levels open on the router; drc passes (151 windows)
52    ---            1,522 gcells         36,468       --- (stopped after four detailed-route rounds)
53    -0.007         ---                  0            --- (the stage's own extracted report; not signed off)
54    +0.002         163 (10 rounds)      0            OPEN: 26 passed; clocks (port skew, one clock pin) and electrical (slew on 41 pins) open
55    +0.002         0                    0            PASS: 28 checks, lock compared (built from an empty folder)
56    +0.009         0                    0            OPEN: 27 passed; ir (tool's model) and levels (router OPEN) open; drc passes (151 windows)
57    +0.008         141 (10 rounds)      ---          --- (rebuilt clock tree, second slew repair; stopped at the end of global routing)
58    +0.002         0                    0            PASS: 28 checks, lock compared (the same databases as run 55)
59    +0.010         141 (10 rounds)      ---          --- (rebuilt clock tree; detailed route stopped in its fourth round)
60    +0.019         0                    0            FAIL on sdc (scan-input budget under the specification's bound); ir (tool's model) and levels open; 26 passed; flat timing met
65    +0.002         0                    0            PASS: 28 checks, lock compared (empty folder; views with the shift and BIST arcs)
66    +0.003         239 (10 rounds)      67,506       --- (new feed arbiter and wake order; detailed route stopped after its third round)
67    -0.003         327 (first route)    2,961        --- (shorter wake loop, SLVT in setup repair; detailed route stopped in round 13, too slow to end)
69    ---            ---                  ---          --- (cyclic timeout order; setup -22.2 ps in the final report with the ECO stage passed over)
70    +0.008         0                    0            FAIL on electrical (one pin at 320.6 ps against 320 ps at FF); 27 passed
71    +0.004         342 (first route)    ---          --- (flush pointers; detailed route not started at -153.1 ps and 334 gcells over 100%)
72    +0.008         0                    0            PASS: 28 checks, lock compared (30% slew margin at global route); own utilization target missed (58.9%)
73    +0.008         0                    0            PASS: 28 checks, lock compared (run 72 again from an empty folder); own utilization target missed (58.9%)
74    +0.005         ---                  ---          --- (run 71 again to the clock tree; its global route passed into run 76)
75    ---            ---                  ---          --- (global placement without its timing-driven buffers; wires 9% longer, taken out)
76    -0.032         342 (first route)    ---          --- (second setup repair after the hold repair; scratch folder)
77    +0.007         428 (first route)    ---          --- (run 76's database routed again, hold repair; scratch folder)
78    ---            ---                  ---          --- (routability judged by the global router; crashed in global placement, signal 8)
====  =============  ===================  ===========  ============================================

The WNS and TNS of runs 11, 16 and 19 are sign-off's; their utilization is the
placed figure.
Runs 14 and 18 give WNS, TNS and cells after the clock tree (run 14 at global
route) and the placed utilization. Run 15's figures are at global route.
Runs 15 and 17 rest on router views written with placement parasitics from
its clock-tree (15) or global-route (17) database, since the router is not
routed.
Run 22's WNS and TNS are sign-off's, its hold the flow's final report, and
its cells those at global route (run 14). Run 23's figures are the flow's
final report, with cells at global route. Run 24's are flat timing's, with
hold at FF.
Run 26's figures are at global route, before its stopped ECO route. Run 27's
are the flow's final report, with cells at global route; its flat timing is
in its record. Run 28 is a scratch build with narrower M8 straps; its
figures are the flow's final report. Run 29 adopts those straps, with
BUFx6f buffers at the SM inputs and clock nets on M4 to M7; its figures are
the flow's final report, with cells at global route. Run 32 repeats it from
the clock tree with clock nets on M4 and M5; its figures are the flow's
final report.
Run 20's WNS and hold are after the clock tree and its overflow is from a
probe of its placement. Run 21's figures are after global placement, before
the placement stage's repair.
Run 34's and run 36's WNS, TNS, hold, cells and utilization are at the end
of global routing (run 36's utilization column is placed); run 34's routing
DRC is the detailed router's count after its tenth round. Runs 41, 42 and
44 give the same figures at the end of global routing. Runs 35, 38, 39 and 40 are scratch builds of the top on run 31's router
from run 33's placement, with sign-off's setup and hold; run 37 stopped at
global route.
Runs 45 and 46 are the bank and the router of one clone of a1e1a09
beside the checkout, whose build folder kept runs 43 and 44's stages. Their
WNS, TNS and hold are sign-off's, and their cells and utilization those at
the end of global routing. Run 47 is the top of the same clone, with
sign-off's setup and hold and its cells at global route. Run 48 is a
scratch build of the router from synthesis, with its figures at the end of
global routing. Run 49 routes run 48 in a clone of 1aa5b43, and run 50
(scratch, the files of 29c03c5) routes run 48's placement again with the
scaled wire estimate; their WNS, TNS and hold are sign-off's, and their
cells and utilization those at the end of global routing. Run 51 is the
top of a clone of dd6539d on runs 45 and 50, with the WNS and hold of the
flow's last report and its cells at global route. Run 52 is the router's
ECO stage on run 50, stopped in its detailed route, and run 53 repeats it
with the mended port-buffer step, with the stage's own extracted figures.
Runs 61 to 63 are the first clean full run of every level (release_run),
run 64 a scratch slew ECO on run 54's routed router.
Runs 54 to 56 are the release candidate, every level in one clone of
3e95c96: run 54 is the router's ECO stage by threshold swaps on run 50's
routed database, with sign-off's WNS and hold; run 55 the bank from an
empty folder; run 56 the top on them, with the WNS and hold of the
flow's last report and its cells at global route.
Runs 57 and 59 give their figures at the end of global routing, run 58
is the bank of run 55 built again with sign-off's figures, and run 60 is
a trial of the top on runs 54 and 55, with the WNS and hold of the flow's
last report and its cells at global route.
Runs 65 and 66 were built from an empty folder with the files of ae87426:
run 65 gives sign-off's figures, its cells at the end of global routing
and its placed utilization, as run 55 does, and run 66 its figures at the
end of global routing.
Run 67 (the files of c06848d, from synthesis) gives its figures at the end
of global routing.
Run 69 (the files of 519f66b) gives the setup of its final report; its
build folder did not survive a change of machine. Runs 70 and 72 give
sign-off's WNS, TNS and hold, their cells at the end of global routing and
their placed utilization, and run 71 its figures at the end of global
routing.
Run 73 gives sign-off's WNS, TNS and hold, its cells at the end of global
routing and its placed utilization, as run 72 does. Run 74 gives its
figures after the clock tree and run 75 at placement. Runs 76 and 77 ran
the global-route stage with added steps on run 74's clock tree in a
scratch folder, and give their figures at the end of that stage. Run 78
stopped in global placement.
Run 12's WNS and hold are after the clock tree and its cell count includes the
clock and hold buffers. Run 13's WNS is at placement and its hold figure is
where hold repair stopped.

Utilization is standard-cell area with taps over the core less the macros. The
top's own logic fills little of its core, because the partitions take the rest.
