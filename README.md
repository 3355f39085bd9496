# Diopside-STR

Diopside-STR is the matched-filter and symbol-timing front end of an
eight-carrier DVB-S2X gateway demodulator. Each carrier arrives at 250 MS/s
on its own JESD204C lane as 64b/66b blocks on the lane's recovered clock.
The block locks to the lane, aligns all eight lanes to SYSREF, filters each
carrier by overlap-save in the frequency domain with a software-loaded
root-raised-cosine response, and closes a Gardner timing loop through a
fractional-delay phase ramp. It is built on ASAP7 at a 1.0 GHz core clock
as eight copies of one hardened lane partition (`str_lane`, `u_lane0` to
`u_lane7`) under the top `diopside_str`, which holds the 32 SRAM macros.

![diopside_str after routing](doc/images/diopside_str_route.png)

The top of the current RTL, 937.44 x 187.92 um, with the eight
partitions along the north edge, each lane's four RAMs beneath them under
one top line and the top's logic in the band along the south edge (after
its timing and threshold ECOs, built at commit e25ff84 on the views of
the partition's ECO and passing sign-off at commit fee8bc6). The routed
partition after its ECO is shown in
[doc/images/str_lane_route.png](doc/images/str_lane_route.png).

## Targets and results

Partition figures are those of `signoff run signoff/str_lane.toml
--record` at commit 67b516c, on the partition with its entry gate on a
clock buffer of its own and after its timing ECO. Top figures are those
of `signoff run signoff/diopside_str.toml --record` at commit fee8bc6, on
the top built on that partition's views, and flat figures those of `make
flat-timing` and `make clock-report` on those two runs. Targets are
those of `make check-targets LEVEL=both` on the same databases
(`runs/alignment_mend.rst`). Figures that rest on the SRAMs'
typical-only model are estimates. `doc/reports/` holds excerpts of those
runs: the worst setup and hold path of each path group by mode and
level, the flat timing report and the clock report.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Carrier output rate | at least 250 MS/s | 250.0 MS/s | bench `test=workload` |
| Exit criterion 3: first samples on one core cycle | 10 resets, skews up to 100 ns | passes | bench `test=align` |
| Coverage, lines and branches | 90% | 100% and 100%, both levels | both sign-off runs |
| Partition cells | 29,000 planned | 43,029 at synthesis, 45,840 placed (516 spares) | lane sign-off, `make check-targets` |
| Partition utilization | 58 +/- 4% | 59.8% | `make check-targets` |
| Partition outline | square, at most 11,800 um2 | 108.00 um square, 11,664 um2 | lane sign-off goals |
| Block outline | 4.75 to 5.25:1, at most 178,000 um2 | 937.44 x 187.92 um, 4.99:1, 176,164 um2 | top sign-off goals |
| Partition setup, SS | 0 | +44.7 ps (func, output `car_q[8]`) | lane sign-off |
| Partition hold, SS / TT / FF | 0 | +20.7 / +14.1 / +7.7 ps (func), removal +8.9 ps FF (shift) | lane sign-off |
| Partition clock slew, TT | 60 ps | 58.2 ps | lane sign-off |
| Top setup, SS | 0 | +84.5 ps (func), +2,666 ps (shift) | top sign-off |
| Top hold, SS / TT / FF | 0 | +8.7 / +13.9 / +12.7 ps (func), +12.7 ps FF (shift) | top sign-off |
| Top clock slew, TT | 60 ps | 52.9 ps | top sign-off |
| core_clk, block pin to partition pins, flat SS | 300 ps | 292.7 to 299.7 ps | `make clock-report` |
| core_clk, partition pin to registers, flat SS | 265 ps | 251.5 to 251.9 ps | `make clock-report` |
| core_clk insertion and skew, flat SS | 595 ps, 100 ps | up to 551.5 ps, skew 82.7 ps (47.1 ps FF) | `make clock-report` |
| ctl_clk insertion, SS | 714 ps | 531.5 ps | `make clock-report` |
| rx_clk insertion and skew, SS | 350 ps, 80 ps | 256.6 to 257.3 ps, 13.5 ps | `make clock-report` |
| Flat setup and hold, func, SS / FF | 0 | setup +69.9 ps SS, hold +8.2 ps FF (core_clk), +15.8 ps SS (ctl_clk) | `make flat-timing` |
| Gray bus spread and delay, SS / FF | 150 ps, 600 ps | 104.0 / 54.4 ps, 136.3 / 70.2 ps | `make flat-timing` |
| Entry data bound, SS / FF | 1.5 ns | 233.4 / 119.0 ps | `make flat-timing` |
| Shift hold between levels, SS / FF | 0 | at least 137.8 / 54.8 ps | `make flat-timing` |
| Static IR drop, worst rail | 1.5% partition, 1.0% top | 0.269% partition, 0.617% top (estimate) | lane and top sign-off |
| Power, workload, TT | | 15.33 mW a partition, 348.0 mW the block with its RAMs (estimate) | lane and top sign-off |
| DRC, LVS, routing | clean | clean at both levels (DRC on sampled windows: 36 of 121 partition, 358 of 1,786 top; LVS traces metal to cell pins, no device deck) | lane and top sign-off |
| SLVT share | at most 32% | 0% (LVT and RVT only) | `make check-targets` |
| Routing layers | M1 to M5, top to M7 | M5 and M7 | `make check-targets` |

## Status

The current RTL mends six faults of release 1.2 (`runs/alignment_mend.rst`):
after a core reset no lane is released until a SYSREF edge has been
seen; a buffer gives up `lane_ready` before its held multiblock start
can be rewritten and refuses a later release; `EB_DEPTH` is 20, which
gives 28 settings of `RELEASE_COUNT` that release all eight lanes from
one multiblock at 108 ns of lane spread (7 before, 16 ns required); a
Gardner update takes `loop_enable` once and runs whole, and a clear
that the update meets acts when it ends even if the loop is enabled
again by then; and `ALIGN_STATUS` keeps a released lane through the
release's round trip. Each fault has a test that fails on the RTL before
its mend and passes now (unit benches `str_elastic_buffer` and `str_lane`,
bench runs `release_sysref` and `release_window`). The documents
describe the mended design.

The layouts of the mended design at commit fee8bc6, before the last
mend (a clear met by a set within one loop update, commit c264f89), pass
sign-off at both levels against every target of its specification:

- `signoff run signoff/str_lane.toml --record` at commit 67b516c and
  `signoff run signoff/diopside_str.toml --record` at commit fee8bc6
  gave SIGNOFF PASS (27 and 29 checks); their figures are in
  `runs/signoff.csv` and the table above.
- `--release` runs at commit fee8bc6 (partition) and 85b7250 (top), which
  differ from the record commits only in documents, sign-off records,
  and the bench's comments and the wording of one of its notes, gave
  SIGNOFF PASS with 28 and 30 checks, each record compared 18 of 18.
- On the same databases `make flat-timing` and `make clock-report` on
  both sign-off extractions, the scan shift simulation of both final
  netlists (eight chains of 918 flops in the partition and of 7,476 to
  7,477 at the top, 15,018 shift cycles), the four-state reset
  simulation (no control output unknown after reset at either level),
  `make check-targets LEVEL=both`, both spare reports and `make
  handoff` pass.

These runs were made one by one on a kept build folder whose stages were
current, not as one `make signoff` from a clean checkout. The thinnest
margin is the core_clk trunk of lane 2 in the clock report, 299.7 ps
against 300.

The mended design is not yet a release, for two reasons:

- The layouts are not of the current RTL. Commit c264f89 mends a write
  of `LANE_CTRL` 0 and then 1 that the partition takes within one loop
  update, which kept the updated tau or the pending slip (the `str_lane`
  unit bench's pair checks fail on the RTL before it and pass now), and
  both levels must be laid out again on it. Until then a full sign-off
  run of the current tree fails the partition's equivalence to the RTL.
- No `make signoff` from a clean checkout, with release runs at both
  levels, has been run on the mended design.

Two layout changes came after the first sign-off of the mended RTL. The
buffer's entry gate, whose 49 flops arrived 20 ps after every other
register and set the partition's clock share at 271.5 ps against 265, is
moved to a clock buffer of its own after the tree. The partition now
takes a timing ECO on its routed extraction, as the top does, since
sign-off then read hold -1.2 ps at FF on one scan link, and its views,
sign-off and GDS come from the ECO's results. The top was then laid out
again from synthesis on the new views.

The metal-only trial patches in `eco/` apply to release 1.2's
databases. They were run at commit 62ea84f on the databases of `make
signoff` of commit 6b66d02, and they stay outside the build and CI.

Release 1.2 is the design of commit 6b66d02, signed
off against every target of its specification: one `make signoff` from
a clean checkout of that commit, with release runs at both levels,

    make signoff LANE_SIGNOFF_FLAGS=--release TOP_SIGNOFF_FLAGS=--release

gave SIGNOFF PASS for the partition (28 checks) and the top (30
checks), both records compared 18 of 18, and every own check passed
(`runs/spare_release.rst`).

Release 1.2 adds spare cells to release 1.1: 25 groups of about 20
cells on a grid in the partition and one group in the band under each
partition plus three at the central logic in the top
(`spare_<group>_<cell>`: inverters, buffers, hold delay cells, NAND,
NOR, AOI, OAI, XOR, XNOR, multiplexers, scan flops on their clock's
tree and chain, ties; `doc/reports/*_spares.rst`). A fix after release
is a patch in `eco/LEVEL/` naming the spare pins to connect and the nets
to cut and join; `make metal LEVEL=... PATCH=...` applies it to the
released database in metal alone and writes a flow variant with its
GDS, views and timing, and `signoff/LEVEL-metal.toml` signs it off
against the release with a `[frozen]` table (`doc/flow.rst`,
`doc/integration.rst`). A trial patch of two spare inverters in a
non-critical net passed frozen, routing, DRC, LVS, equivalence and slack
at each level with no cell added, moved or resized and 4 nets rerouted
(`runs/metal_change_trial.rst`); the trials are not released.

What the checks judge: LVS on this kit traces the GDS's metal and vias
to cell pins and ports and extracts no device; DRC runs the flow's
KLayout deck on sign-off's sampled windows and leaves out the rules that
stock blocks also break; the partition's netlist is proved equal to the
RTL except 12 registers of the CRC whose XOR cones need more SAT
conflicts than the check allows, and which rest on 20,000 random cycles
in the record run at commit 67b516c (`doc/integration.rst`, "What the
sign-off checks judge").

Release 1.1 (commit f686f4c) and release 1.0 (commit ac8e4f3) stay
buildable at their commits (`runs/top_ram_row_trunk.rst`).

Closed:

- Specification, interface manual, reference model, integration notes and
  review table (`doc/`, `model/`).
- Full-size RTL of both levels. The twelve testbench runs pass bit for
  bit against the model at both levels, lines and branches are covered
  and the mutant draws meet their bars. Review findings F2 and F3 are
  tested, and exit criterion 3 (`test=align`) passes on RTL.
- The mended design's layouts at both levels, passing record and
  release sign-off runs and the project's own checks (above).
- Release 1.2: both levels through GDS, signed off with the project's
  own checks, and the hand-off views (`make handoff`).
- Flow stages rebuild by content at fixed thread counts, and a build from
  an empty `build/` repeated the signed layout of release 1.0
  (`doc/flow.rst`).
- Spare cells at both levels and the scripted metal-only change, with its
  patch reader (stopping every bad patch in `tests/cases/metal/`), its
  sign-off configurations at both levels and for a top paired with a
  partition change, and a trial at each level (`runs/metal_change_trial.rst`).

Open (each listed in `signoff/pending` with its figures):

- The layouts of both levels on the RTL of commit c264f89, then one
  `make signoff` from a clean checkout with release runs (above).
- Mutant survivors at both levels (the bars are met) and three register
  corner cases that no bench run reaches, checked in the unit bench.
- The bench's twelve runs take 68 to 77 s, where sign-off advises 40 s.
- No metal-only patch that makes a short path and repairs it with a
  group's buffer or delay cell has been run (review finding E5).
- 12 registers of the partition's CRC rest on random cycles in the
  equivalence to the RTL (above).
- The core_clk trunk to lane 2 is 299.7 ps against its 300 ps share in
  the clock report, which passes; the trunk report, which times the
  partitions by their views, reads 300.1 ps.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model's
self-checks, the unit benches, `signoff run --only
lock,design,bench,mutants,coverage` and `signoff run --early` on both
levels, and the partition through placement with its placement and
floorplan checks, and closes with a line `N passed, N failed`.

`make signoff` builds every level from a clean checkout to GDS with the
top's ECOs, then runs `signoff run` on both levels, the project's own
checks and the hand-off views. It takes hours, so it runs outside CI.
The make targets, the stage keys by which the flow rebuilds only what
changed, and the thread count of each stage are described in
[doc/flow.rst](doc/flow.rst).

Required tools, as installed on the build machine: the `signoff` command
(the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD and
OpenROAD-flow-scripts (`/opt/orfs`) with the ASAP7 platform, Yosys with
`read_slang`, Verilator, Icarus Verilog, Python 3 with NumPy, the
KLayout Python module for the placement pictures, and ImageMagick for the
routed ones (`make route-pictures`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels; `rtl/models/` holds the SRAM simulation models |
| `tb/` | the top-level testbench, `tb/unit/` the unit benches, `tb/gate/` the gate-level scan and reset benches |
| `model/` | the bit-exact reference model of a lane and the link encoder |
| `tests/cases/` | generated test inputs and expected outputs, with their generator `tests/gen_cases.py` |
| `constraints/` | SDC of each level for the `func` and `shift` modes and for the flow |
| `flow/` | the implementation scripts of each level |
| `signoff/` | sign-off configurations; the `*.limits.toml` files are the locked limits |
| `designs/` | the design descriptions that sign-off reads |
| `doc/` | specification, interface manual, constraints, integration notes, build flow, model and design review |
| `runs/` | the run table and the records of runs that decided something |
