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

![Routed block by unit, third pass](runs/layout.png)

The picture shows the routed third pass with its standard cells coloured
by the unit of the top level that they belong to, the four SRAMs and the
pass-through register column on the east edge (`make picture`). The supply
grid is drawn in `runs/supply_grid.png` (`make picture-grid`). The
documents are in `doc/`: the specification (a datasheet), the interface
(ports, registers and the outcome of every collision), the design review
and the integration notes for the chip's top level.

## Status

The block is **not signed off**. The third pass (run 07, commit ff2b423)
reached GDS with a new power grid, constraints read per mode and a
shift-mode hold repair. Its whole sign-off run cleared the drop, the DRC
rules and the scan hold of the second pass, and left three misses:
setup at SS by 11.0 ps on 64 paths from the `m_px_tready` input, hold at
FF by 0.34 ps at one SRAM address pin, and the slew at one pass-through
register input. The RTL is frozen (specification, section 10.5), and
the outline is fixed at 122.418 x 183.600 um of core (section 8.1).

The ECO stage on the routed block (`make eco`) runs in three sessions
(extraction, func, shift), repairs slew, setup and hold with the
extracted parasitics read into both corners, and routes again only the
nets whose pins changed. On the third pass, with the parasitics
read first, its func session repaired setup from -11.0 ps to +12.0 ps
and hold with 65 buffers, and took the wires of 258 of 74,760 nets (run
08). Its detailed routing took about ten minutes an iteration on this
block and did not converge (1,017, 582, 1,607, 1,165 and 2,180
violations), so it was stopped and the stage stays out of the chain to
GDS. Every figure below is from the database before the ECO.

The table below holds the targets against the measured results. Sign-off
figures come from the whole `signoff run` on the third pass (run 07,
commit ff2b423), the others from the run named.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS | 841.7 ps, slack >= 0 | -11.0 ps, 64 endpoints (`m_px_tready` to the output buffer) | sign-off, run 07, ff2b423 |
| Hold at SS, TT and FF | slack >= 0 | -0.34 ps at FF, 2 endpoints (curve SRAM address) | sign-off, run 07, ff2b423 |
| Slew at SS | Liberty's limit, 320 ps | 334.5 ps at `pt_out[302]` D, 1 pin | sign-off, run 07, ff2b423 |
| Throughput | >= 1.0 pixel per cycle | 1.0000 | bench `workload`, run 07 |
| Latency | <= 24 cycles | 18 | bench `workload`, run 07 |
| Cells | about 50,000, at most 100,000 | 62,054 synthesized, 74,752 logic cells placed | sign-off `size`; layout check, run 07 |
| Die | at most 23,533 um2, width / height 0.66 to 0.67 | 23,532 um2, 0.666 | sign-off, run 07, ff2b423 |
| Utilization | 52 +/- 2% | 52.11% | `make layout-check`, run 07 |
| SLVT share | <= 25% of cells | 8.78% | `make layout-check`, run 07 |
| `clk` insertion delay, skew at SS | <= 350 ps, <= 80 ps | 273.2 ps (latest register), 47.0 ps | `make clock-check`, run 07 |
| `axil_clk` insertion delay, skew at SS | <= 420 ps, <= 80 ps | 285.9 ps, 13.7 ps | `make clock-check`, run 07 |
| `axil_clk` less `clk` mean insertion | specification, section 8.4 (0 ps) | +23.7 ps SS, +13.3 ps TT, +7.0 ps FF (open) | `make clock-check`, run 07 |
| Liberty views against the block | every port arc within 10 ps | worst 0.9 ps over 8,064 arcs at SS, TT and FF | `make model-check`, run 07 views |
| Four instances abutted | pins on their twins, pass-through met | met up to 71.8 ps of skew at FF; 50 ps allowed | `make abutment-check`, run 07 views |
| Static IR drop at SS | <= 2% per rail | 0.73% VDD, 0.82% VSS | sign-off, run 07, ff2b423 |
| DRC (KLayout deck, sampled windows) | no rule that stock blocks keep | clean | sign-off, run 07, ff2b423 |
| LVS (metal traced to pins) | no open or short | clean | sign-off, run 07, ff2b423 |
| Line and branch coverage | >= 90% | 100% lines, 99.4% branches | sign-off, run 07, ff2b423 |
| Mutants caught | >= 85% (70% in control) | 30 of 30, 20 of 20 | sign-off, run 07, ff2b423 |
| Power at SS, workload | -- | 50.2 mW (SRAMs estimated) | sign-off, run 07, ff2b423 |

