Top sign-off of the third build after the corrected ECO
========================================================

The third build's first sign-off (``top_third_build.rst``) failed the
routing check and DRC alone, because the timing ECO wrote its database
after ``extract_parasitics``, which drops the router's patch wires. The
ECO now writes the database and the constraints before extraction
(commit 50a26f0). This record covers the run of that corrected ECO and of
the threshold ECO after it, and its sign-off.

What ran
--------

- ``make diopside_str-eco`` from the checkout of commit 8232e18, with
  ``build/`` holding the third build through ``6_final`` and the
  corrected timing ECO (``eco``) stamped. Every stage was current except
  the threshold ECO (``eco_vt``), whose key reads the flow's SDC wrapper,
  which names the checkout's path; it reran in about 9 minutes at 4 threads:

  ::

    [INFO FLW-0946] Threshold ECO at slow: 1 pins over the slew limit,
    1 drivers swapped (place5682 BUFx2_ASAP7_75t_R to BUFx2_ASAP7_75t_L), 0 left.

- ``signoff run signoff/diopside_str.toml -j 10 --record`` on the tree
  of commit 8232e18 with the pending rows of routing and DRC removed
  (committed as 148a96e), 78 minutes on a machine shared with a
  partition build:

  ::

    PASS  routing      6 of 6 items passed, 796 s
    PASS  drc          3 of 3 items passed, 4704 s
    SIGNOFF PASS diopside_str: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

  ``runs/signoff.csv`` came out byte for byte as the first run of this
  build wrote it: the corrected ECO changed wires only.

Figures
-------

::

  check                     first ECO (c30714a)     corrected ECO (50a26f0)
  routing check             8,232 min-area + 424    0 violations, 0 opens, 0 shorts
                            corner spacing
  DRC (354 of 1,767         4,230 markers           no marker in a judged rule
  windows)                                          (120,739 in 16 rules that stock
                                                    blocks break too, not judged)
  setup, func SS            +50.3 ps                +50.3 ps (sysref to u_align.sysref_q)
  hold, func SS / TT / FF   +8.8 / +16.0 / +4.2 ps  +8.8 / +16.0 / +4.2 ps
  hold, shift FF            +4.2 ps                 +4.2 ps
  clock slew TT             35.7 ps                 35.7 ps (limit 60)
  port skew core_clk SS     31.0 ps                 31.0 ps (limit 50)
  static IR VDD / VSS       0.615 / 0.607%          0.615 / 0.607% (limit 1.0%)
  power, workload TT        315.2 mW                315.2 mW (estimate)
  LVS                       pass                    pass
  bench                     pass                    pass, 10 runs in 62 s
  mutants all / control     29 of 30, 19 of 20      29 of 30, 19 of 20
  coverage lines/branches   100 / 100%              100 / 100%

The worst hold path at FF in both modes runs from
``u_cfg_bridge.lane_cfg_wdata[4]`` to ``u_stage4.toward_lane_first[4]``
(+4.2 ps), the worst at SS from ``u_align.sysref_q`` to the scan input of
``u_register_file.irq_q`` (+8.8 ps). ``doc/reports/diopside_str_timing.txt``
holds the worst path of each path group by mode and
``doc/images/diopside_str_ir.png`` the static drop map of this run.

Power
-----

The block's 315.2 mW is 90 mW above the first build's 225.3 mW. The run's
own split accounts for it: the macro share is 310.3 mW, which is the 32
SRAMs by their typical view (176.4 mW), the locked per-SRAM figures of
the limits (44.0 mW) and, new since the first build's run, each
partition counted with the 11.23 mW of its own sign-off run (eight times,
89.9 mW). The first build's run took the partitions' power only from
their Liberty views, which carry none. 315.2 less 225.3 is 89.9 mW. The
top's own cells take 4.9 mW.

The partition on the same tree
------------------------------

``signoff run signoff/str_lane.toml`` on the tree of commit 148a96e
(partition built at commit 35ce3fb, the build that the top's views come
from) passed every check but ``record``:

::

  FAIL  record       17 of 18 items passed, 0 s
          fail power_mw: 15.031, recorded as 11.233 (within 0.225)

