str_lane size at first synthesis
================================

The first synthesis of the partition at full size, with ``EB_DEPTH`` at its
default of 16, gave 44,182 cells against the 29,000 of the plan. Later RTL
snapshots gave 44,634 and 44,777 cells. The figures below are for the last
one, synthesized at the WC corner with LVT and RVT cells, an empty adder map
and ``-noabc``, every flop mapped to its scan twin.

.. code-block:: text

       44777 6.49E+03 cells
        7400   2697.3   SDFHx1_ASAP7_75t_L
         148   38.841   ICGx1_ASAP7_75t_R
          12    4.549   DFFASRHQNx1_ASAP7_75t_L
    Chip area for module '\str_lane': 6490.491120

The flip-flops fall into the units as follows.

======================== ===========
Unit                     Flip-flops
======================== ===========
transform engine         2,430
coefficient table        2,064
elastic buffer           1,190
per-bin multiply           531
Gardner loop               352
lane receiver              264
overlap-save control       200
lane registers             141
burst reader               133
other                      95
======================== ===========

The elastic buffer holds a sixth of the flip-flops. Raising ``EB_DEPTH`` to
24 would add about 520 flip-flops and their entry multiplexers, and a depth
below 16 closes the release window, so the depth stays at 16. The planned
size is what needs correcting: about 45,000 cells and 6,500 um2 with scan
flops. At 58% this gives a core of 105.84 um and a partition of 108.0 um
(against 90 um planned), and the top grows to 937.4 by 162.0 um against 790
by 155 um. The RTL of 08:17 is a little smaller (42,219 cells, 7,074 scan
flops, 6,184 um2), which gives a 105.84 um partition and a 920.2 by
159.8 um die.

The top's own logic is far below its plan: 3,308 cells at its first
synthesis and 2,348 with the RTL of 08:17, against 11,000.

At 0.145 um2 a cell the plan's figure of 0.16 um2 is close. The count itself
is what grew, mostly in the transform engine and the coefficient table
(128 coefficients of 16 bits in flip-flops).

Not checked here: the count after timing repair at later stages.
