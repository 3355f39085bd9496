The partition's second pass to GDS
==================================

The partition was rebuilt from synthesis with the fixes that its first
complete sign-off run called for: one flop per word for the shift-register
arrays (``lane_rtl_pairing.rst``), scan enables on ``scan_en`` in the
synthesized netlist, a buffer on every scan output port, ``rx_data`` and
``rx_rst_n`` timed against scan_clk in the flow's constraints, and the scan
chains ordered by clock-tree leaf after the tree.

Two runs of this pass were stopped. A hold margin on core_clk that left the
scan inputs out, written as ``set_false_path -hold -from [get_clocks
core_clk] -to [get_pins */SI]`` over 7,074 pins, held the tree step in its
constraint read for over 20 minutes without output, and the exception was
taken out. The partition was then placed again. Later, a change of
``config.mk`` and an RTL edit made the flow rebuild the partition from
synthesis by file dates while only its finish steps were wanted; it was
stopped after placement, the synthesized netlist was found byte-identical
to the one that had been routed, and the routed results were finished with
the flow's ``do-`` targets.

Ordering the chains by clock leaf after the tree (``flow/common/scan_reorder.tcl``)
re-links each chain group by group, each group being the flops on one
clock net, walked nearest first, in order of falling clock arrival:

.. code-block:: text

    [INFO FLW-0938] Scan chains ordered by clock leaf: link length 11004 to 19351 um, 675 to 32 links to a later leaf by over 3 ps.
    [INFO RSZ-0032] Inserted 2503 hold buffers.

=============================== ============== ==============
Partition after the tree        chains by      chains by leaf
                                location
=============================== ============== ==============
hold endpoints before repair    2,711          1,005
hold buffers                    4,640          2,503
scan link wire                  11.0 mm        19.4 mm
setup WNS (placement RC)        0 ps           0 ps
=============================== ============== ==============

Both columns start from the same placed database; the run without the
order was started by mistake in the same folder at the same time as the
one with it, which finished last and is the one that was routed (2,540
hold buffers in the final netlist, 37 of them from global routing). Global routing had no
overflow. Detailed routing again started from 14,447 violations, mostly M2
end-of-line keep-out, and needed 8 passes and 2 h 9 min on 8 threads:

.. code-block:: text

    [INFO DRT-0199]   Number of violations = 14447.
    [INFO DRT-0199]   Number of violations = 1708.
    [INFO DRT-0199]   Number of violations = 1132.
    [INFO DRT-0199]   Number of violations = 40.
    [INFO DRT-0199]   Number of violations = 0.

The complete sign-off run of this layout is summarised in the README.
Shift-mode hold from ``rx_data``, functional hold, the scan output's port
buffer, equivalence with the synthesized netlist and the rtl check now
pass. Output hold on the RAM ports got worse: the flow's constraint meant
to add 10 ps of margin on them asked for 10 ps less instead (a minimum
output delay of -110 ps where the budget is -120 ps), and 61 of 293 outputs
missed by up to 10.9 ps at FF. The constraint now reads -130 ps; the
layout was not rebuilt with it.
