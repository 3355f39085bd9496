The spare report on both levels and on bad inputs
=================================================

``make spare-report`` was run on every stage of the partition's build
with spares, from placement to the final database, and on the top's
placed database. Their placement logs read ``[INFO FLW-0962] Spares: 508
cells in 25 groups, 2 reset synchronizer spares`` (partition) and
``Spares: 226 cells in 11 groups, 2 reset synchronizer spares`` (top).
The report passed on each, with every kind in every group and every
spare scan flip-flop in a chain. On the partition's final database
(``doc/reports/str_lane_spares.rst``):

.. code-block:: text

    spares of str_lane on 6_final.odb (build/str_lane/results/asap7/str_lane/base/6_final.odb)
      groups      27, 514 cells
      flip-flops  60, 58 scan, 58 in chains of 891, 892, 891, 892, 891, 892, 891, 892 own flops
      clocks      51 on core_clk, 9 on rx_clock
      used        0
      gap         1 site (spare_g00_aoi0 to u_buffer.g_entry\[1\].entry\[6\]$_DFF_P_)
    spare_report: passed

=============  ========  ======  =====  ============  ============  ======
Level          Database  Groups  Cells  Scan spares   Smallest gap  Result
                                        in chains
=============  ========  ======  =====  ============  ============  ======
str_lane       3_place   27      514    58 of 58      1 site        passed
str_lane       4_cts     27      514    58 of 58      1 site        passed
str_lane       5_1_grt   27      514    58 of 58      1 site        passed
str_lane       6_final   27      514    58 of 58      1 site        passed
diopside_str   3_place   13      232    28 of 28      1 site        passed
=============  ========  ======  =====  ============  ============  ======

In the partition the 25 grid groups each hold the 16 logic cells,
``core0``, ``core1`` and both ties, and the four in the receiver's corner
(``g00``, ``g01``, ``g10``, ``g11``) hold ``rx0`` and ``rx1`` as well,
among the rx_clock registers in ``doc/images/str_lane_spares.png``.
``synccore`` and ``syncrx`` stand 0.4 and 0.2 um from the nearest
synchronizer of their clock. Legalization moved the groups' centres by up
to 0.27 um in the clock tree stage and 0.16 um in global routing, and
nothing after it. The tree stage changed each spare's link in its chain,
since the chains are ordered by clock leaf after it. In the top the three
``centre`` groups hold ``ctl0`` and ``ctl1`` and the eight ``band``
groups core_clk flip-flops only, and ``syncctl`` and ``synccore`` stand
0.3 and 0.7 um from their synchronizers.

The partition's chains hold 7,132 flops, the 7,074 of release 1.1 and the
58 spare scan flip-flops. ``scripts/scan_shift.py`` was run on the
netlists of ``5_1_grt.odb`` and ``6_final.odb`` (written by the flow's
``write_verilog.tcl`` in a scratch folder, as ``make check-scan`` writes
them), and it walked and shifted every chain of both (``7132 scan flops
in the netlist, 7132 on the chains that were walked``, ``check_scan:
passed``).

Bad inputs
----------

``make spare-report-fault`` on the partition's ``6_final.odb`` wrote four
copies with ``tests/spare_report_fault.tcl``, and the report failed on
each as below and passed the spare in use with ``SPARE_USED_OK=1``. The
target gave the same lines on the partition's ``3_place.odb`` and
``5_1_grt.odb``, and the same for ``band0`` and ``band7`` on the top's
``3_place.odb``.

=========================================  ===============  ==========================================================================================
Fault put in                               SPARE_USED_OK    Report output
=========================================  ===============  ==========================================================================================
``spare_g00_nand0/A`` disconnected         0                ``FAIL spare_g00_nand0/A floats``
``spare_g00_inv0`` driving                 0                ``FAIL spare_g00_buf0 is in use (connected beyond its ties)``,
``spare_g00_buf0``                                          ``FAIL spare_g00_buf0/A is on spare_fault_link, which no tie cell drives``,
                                                            ``FAIL spare_g00_inv0 is in use (connected beyond its ties)``
the same                                   1                ``spare_report: passed``, both listed in use
``spare_g00_core0`` out of its chain, SI   0                ``FAIL spare_g00_core0 is in no scan chain (SI on spare_g00_zero, driven by spare_g00_tiezero/L)``
tied low
``spare_g44_xor0`` removed                 0                ``FAIL group g44 lacks xor0``
=========================================  ===============  ==========================================================================================

A spare moved against its left neighbour in a scratch copy of
``5_1_grt.odb`` gave ``FAIL spare_g22_inv0 is 0 sites from _61667_``,
and a placed partition from an earlier build without spares gave
``FAIL no spare cells in str_lane``. The netlist of the copy with
``spare_g00_core0`` out of its chain failed the scan check with ``FAIL
str_lane: 1 of 7132 scan flops are on no chain``, so that check counts
the spare flip-flops as it stands.

Not run
-------

The top was checked on its placed database alone, since its later
stages did not exist yet, and its scan check was not run.
``SPARE_USED_OK=1`` was not run on a real metal-only change.
