Scan swap and the crossing exceptions
=====================================

The first flow swapped each DFFHQN for its SDFH twin by odb after the
floorplan. odb cannot swap masters whose pins differ, so each flop was
rebuilt under its own name. The timing session then dropped the old D pins
from every exception that named them, and the exceptions widened instead
of disappearing. The floorplan SDC written after the swap held

.. code-block:: text

    set_max_delay -ignore_clock_latency\
        -from [get_clocks {rx_clk}] 600.0000

where the synthesized SDC had the same bound only to the D pins of
``u_buffer.u_pointer_sync``. Every lane input then failed by about 1.9 ns:

.. code-block:: text

    Startpoint: rx_data[0] (input port clocked by rx_clk)
    Endpoint: u_rx.data_q[0]$_DFF_P_
    ...
           1500.0 1471.8   max_delay
           -1879.4   slack (VIOLATED)

Fix: the flops take their scan twins at the end of synthesis
(``chtype`` in the synthesis script), before any SDC is read, so every
instance keeps its name and its pins. Only the SE pins are connected to
``scan_en`` by odb after the floorplan, which deletes nothing. The floorplan
SDC now carries all six crossing bounds with their full pin lists.

============================== =================== ===================
Figure at the floorplan, SS    odb rebuild         swap in synthesis
============================== =================== ===================
set_max_delay with pin lists   2 of 6              6 of 6
rx_clk setup WNS               -1879.4 ps          +582.6 ps (placed)
============================== =================== ===================

The netlist that synthesis writes has SE unconnected on every scan flop.
Equivalence against the RTL should therefore use a netlist from the
floorplan onwards, where SE is tied to ``scan_en``.
