# Cortona-HDRC

Cortona-HDRC is the dual-layer HDR composer and tone mapper of an 8K TV
SoC, hardened as one flat ASAP7 macro, `cortona_hdrc`. It pairs a base-layer
pixel with its enhancement-layer residual, reshapes the base layer
(piecewise polynomial luma, cross-term regression chroma), adds the
dequantized residual and maps the result through a 256-entry tone curve,
at one pixel per clock at 1.188 GHz. Four instances abut in a row, and a
320-bit bus passes through each from west to east in one register stage.
The block holds two 128x64 SRAMs for the skew FIFO and two 256x32 SRAMs for
the ping-pong tone curve.

![Routed block by unit, sixth pass](runs/layout.png)

The picture shows the routed sixth pass (run 18's build, commit 8453d24)
with its standard cells coloured by the unit of the top level that they
belong to, the four SRAMs and the pass-through register column on the
east edge (`make picture`). The supply grid, unchanged since the third
pass, is drawn in `runs/supply_grid.png` from that pass (`make
picture-grid`). The documents are in `doc/`: the specification (a
datasheet), the interface (ports, registers and the outcome of every
collision), the design review and the integration notes for the chip's
top level.

## Status

**Signed off on the sixth pass.** `make signoff`, run as one command in a
fresh clone of 8453d24 whose build folder was empty, beside the locked
limits, rebuilt the sixth pass from synthesis and gave SIGNOFF PASS of
`cortona_hdrc` in `func` and `shift` at SS, TT and FF, with every own
check of the routed block passing (run 19: 29 checks passed with `lock`
and `rebuilt`, 13 of 13 own checks, exit 0, 2 h 39 min). Every database
equals that of run 18, where the sixth pass was first built and signed
off. The sixth pass changes only the ECO on the routed block: its router
sessions now route the nets left without wires and no other, since the
clock tree's non-default rules are taken off the nets that keep their
wires for each router call (runs 16 to 18). `signoff run --release` on
run 19's build passed (**release 1.2**, 30 checks passed, run 19);
release 1.1 was the fifth pass (run 14) and release 1.0 the fourth (run
09). On a new machine of the same kind, `make signoff` from an empty
build folder at 269dc94 gave the same verdict, views and figures (run
20: 29 passed, 13 of 13 own checks, 5 h 2 min).

The RTL is frozen (specification, section 10.5), and the outline is
122.418 x 183.600 um of core (section 8.1).

The table below holds the targets against the measured results of the
sixth pass. Sign-off figures come from the whole `signoff run` with
`--record` inside `make signoff` of run 19 (commit 8453d24, from an empty
build folder), the own checks' from the same command; run 18 (same
commit, on run 12's build brought up to date) and run 20 (commit
269dc94, the same flow, on a new machine) gave the same figures.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS | 841.7 ps, slack >= 0 | +11.8 ps (`dq_clip[16]` to a composer register); shift +2,137 ps | sign-off, run 19 |
| Hold at SS, TT and FF | slack >= 0 | +6.9 ps at FF (`curve_wr_addr[4]` to a curve SRAM's address, an estimate), both modes | sign-off, run 19 |
| Slew at SS | Liberty's limit, 320 ps | 312.7 ps worst, 0 pins over | sign-off, run 19 |
| Throughput | >= 1.0 pixel per cycle | 1.0000 | bench `workload`, run 19 |
| Latency | <= 24 cycles | 18 | bench `workload`, run 19 |
| Cells | about 50,000, at most 100,000 | 62,054 synthesized, 75,354 placed | sign-off `size`, `make layout-check`, run 19 |
| Die | at most 23,533 um2, width / height 0.66 to 0.67 | 23,532 um2, 0.666 | sign-off, run 19 |
| Utilization | 52 +/- 2% | 52.46% | `make layout-check`, run 19 |
| SLVT share | <= 25% of cells | 9.80% | `make layout-check`, run 19 |
| `clk` insertion delay, skew at SS | <= 350 ps, <= 80 ps | 271.5 ps (latest register), 45.0 ps | `make clock-check`, run 19 |
| `axil_clk` insertion delay, skew at SS | <= 420 ps, <= 80 ps | 267.7 ps, 10.6 ps | `make clock-check`, run 19 |
| `axil_clk` less `clk` mean insertion | specification, section 8.4 (12 ps) | +5.5 ps SS, -2.0 ps TT, -6.9 ps FF | `make clock-check`, run 19 |
| Liberty views against the block | every port arc within 10 ps | worst 0.8 ps over 8,064 arcs at SS, TT and FF | `make model-check`, run 19 |
| Four instances abutted | pins on their twins, pass-through met | met up to 69.1 ps of skew at FF; 50 ps allowed | `make abutment-check`, run 19 |
| Static IR drop at SS | <= 2% per rail | 0.73% VDD, 0.82% VSS | sign-off, run 19 |
| DRC (KLayout deck, sampled windows) | no rule that stock blocks keep | clean (50 of 247 windows) | sign-off, run 19 |
| DRC (the flow's deck over the whole die) | no rule that stock blocks keep | clean (54 windows with a 2 um halo) | `make klayout-drc`, run 18 |
| LVS (metal traced to pins) | no open or short | clean | sign-off, run 19 |
| Line and branch coverage | >= 90% | 100% lines, 99.4% branches | sign-off, run 19 |
| Mutants caught | >= 85% (70% in control) | 100%, 100% | sign-off, run 19 |
| Power at SS, workload | -- | 50.6 mW (SRAMs estimated) | sign-off, run 19 |

Paths and power that touch the SRAMs are estimates, since their timing and
power views are typical only. Scan flush passed on 16 chains and 8,379
flip-flops (run 19).

Closed:
- Closure: setup, hold and slew met at SS, TT and FF in both modes, with
  the drop, DRC in sign-off's windows, LVS, the clock trees, equivalence,
  gate-level simulation and every other check of the command, and every
  own check of the routed block, in one `make signoff` (run 14, and run
  15 from an empty build folder), and on the sixth pass in run 19, from
  an empty build folder with the locked limits compared. The pending list
  is empty.
- Specification, interface, design review (DR-1 to DR-13, R-1 to R-4),
  bit-exact model, full RTL at `PIECES` = 2, and a twelve-run testbench,
  whose `core_reset` run also meets curve writes with a core reset and
  checks STATUS.LAST_SWAP after a write of 0 to COMMIT with nothing
  pending.
- Every flow stage reads the constraint files that sign-off reads for the
  mode it repairs, loads the parasitics before the constraints once the
  tree is built (the port budgets' reference register was 25.5 ps early
  in run 07), and hold is repaired in both modes after the chains are
  stitched.
- The flow's figures agree with sign-off's on the same database: setup
  +11.8 against +11.773 ps, hold +6.9 against +6.862 ps (run 18; run 12's
  layout: +12.2 against +11.939, +6.1 against +6.127).
- The clock trees: the `axil_clk` root delay alternates two threshold
  flavours of one buffer and is trimmed after the tree's legalization and
  on the extraction after the ECO; the constraints carry 12 ps between
  the clocks for the trees' difference (specification, section 8.4).
- The power grid (specification, section 8.3, run 06): static drop 0.73%
  and 0.82% against 5.78% and 5.64%, and no marker of the three DRC rules
  of run 04.
- Slew: the 15 clock-gate enables (run 04), the 120 um pass-through net
  (run 07, a repeater every 80 um) and a 34-load net after routing (run
  09, its driver's fastest flavour in the trim stage, which changes no
  wire).
- Views (`make views`), the model and abutment checks with their fault
  targets, and the integration notes (`doc/integration.rst`).
- The ECO on the routed block, a stage of the chain to GDS (runs 11 and
  12, commit 11826fa): repair on the extraction at SS and FF in `func`
  and `shift` with 8 ps of hold margin, and routing of the nets whose
  wires changed; hold at FF went from +2.9 ps (run 09) to +6.1 ps. Run
  08's router stops came from the script taking the wires of scan enable
  branches (a resized scan flip-flop); clock and high-fanout nets are
  now kept.
- The ECO routes only the nets without wires (commit 8453d24, run 18).
  In runs 12 and 15 its sessions also moved 315 and 278 nets on unchanged
  cells. Run 16 found the cause: a fresh router session holds the kept
  clock wires to the clock tree's non-default rule (twice the layers'
  spacing) and reports 509 markers on the untouched routed block, every
  one on a net with that rule and none with the rules taken off; every
  net moved on unchanged cells lay within 0.3 um of one. Sign-off holds
  those nets to the LEF's spacing, and the whole-die deck finds no
  spacing marker. The ECO now takes the rule off every net with wires
  for each router call and puts it back after (tried beside the flow in
  run 17). In run 18 the func session gave new wires to 208 nets, all
  on the 102 cells that the repair changed, and the shift session to
  none; the ECO took 21 minutes in place of 65, and the block passed the
  whole sign-off and every own check (run 18, and run 19 from an empty
  build folder).
- The flow's KLayout deck over the whole die (run 13, on the GDS of run
  09 and of run 12, and run 18 on the sixth pass's, 54 windows with a 2
  um halo): no marker of a rule
  outside the 17 that sign-off lists as broken by stock blocks, and none
  of the grid's rules of run 04.
