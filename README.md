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

The top after its timing ECO, 920.16 x 183.60 um: the eight partitions
along the north edge as hardened blocks, each lane's four RAMs beneath
them, and the top's logic in the band along the south edge with each
lane's stages on the way to its channel (third build, commit c30714a).
The partition after routing, 105.84 um square on M1 to M5, is shown in
[doc/images/str_lane_route.png](doc/images/str_lane_route.png).

## Status

The partition `str_lane` is signed off: `signoff run` gives SIGNOFF PASS
with all 27 applicable checks on the partition built at commit 35ce3fb
(run on the tree of commit 3d82aa4, `runs/lane_fourth_pass.rst`). The top
`diopside_str` is not signed off. Its third build, on the second build's
placement with the flow of commit c30714a (a new clock tree step, repair
after global routing without buffer removal, then the timing ECO and a
threshold ECO), passes every timing item of sign-off in both modes at SS,
TT and FF, and slew, clocks, static IR drop, LVS and 21 more checks
(SIGNOFF FAIL, 26 passed), but fails the routing check and DRC: the ECO
wrote its database after extraction, which drops the router's patch
wires, and 8,232 minimum-area errors remain, with 4,230 DRC markers at
the band's middle (`runs/top_third_build.rst`). The ECO now
writes it before extraction (commit 50a26f0); that ECO's result has not
been signed off. The RTL is frozen at commit caaf1c6 (Diopside-STR
specification, section "Measured outline at RTL freeze"), and one change
followed with its reason from a failing check: the RTL's own checks wait
for the first reset (commit 8a6572a), which leaves the synthesized
netlist byte-identical.

Closed:

- Specification, interface manual, reference model, integration notes and
  review table (`doc/`, `model/`). The specification settles a slip
  pending when the Gardner loop is turned off and the order of `TAU_INIT`
  against the loop enable, and the manual gives the outcome of every
  register write that meets a hardware event.
- Full-size RTL of both levels. The ten testbench runs pass bit for bit
  against the model at both levels, with 100% of lines and branches, and
  the mutant draws meet their bars (top 29 of 30 and 19 of 20, partition
  28 of 30 and 20 of 20). Review findings F2 and F3 and the split of one
  block's bins between old and new coefficients are tested. Exit criterion
  3 (`test=align`) passes on RTL and in sign-off's gate simulation of both
  levels' routed netlists.
- The partition (`runs/lane_fourth_pass.rst`): every timing item at SS,
  TT and FF in both modes, DRC, LVS, IR drop, gate simulation,
  equivalence, crossings, clocks and the outline goals pass, and its
  routed netlist shifts through all eight chains and leaves no control
  output unknown after reset (`make check-scan`, `make check-xprop`). Its
  build from RTL to the views takes 66 min.
- The top's timing and power: on its third build after the ECOs,
  sign-off's setup, hold, output hold, slew, capacitance, clocks, port
  skew, static IR drop (0.61%), power, LVS, equivalence, gate simulation
  and crossings pass, its routed netlist shifts through all eight chains
  (57,615 flops, `make check-scan`), and flat timing of both levels
  passes at SS and FF
  in both modes, with every Gray bus, the entry data bound and every
  shift link between levels. Flat core_clk insertion is at most 566.1 ps
  at SS (595) and skew 81.0 ps SS, 55.0 ps FF (100).
- The top's clock tree: the taps at each trunk node hang on a buffer of
  their own, which took the partitions' pins 22 ps earlier; the clock
  buffers stand on sites clear of each other, which took the static drop
  from 1.26% at two stacked trunk buffers to 0.61%; and each delay line
  drops an overshooting last buffer, so each lane's RAMs land within
  7.2 ps of its registers at the tree step (26.3 ps before).
- The timing ECO runs to completion as a stage of `make signoff`
  (`make diopside_str-eco`): one session a corner on the flow's
  extraction, then a threshold ECO that swaps the driver of any pin left
  over the slew limit to a faster flavour of the same footprint.
- Flow stages rebuild by content, with fixed thread counts
  (`runs/build_by_content.rst`).

Open (each listed in `signoff/pending` with its figures):

- Top routing check and DRC: 8,232 minimum-area errors on M2 to M6
  (6,178 on M2) and 424 corner-spacing errors in the routing check, and
  4,230 DRC markers (4,022 of them V1 enclosure by M2, the rest M2 and M3
  corner spacing), from the patch wires that the ECO's late database
  write dropped. The ECO of commit 50a26f0 writes it first; its result
  has not been signed off.
