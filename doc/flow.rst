Diopside-STR build flow
=======================

Both levels are built by OpenROAD-flow-scripts (``/opt/orfs/flow``) from
the repository's ``Makefile``, each with the settings of its own
``flow/LEVEL/config.mk`` and its results under ``build/LEVEL/``. The
partition ``str_lane`` is built from RTL through GDS, and its LEF and
Liberty views are then written from the database after its timing ECO.
The top ``diopside_str`` is synthesized and laid out on those views, and
its timing ECO and threshold ECO follow as flow variants of their own.
Sign-off judges the partition after its timing ECO (variant ``eco``),
which repairs hold on the routed extraction, and the top after both ECOs
(variant ``eco_vt``).

Make targets
------------

Every target is run from the repository's root. The flow targets of a
level are named after its stages (``str_lane-synth``, ``-floorplan``,
``-place``, ``-cts``, ``-grt``, ``-route`` and ``-final``), and each one
builds the stages before it.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Target
     - What it builds
   * - ``make str_lane-final``
     - the partition through scan, clock tree, routing, fill and GDS, in
       ``build/str_lane/``
   * - ``make abstract``
     - the partition's LEF and slow, fast and typical Liberty views, each
       from a session of its own, from the database after its timing ECO
       (``make str_lane-eco``), or from the placed one with
       ``ABSTRACT_STAGE=3_place`` for an early top
   * - ``make diopside_str-final``
     - the top through GDS on the partition's views
   * - ``make eco LEVEL=...``, ``make eco-vt LEVEL=...``
     - a timing ECO on a routed level, a corner a session on the flow's
       extraction, as a flow variant of its own, and after it the
       threshold ECO for slew. ``make str_lane-eco`` runs the first on the
       partition with its own margins, ``make diopside_str-eco`` both on
       the top
   * - ``make release-copy LEVEL=...``
     - a copy of a level's signed results in ``build/release/LEVEL/``,
       from which metal-only changes start (see Metal-only changes)
   * - ``make metal LEVEL=... PATCH=...``
     - a metal-only change from a patch in ``eco/LEVEL/``, as a flow
       variant of its own with GDS, views and the changed paths' timing
   * - ``make metal-reject LEVEL=...``
     - the patch reader on each bad patch in ``tests/cases/metal/``,
       which must stop it with the error that the patch names
   * - ``make handoff``
     - GDS, netlist, SPEF, SDC of both modes, pin files, LEF and Liberty
       of both levels in ``build/handoff/``
   * - ``make signoff``
     - every level from a clean checkout with the ECOs, ``signoff
       run`` on both levels and the own checks (see Sign-off build)
   * - ``make check-scan``, ``make check-xprop``
     - scan shift through every chain, and the four-state reset
       simulation, on the final netlists
   * - ``make flat-timing``, ``make clock-report``
     - flat timing of both levels in sta, and skew and insertion per
       clock
   * - ``make trunk-report TRUNK_DB=...``
     - each partition pin's core_clk trunk share, arrival and slew at SS in
       the top's own session, and each trunk node's place against its
       point, on the top's database after the tree (``4_cts.odb``, wires
       estimated from placement) or after global routing (``5_1_grt.odb``,
       wires estimated from the routes), to judge the trunk before detailed
       routing (see Trunk report). ``TRUNK_SPEF`` names an extraction to
       read instead of the estimate
   * - ``make check-targets``
     - utilization, channels, aspect, SLVT share and routing layers of a
       database
   * - ``make spare-report LEVEL=...``
     - the level's spare groups with their places and kinds, the clock
       and scan chain of each spare flip-flop, the ties, dont_touch marks
       and padding, in ``doc/reports/LEVEL_spares.rst`` and
       ``doc/images/LEVEL_spares.png``, on the signed database or
       ``SPARE_DB``. It fails on a spare in use unless
       ``SPARE_USED_OK=1``, which lists them instead (see Spare cells)
   * - ``make spare-report-fault LEVEL=...``
     - the spare report on faulty copies of the database, each of which
       it must fail
   * - ``make excerpts EXCERPT_RUN=...``
     - ``doc/reports/`` (worst paths by path group and mode, flat timing
       and clock reports) and the IR map, from the runs in
       ``build/signoff/``
   * - ``make str_lane-report``, ``make diopside_str-report``
     - timing summaries of the placed levels
   * - ``make ci``
     - the checks of continuous integration (see Continuous integration)
   * - ``make -C tb/unit all``
     - the unit benches
   * - ``python3 tests/gen_cases.py``
     - the generated test cases in ``tests/cases/``

