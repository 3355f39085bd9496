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

The top as signed off, 920.16 x 183.60 um, with the eight partitions
along the north edge, each lane's four RAMs beneath them and the top's
logic in the band along the south edge (third build after its timing and
threshold ECOs, flow of commit 50a26f0). The routed partition is shown in
[doc/images/str_lane_route.png](doc/images/str_lane_route.png).

## Targets and results

Figures come from the release sign-off runs of both levels in `make
signoff` of commit ac8e4f3 on a build from an empty `build/`, and flat
figures from `make flat-timing` and `make clock-report` in the same run,
on those runs' netlists and extraction (`runs/clean_build_signoff.rst`).
The earlier `make signoff` of commit fc16573 gave the same figures.
Figures that rest on the SRAMs' typical-only model are estimates.
`doc/reports/` holds excerpts of these runs: the worst setup and hold
path of each path group by mode and level, the flat timing report and
the clock report.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Carrier output rate | at least 250 MS/s | 250.0 MS/s | bench `test=workload` |
| Exit criterion 3: first samples on one core cycle | 10 resets, skews up to 100 ns | passes | bench `test=align` |
| Coverage, lines and branches | 90% | 100% and 100%, both levels | both sign-off runs |
| Partition cells | 29,000 planned | 42,074 at synthesis, 43,930 placed | lane sign-off |
| Partition utilization | 58 +/- 4% | 59.6% | `make check-targets` |
| Partition outline | square, at most 11,800 um2 | 105.84 um square, 11,202 um2 | lane sign-off goals |
| Block outline | 4.75 to 5.25:1, at most 178,000 um2 | 920.16 x 183.60 um, 5.01:1, 168,941 um2 | top sign-off goals |
| Partition setup, SS | 0 | +43.0 ps (func), +2,460 ps (shift) | lane sign-off |
| Partition hold, SS / TT / FF | 0 | +13.3 / +9.2 / +2.4 ps (func), +1.8 ps FF (shift) | lane sign-off |
| Partition clock arrival, SS | core_clk 265 ps, rx_clk 350 ps | 220.5 ps and 235.5 ps mean, clock slew 55.9 ps TT | lane sign-off |
| Top setup, SS | 0 | +50.3 ps (func), +2,509 ps (shift) | top sign-off |
| Top hold, SS / TT / FF | 0 | +8.8 / +16.0 / +4.2 ps (func), +4.2 ps FF (shift) | top sign-off |
| Top clock slew, TT | 60 ps | 35.7 ps | top sign-off |
| core_clk, block pin to partition pins, flat SS | 300 ps | 285.9 to 303.3 ps (lane 4 over) | `make clock-report` |
| core_clk, partition pin to registers, flat SS | 265 ps | 262.8 ps | `make clock-report` |
| core_clk insertion and skew, flat SS | 595 ps, 100 ps | up to 566.1 ps, skew 81.0 ps (55.0 ps FF) | `make clock-report` |
| ctl_clk insertion, SS | 714 ps | 528.8 ps | `make clock-report` |
| rx_clk insertion and skew, SS | 350 ps, 80 ps | 243 to 244 ps, 13.9 ps | `make clock-report` |
| Flat setup and hold, func, SS / FF | 0 | setup +38.1 ps SS, hold +4.2 ps FF (core_clk), +10.1 ps SS (ctl_clk) | `make flat-timing` |
| Gray bus spread and delay, SS / FF | 150 ps, 600 ps | 57.9 / 31.6 ps, 96.5 / 49.4 ps | `make flat-timing` |
| Entry data bound, SS / FF | 1.5 ns | 218.1 / 111.5 ps | `make flat-timing` |
| Shift hold between levels, SS / FF | 0 | at least 74.7 / 24.6 ps | `make flat-timing` |
| Static IR drop, worst rail | 1.5% partition, 1.0% top | 0.285% partition, 0.785% top (estimate) | lane and top sign-off |
| Power, workload, TT | | 15.03 mW a partition, 345.6 mW the block with its RAMs (estimate) | lane and top sign-off |
| DRC, LVS, routing | clean | clean at both levels (DRC on sampled windows: 36 of 121 partition, 354 of 1,767 top) | lane and top sign-off |
| SLVT share | at most 32% | 0% (LVT and RVT only) | `make check-targets` |
| Routing layers | M1 to M5, top to M7 | M5 and M7 | `make check-targets` |

## Status

Release 1.0 is the design of commit ac8e4f3 (later commits change only
documents, run records and the list of open items), with a reservation: `signoff run` passes
at both levels, but the design is not signed off against every target
of its specification, because one own check misses. The clock report
finds lane 4's share of the core_clk trunk at 303.3 ps against its
300 ps budget (the other seven 285.9 to 295.1 ps, the whole
insertion 566.1 ps against 595 ps). Three builds have missed that share,
and its cause lies in the floorplan (see Open below).

