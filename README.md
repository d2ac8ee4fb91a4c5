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
(run 19). On each of two later machines of the same kind the block was
built again from an empty build folder with the same views and figures:
`make signoff` at 269dc94 (run 20), and `make gds views` then `make
signoff-block` at b77f83d, SIGNOFF PASS with 29 checks and 13 of 13 own
checks (run 24); on that build `make signoff` at 0e5ab63 passed again
with 13 of 13 own checks (run 27). The released RTL is frozen
(specification, section 10.5), and the outline is 122.418 x 183.600 um
of core (section 8.1).

ECO 1, narrow-range output (specification, section 11), is made as a
functional ECO on the routed database of release 1.2, and its patch also
mends release 1.2's two faults (section 11.6): after a mismatch with
`tlast` alone different, a residual source running less than a frame
ahead stopped the block until a core reset, and in a four-state
simulation the first register access was never answered. The ECO's
bench and four-state check hold tests that fail on the released RTL
(`make eco1-mend-fault`, in CI) and pass on the patched copy.

ECO 1 is signed off on its build of commit 87cde40 (views of c358c55).
`make signoff` as one command on that build, at commit 0e5ab63, gave
SIGNOFF PASS of both configurations (run 27): `cortona_hdrc` with 29
checks passed and 13 of 13 own checks, and `cortona_hdrc_eco1` with 30
passed and 7 of 7 own checks, setup at SS +4.3 ps, 668 cells added, 0
start cells moved and 2,288 nets rerouted. `signoff run --release` of
`cortona_hdrc_eco1` on that build gave SIGNOFF PASS with 31 checks, among
them `record` (run 27). The steps of the ECO's flow are in the
specification, section 11.3; the record of runs 26 and 27 gives how the
setup miss of runs 24 and 25 was traced and mended.

The run table in `runs/runs.rst` lists every deciding run of the block,
and the record of each run lies beside it in `runs/`.

## Targets

The table below holds the targets against the figures of release 1.2
and of ECO 1's build of run 26. The release's sign-off figures come from
the whole `signoff run` with `--record` inside `make signoff` of run 19,
and the own checks' figures from the same command. The whole-die deck
ran in run 18. Runs 18 and 19 were made at commit 8453d24, and runs 20
(commit 269dc94), 24 (commit b77f83d) and 26 (commit 87cde40), the last
two on a new machine, gave the same figures. The ECO's come from the
whole `signoff run` of its configuration with `--record` inside `make
signoff` of run 26 on its build of commit 87cde40, and from the own
checks that the same command ran on that build.

