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

The picture shows wam_top after placement (run 4 of the run table): the four
banks and the router as placed partitions (blue), the L2 channel registers along
the south strip and the top's own logic under the router.

**Status: not signed off.** Every level is synthesized and placed at full size
with its macros, and each level's placed setup slack at SS is within 50 ps of
the 1.000 ns period. The router's and the top's figures come from RTL before the
router's last change (the kept feed cycle and 22 scan chains) and must be
measured again. Clock trees, routing, GDS and the full `signoff` run are not
done yet. One router testbench run fails and stands in signoff/pending.

## Targets and results

The table below sets each target against the latest measured figure, with the
run that gave it. Runs are listed in [runs/runs.rst](runs/runs.rst); the
commit is the one that holds this README unless the row says otherwise.

| Target | Goal | Measured | Run | State |
|---|---|---|---|---|
| Core clock, placed WNS at SS (bank) | >= -0.050 ns | -0.042 ns (TNS -4.4 ns) | run 5 | met at placement |
| Core clock, placed WNS at SS (router) | >= -0.050 ns | -0.012 ns | run 3 | met at placement |
| Core clock, placed WNS at SS (top own logic) | >= -0.050 ns | +0.210 ns | run 4 | met at placement |
| Testbenches | every run passes | bank 12 of 12, router 10 of 11, top 12 of 12 | `make ci` | router reset run open |
| Snoop-to-wake latency, uncontended | <= 13 cycles | 12 (11 from snoop ports, 12 from l2_in) | top bench, +test=latency | met in RTL simulation |
| Lookups per 100 cycles, sustained | >= 400 | 400 | top bench, +test=workload | met in RTL simulation |
| BIST cycles | < 10,000 | 2,685 | top bench, +test=bist | met in RTL simulation |
| Utilization, banks | 54% | 54.1% on the widened core (scratch build) | run 6 | to be confirmed in the project build |
| Utilization, router | 52% | 51.3% | run 3 | met at placement |
| Outline | 3:1 | 479.52 x 159.84 um (3.00:1) | run 4 | met at floorplan |
| Plain top channels | <= 12 um | 8.4 um | run 4 | met at floorplan |
| Scan chains | <= 700 flops, 600 planned | bank 487 (run 5); router 689 over 18 chains (run 3), now 22 chains | run 3, run 5 | bank met; router to be re-placed |
| SLVT share | <= 25% of cells | 0% (SLVT kept out of placement) | runs 2 to 4 | met at placement |
| Cells, all levels | about 123,000 | 140,259 at synthesis, WAYS = 4 | run 1 | open: see runs/first_synthesis.rst |
| Macro paths | +60 ps setup slack | not yet measured apart | --- | open |
| Static IR drop, hold, DRC, LVS, sign-off | per the specification | not run | --- | open |

Timing figures rest on the SRAMs' typical-only Liberty views and are estimates.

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
| scripts/ | Own checks: four-state reset check, floorplan and scan targets, layout picture |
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
| `make ci` | The test command: lock, design, bench and mutants (bank, router) or bench (top) in `signoff`; the bank through global placement; early sign-off of every level; the floorplan and scan check; the four-state reset check |
| `make place` | Synthesis, floorplan, power grid and placement of every level |
| `make synth-wam_bank`, `make place-wam_router`, ... | One stage of one level |
| `make model` | The Murphi models (outside CI) |
| `make xcheck` | The four-state reset check alone |

`build/` holds every result; a stage reruns when its inputs' content changes.
