# Penpont-WAM

Penpont-WAM is the wait-on-address monitor of one GPU shader cluster, in ASAP7 at
1.0 GHz (SS, 0.63 V, 100 C). A warp of one of the cluster's four SMs parks on a
32- or 64-bit shared or global word with a predicate and a timeout. The monitor
watches the SMs' shared-memory snoop ports and the cluster's L2 request channel,
and wakes the warp when a full write makes the predicate true, an atomic or
partial write touches the word, the timeout expires or the SM removes it. The
design has two levels: four watch-bank partitions (wam_bank, nine SRAM macros
each), one router and park-controller partition (wam_router, with its 256x32 warp
directory) and the top (wam_top), which holds the L2 channel registers, the
AHB-Lite register slave and the memory BIST controller.

![wam_top after detailed routing](runs/wam_top_routed.png)

The picture is drawn from the GDS of wam_top in run 33 by `make picture-wam_top`
(scripts/layout_picture.py). The four banks and the router lie in one row, with
the SRAM macros in orange and each partition's own wiring on M2 to M5 (blue,
green, yellow and magenta) over its cell rows, which are tan where logic cells
are placed and light grey where fillers and decaps are. The top's wiring on M6
(blue) and M7 (red) runs over the inner two banks and along the strip at the
south edge, which holds the L2 channel registers, the top's own logic and its
hold buffers. The SM port buffers lie in the band of rows between the router
and the north edge. M1 and the M8 and M9 power straps are not drawn. The
routed router alone is in runs/wam_router_routed.png (run 31).

**Status: not signed off.** No release has been made. Every level is routed
to GDS and has been through `signoff`. The bank passes all its checks
(SIGNOFF PASS, run 19, and again in a rebuild from a clean clone of commit
2341594). The router routes with no marker in run 31, and its sign-off
passes routing, drc, lvs, equivalence, the benches, gate-level simulation,
mutants, coverage and IR, but misses setup by 391.1 ps at SS (the tap's set
filter into a queue's clock-gate enable), slew on 246 pins and port skew on
110 input registers. Three changes since then address those misses: the
queue gates' enables no longer wait for the set filter (RTL, commit
2f1a161), clock nets route on M4 and M5 only, whose resistance the tree is
built for, and nets over 60 um are split once global routing has given
their length. With all three, run 42 ends global routing at -50.0 ps of
setup (TNS -0.6 ns) and -4.4 ps of hold, with run 31's congestion (154
gcells over, against 141), where run 31 stood at -307.7 ps; its detailed
route had stood at 8 markers from round 32 to round 41 (run 31 reached
none after 30) when these results were recorded, and it has not been signed off. Its
utilization after global routing is 55.9%, 0.9 points over the own window.
A rebuild of the router from a clean clone of 2341594 repeats run 42's
figures through the end of global routing (run 44). The top, rebuilt on run 31's router (run 33),
routes with no marker, meets setup and hold and passes drc in sign-off,
and its lvs passes when run alone (21 minutes, 11.1 GB). Splitting the
top's long clock leaves between two copies of their buffer cures its clock
slew (run 38), and the ECO stage, now in the top's flow, clears run 38's
one data-slew pin and routes with no marker, with setup +39.3 ps and hold
+9.0 ps in sign-off (run 40). Sign-off's static drop passes on run 40 under
signoff 1.6d (0.72% on VDD, 0.70% on VSS). Flat timing could not run on
run 33 or 40, because four clock nets that run 31's gate moves left
without loads carry no parasitics. BIST passes on the routed netlists of
runs 19, 31 and 33 in 2,680 cycles, as in RTL. The RTL was frozen at
commit 3533503; the router's wake decode changed after it at commit
ec10de0, for the reason recorded in the design review, and its queue
gates' enables at commit 2f1a161, with no change at the ports.

## Targets and results

The table below sets each target against the latest measured figure, with the
run that gave it and the commit whose files built that run (runs 19, 22, 27,
29, 31, 33, 34 and 38 came from 3ef5f0a, 15b0999, de7a3a6, 0d1132a, 7662b29,
b73e546, 2f1a161 and 4ab70f1, and run 40 from 1bd26c4; run 42 came from a
scratch clone with the settings that 2341594 committed, and runs 43 and 44
from a clean clone of 2341594). Runs are
listed in [runs/runs.rst](runs/runs.rst). Timing figures rest on the SRAMs'
typical-only Liberty views and are estimates.