| Target | Limit | Release 1.2 | ECO 1, run 26 | Source |
|---|---|---|---|---|
| Core clock, setup at SS | 841.7 ps, slack >= 0 | +11.8 ps (`dq_clip[16]` to a composer register); shift +2,137 ps | +4.3 ps (`s_bl_tvalid` to `u_skew_fifo.queue_valid[5]`); shift +2,085 ps | sign-off, runs 19 and 26 |
| Hold at SS, TT and FF | slack >= 0 | +6.9 ps at FF (`curve_wr_addr[4]` to a curve SRAM's address, an estimate), both modes | +5.6 ps at FF (`curve_wr_data[26]` to a curve SRAM's write data, an estimate), both modes | sign-off, runs 19 and 26 |
| Slew at SS | Liberty's limit, 320 ps | 312.7 ps worst, 0 pins over | 278.0 ps worst, 0 pins over | sign-off, runs 19 and 26 |
| Throughput | >= 1.0 pixel per cycle | 1.0000 | 1.0000 | bench `workload`, runs 19 and 26 |
| Latency | <= 24 cycles | 18 | 18 | bench `workload`, runs 19 and 26 |
| Cells | about 50,000, at most 100,000 | 62,054 synthesized, 75,354 placed | 62,930 synthesized, 75,595 placed | sign-off `size`, `make layout-check`, runs 19 and 26 |
| Die | at most 23,533 um2, width / height 0.66 to 0.67 | 23,532 um2, 0.666 | 23,532 um2, 0.666 | sign-off, runs 19 and 26 |
| Utilization | 52 +/- 2% | 52.46% | 52.57% | `make layout-check`, runs 19 and 26 |
| SLVT share | <= 25% of cells | 9.80% | 9.90% | `make layout-check`, runs 19 and 26 |
| `clk` insertion delay, skew at SS | <= 350 ps, <= 80 ps | 271.5 ps (latest register), 45.0 ps | 276.0 ps, 46.4 ps | `make clock-check`, runs 19 and 26 |
| `axil_clk` insertion delay, skew at SS | <= 420 ps, <= 80 ps | 267.7 ps, 10.6 ps | 266.8 ps, 9.3 ps | `make clock-check`, runs 19 and 26 |
| `axil_clk` less `clk` mean insertion | specification, section 8.4 (12 ps) | +5.5 ps SS, -2.0 ps TT, -6.9 ps FF | +1.9 ps SS, -5.0 ps TT, -9.5 ps FF | `make clock-check`, runs 19 and 26 |
| Liberty views against the block | every port arc within 10 ps | worst 0.8 ps over 8,064 arcs at SS, TT and FF | worst 0.8 ps over 8,064 arcs | `make model-check`, runs 19 and 26 |
| Four instances abutted | pins on their twins, pass-through met | met up to 69.1 ps of skew at FF; 50 ps allowed | met up to 68.9 ps of skew at FF | `make abutment-check`, runs 19 and 26 |
| Static IR drop at SS | <= 2% per rail | 0.73% VDD, 0.82% VSS | 0.73% VDD, 0.82% VSS | sign-off, runs 19 and 26 |
| DRC (KLayout deck, sampled windows) | no rule that stock blocks keep | clean (50 of 247 windows) | clean (50 of 247 windows) | sign-off, runs 19 and 26 |
| DRC (the flow's deck over the whole die) | no rule that stock blocks keep | clean (54 windows with a 2 um halo) | not run | `make klayout-drc`, run 18 |
| LVS (metal traced to pins) | no open or short | clean | clean | sign-off, runs 19 and 26 |
| Line and branch coverage | >= 90% | 100% lines, 99.4% branches | 100% lines, 99.5% branches | sign-off, runs 19 and 26 |
| Mutants caught | >= 85% (70% in control) | 100%, 100% | 100%, 100% | sign-off, runs 19 and 26 |
| Power at SS, workload | -- | 50.6 mW (SRAMs estimated) | 50.6 mW (SRAMs estimated) | sign-off, runs 19 and 26 |
| ECO: start cells moved | 0 | -- | 0 | sign-off `goals`, run 26 |
| ECO: cells added | at most 866 | -- | 668 | sign-off `goals`, run 26 |
| ECO: nets rerouted | at most 2,586 | -- | 2,288 | sign-off `goals`, run 26 |

Paths and power that touch the SRAMs are estimates, since their timing and
power views are typical only. Scan flush passed on 16 chains and 8,379
flip-flops (run 19), and on the ECO's builds on 16 chains and 8,384
flip-flops, the five new ones on `clk` chains (runs 24 and 26).

## Open items

- The ECO's setup margin at SS is thin: +4.3 ps at sign-off in run 26,
  where the repair aimed at 5 ps. Its repair still judges the nets that
  it changes from the placement (+5.8 ps seen in `func2`, -0.4 ps
  routed); the flavour trim made up the rest on 8 new cells. Two
  endpoints stayed under 5 ps with no cell left to exchange.
- In run 26's `func2` the resizer stopped on three nets whose route
  guides missed a pin (RSZ-0074), as in run 22 on four; the repair leaves
  such a net and its driver out and carries on. Why the global router's
  guides miss those pins was not traced.
- On the ECO's patched copy, mutants drawn with seeds other than the
  default leave survivors in released logic (the AXI4-Lite slave, the
  skew FIFO and the product), seed 12 catching 24 of 30, under the bar of
  85%. No test was added for them yet. Every mutant drawn in the ECO's
  new logic over seeds 1 to 12 was caught.
- The released flow's ECO stage leaves the nets of a cell that it exchanges for
  another threshold flavour without wires. The incremental global
  router, inside which the resizer makes its moves, destroys the wires of
  every net of a cell whose master changes, also when the change is
  taken back (run 21). The nets are routed again within their kept
  guides and the block passes sign-off, so the flow is unchanged.
  `FLW-0024` calls 8 of the 9 such nets of runs 18 to 20 "unwired by its
  undone trials", and the ninth was not traced. The message is left as
  it is, since a change to `eco.tcl` reruns the ECO and every stage
  after it.
- The released flow's ECO stage repairs no slew on the nets that it keeps (clock and
  high-fanout nets). The 26 pins over the limit on the extraction of
  runs 12 and 18 lay on such a net, and the trim stage's flavour exchange
  of its driver cleared them.

