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
AHB-Lite register slave and the memory BIST controller. The layout of the
current RTL is not finished: only the bank is laid out and signed off on
it (see the status below).

![wam_top after detailed routing](runs/wam_top_routed.png)

The picture is drawn from the GDS of wam_top in run 56 by `make picture-wam_top`
(scripts/layout_picture.py). The four banks and the router lie in one row, with
the SRAM macros in orange and each partition's own wiring on M2 to M5 (blue,
green, yellow and magenta) over its cell rows, which are tan where logic cells
are placed and light grey where fillers and decaps are. The top's wiring on M6
(blue) and M7 (red) runs over the inner two banks and along the strip at the
south edge, which holds the L2 channel registers, the top's own logic and its
hold buffers. The SM port buffers lie in the band of rows between the router
and the north edge. M1 and the M8 and M9 power straps are not drawn. The
routed router alone is in runs/wam_router_routed.png (run 54).

**Status: not signed off, and the layout of the current RTL is not
finished.** No release has been made. Only the bank has been laid out and
signed off on its current files. The router and the top have no layout
that holds the current RTL and constraints, so the faults that the files
mend after their last finished layouts stay open in those layouts. The
mends are these (design review, findings L1 to L4, and the integration
notes):

| Item | Mend | Commit | Level |
|---|---|---|---|
| 1 | The feed arbiter keeps a bank's feed cycles for waiting lookups | ab9fc21 | router |
| 2 | Each SM's wake port sends waiting wakes in cyclic warp order | ab9fc21, b845c0d | router |
| 3 | A flush pointer per bank bounds the wait of a marked set | 519f66b | router |
| 4 | Timeout operations follow cyclic set order | 519f66b | bank |
| 5 | The partitions' timing models carry the shift and BIST arcs | ae87426 | bank, router views; top sign-off |
| 6 | make signoff runs the top's drop check, its failing case and the four-state check | ae87426 | top |
| 7 | scan_in[54] and scan_out[54] are timed against hclk | ae87426 | top |

The last finished layout of each level is listed below, with the items
that it lacks.

| Level | Last finished layout | Commit | Lacks |
|---|---|---|---|
| wam_bank | run 73, SIGNOFF PASS, the same figures as run 72 | 12cf9a2 (bank files of 8db7073) | none |
| wam_router | run 54, SIGNOFF OPEN | 3e95c96 | 1, 2, 3 and 5 |
| wam_top | run 56, SIGNOFF OPEN, on runs 54 and 55 | 3e95c96 | 5, 6 and 7, and through its partitions 1 to 4 |

Run 71 laid the router out again on the current RTL
(runs/bounded_order.rst, section 4). It ended global routing at -153.1 ps
of setup, 342 overflows and 60.4% utilization, against the specification's
52%, so its detailed route was not started. Run 67, on the RTL before item
3, reached 2,961 violations after 13 detailed-route rounds and 3 hours 19
minutes and was stopped (runs/wake_fairness.rst). The area gained over run
50, which routed clean, comes mostly from the cyclic wake ports, and the
hold buffers at the router's input ports take another 1.3 points. The
worst paths of run 71 run through those hold buffers, legalized away from
their registers. Runs 74 to 78 (runs/setup_after_hold.rst) built the
router again. Run 76 reached the same global route, and a second setup
repair after the hold repair took its setup to -25.2 ps on that route. A
fresh route of the repaired cells overflowed 428 times and read -279.0 ps,
so setup at global routing follows the detours through the overflowing
gcells, and the overflow has to fall first. Global placement finds no
congestion at 53.2%, and the overflow comes with the clock tree and its
hold buffers (4.2 points). With no router views, the top was not built.

- The bank is SIGNOFF PASS, 28 checks with the lock compared (run 73,
  from an empty folder, with the figures of run 72).
  Its ECO stage gives 125 cells their SLVT twin on the routed database,
  and setup is +10.0 ps and hold +7.6 ps. Its scan shift passes, and its
  own target check misses utilization (58.9% against the window's top of
  57%), which the cyclic timeout order raised (signoff/pending).