Release 1.0 rests on one `make signoff` from a clean checkout of commit
ac8e4f3 with an empty `build/`, whose sign-off runs were release runs:

    make signoff LANE_SIGNOFF_FLAGS=--release TOP_SIGNOFF_FLAGS=--release

It rebuilt both levels with the top's ECOs and gave SIGNOFF PASS for the
partition `str_lane` (28 checks) and the top `diopside_str` (30 checks,
its record compared), both reporting a release run
(`runs/clean_build_signoff.rst`). In the same run the own checks pass
except the clock report: flat timing of both levels in both modes at SS
and FF with every Gray bus at both corners (exit criterion 2), the scan
shift through every chain, the four-state reset simulation, the own
targets and the hand-off views. Exit criterion 3 (`test=align`) passes
on RTL and in both sign-off runs' gate simulation of the routed
netlists. The make target itself ends with a failure, on the clock
report alone. An earlier `make signoff` of commit fc16573, also from an
empty `build/`, made the same layout and renewed the top's recorded
power. The RTL is frozen at commit caaf1c6 (Diopside-STR specification,
section "Measured outline at RTL freeze"), and one change followed with
its reason from a failing check: the RTL's own checks wait for the first
reset (commit 8a6572a), which leaves the synthesized netlist
byte-identical.

Closed:

- Specification, interface manual, reference model, integration notes and
  review table (`doc/`, `model/`). The specification settles a slip
  pending when the Gardner loop is turned off, the order of `TAU_INIT`
  against the loop enable, and that `scan_out` is defined in shift only,
  and the manual gives the outcome of every register write that meets a
  hardware event.
- Full-size RTL of both levels. The ten testbench runs pass bit for bit
  against the model at both levels, with 100% of lines and branches, and
  the mutant draws meet their bars (top 29 of 30 and 19 of 20, partition
  28 of 30 and 20 of 20). Review findings F2 and F3 and the split of one
  block's bins between old and new coefficients are tested. Exit criterion
  3 (`test=align`) passes on RTL and in sign-off's gate simulation of both
  levels' routed netlists.
- The partition (`runs/lane_fourth_pass.rst`, signed off again in
  `runs/clean_build_signoff.rst`): every timing item at SS, TT and FF in
  both modes, DRC, LVS, IR drop, gate simulation, equivalence, crossings,
  clocks and the outline goals pass, and its routed netlist shifts through
  all eight chains and leaves no control output unknown after reset. Its
  build from RTL to the views takes 25 min on the current machine.
- The top (`runs/clean_build_signoff.rst`): setup, hold, output hold, slew,
  capacitance, clocks, port skew, static IR drop (0.785%), routing, DRC,
  LVS, equivalence, gate simulation, crossings and power pass in
  sign-off; its routed netlist shifts through all eight chains (57,615
  flops) and leaves no control output unknown after reset; flat timing
  of both levels passes at SS and FF in both modes, with every Gray bus,
  the entry data bound and every shift link between levels. Flat
  core_clk insertion is at most 566.1 ps at SS (595) and skew 81.0 ps SS,
  55.0 ps FF (100).
- The top's clock tree (`runs/top_third_build.rst`): the taps at each
  trunk node hang on a buffer of their own, the clock buffers stand on
  sites clear of each other (static drop 1.26% to 0.61%), and each delay
  line drops an overshooting last buffer.
- The timing ECO runs to completion as a stage of `make signoff`
  (`make diopside_str-eco`): one session a corner on the flow's
  extraction, writing its database before extraction (which drops the
  router's patch wires), then a threshold ECO that swaps the driver of any
  pin left over the slew limit to a faster flavour of the same footprint.
- Hand-off views of both levels from the signed-off results (`make
  handoff`), with the clock tree paths of the partition's own tree.
- Flow stages rebuild by content, with fixed thread counts
  (`runs/build_by_content.rst`), and a build from an empty `build/`
  repeats the signed layout (`runs/clean_build_signoff.rst`).
- The bench's ten runs take 33.4 to 38.9 s in the four sign-off runs of
  `runs/clean_build_signoff.rst`, under the 40 s budget. The bench did not
  change; the earlier build machine took 51 to 62 s.

Open (each listed in `signoff/pending` with its figures):

- Clock report: lane 4's trunk takes 303.3 ps against its 300 ps share
  (the other seven 285.9 to 295.1 ps). Each partition's delay-line RAM
  stands 0.88 um above the other three, and its halo cuts the rows of the
  channel under the partition's middle, where every trunk node falls, so
  the nodes stand 9 to 12 um east of their points. Three builds have
  missed this share; the cure is in the floorplan. Insertion and skew
  pass.
- Mutant survivors at both levels (the bars are met) and three register
  corner cases that no bench run reaches, checked in the unit bench.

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