- Clock report: lane 4's trunk takes 303.3 ps against its 300 ps share
  (the other seven 285.9 to 295.1 ps), since the node of lanes 4 and 5
  stands 15 um off their pins' midpoint. Three builds have missed this
  share; the insertion itself passes.
- The four-state reset simulation of the top's routed netlist fails on
  `scan_out` alone, unknown after reset on the chains that end on top
  flip-flops without a reset; the top's bench watches it as a control
  output, the partition's as data, and the specification gives it no
  value outside shift.
- Hand-off views: the views now carry the partition's own tree in each
  clock tree path (the SS view of commit 35ce3fb's layout gave 321.8 ps
  for 568.8 ps), but `make handoff` has not been run on the current
  layout.
- The bench run time is 51 to 56 s against 40 s.

## Targets and results

Partition figures come from its sign-off run (build of commit 35ce3fb,
`runs/lane_fourth_pass.rst`), top figures from the top's sign-off run on
its third build after the ECOs (commit c30714a, run on that tree with
the pending rows of the items that pass removed), and flat figures from
`make flat-timing` and `make clock-report` on the partition's and the
top's routed databases
(`runs/top_third_build.rst`). Figures that rest on the SRAMs'
typical-only model are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Carrier output rate | at least 250 MS/s | 250.0 MS/s | bench `test=workload` |
| Exit criterion 3: first samples on one core cycle | 10 resets, skews up to 100 ns | passes | bench `test=align` |
| Coverage, lines and branches | 90% | 100% and 100%, both levels | partition sign-off, top sign-off of the third build |
| Partition cells | 29,000 planned | 42,074 at synthesis, 43,930 placed | lane sign-off |
| Partition utilization | 58 +/- 4% | 60.0% | lane sign-off |
| Partition outline | square, at most 11,800 um2 | 105.84 um square, 11,202 um2 | lane sign-off goals |
| Block outline | 4.75 to 5.25:1, at most 178,000 um2 | 920.16 x 183.60 um, 5.01:1, 168,941 um2 | top sign-off goals |
| Partition setup, SS | 0 | +43.0 ps (func), +1,971 ps (shift) | lane sign-off |
| Partition hold, SS / TT / FF | 0 | +13.3 / +9.2 / +2.4 ps (func), +1.8 ps FF (shift) | lane sign-off |
| Partition clock arrival, SS | core_clk 265 ps, rx_clk 350 ps | 220.5 ps and 235.5 ps mean, clock slew 55.9 ps TT | lane sign-off |
| Top setup, SS | 0 | +50.3 ps (func), +2,509 ps (shift) | top sign-off, third build |
| Top hold, SS / TT / FF | 0 | +8.8 / +16.0 / +4.2 ps (func), +4.2 ps FF (shift) | top sign-off, third build |
| core_clk, block pin to partition pins, flat SS | 300 ps | 285.9 to 303.3 ps (lane 4 over) | `make clock-report` |
| core_clk, partition pin to registers, flat SS | 265 ps | 262.8 ps | `make clock-report` |
| core_clk insertion and skew, flat SS | 595 ps, 100 ps | up to 566.1 ps, skew 81.0 ps (55.0 ps FF) | `make clock-report` |
| ctl_clk insertion, SS | 714 ps | 528.8 ps | `make clock-report` |
| rx_clk insertion and skew, SS | 350 ps, 80 ps | 243 to 244 ps, 13.9 ps | `make clock-report` |
| Gray bus spread and delay, SS / FF | 150 ps, 600 ps | 57.9 / 31.6 ps, 96.5 / 49.4 ps | `make flat-timing` |
| Entry data bound, SS / FF | 1.5 ns | 218.1 / 111.5 ps | `make flat-timing` |
| Shift hold between levels, SS / FF | 0 | at least 74.7 / 24.6 ps | `make flat-timing` |
| Static IR drop | 1.5% partition, 1.0% top | 0.28% partition, 0.61% top (estimate) | lane and top sign-off |
| Power, workload, TT | | 11.23 mW a partition, 315.2 mW the block with its RAMs (estimate) | lane and top sign-off |
| DRC, LVS, routing | clean | partition clean; top LVS clean, DRC 4,230 markers and routing check 8,656 errors, from patch wires the ECO dropped | lane and top sign-off |
| SLVT share | at most 32% | 0% (LVT and RVT only) | `make check-targets` |
| Routing layers | M1 to M5, top to M7 | M5 and M7 | `make check-targets` |

