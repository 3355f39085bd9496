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
its timing and threshold ECOs, built from an empty build folder at
commit 5ae6d8a on the views of the partition's ECO, and signed off). The
routed partition after its ECO is shown in
[doc/images/str_lane_route.png](doc/images/str_lane_route.png).

## Targets and results

Both levels were built from an empty build folder on the current RTL:
the partition at commit aef05a7 and the top at commit 5ae6d8a, on that
partition's views. Partition figures are those of `signoff run
signoff/str_lane.toml` on that build, whose record compared 18 of 18
with the partition's record of commit 67b516c; top figures are those of
`signoff run signoff/diopside_str.toml --record` at commit 5ae6d8a on
the same build, and flat figures those of `make flat-timing` and `make
clock-report` on the two runs' extractions. Targets are those of `make
check-targets LEVEL=both` on the same databases
(`runs/current_rtl_build.rst`). Figures that rest on the SRAMs'
typical-only model are estimates. `doc/reports/` holds excerpts of those
runs: the worst setup and hold path of each path group by mode and
level, the flat timing report and the clock report.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Carrier output rate | at least 250 MS/s | 250.0 MS/s | bench `test=workload` |
| Exit criterion 3: first samples on one core cycle | 10 resets, skews up to 100 ns | passes | bench `test=align` |
| Coverage, lines and branches | 90% | 100% and 100%, both levels | both sign-off runs |
| Partition cells | 29,000 planned | 43,373 at synthesis, 46,095 placed (516 spares) | lane sign-off, `make check-targets` |
| Partition utilization | 58 +/- 4% | 60.1% | `make check-targets` |
| Partition outline | square, at most 11,800 um2 | 108.00 um square, 11,664 um2 | lane sign-off goals |
| Block outline | 4.75 to 5.25:1, at most 178,000 um2 | 937.44 x 187.92 um, 4.99:1, 176,164 um2 | top sign-off goals |
| Partition setup, SS | 0 | +50.4 ps (func, output `car_i[3]`) | lane sign-off |
| Partition hold, SS / TT / FF | 0 | +25.7 / +13.8 / +8.0 ps (func), removal +9.9 ps FF (shift) | lane sign-off |
| Partition clock slew, TT | 60 ps | 54.4 ps | lane sign-off |
| Top setup, SS | 0 | +29.3 ps (func), +2,677 ps (shift) | top sign-off |
| Top hold, SS / TT / FF | 0 | +0.5 / +10.7 / +10.3 ps (func), +10.3 ps FF (shift) | top sign-off |
| Top clock slew, TT | 60 ps | 37.8 ps | top sign-off |
| core_clk, block pin to partition pins, flat SS | 300 ps | 288.6 to 292.6 ps | `make clock-report` |
| core_clk, partition pin to registers, flat SS | 265 ps | 247.8 to 248.0 ps | `make clock-report` |
| core_clk insertion and skew, flat SS | 595 ps, 100 ps | up to 540.5 ps, skew 75.7 ps (40.4 ps FF) | `make clock-report` |
| ctl_clk insertion, SS | 714 ps | 527.9 ps | `make clock-report` |
| rx_clk insertion and skew, SS | 350 ps, 80 ps | 255.2 to 255.7 ps, 15.2 ps | `make clock-report` |
| Flat setup and hold, func, SS / FF | 0 | setup +10.0 ps SS, hold +8.2 ps FF (core_clk), +9.1 ps SS (ctl_clk) | `make flat-timing` |
| Gray bus spread and delay, SS / FF | 150 ps, 600 ps | 102.3 / 54.8 ps, 135.9 / 70.6 ps | `make flat-timing` |
| Entry data bound, SS / FF | 1.5 ns | 252.2 / 121.8 ps | `make flat-timing` |
| Shift hold between levels, SS / FF | 0 | at least 143.5 / 62.8 ps | `make flat-timing` |
| Static IR drop, worst rail | 1.5% partition, 1.0% top | 0.287% partition, 0.620% top (estimate) | lane and top sign-off |
| Power, workload, TT | | 15.42 mW a partition, 348.7 mW the block with its RAMs (estimate) | lane and top sign-off |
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

Both levels are laid out on the current RTL and pass sign-off against
every target of its specification. They were built from an empty build
folder, the partition at commit aef05a7 and the top at commit 5ae6d8a
(`runs/current_rtl_build.rst`):

- `signoff run signoff/str_lane.toml` on that build gave SIGNOFF PASS
  (28 checks), its record compared 18 of 18 with the partition's record
  of commit 67b516c, and `signoff run signoff/diopside_str.toml --record`
  at commit 5ae6d8a gave SIGNOFF PASS (29 checks) and renewed the top's
  record in `runs/signoff.csv`.
- On the same databases `make flat-timing` and `make clock-report` on
  both sign-off extractions, the scan shift simulation of both final
  netlists (chains of 917 and 918 flops in the partition, 7,468 to 7,477
  at the top, 15,018 shift cycles), the four-state reset simulation (no control
  output unknown after reset at either level), `make check-targets
  LEVEL=both`, both spare reports and `make handoff` pass.

These runs were made one by one on that build folder, not as one `make
signoff` from a clean checkout, and no run with `--release` has been
made on this build, so the mended design is not yet a release. The
thinnest margins are the top's hold at SS, +0.5 ps (a core_clk register
into the scan input of a ctl_clk spare flip-flop), and flat setup,
+10.0 ps at SS.

The two spare flip-flops under lane 7, where the top has no registers,
hang on a clock buffer of their own beside them (on the lane 6 group's
tree their leaf wire ran 115 um and reached 66.6 ps of clock-pin slew
at TT against 60; the top's worst pin is now 37.8 ps). The top's setup
is set by ctl_clk to core_clk paths of the register file that carry
hold cells for FF, which cost up to 578 ps at SS; it has read +29.3 to
+84.5 ps from build to build, and `runs/signoff.csv` holds the figures
of this layout.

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
RTL except 21 registers of the CRC whose XOR cones need more SAT
conflicts than the check allows, and which rest on 20,000 random cycles
in the partition's sign-off run of this build (`doc/integration.rst`, "What the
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
- The current RTL's layouts at both levels, built from an empty build
  folder, passing sign-off and the project's own checks (above).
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

- One `make signoff` from a clean checkout with release runs at both
  levels on the current layouts (above).
- Mutant survivors at both levels (the bars are met) and three register
  corner cases that no bench run reaches, checked in the unit bench.
- The bench's twelve runs take 61 to 62 s, where sign-off advises 40 s.
- No metal-only patch that makes a short path and repairs it with a
  group's buffer or delay cell has been run (review finding E5).
- 21 registers of the partition's CRC rest on random cycles in the
  equivalence to the RTL (above).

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
