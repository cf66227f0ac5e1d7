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

![wam_top after placement](runs/wam_top_placed.png)

The picture shows wam_top after placement in the rehearsal of run 13 (made by
scripts/layout_boxes.tcl and scripts/layout_picture.py): the four banks and the
router as partitions in one row (blue), and the L2 channel registers and the
top's own logic in the strip along the south edge.

**Status: not signed off.** The bank is routed to GDS, and `signoff` gives it
SIGNOFF OPEN (run 11): 23 checks pass, among them drc, lvs, equiv, gatesim, ir
and mutants, and the misses in routing, slack, clocks and electrical are
listed in signoff/pending. The router is placed and
its clock tree built, but its crossbar overflows global routing, and its
detailed routing has not finished. The top is not routed: a rehearsal of its
flow on the partitions' earlier views placed it, and its clock tree then ran
out of hold buffers (runs 12 and 13). The RTL is frozen at commit 3533503, after the router change for BIST entry
under continuous snoop traffic (design review B2); later RTL changes need a reason
from a report, a review or a failing test.

## Targets and results

The table below sets each target against the latest measured figure, with the
run that gave it. Runs are listed in [runs/runs.rst](runs/runs.rst). Timing
figures rest on the SRAMs' typical-only Liberty views and are estimates.

| Target | Goal | Measured | Run | State |
|---|---|---|---|---|
| Placed WNS at SS, bank | >= -0.050 ns | +0.024 ns | run 11 | met |
| Placed WNS at SS, router | >= -0.050 ns | +0.011 ns | run 12 | met |
| Placed WNS at SS, top own logic | >= -0.050 ns | +0.139 ns (rehearsal on earlier partition views) | run 13 | met in a scratch build |
| Routed setup and hold, bank (sign-off, SS and FF) | >= 0 | setup -14.2 ps (scan_out[7]), hold +2.1 ps | run 11 | open: signoff/pending |
| Testbenches | every run passes | bank 12 of 12, router 11 of 11, top 12 of 12 | `make ci` | met |
| Mutants | 26 of 30 and 14 of 20 | bank 30/30 and 20/20, router 29/30 and 20/20, top 28/30 and 20/20 | `make ci` | met |
| Coverage | 90% lines and branches | 100% at every level (top with three written exclusions) | `make ci` | met |
| Snoop-to-wake latency, uncontended | <= 13 cycles | 12 | top bench, +test=latency | met in RTL simulation |
| Lookups per 100 cycles, sustained | >= 400 | 400 | top bench, +test=workload | met in RTL simulation |
| BIST cycles | < 10,000 | 2,685 (RTL), 2,690 (placed netlists of all levels) | top bench, +test=bist; `make bist-netlist` | met |
| Utilization, banks | 54% | 53.4% placed | run 11 | met |
| Utilization, router | 52% | 51.6% placed | run 12 | met |
| Outline | 3:1 | 466.56 x 155.52 um (3.00:1) | floorplan settings | met at floorplan |
| Plain top channels | <= 12 um | 11.27 um | floorplan settings | met at floorplan |
| Scan chains | <= 700 flops, 600 planned | bank 487, router 564 (placed, runs 11 and 12); top 564 on its earlier placement | `make scan-order` | met |
| Scan shift | every chain shifts | bank and router pass on their placed databases; top passed on its earlier placement | `make scan` | met at placement |
| SLVT share | <= 25% of cells | 0% | `make targets` | met |
| Macro paths | +60 ps setup slack | bank +290 ps, router +394 ps at placement | `make targets` | met at placement |
| Cells, all levels | about 123,000 | 140,259 at synthesis, WAYS = 4 | run 1 | open: see runs/first_synthesis.rst |
| Static IR drop | 1% a partition, 2% top | bank 0.92% (1.92% in run 10) | run 11 | bank met |
| DRC, LVS | no marker | bank: drc and lvs pass; 4 router spacing markers on M3 | run 11 | open: signoff/pending |
| Clock slew at registers, TT | <= 60 ps | bank 65.9 ps on 15 of 3,889 pins (132 ps in run 10) | run 11 | open: signoff/pending |
| Flat timing across both levels | budgets met | not run on routed views | --- | open |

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
| doc/ | Specification, interface and partition datasheets, design review, model check |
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
| `make synth-wam_bank`, `make cts-wam_router`, `make gds-wam_top`, ... | One stage of one level |
| `make signoff` | Every level to GDS, `signoff` on each, then the own checks on the routed databases |
| `make scan`, `make scan-order`, `make targets` | Scan shift simulation, scan chain order files and the own target checks (SCAN_STAGE picks the database) |
| `make scan-selftest` | The own scan and target checks on their bad inputs, which must fail |
| `make bist-netlist` | The top bench's BIST runs on the netlists of all levels (GATE_STAGE picks the database) |
| `make flat-timing` | Flat timing across both levels, one mode and corner a session |
| `make model` | The Murphi models (outside CI) |
| `make xcheck` | The four-state reset check alone |

`build/` holds every result; a stage reruns when its inputs' content changes.
