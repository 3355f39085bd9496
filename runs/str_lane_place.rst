str_lane through placement
==========================

The partition was built from synthesis to detailed placement with
timing-driven global placement at the real clock. The outline comes from
the scan netlist's cell area at 58% (6,490.5 um2, core 105.84 um square,
die 108.0 um), the pins from the plan of the south and west edges, and the
grid from M1 and M2 rails under M5 straps 4.32 um apart, which are also
the supply pins.

.. code-block:: text

    [INFO FLW-0902] Partition outline: cell area 6490.5 um2 with scan, core 105.84 um square, die 108.00 um.
    [INFO FLW-0901] Scan enable: 7400 scan flip-flops on scan_en.
    [INFO FLW-0904] Scan chains stitched by location, lengths 925 925 925 925 925 925 925 925.
    [INFO GPL-0042] Number of overflowed tiles: 9 (0.03%)

Timing at the slow corner after detailed placement (06:10 RTL):

.. code-block:: text

      max  slow  core_clk   wns     11.7 ps  tns        0.0 ps       0 failing
      max  slow  rx_clk     wns    582.6 ps  tns        0.0 ps       0 failing
      min  fast  core_clk   wns    -71.8 ps  tns   -17490.6 ps     305 failing

The worst setup paths run from ``u_datapath.u_bin_multiply.coefficient_address``
through the 128-word coefficient select to ``coefficient_value`` (14 cells)
and through the product to ``u_im_product.kept`` (13 to 16 cells). They pass
with 7 to 50 ps and are the first to watch if the clock tree or routing
costs more than that.

================================ ============ ============
Figure                           05:37 RTL    06:10 RTL
================================ ============ ============
cells at synthesis               44,634       44,777
cells after placement            43,264       43,334
cell area after placement, um2   6,398        6,412
utilization after placement      57.5%        57.7%
core_clk setup WNS               +31.6 ps     +7.3 ps
global route overflow            not run      0
runtime, synthesis to placement  19.5 min     9.7 min
================================ ============ ============

The second run skips the flow's own metrics reports, which took a minute and
a half a stage. Its chains were restitched later (``scan_chain_ends.rst``),
which moved the slack to +11.7 ps.

A build from the RTL of about 08:00 gave 42,804 cells and 7,388 scan flops
at synthesis, and +28.2 ps on the same coefficient select path (15 cells).
``make ci-flow`` on a clean copy of the tree, with an empty build folder,
passed in 9 min 43 s on that RTL.

The last build, from the RTL of 08:17, gave 42,219 cells and 7,074 scan
flops at synthesis (6,184.3 um2), so the outline shrank to a core of
103.68 um and a die of 105.84 um. After placement it has 40,863 cells at
57.3%, and core_clk misses by 4.9 ps on two endpoints
(``scan_flop_sizing.rst``).

Not run: hold repair (it belongs to the clock tree stage), routing.
