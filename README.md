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
its timing and threshold ECOs, built at commit 5f73453 on the partition
before its entry gate move and ECO). The routed partition of that build
is shown in
[doc/images/str_lane_route.png](doc/images/str_lane_route.png).

## Targets and results

Partition figures are those of `signoff run signoff/str_lane.toml
--record` at commit 67b516c, on the partition with its entry gate on a
clock buffer of its own and after its timing ECO, and of `make
check-targets LEVEL=str_lane` on it. Top and flat figures are those of
`signoff run signoff/diopside_str.toml --record` at commit acb57ce and of
`make flat-timing` and `make clock-report` on that run and the
partition's run at commit 3b9f63e: that top was built on the partition
before the move and the ECO, whose views have since changed, so they are
not figures of the current design and the top is being rebuilt
(`runs/alignment_mend.rst`). The partition's share of the clock report
is also given with the current partition under that top. Figures that
rest on the SRAMs' typical-only model are estimates. `doc/reports/`
holds excerpts of the runs at 3b9f63e and acb57ce: the worst setup and
hold path of each path group by mode and level, the flat timing report
and the clock report.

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
| Top setup, SS (top of acb57ce) | 0 | +52.4 ps (func), +2,519 ps (shift) | top sign-off |
| Top hold, SS / TT / FF (top of acb57ce) | 0 | +8.9 / +13.5 / +14.7 ps (func), +14.7 ps FF (shift) | top sign-off |
| Top clock slew, TT (top of acb57ce) | 60 ps | 52.7 ps | top sign-off |
| core_clk, block pin to partition pins, flat SS | 300 ps | 291.2 to 294.9 ps | `make clock-report` |
| core_clk, partition pin to registers, flat SS | 265 ps | 251.6 ps with the current partition under the top of acb57ce (271.5 ps, missed, on the signed pair) | `make clock-report` |
| core_clk insertion and skew, flat SS | 595 ps, 100 ps | up to 566.4 ps, skew 76.8 ps (42.1 ps FF) | `make clock-report` |
| ctl_clk insertion, SS | 714 ps | 541.7 ps | `make clock-report` |
| rx_clk insertion and skew, SS | 350 ps, 80 ps | 255.6 to 256.3 ps, 12.9 ps | `make clock-report` |
| Flat setup and hold, func, SS / FF | 0 | setup +52.4 ps SS, hold +3.3 ps FF (core_clk), +8.9 ps SS (ctl_clk) | `make flat-timing` |
| Gray bus spread and delay, SS / FF | 150 ps, 600 ps | 104.8 / 54.7 ps, 137.2 / 70.7 ps | `make flat-timing` |
| Entry data bound, SS / FF | 1.5 ns | 232.1 / 117.9 ps | `make flat-timing` |
| Shift hold between levels, SS / FF | 0 | at least 121.5 / 58.3 ps | `make flat-timing` |
| Static IR drop, worst rail | 1.5% partition, 1.0% top | 0.269% partition, 0.616% top (estimate) | lane and top sign-off |
| Power, workload, TT | | 15.33 mW a partition, 347.9 mW the block with its RAMs (estimate) | lane and top sign-off |
| DRC, LVS, routing | clean | clean at both levels (DRC on sampled windows: 36 of 121 partition, 358 of 1,786 top; LVS traces metal to cell pins, no device deck) | lane and top sign-off |
| SLVT share | at most 32% | 0% (LVT and RVT only) | `make check-targets` |
| Routing layers | M1 to M5, top to M7 | M5 and M7 | `make check-targets` |

## Status

The current RTL mends five faults of release 1.2 (`runs/alignment_mend.rst`):
after a core reset no lane is released until a SYSREF edge has been
seen; a buffer gives up `lane_ready` before its held multiblock start
can be rewritten and refuses a later release; `EB_DEPTH` is 20, which
gives 28 settings of `RELEASE_COUNT` that release all eight lanes from
one multiblock at 108 ns of lane spread (7 before, 16 ns required); a
Gardner update takes `loop_enable` once and runs whole; and
`ALIGN_STATUS` keeps a released lane through the release's round trip.
Each fault has a test that fails on release 1.2's RTL and passes now
(unit benches `str_elastic_buffer` and `str_lane`, bench runs
`release_sysref` and `release_window`). The documents describe the
mended design.

The partition `str_lane` of the mended design is signed off: SIGNOFF
PASS, 27 checks, at commit 67b516c, with its record (`runs/signoff.csv`),
its targets, its spare report and its scan shift and four-state reset
simulations. Two changes came after the first sign-off of the mended RTL.
The buffer's entry gate, whose 49 flops arrived 20 ps after every other
register and set the partition's clock share at 271.5 ps against 265, is
moved to a clock buffer of its own after the tree. The partition now
takes a timing ECO on its routed extraction, as the top does, since
sign-off then read hold -1.2 ps at FF on one scan link, and its views,
sign-off and GDS come from the ECO's results.

The top `diopside_str` is not signed off on this partition. Its last
sign-off (SIGNOFF PASS, 29 checks, commit acb57ce) judged a top built on
the earlier partition views, and the ECO changed the views, so the top
is being laid out again on them. The mended design is therefore not yet
a release, for these reasons:

- The top's rebuild, its ECOs and its sign-off, with flat timing, the
  clock report on both signed levels, the scan shift and reset
  simulations of its final netlist, targets, spare report and hand-off.
  With the current partition under the top of acb57ce the clock report
  passes, the partition's share at 251.6 ps.
- Neither level has a `--release` sign-off run of the mended design on
  record here.

The metal-only trial patches in `eco/` apply to release 1.2's
databases. They were run at commit 62ea84f on the databases of `make
signoff` of commit 6b66d02, and they stay outside the build and CI.

Release 1.2 is the design of commit 6b66d02, the last release, signed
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
- The partition of the current RTL through GDS and signed off (above).
- Release 1.2: both levels through GDS, signed off with the project's
  own checks, and the hand-off views (`make handoff`).
- Flow stages rebuild by content at fixed thread counts, and a build from
  an empty `build/` repeats the signed layout (`doc/flow.rst`).
- Spare cells at both levels and the scripted metal-only change, with its
  patch reader (stopping every bad patch in `tests/cases/metal/`), its
  sign-off configurations at both levels and for a top paired with a
  partition change, and a trial at each level (`runs/metal_change_trial.rst`).

Open (each listed in `signoff/pending` with its figures):

- The top's rebuild and sign-off on the current partition, its netlist
  simulations after its ECO, the clock report on both signed levels and
  the release runs of the mended design (above).
- A configuration write of `LANE_CTRL` 0 and then 1 in the last two
  cycles of one loop update keeps a pending slip; it needs two
  partition strobes one cycle apart, which the block never issues.
- Mutant survivors at both levels (the bars are met) and three register
  corner cases that no bench run reaches, checked in the unit bench.
- The bench's twelve runs take 57 to 81 s, where sign-off advises 40 s.
- No metal-only patch that makes a short path and repairs it with a
  group's buffer or delay cell has been run (review finding E5).
- 12 registers of the partition's CRC rest on random cycles in the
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