Stage keys
----------

Each stage of the flow runs through ``scripts/stage.py``, which keeps a
stamp for it in ``build/LEVEL/stamps/``. The stamp holds the stage's key,
a hash of the previous stage's key, the values of the settings that the
stage reads, the contents of the files that they name (RTL, constraints,
our scripts, the platform's files and, for the top, the partition's views
and GDS), the tool versions and the thread count, together with hashes of
the results that the next stage reads. A stage whose key and results
match its stamp is re-dated for the flow's make and skipped; it is
re-dated when one of its results is older than a file it reads or than
the previous stage's results, which for a stage of the project's own,
such as the partition's ECO before its views, are those its stamp lists. Otherwise
its results and those of every later stage are removed and the stage
runs. A new checkout beside a kept ``build/`` therefore rebuilds nothing,
and an edit restarts the flow at the first stage that reads it (a change
of ``PLACE_DENSITY`` at placement, of the constraints at ``1_synth``).

``make -n TARGET`` prints each stage as current or with the reason it
would run. A build from before the stamps is taken as it stands with
``make TARGET ADOPT=1``, which stamps the results that are there and runs
nothing, so it must only be used when they were built from the
checked-out sources. A change to a recipe in the ``Makefile``, such as
the top's hold sessions, is not seen. The stage's stamp must be removed
to rerun it.

Which stage reads a setting follows the flow's own variable list and the
scripts that each stage runs, with the exceptions listed in
``scripts/stage.py``. A setting of ``config.mk`` that no stage is seen to
read counts for yosys, so that it reruns everything rather than nothing.

Two stamps follow more than content. The threshold ECO's key was seen
to read the flow's SDC wrapper, which names the checkout's path, so a
checkout at another path beside a kept ``build/`` reran that stage (3
minutes). In the sign-off of release 1.1 the same stage, stamped in one
checkout, was current in another, so the cause is not settled. A GDS
carries the date it was written, so a build from an empty ``build/``
gives the top's ``finish`` stage another key than an earlier build did,
although the partition's layout compares identical in KLayout
(``runs/clean_build_signoff.rst``).

The partition's abstract writes its constraints
(``6_final_abstract.sdc``) among the routed results, and its stamp holds
that file. ``make handoff`` writes only into ``build/handoff/`` and
``build/handoff_logs/``. The top's abstract reads links to the signed
database in ``build/handoff_logs/diopside_str_abstract/`` and writes its
constraints there, so every stage stays current after the hand-off
(``runs/handoff_own_folder.rst``).

Thread counts
-------------

The thread count of each stage is fixed in ``mk/stages.mk``, because a
stage repeats exactly only at the same count. A trial at fewer threads
(``make str_lane-place str_lane_place_THREADS=4``) reruns the stage, and
the next plain run redoes it at the fixed count.

.. list-table::
   :header-rows: 1

   * - Stages
     - ``str_lane``
     - ``diopside_str``
   * - yosys (``1_1``, ``1_2``), synth (``1_synth``)
     - 4
     - 4
   * - floorplan
     - 8
     - 6
   * - place, grt (``5_1``)
     - 12
     - 12
   * - cts
     - 12
     - 6
   * - route
     - 12
     - 12
   * - finish
     - 12
     - 6
   * - abstract
     - 4
     - 4
   * - eco
     - 4
     - 12
   * - eco_vt
     - 4
     - 4
   * - metal
     - 4
     - 4

Sign-off build
--------------

``make signoff`` rebuilds every level from RTL to GDS with the ECOs of
both levels, runs ``signoff run`` on both levels and then the project's own
checks. It first empties ``build/signoff_logs/`` and builds the partition
through its ECO and views (``make abstract``), then runs in three phases so that
the machine stays busy.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Phase
     - Runs
     - Beside
   * - 1
     - the partition's ``signoff run``
     - the top's build through both ECOs (``make diopside_str-eco``)
   * - 2
     - the top's ``signoff run``
     - ``check-scan``, ``check-xprop`` and ``check-targets LEVEL=both``
   * - 3
     - ``flat-timing`` and ``clock-report`` (``FLAT_JOBS=4``), then
       ``handoff``
     -

The partition's run can go beside the top's build because the top's
build reads only the partition's views, and it must end before the top's
run, whose levels check reads it. The checks of the second phase read
the flow's databases. Those of the third read the top's sign-off
extraction.