- Own checks, each seen to fail on a bad input: four-state reset, scan
  flush, clock tree at SS, TT and FF, layout, floorplan and placement.
- `make signoff` as one command from an empty build folder at a commit
  that holds the pass's views: the fifth pass (run 15, commit 5aa1de4)
  and the sixth (run 19, commit 8453d24, and run 20, commit 269dc94, on
  a new machine), each SIGNOFF PASS with 13 of 13 own checks.

Open:
- The repair leaves the nets of a cell that it exchanges for another
  threshold flavour without wires, so they are routed again although the
  flavours draw the same pins: 8 of the 9 nets that `FLW-0024` counts as
  "unwired by its undone trials" in runs 18 to 20. The cause (run 21,
  `make unwire-probe`): the incremental global router, inside which the
  resizer makes its moves on a routed block, destroys the wires of every
  net of a cell whose master changes, also when the change is taken back
  before the route ends; outside it no exchange costs a wire. The nets
  are routed again within their kept guides and the block passes
  sign-off, so the flow is unchanged; the message's wording is left as
  it is, since a change to `eco.tcl` reruns the ECO and every stage
  after it. The ninth net was not traced.
- The ECO repairs no slew on the nets that it keeps (clock and
  high-fanout nets); the 26 pins over the limit on the extraction of runs
  12 and 18 lay on such a net, and the trim stage's flavour exchange of its
  driver cleared them.

