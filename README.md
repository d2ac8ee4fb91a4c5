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

Release 1.2, the sixth pass, is signed off. `make signoff`, run as one
command in a fresh clone of 8453d24 whose build folder was empty, beside
the locked limits, gave SIGNOFF PASS of `cortona_hdrc` in `func` and
`shift` at SS, TT and FF, and every own check of the routed block
passed (run 19: 29 checks passed with `lock` and `rebuilt`, 13 of 13 own
checks). `signoff run --release` on that build passed with 30 checks
(run 19). On a new machine of the same kind, `make signoff` from an
empty build folder at 269dc94 gave the same verdict, views and figures
(run 20). The released RTL is frozen (specification, section 10.5), and
the outline is 122.418 x 183.600 um of core (section 8.1).

ECO 1, narrow-range output, is being made as a functional ECO on the
routed database of release 1.2. It is not yet signed off.

The run table in `runs/runs.rst` lists every deciding run of the block,
and the record of each run lies beside it in `runs/`.

## Targets

The table below holds the targets against the figures of release 1.2.
Sign-off figures come from the whole `signoff run` with `--record`
inside `make signoff` of run 19, and the own checks' figures from the
same command. The whole-die deck ran in run 18. Runs 18 and 19 were made
at commit 8453d24, and run 20 (commit 269dc94, on a new machine) gave
the same figures.

| Target | Limit | Release 1.2 | Source |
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

## Open items

- The ECO's repair leaves the nets of a cell that it exchanges for
  another threshold flavour without wires. The incremental global
  router, inside which the resizer makes its moves, destroys the wires of
  every net of a cell whose master changes, also when the change is
  taken back (run 21). The nets are routed again within their kept
  guides and the block passes sign-off, so the flow is unchanged.
  `FLW-0024` calls 8 of the 9 such nets of runs 18 to 20 "unwired by its
  undone trials", and the ninth was not traced. The message is left as
  it is, since a change to `eco.tcl` reruns the ECO and every stage
  after it.
- The ECO repairs no slew on the nets that it keeps (clock and
  high-fanout nets). The 26 pins over the limit on the extraction of
  runs 12 and 18 lay on such a net, and the trim stage's flavour exchange
  of its driver cleared them.

Noticed and left alone:

- Nothing warns when a flow change makes the committed views stale, so a
  clean `make signoff` after such a change fails `rebuilt` until the new
  views are committed (run 12).
- The model's case generator hangs when asked for every case at once
  (`python3 model/make_cases.py` without arguments, in the `mismatch`
  scenario), so cases are made one by name.
- OpenROAD's resizer stops with EST-0104 after a master exchange inside
  an incremental global route (run 09).
- The tree stage's database of run 15 differs from run 12's in 3 bytes,
  and the detailed placement's of run 19 from run 18's in 3 bytes. The
  bytes were not read, and the stage that reads each gave an equal
  database.
- The flow's message FLW-0040 is used twice, by the drop estimate and by
  the delay-cell check.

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
| `eco/eco1/` | ECO 1: patches of the RTL, model, cases and bench, and its make stages (`eco1.mk`) |
| `signoff/` | Sign-off configurations of the block and of ECO 1, limits and the open items |
| `views/` | Committed LEF and Liberty (SS, TT, FF) of the routed block, written by `make views-commit`; those of ECO 1 in `views/eco1/` (`make eco1-views-commit`) |
| `runs/` | Run table, run records and the layout pictures (`make picture`, `make picture-grid`) |

## Tools

The project needs the machine's `signoff` command, which is its
sign-off, and OpenROAD, Yosys with `read_slang`, Icarus Verilog, KLayout,
Python 3 with pytest, and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`. `.ci/run` installs what is missing.

## Commands

| Command | What it does |
|---|---|
| `make test` | The CI checks: model tests, `signoff run --only lock,design,bench,coverage,mutants`, the four-state reset check, the flow through global placement and scan stitching with the placement, early sign-off and floorplan checks, and for ECO 1 the patched model's tests, `signoff run --only lock,design,bench` on the patched copy and the early sign-off of its synthesized netlist |
| `make gds` | The flow from synthesis to GDS in `build/cortona_hdrc`: after routing, the ECO (repair on the extraction in `func` and `shift`, then routing of the nets without wires, with the clock tree's non-default rules off the nets that keep theirs) and the trim stage on the ECO's extraction (the `axil_clk` root delay and slew, by threshold flavour) |
| `make eco` | The flow up to the ECO's database (`5_5_eco.odb`) |
| `make signoff` | `make gds` and `make views`, then, side by side, the whole `signoff run` with `--record` and every own check of the released block, and the same for ECO 1 (`make eco1-signoff`) |
| `make eco1-gds` | ECO 1 on the released `6_final.odb` in `build/cortona_hdrc_eco1`: the patched copy in `build/eco1/src`, its synthesis, the cone patch, legalization and routing, repair in `func` and `shift`, fill, final database and GDS (specification, section 11.3) |
| `make eco1-views`, `make eco1-views-commit` | The ECO's hand-off views in `build/cortona_hdrc_eco1/views`, and their LEF and Liberty copied into `views/eco1/` |
| `make views` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of the routed block in `build/cortona_hdrc/views` |
| `make model-check`, `make abutment-check` | The exit checks of the views (integration notes, section 4) |
| `make ir-estimate` | The flow's own static drop estimate of the grid settings on a placed database |
| `make klayout-drc` | The flow's KLayout deck, unchanged, over the whole die in 54 windows with a 2 um halo; fails on any rule that sign-off's drc of the same GDS did not list as one that stock blocks break (`DRC_STOCK`, its `violations.txt`) |
| `make klayout-drc-fault` | The same on one window with a 10 nm M2 wire drawn in; must fail on M2.W.1 |
| `make picture`, `make picture-grid` | `runs/layout.png` and `runs/supply_grid.png` from the routed block |

Stages are redone when the content of their inputs or settings changes.
The flow runs at 8 threads (`THREADS` in `flow/config.mk`) and detailed
routing at 12 (`DRT_THREADS`), and a rebuild from an empty build folder
gives the same final database (run 15 against run 12, run 19 against run
18). `make signoff` from an empty build folder took 2 h 39 min on the
machine of runs 01 to 19, 120 minutes of it to GDS (run 19), and 5 h 2
min on the machine that replaced it, with other jobs beside it for part
of the time (run 20). `make klayout-drc` took 81 minutes at four windows
at a time (run 18). CI (`.ci/run`, which calls `make test`) passed in 14
minutes on a clean clone of 7e14383 on the machine of runs 01 to 19,
with an empty HOME and a bare environment (`env -i`), and in 25 minutes
on a clean clone of 5643d7e on the new machine with nothing else
running. On the new machine it installed pytest from Debian's package,
since pip refused the system's Python.
