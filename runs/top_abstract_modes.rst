A partition view without modes
==============================

The first placement of ``diopside_str`` failed every lane input by 2.36 ns:

.. code-block:: text

    Startpoint: rx4_data[0] (input port clocked by rx4_clk)
    Endpoint: u_lane4 (rising edge-triggered flip-flop clocked by core_clk)
    ...
                     970.0 ^ u_lane4/core_clk (str_lane)
                    -2360.6   slack (VIOLATED)

The partition's view had been written with ``test_mode`` and ``scan_en``
free, as in its flow constraints. ``scan_clk`` is defined on the
``core_clk`` port and reaches the receiver flops through the test
multiplexer, so the view held setup arcs from ``rx_data`` to ``core_clk``.
At the top the same pin carries the functional ``core_clk``, which the
view cannot tell apart from ``scan_clk``.

Fix: the views are written with ``test_mode`` and ``scan_en`` held at 0, so
they describe the functional mode and ``rx_data`` relates to ``rx_clk``
alone. A shift-mode view, with both held at 1, has not been written.

===================== ============== ============
Top, slow corner      free modes     functional
===================== ============== ============
core_clk setup WNS    -2360.6 ps     +7.2 ps
core_clk setup TNS    -1,240,852 ps  0
failing endpoints     534            0
===================== ============== ============