Paths and power that touch the SRAMs are estimates, since their timing and
power views are typical only. Scan flush passed on 16 chains and 8,379
flip-flops (run 07).

Closed:
- Specification, interface, design review (DR-1 to DR-13, R-1 to R-4),
  bit-exact model, full RTL at `PIECES` = 2, and a twelve-run testbench,
  whose `core_reset` run now also meets curve writes with a core reset
  and checks STATUS.LAST_SWAP after a write of 0 to COMMIT with nothing
  pending.
- Every flow stage reads the constraint files that sign-off reads for the
  mode it repairs, and hold is repaired in both modes after the chains
  are stitched. The scan-input hold of run 04 (-43.6 ps) is gone.
- The power grid (specification, section 8.3, run 06): static drop 0.73%
  and 0.82% against 5.78% and 5.64%, and no marker of the three DRC rules
  of run 04.
- The slew at the 15 clock-gate enables, whose driver was a single OAI21x1
  for 14 gates spread over 17 um, repaired at placement with a 10% margin.
- Views (`make views`), the model and abutment checks with their fault
  targets, and the integration notes (`doc/integration.rst`).
- Own checks, each seen to fail on a bad input: four-state reset, scan
  flush, clock tree at SS, TT and FF, layout, floorplan and placement.

Open:
- Setup at SS, -11.0 ps on 64 paths from `m_px_tready` (run 07). Each
  port budget counts from a reference register chosen when the
  constraints are read, and the flow read them before the parasitics, so
  its reference lay 25.5 ps earlier than sign-off's and no stage saw these
  paths. Every stage after the clock tree now reads its parasitics
  first, and the final report then equals sign-off's figures within
  4 ps of TNS on run 07's database. The stages from the clock tree to
  detailed routing have not yet been run in that order; on run 07's
  global-route database it reads setup at -12.75 ps where the stage had
  reported -9.2 ps.
- Hold at FF (-0.34 ps, 2 endpoints) and the slew at one pass-through
  register input (334.5 ps), which the ECO stage repairs. Its detailed
  routing of the 258 changed nets did not converge on this block (run
  08), and the cause has not been read.
- The difference of the two clock trees' mean insertion: +23.7 ps at SS,
  +13.3 ps at TT and +7.0 ps at FF. The specification derives a budget of
  0 ps from the constraints (section 8.4), which no real pair of trees
  meets; the crossings are timed with propagated clocks and their hold
  is met. The constraints need an allowance for the difference, or the
  `axil_clk` root a delay that scales like the `clk` tree.
- `make signoff` was not run as one command from a clean checkout. The
  third pass was built stage by stage in one build folder, and the whole
  sign-off run, the views and the own checks were run in turn. The
  verdict of run 07 reads FAIL: the DRC and drop rows of the pending list
  had nothing left under them (removed since), and its figures were not
  recorded with `--record`.
- The whole-die run of the flow's KLayout deck covered the supply grid
  alone (run 06, 32 minutes). Its run over the routed GDS of run 07 was
  stopped for time after 20 minutes, still in the front-end rules.
- Release 1.0 is not made, since the block is not closed.

Noticed and left alone: the model's case generator hangs when asked for
every case at once (`python3 model/make_cases.py` without arguments, in
the `mismatch` scenario), so cases are made one by name.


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
| `make gds` | The flow from synthesis to GDS in `build/cortona_hdrc` |
| `make eco` | Repair with extracted parasitics on the routed block and routing of the changed nets only (not yet part of `make gds`) |
| `make signoff` | `make gds` and `make views`, then the whole `signoff run` with `--record`, then every own check of the routed block |
| `make views` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of the routed block in `build/cortona_hdrc/views` |
| `make model-check`, `make abutment-check` | The exit checks of the views (integration notes, section 4) |
| `make ir-estimate` | The flow's own static drop estimate of the grid settings on a placed database |
| `make klayout-drc` | The flow's KLayout deck over the whole die, in tiles |
| `make picture`, `make picture-grid` | `runs/layout.png` and `runs/supply_grid.png` from the routed block |

Stages are redone when the content of their inputs or settings changes.
The flow runs at 8 threads (`THREADS` in `flow/config.mk`) and detailed
routing at 12 (`DRT_THREADS`), and its results repeat exactly at those
counts only. On this machine the third pass took about three hours to
GDS, 45 minutes of them in detailed routing, and the whole sign-off run
about 20 minutes. CI (`.ci/run`, which calls `make test`) passed in 23
minutes on a clean clone of commit bf219d4 with an empty HOME, while an
ECO run shared the machine.