The testbench of commit 746be10 ran in the top's sign-off run above and
the partition's `signoff run --only bench,gatesim` (bench 14 of 14, gate
simulation 20 of 20 items on its routed netlist). The partition's
coverage and mutant figures come from the bench of commit 519b8cc, one
check before it.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model's
self-checks, the unit benches, `signoff run --only
lock,design,bench,mutants,coverage` on both levels, the partition through
placement with its placement and floorplan checks on the globally placed
database, the top's synthesis on the placed partition's views, and
`signoff run --early` on both levels. It closes with a line `N passed, N
failed`. On a clean checkout of 8b03f0a with an empty HOME it passed all
eight checks in 24 min 44 s, on a machine busy with a layout run.

| Target | What it builds |
|---|---|
| `make str_lane-final` | the partition through scan, clock tree, routing, fill and GDS, in `build/str_lane/` |
| `make abstract` | the partition's LEF and slow, fast and typical Liberty views, each from a session of its own, from the routed database (`ABSTRACT_STAGE=3_place` or `5_1_grt` for an early top) |
| `make diopside_str-final` | the top through GDS on the partition's views |
| `make handoff` | GDS, netlist, SPEF, SDC of both modes, pin files, LEF and Liberty of both levels in `build/handoff/` |
| `make signoff` | every level from a clean checkout with the top's ECOs, `signoff run` on both, then the checks below |
| `make check-scan`, `make check-xprop` | scan shift through every chain, and the four-state reset simulation, on the final netlists |
| `make flat-timing`, `make clock-report` | flat timing of both levels in sta, and skew and insertion per clock |
| `make check-targets` | utilization, channels, aspect, SLVT share and routing layers of a database |
| `make eco LEVEL=...`, `make eco-vt LEVEL=...` | a timing ECO on a routed level, a corner a session on the flow's extraction, as a flow variant of its own, and after it the threshold ECO for slew; `make diopside_str-eco` runs both on the top |
| `make str_lane-report`, `make diopside_str-report` | timing summaries of the placed levels |
| `make -C tb/unit all` | the unit benches |
| `python3 tests/gen_cases.py` | the generated test cases in `tests/cases/` |

Each stage of the flow runs through `scripts/stage.py`, which keeps a stamp
for it in `build/LEVEL/stamps/`. The stamp holds the stage's key, a hash of
the previous stage's key, the values of the settings that the stage reads,
the contents of the files that they name (RTL, constraints, our scripts,
the platform's files and, for the top, the partition's views and GDS), the
tool versions and the thread count, together with hashes of the results
that the next stage reads. A stage whose key and results match its stamp
is re-dated for the flow's make and skipped. Otherwise its results and
those of every later stage are removed and the stage runs. A new checkout
beside a kept `build/` therefore rebuilds nothing, and an edit restarts the
flow at the first stage that reads it (a change of `PLACE_DENSITY` at
placement, of the constraints at `1_synth`). `make -n TARGET` prints each
stage as current or with the reason it would run. A build from before the
stamps is taken as it stands with `make TARGET ADOPT=1`, which stamps the
results that are there and runs nothing, so it must only be used when they
were built from the checked-out sources. A change to a recipe in the
Makefile, such as the top's hold sessions, is not seen; the stage's stamp
must be removed to rerun it.

Which stage reads a setting follows the flow's own variable list and the
scripts that each stage runs, with the exceptions listed in
`scripts/stage.py`. A setting of `config.mk` that no stage is seen to read
counts for yosys, so that it reruns everything rather than nothing.

The thread count of each stage is fixed in `mk/stages.mk`, because a stage
repeats exactly only at the same count. A trial at fewer threads
(`make str_lane-place str_lane_place_THREADS=4`) reruns the stage, and the
next plain run redoes it at the fixed count.

| Stages | `str_lane` | `diopside_str` |
|---|---|---|
| yosys (`1_1`, `1_2`), synth (`1_synth`) | 4 | 4 |
| floorplan | 8 | 6 |
| place, grt (`5_1`) | 12 | 12 |
| cts | 12 | 6 |
| route | 12 | 12 |
| finish | 12 | 6 |
| abstract | 4 | 4 |
| eco | 4 | 12 |
| eco_vt | 4 | 4 |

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
| `doc/` | specification, interface manual, constraints, model and design review |
| `runs/` | the run table and the records of runs that decided something |