Each sign-off run writes its log to ``build/signoff_logs/LEVEL.log`` and
its exit code beside it, and the last four lines of the log are printed
when it ends. A failed build stops the target. A failed sign-off run or
check lets the others run, and the target then ends with ``signoff:
failed``. A run counts as passed only when it exits with 0 and its last
line is ``SIGNOFF PASS`` for its level, since ``signoff run`` exits with
0 on OPEN and PARTIAL as well.
``make -n signoff`` prints the stages of the build that would run and
runs no check.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Variable
     - Default
     - Use
   * - ``LANE_SIGNOFF_FLAGS``
     - empty
     - flags of the partition's ``signoff run``, such as ``--record``
       where the figures are known to move, or ``--release``
   * - ``TOP_SIGNOFF_FLAGS``
     - empty
     - flags of the top's ``signoff run``
   * - ``LANE_SIGNOFF_JOBS``
     - 3
     - ``-j`` of the partition's ``signoff run``
   * - ``TOP_SIGNOFF_JOBS``
     - 11
     - ``-j`` of the top's ``signoff run``

Release 1.1 was signed off by this command on a clean checkout of
commit f686f4c, with a kept ``build/`` whose stages were all current. It
took 102 min 43 s, bound by the top's scan shift simulation (one thread,
60 min) beside the top's sign-off (``runs/top_ram_row_trunk.rst``)::

  make signoff LANE_SIGNOFF_FLAGS=--release TOP_SIGNOFF_FLAGS=--release

Release 1.0 was made by the same command from an empty ``build/`` at
commit ac8e4f3 and took 4 h 50 min (``runs/clean_build_signoff.rst``).

Trunk report
------------

The top's trunk is judged before detailed routing with ``make
trunk-report`` on the database after the tree or after global routing.
Both figures of a partition pin are the rising core_clk edge at SS with
the 5% late derate, timed with ``test_mode`` and ``scan_clk`` held low
as in the func mode. The flow's constraints leave ``test_mode`` free,
and ``scan_clk`` would otherwise set the pin's arrival through the root
mux, 10.2 ps after core_clk.

.. list-table::
   :header-rows: 1
   :widths: 15 55 30

   * - Figure
     - Counts
     - Reads against
   * - ``share``
     - from the core_clk port's loads (the root mux input) to the
       partition pin, the clock report's definition of a lane's trunk
     - the 300 ps trunk share
   * - ``arrival``
     - from the core_clk port, so it adds the delay to the port's loads
       under the driving cell's slew (``trunk port loads``, 15.7 ps
       extracted in release 1.1)
     - no budget, since none counts from the port

The clock report times the flat netlist to the first loads inside each
partition, and the trunk report times the partition's pin with its view's
lumped load. On the routed database with the flow's extraction
(``TRUNK_DB=6_final.odb TRUNK_SPEF=build/diopside_str/results/asap7/diopside_str/base/6_final.spef``)
the two differed by 1.0 ps at most in release 1.1.

Before routing the wires are estimated, and the estimate gave the three
trunk nets that were compared 1.5 to 1.7 times their extracted wire
capacitance. In release 1.1 the share therefore read 44.3 to 49.0 ps
above the clock report after the tree and 54.3 to 59.5 ps above it after
global routing (``runs/trunk_report_offset.rst``). Read with the smaller
offset, a share up to about 344 ps after the tree or 354 ps after global
routing met the 300 ps share in that build. The offsets are those of one
build and move with the trunk's routes, so a lane near those figures is
judged by the clock report after routing.

Spare cells
-----------

Both levels carry spare cells for metal-only changes, added after global
placement by ``flow/common/spares.tcl`` and named
``spare_<group>_<cell>``. The partition has 25 groups on a five by five
grid (``g00`` to ``g44``), and the top has one group in the band under
each partition (``band0`` to ``band7``) and three at its central logic
(``centre0`` to ``centre2``). Every such group holds the logic cells that
``spares.tcl`` lists, two core_clk scan flip-flops (``core0``,
``core1``) and a tie-high and a tie-low cell (``tieone``, ``tiezero``)
that hold every spare input. Groups among the registers of the level's
second clock hold two of its flip-flops as well (``rx0`` and ``rx1`` in
the partition, ``ctl0`` and ``ctl1`` in the top). A group ``sync<label>``
beside each clock's reset synchronizers holds one flip-flop of their kind
(``reset0``) and its own ties.