The partition's power is that of ``u_lane0`` in the top's
``test=workload`` run. Since the recorded run the testbench writes the
coefficients of lanes that start later while the others run, so the run
is shorter (22,680 ns, was 23,448 ns) and more of it streams: 340.9 nJ in
the run (was 263.4 nJ), of which combinational 4.96 mW (was 2.25) and
switching 5.11 mW (was 3.25). The layout is the same. The run was
repeated with ``--record`` on the tree of commit bf59be5:
SIGNOFF PASS, 27 checks, 23 minutes, and ``runs/signoff.csv`` took
15.0312 mW; no other figure moved. Worst slacks: setup +43.0 ps func SS,
hold +13.3 / +9.2 / +2.4 ps func SS / TT / FF, +1.8 ps shift FF; DRC
clean on 36 of 121 windows.

Since the top counts each partition with its own run's power, the top's
sign-off was then started again with ``--record`` on the tree of commit
bf59be5; that run was cut off with the machine before its end, so the
top's recorded power (315.2 mW) still counts each partition at 11.23 mW.

Own checks on this layout
-------------------------

- ``make flat-timing``: passes in both modes at SS and FF, the same
  figures as ``top_third_build.rst`` (func setup +38.1 ps SS, hold
  +4.2 ps FF core_clk and +10.1 ps SS ctl_clk, shift hold +1.8 ps FF,
  shift links between levels at least 74.7 / 24.6 ps, Gray spread up to
  57.9 / 31.6 ps and delay 96.5 / 49.4 ps, entry data 218.1 /
  111.5 ps). ``doc/reports/flat_timing.txt`` holds the report.
- ``make clock-report``: fails on lane 4's trunk alone, 303.3 ps against
  300 (``doc/reports/clock_report.txt``).
- ``make check-xprop``: passes at both levels, RTL and routed netlists
  (top: 15 control outputs known after reset). The specification now
  states that ``scan_out`` is defined in shift only, and the top's bench
  watches it as data, as the partition's does (commit 148a96e); before,
  it failed on ``scan_out`` alone.
- ``make check-scan``: passes on the signed-off netlists (partition
  7,074 flops in 1,834 shift cycles, top 57,615 flops).
- ``make check-targets LEVEL=both``: passes (partition 59.6%, top 5.01:1,
  widest channel 8.92 um, no SLVT, highest layers M5 and M7).
- ``make handoff``: writes every view of both levels from the signed-off
  results, and the four SDC files read back cleanly. The top's core_clk
  clock tree paths at SS are 286.4 ps (rise) rewritten to 533.5 ps, with
  the partition's own tree, without derate.

Lane 4's trunk share
--------------------

In the top's own SS session (a probe on the ECO database, not kept), lane
4's partition pin arrives 17.4 ps after lane 3's:

::

  lane  0      1      2      3      4      5      6      7
  pin   310.7  307.0  308.6  304.9  322.3  314.1  310.7  307.6 ps

Every trunk node and repeater is placed 9 to 12 um east of the point it
asks for. The nodes fall over the middle of each partition, where the
partition's delay-line RAM (``u_dlyN``) stands with its top edge at
71.2 um against 70.32 um for the other three RAMs; its 2 um halo cuts all
four rows of the channel under the partitions (72.36 to 73.17 um) between
516.78 and 529.2 um under lane 4. The clock-site rule keeps a buffer
5.4 um inside its row segment, so the node of lanes 4 and 5, asked at
525.96 um, lands at 537.84 um, 3 um clear of the repeater ahead of it.
Lane 4's last trunk wire then runs 72 um east to west and reaches its pin
buffer with 72 ps of slew (lane 2, placed alike, 59 ps), and the east
half of the trunk runs about 6 ps behind the west from the first repeater
on. The trunk buffers are BUFx16f in LVT; the flavours of the same
footprint in SLVT are not loaded in the flow (a threshold swap on the
probe found no master), so the routed database cannot be mended by a
swap. This is the third build to miss the share; the cure lies in the
floorplan (the delay-line RAMs at the other RAMs' top edge, so the
channel's rows run unbroken), which means a new build of the top from
its floorplan, and was not started.