| Target | Goal | Measured | Run | State |
|---|---|---|---|---|
| Routed setup and hold, bank (sign-off, SS and FF) | >= 0 | setup +3.0 ps, hold +1.6 ps, the same in the clean rebuild (run 43) | runs 19 and 43 | met |
| Routed setup and hold, router (sign-off, SS and FF) | >= 0 | setup -391.1 ps at SS on 360 endpoints (tap set filter into a queue's clock-gate enable), hold -0.05 ps on 1 path; run 42 at the end of global routing: setup -50.0 ps (TNS -0.6 ns), hold -4.4 ps, not yet signed off | runs 31 and 42 | open: signoff/pending |
| Routed setup and hold, top (sign-off, SS and FF) | >= 0 | setup +39.3 ps, hold +6.8 ps (through run 31's router views) | run 33 | met |
| Testbenches | every run passes | bank 12 of 12, router 11 of 11, top 12 of 12 | `make ci` | met |
| Mutants | 26 of 30 and 14 of 20 | bank 30/30 and 20/20, router 29/30 and 20/20, top 28/30 and 20/20 | `make ci` | met |
| Coverage | 90% lines and branches | 100% at every level (top with three written exclusions) | `make ci` | met |
| Snoop-to-wake latency, uncontended | <= 13 cycles | 12 | top bench, +test=latency | met in RTL simulation |
| Lookups per 100 cycles, sustained | >= 400 | 400 | top bench, +test=workload | met in RTL simulation |
| BIST cycles | < 10,000 | 2,680 from the START write to the status read that shows DONE, in RTL and on the routed netlists of all levels; the BIST_CYCLES register reads 2,668 under full snoop load in RTL | top bench, +test=bist; `make GATE_STAGE=6_final bist-netlist`, runs 19, 31 and 33 | met |
| Utilization, banks | 54% | 53.4% placed | run 19 | met |
| Utilization, router | 52% | 48.6% placed, 54.4% routed (window 44% to 55%), at the largest outline that the die-area goal allows; run 42 reaches 55.9% after global routing with its long nets split there | `make SCAN_STAGE=6_final targets`, runs 31 and 42 | met on run 31; run 42 over the window |
| Outline | 3:1 | 466.56 x 155.52 um (3.00:1), a sign-off goal on die area since RTL freeze | floorplan settings | met at floorplan |
| Plain top channels | <= 12 um | widest 11.34 um, only repeaters, taps and fill | `make SCAN_STAGE=6_final targets`, run 33 | met |
| Scan chains | <= 700 flops, 600 planned | bank 487, router 564, top 564 (58 chains, 29,147 flops with the partitions') | `make SCAN_STAGE=6_final scan-order targets`, runs 19, 31 and 33 | met |
| Scan shift | every chain shifts | bank, router and top pass on the routed databases (router 22 chains, top 58 chains, 596 shift cycles) | `make SCAN_STAGE=6_final scan`, runs 19, 31 and 33 | met |
| SLVT share | <= 25% of cells | 0% at every level | `make SCAN_STAGE=6_final targets`, runs 19, 31 and 33 | met |
| Macro paths | +60 ps setup slack | bank +152.4 ps, router +323.9 ps (extracted parasitics at SS, propagated clocks); on run 31 the check could not run (five clock buffers without loads, see signoff/pending) | `make SCAN_STAGE=6_final targets`, runs 19 and 22 | bank met; router open |
| Cells, all levels | about 123,000 | 140,259 at synthesis with WAYS = 4 (run 1); the router now synthesizes to 52,737 | runs 1 and 31 | open: see runs/first_synthesis.rst |
| Static IR drop | 1% a partition, 2% top, 3% in all | bank 0.92% (6.4 mV), router 0.47% (sign-off); top 0.72% on VDD and 0.70% on VSS in sign-off under signoff 1.6d (run 40); the own check with each partition's current spread along its straps gave 0.84% and 0.85% (`make ir-top`, run 33) | runs 19, 31, 33 and 40 | met |
| DRC, LVS | no marker | bank and router: sign-off's routing, drc and lvs pass; top: no routing marker, sign-off's drc passes in the 151 of 752 windows that its deck ran, and lvs passes when run alone (21 minutes, 11.1 GB peak) | runs 19, 31 and 33 | met |
| Clock slew at registers, TT | <= 60 ps | bank 30.5 ps (sign-off, every clock pin); router 160.0 ps on 9 of 12,389 pins; top 43.5 ps with its long leaves split (run 38, on run 31's router; run 33 had 68.2 ps on 15 pins) | runs 19, 31 and 38 | bank and top met; router open: signoff/pending |
| Flat timing across both levels | budgets met | run 33: could not run (four router clock nets without loads carry no parasitics); run 29 on run 22's router: every SM input within its budget (worst 490.7 ps of 500 at SS), 20 ports miss at SS and 15 at FF (outer banks' scan inputs, router scan outputs), hold -19.1 ps at SS and -33.6 ps in shift from the top's L2 inputs | `make flat-timing`, runs 33 and 29 | open: signoff/pending |

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; SRAM wrappers with their BIST collars |
| sram/ | The project's own behavioural models of the four SRAM macros |
| model/ | Reference models that the testbenches' scoreboards follow |
| tb/ | Testbenches of the three levels |
| murphi/ | Murphi models of the park protocol and the bank pipeline (`make model`) |
| constraints/ | SDC by level and mode (func, bist, shift), in ps and fF |
| flow/ | Yosys and OpenROAD flow, one script per stage |
| designs/, signoff/ | Design descriptions and sign-off configurations; the `*.limits.toml` files are locked |
| scripts/ | Own checks: four-state reset check, floorplan and target checks, scan order and shift simulation, BIST on the netlists, flat timing, layout picture |
| tests/ | Inputs of the own checks |
| doc/ | Specification, interface and partition datasheets, integration notes, design review, model check |
| runs/ | Run table, run records and the layout picture |

## Tools

The project needs the machine's EDA tools: Yosys (with read_slang), OpenROAD,
Verilator, Icarus Verilog, KLayout, the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`, and `signoff`, the project's sign-off command.
Only a `SIGNOFF PASS` from `signoff` counts as signed off. `make model` installs
Debian's rumur.

## Commands

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, design, bench, mutants and coverage in `signoff` at every level; the bank through global placement; early sign-off of every level; the floorplan and scan check; the four-state reset check |
| `make place` | Synthesis, floorplan, power grid and placement of every level |
| `make layout` | Every level to GDS: clock tree, global and detailed routing, fill, extraction and the GDS |
| `make views-wam_bank`, `make views-wam_router` | A partition's abstract and its timing views, one corner a session |
| `make synth-wam_bank`, `make cts-wam_router`, `make eco-wam_bank`, `make gds-wam_top`, ... | One stage of one level; the ECO stage repairs the routed database and routes it again, or passes it on where the level's settings ask |
| `make signoff` | Every level to GDS, `signoff` on each, then the own checks on the routed databases |
| `make scan`, `make scan-order`, `make targets` | Scan shift simulation, scan chain order files and the own target checks (SCAN_STAGE picks the database) |
| `make scan-selftest` | The own scan and target checks on their bad inputs, which must fail |
| `make bist-netlist` | The top bench's BIST runs on the netlists of all levels (GATE_STAGE picks the database) |
| `make flat-timing` | Flat timing across both levels, one mode and corner a session |
| `make handoff` | The hand-off views of every level in build/handoff: GDS, netlist, SPEF (one set of extraction rules serves every corner), SDCs and scan chain order, each partition's abstract and timing models, the interface datasheet with the BIST register map and the integration notes |
| `make ir-top`, `make ir-top-cases` | The own check of the top's static drop, and its case that must fail |
| `make picture-wam_top`, `make picture-grt-wam_router` | The layout picture from the GDS, and the placement and congestion pictures of a global-route database |
| `make model` | The Murphi models (outside CI) |
| `make xcheck` | The four-state reset check alone |

`build/` holds every result; a stage reruns when its inputs' content changes.
