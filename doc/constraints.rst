Diopside-STR timing constraints
===============================

Each level, the block ``diopside_str`` and the partition ``str_lane``, is
timed in two modes, func and shift, from one constraint file a mode.
Sign-off reads those. The place-and-route flow reads a third file that
holds both modes at once. The mode files source pieces that they share.
Times are in ps and capacitances in fF, the units of the ASAP7 Liberty
files.

.. list-table::
   :header-rows: 1

   * - File (under ``constraints/``)
     - Contents
     - Read by
   * - ``str_lane/func.sdc``, ``diopside_str/func.sdc``
     - functional mode
     - sign-off, mode func
   * - ``str_lane/shift.sdc``, ``diopside_str/shift.sdc``
     - scan shift
     - sign-off, mode shift
   * - ``str_lane/flow.sdc``, ``diopside_str/flow.sdc``
     - both modes with the test inputs free
     - the flow, before and after the clock tree
   * - ``clocks.sdc``
     - functional clocks
     - func, flow
   * - ``boundary.sdc``
     - drivers, loads and derates
     - every mode
   * - ``interfaces.sdc``
     - functional port budgets
     - func, flow
   * - ``str_lane/crossings.sdc``
     - bounds on the rx_clk and core_clk crossings and on ``rx_rst_n``
     - func, flow
   * - ``diopside_str/resets.sdc``
     - bounds on the asynchronous reset inputs
     - func, flow

Clocks
------

.. list-table::
   :header-rows: 1

   * - Level
     - Clock
     - Defined on
     - Period
     - Setup, hold uncertainty
     - Modes
   * - both
     - ``core_clk``
     - port ``core_clk``
     - 1000
     - 30, 10
     - func
   * - block
     - ``ctl_clk``
     - ``u_ctl_clock_mux/u_mux/Y``, core_clk divided by 2
     - 2000
     - 60, 10
     - func
   * - block
     - ``rx0_clk`` to ``rx7_clk``
     - ports of the same names
     - 8000
     - 240, 10
     - func
   * - partition
     - ``rx_clk``
     - port ``rx_clk``
     - 8000
     - 240, 10
     - func
   * - block
     - ``scan_clk``
     - port ``scan_clk``
     - 5000
     - 150, 10
     - shift
   * - partition
     - ``scan_clk``
     - port ``core_clk``
     - 5000
     - 150, 10
     - shift

ctl_clk is generated on the output of the clock multiplexer that follows
the divider flip-flop. The timer traces its latency from the core_clk port
through the divider's clock-to-output arc, which is where its edges come
from. The multiplexer's select is the static ``test_mode`` input, not a
register, so no other path competes for that latency. A clock on the
divider's own output would stop the tree builder, so none is defined
there.

core_clk and ctl_clk are timed as synchronous clocks. The rx clocks are
asynchronous to them and to each other. No clock groups are set between
them, because a group would remove the bound that every crossing path
keeps (see Exceptions).

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Other held inputs
     - Clocks
   * - func
     - 0
     - 0
     - ``scan_in`` 0, and ``scan_clk`` 0 on the block
     - core_clk, ctl_clk and the rx clocks
   * - shift
     - 1
     - 1
     - ``core_clk`` and ``rx*_clk`` 0 on the block, ``rx_clk`` 0 on the
       partition
     - scan_clk only
   * - flow
     - free
     - free
     - none
     - all of them, scan_clk exclusive with the others

In shift mode the functional clock ports reach no register, because the
multiplexers that they feed select the scan path, so they are held still.
In func mode ``scan_in`` is held low because the scan flip-flops keep
their SI timing checks while ``scan_en`` is low.

Inputs, clocks included, are driven by ``BUFx4_ASAP7_75t_R`` and outputs
drive 10 fF. Cell and net delays are derated by 5% early and late. The
RAM macros have only a typical Liberty view, so their cell delays are
derated by 10% instead.

Block port budgets
------------------

