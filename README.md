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

![Routed block by unit, fourth pass](runs/layout.png)

The picture shows the routed fourth pass with its standard cells coloured
by the unit of the top level that they belong to, the four SRAMs and the
pass-through register column on the east edge (`make picture`). The supply
grid, unchanged since the third pass, is drawn in `runs/supply_grid.png`
from that pass (`make picture-grid`). The documents are in `doc/`: the
specification (a datasheet), the interface (ports, registers and the
outcome of every collision), the design review and the integration notes
for the chip's top level.

## Status

**Release 1.0.** The block is signed off: `signoff run` gives SIGNOFF
PASS of `cortona_hdrc` in `func` and `shift` at SS, TT and FF, with no
open item. The fourth pass (run 09, flow of commit 75373ec) was signed
off in its build folder with `--record` (SIGNOFF PASS, 29 checks passed),
and `signoff run --release` on that database passed (release 1.0, commit
dfafbf9). `make signoff` from a clean checkout of commit 75373ec
(run 10) rebuilt the same layout from synthesis (equal databases, DEF
and netlist; GDS and SPEF differ only in time stamps), and its whole
sign-off run with `--record` gave SIGNOFF PASS (28 checks passed; lock not applicable in the clone, which has no locked limits beside it) with the figures of run 09 (`runs/10_make_signoff.rst`). The RTL is frozen
(specification, section 10.5), and the outline is 122.418 x 183.600 um of
core (section 8.1).

The table below holds the targets against the measured results. Sign-off
figures come from the whole `signoff run` with `--record` on the fourth
pass (run 09, flow of commit 75373ec, commit 961b9f0), the own checks'
from `make` targets on the same database.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS | 841.7 ps, slack >= 0 | +11.7 ps (`dq_clip[16]` to a composer register); shift +2,137 ps | sign-off, run 09 |
| Hold at SS, TT and FF | slack >= 0 | +2.9 ps at FF (`pt_in[130]` to its pass-through register), both modes | sign-off, run 09 |
| Slew at SS | Liberty's limit, 320 ps | 312.7 ps worst, 0 pins over | sign-off, run 09 |
| Throughput | >= 1.0 pixel per cycle | 1.0000 | bench `workload`, run 09 |
| Latency | <= 24 cycles | 18 | bench `workload`, run 09 |
| Cells | about 50,000, at most 100,000 | 62,054 synthesized, 75,254 placed | sign-off `size` and `placement`, run 09 |
| Die | at most 23,533 um2, width / height 0.66 to 0.67 | 23,532 um2, 0.666 | sign-off, run 09 |
| Utilization | 52 +/- 2% | 52.43% | `make layout-check`, run 09 |
| SLVT share | <= 25% of cells | 9.81% | `make layout-check`, run 09 |
| `clk` insertion delay, skew at SS | <= 350 ps, <= 80 ps | 271.5 ps (latest register), 45.0 ps | `make clock-check`, run 09 |
| `axil_clk` insertion delay, skew at SS | <= 420 ps, <= 80 ps | 267.6 ps, 10.6 ps | `make clock-check`, run 09 |
| `axil_clk` less `clk` mean insertion | specification, section 8.4 (12 ps) | +5.5 ps SS, -2.0 ps TT, -6.9 ps FF | `make clock-check`, run 09 |
| Liberty views against the block | every port arc within 10 ps | worst 0.8 ps over 8,064 arcs at SS, TT and FF | `make model-check`, run 09 |
| Four instances abutted | pins on their twins, pass-through met | met up to 66.1 ps of skew at FF; 50 ps allowed | `make abutment-check`, run 09 |
| Static IR drop at SS | <= 2% per rail | 0.73% VDD, 0.82% VSS | sign-off, run 09 |
| DRC (KLayout deck, sampled windows) | no rule that stock blocks keep | clean (50 of 247 windows) | sign-off, run 09 |
| LVS (metal traced to pins) | no open or short | clean | sign-off, run 09 |
| Line and branch coverage | >= 90% | 100% lines, 99.4% branches | sign-off, run 09 |
| Mutants caught | >= 85% (70% in control) | 100%, 100% | sign-off, run 09 |
| Power at SS, workload | -- | 50.6 mW (SRAMs estimated) | sign-off, run 09 |

Paths and power that touch the SRAMs are estimates, since their timing and
power views are typical only. Scan flush passed on 16 chains and 8,379
flip-flops (run 09).

