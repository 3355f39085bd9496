Trunk report against the clock report
=====================================

``make trunk-report`` gave the partition pins' core_clk arrivals of
release 1.1 at 372.3 to 375.3 ps after the tree and 379.4 to 385.9 ps
after global routing, while the clock report of the same build gives the
lanes' trunk shares at 287.3 to 292.9 ps against the 300 ps share. The
gap of 84.0 to 94.6 ps was traced on a copy of the release build of
commit f686f4c, with the scripts of the checkout after it.

Cause
-----

Four things separate the two figures. Both sessions load the SS
libraries with the 5% late derate of the constraints, the same driving
cell on the clock port, propagated clocks and no source latency, so none
of these adds to the gap.

1. The flow's constraints leave ``test_mode`` free, so ``scan_clk``
   reaches the partition pins through the root mux
   (``u_core_clock_mux.u_mux``). It reaches the mux input at 35.9 ps
   against core_clk's 26.2 ps after the tree, and every pin 10.2 ps after
   core_clk. The report took the latest clock at the pin, which was
   ``scan_clk``.
2. The clock report counts the trunk from the core_clk port's loads
   (``core_clk_block_pin_arrival``, 15.7 ps), the report from the port.
   On estimated wires the port's load is reached at 26.2 ps after the
   tree and 25.2 ps after global routing.
3. The estimate gives the trunk's nets more wire capacitance than the
   kit's extraction of the routed trunk. On lane 0's path each trunk
   buffer and each wire is slower by estimate, and the core_clk arrival
   at ``u_lane0/core_clk`` falls from 365.1 ps to 307.1 ps with the
   flow's extraction of the same database.
4. The clock report times the flat netlist to the first loads inside each
   partition, the report the partition pin with its view's lumped load
   (2.42 fF), and the clock report reads the threshold ECO's database. On
   the routed database with the flow's extraction the report's share is
   within 1.0 ps of the clock report.

::

  net (lane 0's path)   wire capacitance, fF
                        estimate    extracted
  clknet_trunk_2        40.42       26.65
  clknet_trunk_3        20.46       13.58
  clknet_trunk_5        30.53       17.69

Lane 0 after the tree, from the old report's figure to the clock report:

::

  old report, latest clock at the pin         375.3 ps
  scan_clk's lead over core_clk               -10.2
  core_clk at the port's loads (estimate)     -26.2
  estimated wires against extracted ones      -47.5
  top session against flat timing             -0.1
  clock report, lane 0 trunk                  291.3 ps

Change
------

``scripts/trunk_report.tcl`` holds ``test_mode`` and ``scan_clk`` low as
the func mode does, and prints for each pin the share from the port's
loads, which is the clock report's trunk and reads against 300 ps,
beside the arrival from the port. It names the parasitics it used and
the port loads' arrival. ``TRUNK_SPEF`` makes it read an extraction
instead of the estimate, and a database without trunk buffers stops it
(FLW-0961). ``doc/flow.rst`` (Trunk report) says what each figure counts.

What was run
------------

The release build's levels (``build_exp``: ``str_lane``,
``diopside_str``, the flat timing rows and sign-off's parasitics) were
copied to a scratch build, and every stage there was current under
``make -n``. The report ran at 2 threads, first as committed:

::

  make trunk-report TRUNK_DB=4_cts.odb NUM_CORES=2
  trunk pin u_lane0 375.3 ps slew 13.6 ps
  ...
  trunk pin u_lane7 372.3 ps slew 13.0 ps
  trunk spread 2.9 ps, east minus west -0.1 ps

Scratch scripts in the flow's session (not kept) read the arrival of each
clock at the pins, along lane 0's and lane 4's path, and the nets'
capacitance, on ``4_cts.odb``, ``5_1_grt.odb`` and on ``6_final.odb`` of
the base and ``eco_vt`` variants with estimated wires, the flow's
``6_final.spef`` and sign-off's ``SS.spef``. Estimated wires gave the same
arrivals on ``6_final.odb`` as on ``4_cts.odb``, so the trunk did not
change after the tree. The flow's and sign-off's extraction of the
``eco_vt`` database gave identical arrivals. Then the changed report:

::

  make trunk-report TRUNK_DB=4_cts.odb NUM_CORES=2
  trunk wires estimated from placement
  trunk port loads u_core_clock_mux.u_mux/A1 at 26.2 ps
  trunk pin u_lane0 share 338.9 ps arrival 365.1 ps slew 13.6 ps
  ...
  make trunk-report TRUNK_DB=6_final.odb NUM_CORES=2 \
    TRUNK_SPEF=build/diopside_str/results/asap7/diopside_str/base/6_final.spef
  trunk port loads u_core_clock_mux.u_mux/A1 at 15.7 ps
  trunk pin u_lane0 share 291.4 ps arrival 307.1 ps slew 12.1 ps

Core_clk at SS, ps:

======  ===========  ==========  ==========  ==============  ==============  ============
lane    old report,  share,      share,      share, routed,  clock report    share after
        tree         tree        global      flow's          (release 1.1)   the tree
                                 routing     extraction                      less clock
                                                                             report
======  ===========  ==========  ==========  ==============  ==============  ============
0       375.3        338.9       350.8       291.4           291.3           47.6
1       373.0        336.6       347.6       289.1           289.4           47.2
2       373.8        337.5       347.7       292.2           292.9           44.6
3       372.5        336.2       346.2       291.2           291.9           44.3
4       374.8        338.4       347.3       288.8           289.5           48.9
5       373.5        337.1       345.9       287.8           288.6           48.5
6       373.7        337.3       345.8       287.3           288.3           49.0
7       372.3        336.0       344.3       286.3           287.3           48.7
======  ===========  ==========  ==========  ==============  ==============  ============

After global routing the share stands 54.3 to 59.5 ps above the clock
report. The old report's figures after global routing were 379.4 to
385.9 ps, as in ``top_ram_row_trunk.rst``.

The new check was seen to fail once on a bad input:
``make trunk-report TRUNK_DB=3_place.odb`` stopped with
``[ERROR FLW-0961] 3_place.odb has no trunk buffers, so it is from before
the tree.`` and exit 2.

Not checked
-----------

The estimate's offset is that of this one build. The wire capacitance
was compared on three nets of lane 0's path only, and the cause of the
higher estimate (the flow's per-length values for the clock layer against
the kit's extraction, or the estimated lengths) was not split. FLW-0962
(no arrival at the port's loads) was not seen to fail. The report was not
run on the threshold ECO's database, which the flow's script cannot load
by its stage name; a scratch script gave that database's shares
0.5 to 0.9 ps above the clock report, without the func mode's case
analysis.