- On the RTL of 3e95c96 the router was SIGNOFF OPEN (run 54): 26 checks
  pass, among them setup (+7.2 ps) and hold (+2.0 ps) in every mode and
  corner, routing, drc and lvs. What stays open is slew on 41 pins of long
  crossbar nets (worst 613.0 ps against 320 ps), port skew (73.0 ps
  against 50 ps at SS) and one clock pin at 98.3 ps against 60 ps. Its
  utilization after global routing is 56.1%, over the own window of 44% to
  55%.
- The top of run 56 is SIGNOFF OPEN: 27 checks pass, among them setup
  (+72.5 ps), hold (+8.9 ps), clocks, electrical, routing, lvs and drc (in
  the 151 of 752 windows that the deck ran). Its levels check cannot pass
  on the router, and sign-off's static drop reads 6.28% at u_bank1, where
  the tool puts each partition's whole power into one row of its straps;
  the own check `make ir-top` stands in for it (0.99% on VDD and 0.87% on
  VSS, run 56).
- On runs 54 to 56, scan shift passes at every level (58 chains at the
  top), BIST on the routed netlists of all three levels passes in 2,680
  cycles and names the failing macro in both fault cases, and flat timing
  meets setup in every mode but misses hold by up to 7.6 ps and 28 bank
  scan-input budgets (signoff/pending). A trial top with a 250 ps
  scan-input budget met them all (run 60), but the specification bounds
  that budget at 40% of the period or more, so it was not kept.
- `make handoff` collected every view of runs 54 to 56 in the clone's
  build folder. No hand-off has been collected on the current files.

The router's setup closed at its routed database in run 54, and the bank's
in run 72, by the same ECO stage. Threshold twins in the
kit have the same outline, pins and obstructions, so the ECO stage gives
cells on failing paths their SLVT twin for setup and slew, and cells on
short paths their RVT twin for hold, and no wire changes. Two faults of
the tool shaped the stage: a master swap with the global router's
incremental state open removes the wires of the swapped cells' nets, so
the swaps are found in one session and applied to the routed database in
another, which checks every wire (runs/router_congestion.rst section 20).
The RTL was frozen at commit 3533503. The router's wake decode changed
after it at commit ec10de0, for the reason recorded in the design review,
its queue gates' enables at commit 2f1a161, with no change at the ports,
its feed arbiter and wake order at commit ab9fc21 (design review, L1
and L2), which change the order of lookups and wakes at the ports, and
the router's flush order and the bank's timeout order at commit 519f66b
(L3 and L4).

## Targets and results

The table below sets each target against the latest measured figure, with the
run that gave it and the commit whose files built that run (runs 19, 22, 27,
29, 31, 33, 34 and 38 came from 3ef5f0a, 15b0999, de7a3a6, 0d1132a, 7662b29,
b73e546, 2f1a161 and 4ab70f1, and run 40 from 1bd26c4; run 42 came from a
scratch clone with the settings that 2341594 committed, runs 43 and 44
from a clean clone of 2341594, runs 45 to 47 from a clone of a1e1a09
that kept their stages, run 50 from the files of 29c03c5, run 51 from
dd6539d on runs 45 and 50, runs 54 to 56 from one clone of 3e95c96, run
71 from 519f66b, and run 72 from 8db7073 on run 70's placement of the same
files, and runs 73 to 78 from 12cf9a2). Runs are
listed in [runs/runs.rst](runs/runs.rst). Timing figures rest on the SRAMs'
typical-only Liberty views and are estimates.

