Floating supply pins after placement
====================================

The first run of ``check_placed.tcl`` on the partition after global placement
failed:

.. code-block:: text

    place3578/VDD
    place3578/VSS
    ...
    FAIL 3622 supply pins on no supply net
    [INFO PSM-0040] All shapes on net VDD are connected.

The grid itself was whole. The 1,811 buffers that timing-driven global
placement inserts (``place*``) had no supply connection, and neither do the
buffers that repair adds after it, because the flow connects supplies only
when the grid is built and again in the final report.

Fix: ``global_connect`` at the end of the stitching hook after global
placement and in a hook after resizing. The same check on the next run:

========================================== ======== =======
Check on 3_3_place_gp                      before   after
========================================== ======== =======
supply pins on no supply net               3,622    0
check_placed                               failed   passed
========================================== ======== =======
