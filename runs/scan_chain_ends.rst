Chains that ended on receiver flops
===================================

After the top's chains were taken in stripes, the top failed hold by
243.7 ps at the fast corner, on two links from the last partition:

.. code-block:: text

    Startpoint: u_lane7 (rising edge-triggered flip-flop clocked by rx7_clk)
    Endpoint: u_stage7.toward_lane_second[16]$_DFF_P_
                 0.0    0.0 ^ u_lane7/rx_clk (str_lane)
         -297.1 -297.1 v u_lane7/scan_out[1] (str_lane)
                            -243.7   slack (VIOLATED)

The partition's chains were cut purely by location, so two of them ended on
receiver flops (``u_rx.data_q[21]``, ``u_rx.data_q[50]``). In the
functional view their ``scan_out`` bits are launched by ``rx_clk``, and at
the top the link into the top's flops became an rx-to-core path, while the
constraints time ``scan_out`` as a core-clock hop.

Fix: each chain now starts and ends on a flop clocked from the ``core_clk``
port (the top's chains on flops clocked from the top's core clock root), by
moving the nearest such flop to each end. Chains may still cross between
receiver and core flops inside, as the plan allows. ``check_floorplan.tcl``
now fails a chain whose last flop is not on ``core_clk``; on the earlier
partition it reports

.. code-block:: text

    FAIL chain 0 ends on u_rx.data_q\[21\]$_DFF_P_, which is not clocked from core_clk

===================================== ============ ============
Slow setup / fast hold                before       after
===================================== ============ ============
str_lane core_clk setup WNS           +7.3 ps      +11.7 ps
diopside_str core_clk setup WNS       +110.2 ps    +109.6 ps
diopside_str core_clk hold WNS, fast  -243.7 ps    +5.7 ps
diopside_str worst hold, fast         -243.7 ps    -6.6 ps (scan_clk)
===================================== ============ ============

The remaining -6.6 ps is the removal check of the core reset synchronizer
from ``core_rst_n`` in shift mode, before any hold repair.
