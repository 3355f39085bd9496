Diopside-STR build flow
=======================

Both levels are built by OpenROAD-flow-scripts (``/opt/orfs/flow``) from
the repository's ``Makefile``, each with the settings of its own
``flow/LEVEL/config.mk`` and its results under ``build/LEVEL/``. The
partition ``str_lane`` is built from RTL through GDS, and its LEF and
Liberty views are then written from the routed database. The top
``diopside_str`` is synthesized and laid out on those views, and its
timing ECO and threshold ECO follow as flow variants of their own.
Sign-off judges the partition as routed (variant ``base``), since it
meets timing without an ECO, and the top after both ECOs (variant
``eco_vt``).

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
       from a session of its own, from the routed database
       (``ABSTRACT_STAGE=3_place`` or ``5_1_grt`` for an early top)
   * - ``make diopside_str-final``
     - the top through GDS on the partition's views
   * - ``make eco LEVEL=...``, ``make eco-vt LEVEL=...``
     - a timing ECO on a routed level, a corner a session on the flow's
       extraction, as a flow variant of its own, and after it the
       threshold ECO for slew. ``make diopside_str-eco`` runs both on the
       top
   * - ``make handoff``
     - GDS, netlist, SPEF, SDC of both modes, pin files, LEF and Liberty
       of both levels in ``build/handoff/``
   * - ``make signoff``
     - every level from a clean checkout with the top's ECOs, ``signoff
       run`` on both levels and the own checks (see Sign-off build)
   * - ``make check-scan``, ``make check-xprop``
     - scan shift through every chain, and the four-state reset
       simulation, on the final netlists
   * - ``make flat-timing``, ``make clock-report``
     - flat timing of both levels in sta, and skew and insertion per
       clock
   * - ``make trunk-report TRUNK_DB=...``
     - the partition pins' core_clk arrival and slew at SS in the top's own
       session, and each trunk node's place against its point, on the top's
       database after the tree (``4_cts.odb``, wires estimated from
       placement) or after global routing (``5_1_grt.odb``, wires estimated
       from the routes), to judge the trunk before detailed routing
   * - ``make check-targets``
     - utilization, channels, aspect, SLVT share and routing layers of a
       database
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
match its stamp is re-dated for the flow's make and skipped. Otherwise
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

Three stamps follow more than content. The threshold ECO's key was seen
to read the flow's SDC wrapper, which names the checkout's path, so a
checkout at another path beside a kept ``build/`` reran that stage (3
minutes). In the sign-off of release 1.1 the same stage, stamped in one
checkout, was current in another, so the cause is not settled. A GDS
carries the date it was written, so a build from an empty ``build/``
gives the top's ``finish`` stage another key than an earlier build did,
although the partition's layout compares identical in KLayout
(``runs/clean_build_signoff.rst``). ``make handoff`` writes the top's
abstract constraints (``6_final_abstract.sdc``) among the threshold ECO's
results, which that stage's stamp does not hold, so a ``make`` after the
hand-off reruns the threshold ECO and every step after it.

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

Sign-off build
--------------

``make signoff`` rebuilds every level from RTL to GDS with the top's
ECOs, runs ``signoff run`` on both levels and then the project's own
checks. It first empties ``build/signoff_logs/`` and builds the partition
through its views (``make abstract``), then runs in three phases so that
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

The top's trunk is judged before detailed routing with ``make
trunk-report`` on the database after the tree or after global routing.
Its arrivals, on estimated wires, stood 85 to 95 ps above the clock
report's trunk shares of the same build, and the gap was not traced, so
only the spread between lanes and each node's place are compared.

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