Closed:
- Closure: setup, hold and slew met at SS, TT and FF in both modes, with
  the drop, DRC in sign-off's windows, LVS, the clock trees, equivalence,
  gate-level simulation and every other check of the command (runs 09
  and 10). The pending list is empty.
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
  +11.7 against +11.739 ps, hold +3.0 against +2.943 ps (run 09).
- The clock trees: the `axil_clk` root delay alternates two threshold
  flavours of one buffer and is trimmed after the tree's legalization and
  on the routed block's extraction; the constraints carry 12 ps between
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
- The ECO on the routed block (run 11, commit 11826fa): repair on the
  extraction at SS and FF in `func` and `shift`, and routing of the nets
  whose wires changed, keeping the rest. Run 08's router stops came from
  the script taking the wires of scan enable branches (a resized scan
  flip-flop); clock and high-fanout nets are now kept, and flavour
  exchanges keep their wires.
- The flow's KLayout deck over the whole die (run 13, on run 09's GDS, 54
  windows with a 2 um halo): no marker of a rule outside the 17 that
  sign-off lists as broken by stock blocks, and none of the grid's rules
  of run 04.
- Own checks, each seen to fail on a bad input: four-state reset, scan
  flush, clock tree at SS, TT and FF, layout, floorplan and placement.

Open:
- The ECO is in the chain to GDS since commit 11826fa (run 11: 523 of
  75,344 nets routed again, 0 violations). Its layout (run 12) is not yet
  the released one: release 1.0 rests on run 09, which had no ECO.
- The own checks of `make signoff` in run 10 ran with the checkout's
  balance fault target, which plants four buffers; on run 09 those moved
  the FF difference only to +11.7 ps, inside the 12 ps budget, so that
  target fails there. It now plants eight (commit 542e45d) and fails the
  clock check at every corner, as required, on run 09's database.
  Every other own check of run 10 passed (clock tree at SS, TT and FF,
  scan flush, layout, four-state reset, model and abutment checks, and
  their fault targets), so the command exited 1 on that one target. It
  took 147 minutes from the empty build folder.
- The smallest hold slack is 2.9 ps at FF, on the `pt_in` inputs. Flat
  timing at the chip's top may read hold inside a block a few picoseconds
  worse than the block alone; the integration notes say so.

Noticed and left alone: the model's case generator hangs when asked for
every case at once (`python3 model/make_cases.py` without arguments, in
the `mismatch` scenario), so cases are made one by name. OpenROAD's
resizer stops with EST-0104 after a master exchange inside an incremental
global route (run 09).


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
| `make gds` | The flow from synthesis to GDS in `build/cortona_hdrc`: after routing, the ECO (repair on the extraction in `func` and `shift`, routing of the changed nets only) and the trim stage on the ECO's extraction (the `axil_clk` root delay and slew, by threshold flavour) |
| `make eco` | The flow up to the ECO's database (`5_5_eco.odb`) |
| `make signoff` | `make gds` and `make views`, then the whole `signoff run` with `--record`, then every own check of the routed block |
| `make views` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of the routed block in `build/cortona_hdrc/views` |
| `make model-check`, `make abutment-check` | The exit checks of the views (integration notes, section 4) |
| `make ir-estimate` | The flow's own static drop estimate of the grid settings on a placed database |
| `make klayout-drc` | The flow's KLayout deck, unchanged, over the whole die in 54 windows with a 2 um halo; fails on any rule that sign-off's drc of the same GDS did not list as one that stock blocks break (`DRC_STOCK`, its `violations.txt`) |
| `make klayout-drc-fault` | The same on one window with a 10 nm M2 wire drawn in; must fail on M2.W.1 |
| `make picture`, `make picture-grid` | `runs/layout.png` and `runs/supply_grid.png` from the routed block |

Stages are redone when the content of their inputs or settings changes.
The flow runs at 8 threads (`THREADS` in `flow/config.mk`) and detailed
routing at 12 (`DRT_THREADS`), and its results repeat exactly at those
counts only. On this machine the fourth pass took about 95 minutes of
stage time to GDS, 51 of them in detailed routing, and a whole sign-off
run 15 to 22 minutes at 4 to 6 cores while other runs shared the
machine. CI (`.ci/run`, which calls `make test`)
passed in 12.6 minutes on a clean clone of commit 24dc78c, with its CI
script and flow settings of commit abaa004, with an empty HOME and a bare
environment (`env -i`), while a flow run shared the machine.