| Target | Goal | Measured | Run | State |
|---|---|---|---|---|
| Routed setup and hold, bank (sign-off, SS and FF) | >= 0 | setup +10.0 ps, hold +7.6 ps, after the ECO stage's threshold swaps (125 cells to SLVT) | runs 72 and 73 | met |
| Routed setup and hold, router (sign-off, SS and FF) | >= 0 | setup +7.2 ps and hold +2.0 ps in every mode and corner, after the ECO stage's threshold swaps; run 50 had -61.1 ps at SS and -3.6 ps at FF; on the current RTL run 71 ended global routing at -153.1 ps and was not routed | runs 54 and 71 | met on the RTL of 3e95c96; open on the current RTL |
| Routed setup and hold, top (sign-off, SS and FF) | >= 0 | setup +72.5 ps and hold +8.9 ps, met at every mode and corner (through run 54's and run 55's views) | run 56 | met on the RTL of 3e95c96; not built on the current RTL |
| Testbenches | every run passes | bank 15 of 15, router 14 of 14, top 16 of 16 | `make ci` | met |
| Mutants | 26 of 30 and 14 of 20 | bank 30/30 and 20/20, router 29/30 and 20/20, top 28/30 and 20/20 | `make ci` | met |
| Coverage | 90% lines and branches | 100% at every level (top with three written exclusions) | `make ci` | met |
| Snoop-to-wake latency, uncontended | <= 13 cycles | 12 | top bench, +test=latency | met in RTL simulation |
| Lookups per 100 cycles, sustained | >= 400 | 400 | top bench, +test=workload | met in RTL simulation |
| BIST cycles | < 10,000 | 2,680 from the START write to the status read that shows DONE, in RTL and on the routed netlists of all levels; the BIST_CYCLES register reads 2,668 under full snoop load in RTL | top bench, +test=bist; `make GATE_STAGE=6_final bist-netlist`, runs 54, 55 and 56 | met |
| Utilization, banks | 54% | 55.2% placed, 58.9% routed (own window 46% to 57%) | `make SCAN_STAGE=6_final targets`, runs 72 and 73 | open: signoff/pending |
| Utilization, router | 52% | 48.6% placed, 56.1% after global routing, where the long-net split and the repairs add about 4,000 buffers (window 44% to 55%), at the largest outline that the die-area goal allows (run 54, RTL of 3e95c96); on the current RTL 53.2% placed and 60.4% after global routing (run 71) | `make SCAN_STAGE=6_final targets`, run 54; run 71's flow report | open: signoff/pending |
| Outline | 3:1 | 466.56 x 155.52 um (3.00:1), a sign-off goal on die area since RTL freeze | floorplan settings | met at floorplan |
| Plain top channels | <= 12 um | widest 11.34 um, only repeaters, taps and fill | `make SCAN_STAGE=6_final targets`, run 56 | met |
| Scan chains | <= 700 flops, 600 planned | bank 488 (runs 72 and 73), router 564, top 564 (58 chains, 29,147 flops with the partitions', runs 54 to 56) | `make SCAN_STAGE=6_final scan-order targets` | met |
| Scan shift | every chain shifts | bank, router and top pass on the routed databases (bank 8 chains and 520 shift cycles in runs 72 and 73, router 22 chains and top 58 chains with 596 shift cycles in runs 54 and 56) | `make SCAN_STAGE=6_final scan`, runs 54, 56 and 72 | met |
| SLVT share | <= 25% of cells | bank 0.5% (125 of 26,074 cells), router 0.5% (311 of 67,493 cells), both from the ECO stage's threshold swaps, top 0% | `make SCAN_STAGE=6_final targets`, runs 54, 56 and 72 | met |
| Macro paths | +60 ps setup slack | bank +174.4 ps, router +184.7 ps (extracted parasitics at SS, propagated clocks) | `make SCAN_STAGE=6_final targets`, runs 54 and 72 | met |
| Cells, all levels | about 123,000 | 140,259 at synthesis with WAYS = 4 (run 1); the router now synthesizes to 57,855 cells and the bank to 24,178 | runs 1, 71 and 72 | open: see runs/first_synthesis.rst |
| Static IR drop | 1% a partition, 2% top, 3% in all | bank 0.92% (6.4 mV, runs 72 and 73), router 0.33% (sign-off); top 0.99% on VDD and 0.87% on VSS with each partition's current spread along its straps, 1.90% and 1.68% with the partitions' own (`make ir-top`); sign-off's model reads 6.28% and 6.41% at u_bank1 (a 'tool:' row) | runs 54, 56 and 72 | met by the own check; sign-off open |
| DRC, LVS | no marker | bank, router and top: sign-off's routing and lvs pass; drc passes on the bank and the router, and on the top in the 151 of its 752 windows that the deck ran | runs 54, 56 and 72 | met |
| Clock slew at registers, TT | <= 60 ps | bank within 60 ps on every pin (sign-off, runs 72 and 73); router 98.3 ps on 1 of 12,389 pins; top within 60 ps on every pin (sign-off; 41.2 ps worst in the flow) | runs 54, 55 and 56 | bank and top met; router open: signoff/pending |
| Flat timing across both levels | budgets met | every mode at SS and FF with extracted parasitics: setup met in every mode (+10.2 ps at SS); every router port within its budget; 28 bank scan inputs miss at SS and 7 at FF (worst u_bank3 scan_in[1] at 597.6 ps of 500); hold -7.6 ps at FF (-4.7 ps at SS in shift) from the top's L2 inputs into its tap registers and -2.4 ps at SS from sm3_snp_data[105] into the router; a trial top with 20 ps of hold margin and a 250 ps scan-input budget met all of them in func and shift (run 60), but that budget breaks the specification | `make flat-timing`, runs 54 to 56 and 60 | open: signoff/pending |

The mutants that survive change nothing at the ports. In the router, the
tap data gate's test pin inverted leaves that gate open, and the tap
register is read only while it holds a valid event. At the top, bank1's
tag collar fail flag stuck at 0 turns the sticky flag into a pulse, and the
BIST controller keeps its own sticky copy of every collar's flag (sign-off's
proof found this mutant equivalent in one run and left it undecided in
another); the directory's BIST address bit 5 inverted only reorders the
March C- addresses. No test that the specification supports can catch them,
and none was added.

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
| `make synth-wam_bank`, `make cts-wam_router`, `make eco-wam_bank`, `make gds-wam_top`, ... | One stage of one level; the ECO stage repairs the routed database and routes it again, repairs it by threshold swaps with every wire kept (the router), or passes it on, as the level's settings ask |
| `make signoff` | Every level to GDS, `signoff` on each, then the own checks on the routed databases |
| `make scan`, `make scan-order`, `make targets` | Scan shift simulation, scan chain order files and the own target checks (SCAN_STAGE picks the database) |
| `make scan-selftest` | The own scan and target checks on their bad inputs, which must fail |
| `make bist-netlist` | The top bench's BIST runs on the netlists of all levels (GATE_STAGE picks the database) |
| `make flat-timing` | Flat timing across both levels, one mode and corner a session |
| `make handoff` | The hand-off views of every level in build/handoff: GDS, netlist, SPEF (one set of extraction rules serves every corner), SDCs and scan chain order, each partition's abstract and timing models, the interface datasheet with the BIST register map and the integration notes |
| `make ir-top`, `make ir-top-cases` | The own check of the top's static drop, and its case that must fail |
| `make picture-wam_top`, `make picture-grt-wam_router` | The layout picture from the GDS, and the placement and congestion pictures of a global-route database |
| `make wire-caps-wam_router` | The global route's wire estimate on the kit's layer values against the routed extraction, net by net |
| `make model` | The Murphi models (outside CI) |
| `make xcheck` | The four-state reset check alone |

`build/` holds every result; a stage reruns when its inputs' content changes.