The budgets are those of Diopside-STR specification, section "Port
timing". Core-clock and ctl_clk budgets count from the mean clock arrival
at the registers (``at_mean_arrival`` of the sign-off command, which falls
back to the ideal clock before the tree is built). The lane inputs count
from the rx clock edge at the pin.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Clock
     - Input min, max
     - Output min, max
   * - ``rxN_data``
     - func
     - rxN_clk at the pin
     - 300, 3200
     - 
   * - ``carN_*``, ``ctl_phase``
     - func
     - core_clk
     - 
     - 0, 450
   * - ``sysref``
     - func
     - core_clk
     - 0, 550
     - 
   * - ``s_axi_*``, ``irq``
     - func
     - ctl_clk
     - 0, 1000
     - 0, 1000
   * - ``scan_out``
     - func
     - core_clk
     - 
     - 0, 450
   * - ``core_rst_n``, ``s_axi_aresetn``, ``rxN_rst_n``
     - func
     - asynchronous
     - bounded (see Exceptions)
     - 
   * - all ports but clocks and held inputs
     - shift
     - scan_clk
     - 0, 1500
     - 0, 1500

The specification gives ``scan_out`` no functional budget. Its driver is
the last of the top's chain flip-flops, beside the test pins, so it takes
the carriers' 450 ps.

Partition port budgets
----------------------

A partition's port budget is what the top leaves of the cycle once its
own wiring, the SRAM timing and the clock offset between the partition
and the other core_clk sinks are taken off. The figures below are
allowances, not measurements, and those of the SRAM rest on its
typical-only view, so the budgets are estimates until the flat timing
confirms them.

.. list-table::
   :header-rows: 1

   * - Term
     - Value
     - Basis
   * - clock offset O
     - 70
     - Flat core_clk skew is at most 100 ps, and the partition's own
       registers spread over 60 ps (Diopside-STR specification, section
       "Clock insertion"). The partition's mean arrival therefore lies at
       least 30 ps inside the flat span, and every top register and SRAM
       clock pin is within 70 ps of it.
   * - channel to an SRAM pin
     - 0 to 30
     - up to about 45 um of wire across the fan-out channel and along the
       macro's pin column
   * - route to a block pin
     - 0 to 100
     - the lane input and carrier buses, about 100 um past the ends of the
       macro row, buffered
   * - lane to lane
     - 0 to 100
     - from one partition's west edge to the next, about 100 um
   * - test pins to lane 0
     - 0 to 300
     - up to about 400 um from the middle of the south edge, buffered
   * - SRAM clock to output
     - 196 to 240
     - 218 ps typical, with the 10% derate each way
   * - SRAM setup, hold
     - 50, 50
     - typical view
   * - lane stage
     - 500
     - The top registers every control and status signal beneath the
       lane's west edge. The 970 ps left of the cycle after uncertainty is
       shared at 500 ps outside the partition.

Each budget adds the late terms for its maximum and the early ones for its
minimum. An output minimum is negative where the partition must hold its
data that long after its own mean clock edge.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Input min, max
     - Output min, max
     - Derivation (max; min)
   * - ``rx_data``
     - func (rx_clk at the pin)
     - 200, 3300
     - 
     - 3200 + 100 data route; 300 - 100 longer clock route
   * - ``ovl_*``, ``dly_*``, ``spc_*``, ``out_*`` outputs
     - func, shift
     - 
     - -120, 150
     - 50 setup + 30 + O; -(50 hold + O)
   * - ``ovl_rdata``, ``dly_rdata``, ``spc_rdata``, ``out_rdata``
     - func, shift
     - 120, 340
     - 
     - 240 + 30 + O; 196 - O, rounded down
   * - ``car_*``
     - func
     - 
     - -70, 620
     - 450 + 100 + O; 0 - O
   * - ``core_rst``, ``release``, ``cfg_valid``, ``cfg_write``,
       ``cfg_addr``, ``cfg_wdata``
     - func, shift
     - -70, 500
     - 
     - lane stage; -O
   * - ``lane_ready``, ``cfg_rdata``, ``cfg_busy``, ``irq_lane``
     - func, shift
     - 
     - -70, 500
     - lane stage; -O
   * - ``scan_out``
     - func
     - 
     - -70, 500
     - lane stage; -O
   * - ``rx_data``, ``rx_rst_n``
     - shift
     - -70, 1700
     - 
     - 1500 + 100 + O, rounded up; 0 - O
   * - ``car_*``
     - shift
     - 
     - -70, 1700
     - 1500 + 100 + O, rounded up; 0 - O
   * - ``scan_in``
     - shift
     - -70, 2000
     - 
     - 1500 + 300 + O, rounded up; 0 - O
   * - ``scan_out``
     - shift
     - 
     - -70, 2600
     - 5000 - 150 uncertainty - 2000 next lane - 100 - 2 x O, rounded
       down; -O