Noticed and left alone: nothing warns when a flow change makes the
committed views stale, so a clean `make signoff` after such a change
fails `rebuilt` until the new views are committed (run 12). The model's
case generator hangs when asked for every case at once (`python3
model/make_cases.py` without arguments, in the `mismatch` scenario), so
cases are made one by name. OpenROAD's resizer stops with EST-0104 after
a master exchange inside an incremental global route (run 09). The tree
stage's database of run 15 differs from run 12's in 3 bytes, and the
detailed placement's of run 19 from run 18's in 3 bytes, which were not
read; the stage that reads each gave an equal database. The flow's message FLW-0040 is used twice, by the drop estimate and
by the delay-cell check.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds behavioural SRAM models |
| `model/` | Bit-exact Python model, its tests and the case generator |
| `tb/` | Self-checking testbench, twelve runs |
| `tests/cases/` | Cases written by `model/make_cases.py` (generated, not edited by hand) |
| `tests/` | Own checks: four-state reset, scan flush, clock tree, layout, timing models, abutment |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | OpenROAD stages under make, settings in `flow/config.mk` |
| `signoff/` | Sign-off configuration, limits and the open items |
| `views/` | Committed LEF and Liberty (SS, TT, FF) of the routed block, written by `make views-commit` |
| `runs/` | Run table, run records and the layout pictures (`make picture`, `make picture-grid`) |