Noticed and left alone:

- Nothing warns when a flow change makes the committed views stale, so a
  clean `make signoff` after such a change fails `rebuilt` until the new
  views are committed (run 12).
- The model's case generator does not finish the `mismatch` case, even
  when it is asked for that case alone, so the released `mismatch` files
  cannot be written again. The ECO's cases (`narrow`, `commit`,
  `core_reset`) are made one by name and are not affected.
- OpenROAD's resizer stops with EST-0104 after a master exchange inside
  an incremental global route (run 09).
- The resizer sized a data inverter up to a clock inverter
  (`CKINVDCx10`) in run 26; the flow's do-not-use list does not bar those
  cells, and the ECO's repair takes the inverter family's size that fits
  instead. A master exchanged through the database leaves the timer with
  no wires on that cell's nets until they are estimated again.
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
| `eco/eco1/` | ECO 1: patches of the RTL, model, cases and bench, its make stages (`eco1.mk`), and `frozen_except.py`, which writes the sign-off configuration's `[frozen]` except list from the patch's report |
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
| `make eco1-gds` | ECO 1 on the released `6_final.odb` in `build/cortona_hdrc_eco1`: the patched copy in `build/eco1/src`, its synthesis, the cone patch, legalization and routing, repair in `func`, again in `func2` on the routed extraction, and in `shift`, the threshold-flavour trim, fill, final database and GDS (specification, section 11.3); `reports/5_patch.txt` gives each step's slack |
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
of the time (run 20). On the machine of run 24, `make gds views` from an
empty build folder took about 88 minutes and `make signoff-block
THREADS=4` about 34, beside ECO builds; there ECO 1's place step took 14
minutes, its `func` repair 14 and `shift` 8, and `make eco1-signoff`
about 25 (its `rtl` check 19). In run 26 on the same machine the ECO's
place step took 824 s, `func` 810 s, `func2` 852 s, `shift` 145 s and
the trim 48 s, and `make signoff` about 35 minutes with both whole runs
side by side (the ECO's `rtl` check 22 minutes). `make klayout-drc` took 81 minutes at four windows
at a time (run 18). ECO 1's stages took 76 minutes on the new machine in
run 22's third build, 35 of them in the place step and 33 in the `func`
repair, most of each in detailed routing, and its whole sign-off run
about 35 minutes. CI (`.ci/run`, which calls `make test`) passed in 14
minutes on a clean clone of 7e14383 on the machine of runs 01 to 19,
with an empty HOME and a bare environment (`env -i`), and in 25 minutes
on a clean clone of 5643d7e on the new machine with nothing else
running. With the ECO's three checks added it passed all 9 in 33 minutes
on a clean clone of 7174144, with an empty HOME and `env -i`, beside a
detailed route of the ECO (31 minutes on 86ca7fc, under the same load).
On the new machine it installed pytest from Debian's package, since pip
refused the system's Python. On the machine of run 24 it passed all 10
checks in 14 minutes on a clean clone of bb9c574, with an empty HOME and
`env -i`, beside an ECO build, in 11 minutes on a clean clone of
0e5ab63, beside a sign-off run, and again in 11 minutes on a clean clone
of 1c3fa86.