``make spare-report`` reads the level's database in OpenROAD, writes the
groups, kinds and flip-flops to ``doc/reports/LEVEL_spares.rst``, draws
the groups over the level's outline, partitions, RAMs and second-clock
registers in ``doc/images/LEVEL_spares.png``, and fails on any of these:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Subject
     - Failure
   * - groups
     - a grid group without one of the cells above, a flip-flop of a
       second clock without its pair, a ``sync`` group without
       ``reset0`` or a tie, no grid group with a second clock's
       flip-flops, or a clock of spare flip-flops without its ``sync``
       group
   * - masters
     - a logic spare whose master differs from ``spares.tcl``, or a tie
       or flip-flop of another kind (scan flip-flops may be resized)
   * - inputs
     - an input on no net, on a net that no tie cell drives, or held at
       the wrong level (NAND and OAI inputs high, other logic inputs, D
       low, SETN and RESETN high). Scan flip-flops' SE, SI and CLK and
       the synchronizer spare's CLK are judged below
   * - scan flip-flops
     - one that is on no chain walked from ``scan_in`` to ``scan_out``
       through buffers, inverters and partitions, or whose SE does not
       reach ``scan_en`` through buffers
   * - clocks
     - a spare flip-flop whose CLK, traced back through buffers,
       inverters and clock gates, reaches no root or a root that clocks
       none of the level's own registers, flip-flops of one label on two
       roots, or two labels on one root
   * - dont_touch
     - a logic spare, tie cell or tie net without the mark. Flip-flops
       carry none, and the report lists them
   * - padding
     - a spare less than one site (0.054 um) from its nearest neighbour
       in its row that is not a filler or decap
   * - use
     - a logic spare connected beyond its ties, or a flip-flop whose D
       is not tied

After a metal-only change ``SPARE_USED_OK=1`` lists the spares in use
instead of failing on them, and judges only that their inputs are
connected. ``make spare-report-fault`` writes faulty copies of the
database with ``tests/spare_report_fault.tcl`` (a spare input opened, a
spare inverter driving its group's buffer, a spare flip-flop taken out of
its chain with its SI tied, a group's XOR removed) and passes only when
the report fails each of them on that fault and passes the spare in use
with ``SPARE_USED_OK=1`` (``runs/spare_report_check.rst``).

``make check-scan`` counts the spare scan flip-flops with the others,
since it walks every ``SDFH`` cell of the netlist and fails when one is
on no chain. The synchronizer spares, like the synchronizers, are not
scan flip-flops.

Metal-only changes
------------------

A fix after release is made in metal alone from the spare cells that both
levels carry (``spare_<group>_<cell>``). ``make metal`` reads the level's
released database, changes the connections that a patch names, destroys
the wires of every net whose pins changed, routes those nets again
incrementally (``global_route -start_incremental`` and
``-end_incremental``, then ``detailed_route``) and writes the result as
the flow variant ``metal_<patch>``::

  make release-copy LEVEL=str_lane
  make metal LEVEL=str_lane PATCH=eco/str_lane/trial.patch

The stage starts from ``build/release/LEVEL/6_final.odb``, which ``make
release-copy`` writes once from the signed results (``eco`` for the
partition, ``eco_vt`` for the top; release 1.2 signed the partition as
routed, ``base``) together with their SDC, SPEF, GDS
and netlist. The copy is never replaced by a later build, and ``make
metal`` stops when the signed database differs from it. The stage adds,
removes, moves and resizes no cell. It compares every instance's master,
place, orientation and status before and after routing, and every net's
pins outside the patch, and stops with FLW-0992 or FLW-0993 if any
differs. No antenna diodes are inserted, because they would be new cells.
A pin without an access point (DRT-1231) takes its net's wires too, and
the route runs again, at most three times.

Both this stage and the timing ECO keep the wires of the nets that they
do not change through the route (``flow/common/keep_wires.tcl``). The
clock nets carry the tree's non-default rule (double spacing), and read
back from a routed database their pin-access vias stand nearer the rails
and each other than the rule allows, so the router ripped them up and
routed them again. In release 1.2's first build the top's ECO so moved
the core_clk trunk nets ``clknet_trunk_3``, ``_4`` and ``_12`` from M6
onto 113 um of M2 and M4 (3,365 against 1,371 ohm on the branch to
``clkbuf_trunk_8``), and the trunk shares of lanes 2 to 5 rose 13 ps
over 300 ps. The rule is now lifted from every net that keeps its wire,
a copy of each such wire is held unattached, and after the route the rule
is put back and each copy re-attached where the routed wire has the same
shapes and vias. The ECO's log counts them (FLW-1015, FLW-1016), the
metal stage's too (FLW-1013, FLW-1014). In the rebuild the ECO's first
router pass found 159 markers against 251, and all 61 clock nets kept
their wires. Sign-off's routing check holds every net to the LEF's
spacing, as it notes.

The variant then gets the flow's final report and GDS (``do-6_report
do-gds``), with the released SDC, so that it holds ``6_final.odb``,
``.gds``, ``.v``, ``.spef`` and ``.sdc``. For the partition the LEF and
the slow, fast and typical Liberty views follow in ``abstract/`` of the
variant, one corner a session as ``make abstract`` writes them. Last, the
pins of every changed net are timed on the release copy and on the
variant, at SS and at FF in a session each, with the flow's constraints
and each database's extraction. ``reports/.../metal_<patch>/``
holds each pin's worst setup and hold slack
(``metal_timing_before_slow.txt`` and so on), read from each pin's own
slack property, and full reports of the paths to each register input on
the changed nets; each session's log closes with the worst of them
(FLW-0996) and warns when the change misses setup or hold (FLW-0997).
Path searches ``-through`` a pin did not end at the top, so none is
made. On the partition the whole target took 26 minutes at 4 threads,
20 of them in the stage; on the top the stage took 74 minutes at 4
threads, nearly all in the detailed router's passes over the whole die.