## Tools

The project needs the machine's `signoff` command, which is its
sign-off, and OpenROAD, Yosys with `read_slang`, Icarus Verilog, KLayout,
Python 3 with pytest, and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`. `.ci/run` installs what is missing.

## Commands

| Command | What it does |
|---|---|
| `make test` | The CI checks: model tests, `signoff run --only lock,design,bench,coverage,mutants`, the four-state reset check, and the flow through global placement and scan stitching with the placement, early sign-off and floorplan checks |
| `make gds` | The flow from synthesis to GDS in `build/cortona_hdrc`: after routing, the ECO (repair on the extraction in `func` and `shift`, then routing of the nets without wires, with the clock tree's non-default rules off the nets that keep theirs) and the trim stage on the ECO's extraction (the `axil_clk` root delay and slew, by threshold flavour) |
| `make eco` | The flow up to the ECO's database (`5_5_eco.odb`) |
| `make signoff` | `make gds` and `make views`, then the whole `signoff run` with `--record`, then every own check of the routed block |
| `make views` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of the routed block in `build/cortona_hdrc/views` |
| `make model-check`, `make abutment-check` | The exit checks of the views (integration notes, section 4) |
| `make ir-estimate` | The flow's own static drop estimate of the grid settings on a placed database |
| `make klayout-drc` | The flow's KLayout deck, unchanged, over the whole die in 54 windows with a 2 um halo; fails on any rule that sign-off's drc of the same GDS did not list as one that stock blocks break (`DRC_STOCK`, its `violations.txt`) |
| `make klayout-drc-fault` | The same on one window with a 10 nm M2 wire drawn in; must fail on M2.W.1 |
| `make router-markers` | Analysis: the markers that a fresh router session reports on `5_3_antenna.odb` with every wire kept, by layer and by the nets on each side; `MARKERS_NDR=clear` takes the nets' non-default rules off first. About 24 GB: never beside a detailed route |
| `make eco-wires` | Analysis: the nets that each ECO session gave new wires, on a changed cell or moved by the router alone, and whether near a marker of `make router-markers` |
| `make unwire-probe` | Analysis: how many nets lose their wires when 20 cells of `5_3_antenna.odb` are exchanged for their SLVT twins, outside an incremental global route, inside one, and taken back inside one |
| `make picture`, `make picture-grid` | `runs/layout.png` and `runs/supply_grid.png` from the routed block |

Stages are redone when the content of their inputs or settings changes.
The flow runs at 8 threads (`THREADS` in `flow/config.mk`) and detailed
routing at 12 (`DRT_THREADS`), and its results repeat exactly at those
counts (the ECO's func database of run 11, routed at 8 threads, equals
run 12's at 12; run 15 rebuilt run 12's databases and run 19 run 18's).
On the machine of runs 01 to 19, `make signoff` from an empty build
folder took 2 h 39 min (run 19): 120 minutes of stage time to GDS, 52 of
them in detailed routing and 22 in the ECO, then 39 minutes for the
views, sign-off and own checks. On the machine that replaced it, with
two CI runs beside it for part of the time, it took 5 h 2 min (run 20):
235 minutes to GDS, 120 of them in detailed routing and 43 in the ECO. The fifth pass took 3 h 24 min (run 15), 65 minutes of it in
the ECO. `make klayout-drc` took 81 minutes at four windows at a time
(run 18). CI (`.ci/run`, which calls `make test`) passed in 14 minutes
on a clean clone of commit 7e14383, with an empty HOME and a bare
environment (`env -i`), and in 20 minutes on a clean clone of 269dc94
on a new machine of the same kind, with run 20 beside it (26 minutes on
eaa1781, beside run 20's ECO, and 25 minutes on 5643d7e with the
machine otherwise idle, so this machine is slower, not loaded); there it installed pytest from Debian's
package, since pip refused the system's Python.
