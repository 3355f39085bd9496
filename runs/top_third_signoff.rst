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