A change to the partition is one change to all eight copies, so the top
is paired with it on the changed views and GDS. The top's variant takes
the partition's variant with ``METAL_LANE`` and, where the top's own
connections do not change, the empty patch::

  make metal LEVEL=diopside_str PATCH=eco/diopside_str/unchanged.patch \
    METAL_LANE=metal_trial METAL_VARIANT=metal_lane_trial

Patch format
~~~~~~~~~~~~

A patch is a text file in ``eco/LEVEL/`` with one command a line. A
``#`` starts a comment. Names are written as the database holds them,
escaped brackets included (``u_buffer.entry_q\[10\]$_DFF_P_/D``), and a
pin is given as ``INSTANCE/PIN``. The lines are applied in order.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Line
     - Effect
   * - ``net NAME``
     - creates an empty net
   * - ``cut NET NEW PIN ...``
     - creates the net ``NEW`` and moves the listed pins, none of them a
       spare's, from ``NET`` onto it
   * - ``connect PIN NET``
     - joins a free pin of a spare, or a pin that an earlier line
       disconnected, to ``NET``
   * - ``disconnect PIN``
     - takes a pin of a cell that is not a spare off its net

A spare's input is free while it is on its group's tie net
(``spare_<group>_one`` or ``spare_<group>_zero``), and its output while
it is open. A spare flip-flop's D input is therefore free, while its
SE, SI, CLK and QN are in use, since the flip-flop is a link of its scan
chain. A fix that uses one joins D to its data and moves its loads onto
the net that QN already drives, which keeps the chain whole, and must
allow for QN being inverted. Inputs of a used spare that the patch does
not name stay tied.

A pair of spare inverters inserted into one register input, as in the
trial patch, reads::

  net metal_trial_0
  cut u_source_q metal_trial_1 u_target_reg/D
  connect spare_g22_inv0/A u_source_q
  connect spare_g22_inv0/Y metal_trial_0
  connect spare_g22_inv1/A metal_trial_0
  connect spare_g22_inv1/Y metal_trial_1

A path that a patch makes short is lengthened in the same patch with the
group's buffers (``buf0``, ``buf1``) or hold delay cells (``dly0``,
``dly1``), placed in the path by the same ``cut`` and ``connect`` lines.
No other cell may be used. The change's own sign-off judges hold.

The reader checks the whole patch before anything is routed and stops
with an error and a nonzero exit on the first fault.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Message
     - Fault
   * - FLW-0970
     - an unknown command or a wrong number of fields
   * - FLW-0971 to 0975
     - a pin not written as ``INSTANCE/PIN``, an unknown instance, pin or
       net, or a supply net
   * - FLW-0976
     - a new net whose name exists
   * - FLW-0977
     - a cut of a spare's pin or of a pin that is not on the net
   * - FLW-0978
     - a spare pin that is already used, on a net other than its group's
       tie net
   * - FLW-0979
     - a connection to a pin of a cell that is not a spare, which the
       patch did not disconnect first
   * - FLW-0980
     - an output joined to a net that has a driver
   * - FLW-0981, 0982
     - a disconnect of a spare's pin, or of a pin on no signal net
   * - FLW-0983
     - an input that the patch left unconnected
   * - FLW-0984, 0985
     - a changed net with several drivers, or with loads and no driver

