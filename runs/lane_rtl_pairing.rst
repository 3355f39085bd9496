Shift registers merged into memory rows
=======================================

The partition's first complete sign-off run failed its ``rtl`` check: 63 of
285 outputs and 304 of 6,645 registers differed from the RTL, with 717 RTL
registers and 646 netlist registers unpaired. The logic was not at fault.

The delay lines of the transform and the three synchronizers of the
receive buffer are unpacked arrays that shift every cycle. The Slang
front end reads them as memories, and synthesis then merged their words
into wide rows before mapping them to flops:

.. code-block:: text

    Widening base width of memory u_datapath.u_transform.u_line_8.line in module str_lane by factor 4.
    Widening base width of memory u_datapath.u_transform.u_line_16.line in module str_lane by factor 8.
    Widening base width of memory u_datapath.u_transform.u_line_32.line in module str_lane by factor 16.
    Widening base width of memory u_buffer.u_pointer_sync.stage in module str_lane by factor 4.

The flops were named after the rows, so netlist ``line[1][0]`` held RTL
word ``line[4][0]`` while sharing its name with RTL ``line[1][0]``. The
check paired them by name, and every register downstream of a mispaired
word (the transform stages, the read select and entry registers of the
buffer, the carrier outputs) then differed as well.

.. code-block:: text

    u_line_8.line[0][72]  .D(u_line_8.line[0][48])   RTL line[3][0], fed by line[2][0]
    u_line_8.line[1][0]   .D(u_line_8.line[0][72])   RTL line[4][0]

Fix: a canonicalize hook (``flow/common/canonicalize.tcl``) maps the arrays
of ``str_delay_line`` and ``str_sync`` to flops, one per word, before the
memory passes run. The same scan flops remain (7,074), and the synthesized
cell count fell from 42,219 to 42,074.

The check was run on synthesized netlists of both versions through a
scratch configuration (``--only rtl``); the layout was not rebuilt for it.

=============================== ================ ================
rtl check, str_lane             rows merged      one flop a word
=============================== ================ ================
outputs equal                   222 of 285       285 of 285
registers differing             304              0
unpaired RTL / netlist          715 / 640        4 / 0
undecided, left to random runs  25               16
=============================== ================ ================

The 16 undecided points are CRC registers of the receiver, which the
check settles with 64 random runs of 20,000 cycles. The four unpaired RTL
registers are carry-save rows that are constant low.