In func mode ``rx_rst_n`` is asynchronous and bounded, ``scan_in`` is
held, and ``test_mode`` and ``scan_en`` are held in both modes. The
clock ports have no budget.

Exceptions
----------

Every exception has its reason beside it in the constraint files. Each
crossing bound ignores clock latency and has its hold check cut, so no
crossing is left untimed, and none of them lies inside one clock.

.. list-table::
   :header-rows: 1

   * - Level
     - Paths
     - Bound
     - Reason
   * - partition
     - rx_clk to the first stage of ``u_pointer_sync``
     - 600
     - Gray write pointer, so its bits settle within one core edge
   * - partition
     - rx_clk to the entry capture flip-flops (those clocked through
       ``u_entry_gate``)
     - 1500
     - entry data, written before its pointer moves and captured no sooner
       than three core cycles after the pointer reaches the synchronizer
   * - partition
     - rx_clk to the first stages of ``u_event_sync`` and ``u_lock_sync``
     - 1000
     - lock levels and event toggles, each bit synchronized on its own
   * - partition
     - rx_clk to the asynchronous clears of core_clk registers
     - 1000
     - reset handshake into the core reset synchronizers
   * - partition
     - core_clk to the asynchronous clears of rx_clk registers
     - 1500
     - write enable into the write-side reset synchronizer
   * - partition
     - ``rx_rst_n`` to rx_clk
     - 1500
     - PHY reset into the rx reset synchronizers
   * - block
     - ``core_rst_n`` to core_clk
     - 1000
     - core reset into its synchronizer
   * - block
     - ``s_axi_aresetn`` to ctl_clk
     - 1500
     - AXI reset into its synchronizer
   * - block
     - ``rxN_rst_n`` to rxN_clk
     - 1500
     - lane reset, synchronized in the partition

The synchronizer flip-flops are found by instance name and kept only if
the capturing clock reaches them, because synthesis may name a source
register after the synchronizer's input port. A pattern that finds nothing
stops the read with an error rather than leaving an exception on every
path from the launching clock. Each asynchronous input also has an input
delay of zero against its destination clock, only so that it is not
reported as unconstrained.

The required spread of the Gray bus at its first stage (150 ps) is not a
constraint. The flat timing script measures it.

Flow constraints
----------------

``flow.sdc`` leaves ``test_mode`` and ``scan_en`` free, so that placement
and the tree see both modes and hold repair covers the shift paths. It
differs from the func file as follows.

* scan_clk is defined as well, on the partition's ``core_clk`` port (with
  ``-add``) or on the block's ``scan_clk`` port, and is logically
  exclusive with the functional clocks.
* core_clk is stopped at the test input of the partition's rx clock
  multiplexer and of the block's ctl_clk multiplexer, or it would time the
  rx_clk and ctl_clk registers at 1 ns.
* ctl_clk stops scan_clk at the multiplexer output, so once the tree is
  built (``::clock_tree_built``) the block adds the combinational clock
  ``ctl_scan_clk`` there. Two clocks on that pin before the tree stop the
  tree builder.
* The test inputs, the scan ports and the reset inputs keep their shift
  budgets against scan_clk, added to their functional ones where they have
  them.

The flow reads ``flow.sdc`` before the tree and again after it with
``::clock_tree_built`` set, when ``at_mean_arrival`` turns each core_clk
and ctl_clk budget into one against the register nearest the mean arrival.
Each file finds the pieces that it sources beside itself. The flow's
first read is of a copy in its results folder, so ``flow.sdc`` then looks
beside the file that ``SDC_FILE`` names. The read after the tree must name
the file in the repository.