A changed net that drives nothing is reported (FLW-0986) but allowed.
``make metal-check LEVEL=... PATCH=...`` runs the reader alone on the
signed database and writes nothing. ``make metal-reject`` runs it on
every ``tests/cases/metal/LEVEL_*.patch``, each of which names the
error that it must raise on a line ``# expect FLW-NNNN``, and fails when
a patch is read without that error.

``make metal-trial LEVEL=...`` writes the level's trial patch,
``eco/LEVEL/trial.patch``, which changes no function. It takes the
spare group whose inverters stand nearest the core's centre and, within
15 um of them, the nearest register input whose worst path starts at a
register, with at least 300 ps of setup slack at SS and no hold miss.
An input fed straight from a register is taken first. It leaves
out synchronizers and the elastic buffer, whose crossings sign-off traces
by their structure. The patch names the net and its slacks in its
comment lines.

Sign-off of a change
~~~~~~~~~~~~~~~~~~~~

Each level has a sign-off configuration for its metal-only changes, with
the level's locked limits and a ``[frozen]`` table whose start is the
release copy. The variant is chosen with ``-D variant=metal_<patch>``,
and ``-D build=...`` points every path at another build folder.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Configuration
     - Judges
   * - ``signoff/str_lane-metal.toml``
     - the partition's variant. It keeps the base layers, ports, pins,
       pin order, outline and logic
   * - ``signoff/diopside_str-metal.toml``
     - the top's own change on the released partition. It keeps the
       clock tree as well
   * - ``signoff/diopside_str-lane_metal.toml``
     - the top paired with a change to the partition, on the partition
       variant's views and GDS (``-D lane=metal_<patch>``). It keeps the
       top's netlist, clock tree, base layers and every wire and via on
       M1 to M7, and its levels check reads the partition's run (``-D
       lane_report=...``)

The routing layers of a changed level are not frozen (``layers``
freezes the layers that it names), because the detailed router also
could rewire nets that the patch did not touch. The stage lifts the
clock nets' non-default rule for the route and puts their released wires
back where the router left their shapes unchanged, and on the trial of
release 1.2 sign-off counted 4 rerouted nets, the patch's own
(``runs/metal_change_trial.rst``).

A patch that changes function drops ``logic`` from its level's table and
gives the resynthesized netlist as ``files.synth``. The settings of each
configuration other than ``[files]`` and ``[frozen]`` repeat those of the
level's own configuration, which cannot be included, since an included
file's ``[files]`` cannot be overridden. They must be kept equal by hand.

Continuous integration
----------------------

``make ci`` runs ``scripts/ci.sh``. ``.ci/run`` calls it after installing
any Debian packages that the scripts need (make, Python 3 with NumPy,
Tcl and Icarus Verilog) and finding the tools that no registry serves
(``signoff``, Verilator, Yosys and OpenROAD). The function checks and the
flow checks run side by side, each group in order, and every check
writes its log to ``build/ci/``. The target prints one line a check and
closes with a line ``N passed, N failed``.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Check
     - Group
     - Runs
   * - ``model``
     - function
     - the model's self-checks (``model/test_model.py``)
   * - ``units``
     - function
     - the unit benches (``make -C tb/unit all``)
   * - ``lane_function``
     - function
     - ``signoff run --only lock,design,bench,mutants,coverage`` on the
       partition
   * - ``top_function``
     - function
     - the same on the top
   * - ``lane_flow``
     - flow
     - ``make ci-flow``, the partition through placement, then
       ``check-placed`` and ``check-floorplan`` on the globally placed
       database (``3_3_place_gp.odb``)
   * - ``lane_early``
     - flow
     - ``signoff run --early`` on that database
   * - ``top_synth``
     - flow
     - the top's synthesis on the placed partition's views
       (``ABSTRACT_STAGE=3_place``)
   * - ``top_early``
     - flow
     - ``signoff run --early`` on the top's synthesized netlist
       (``1_2_yosys.v``)

``ci-flow`` runs the whole placement stage rather than stopping at global
placement, so that its stamp serves the top's synthesis. On a clean
checkout of f686f4c with an empty HOME, ``.ci/run`` passed all eight
checks in 12 min 39 s, at low priority beside a sign-off run's scan
simulation.
