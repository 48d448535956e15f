Integration notes for the home directory slice
==============================================

``dir_slice`` is placed 16 times on the chip, two slices per DDR5 channel, with its west edge abutting
a mesh stop and its east edge facing the memory controller across a channel. Every instance is the
same block. Its slice number comes from the ``SLICE_ID`` ring register, which resets to 0 and drives
PA[9:6] of every output header, so it must be written over the ring before the slice sends its first
message. Port behaviour is given in *Interface of the home directory slice*.

The block comes in two revisions, ``base`` and ``spec``, in one outline with identical pins. These
notes hold for both unless the section Revisions says otherwise.

Outline
-------

The core is 235.332 x 157.140 um and the die 237.492 x 159.300 um (37,832 um2), 3:2 with the
west-east span the long side. The first plan of a 190 x 126 um core was set from 50,000 cells; the
outline was fixed at RTL freeze from the measured area, and the chip adopts it and the pin order
then. Both revisions use that one outline.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layers
     - Pins
   * - west, north half
     - ``mesh_in_req_*``, ``mesh_in_rsp_*``, ``mesh_out_fwd_*``, ``mesh_out_rsp_*``
     - M4, M6
     - 520
   * - west, south half
     - ``mesh_in_dat_*``, ``mesh_out_dat_*``
     - M4, M6
     - 774
   * - east, north half
     - ``mem_cmd_*``
     - M4, M6
     - 45
   * - east, south half
     - ``mem_wr_*``, ``mem_rd_*``
     - M4, M6
     - 526
   * - north
     - ``clk`` (centre), ``ring_clk`` (east end), ``rst_n``, ``ring_rst_n``, ``ring_in_*``, ``scan_en``, ``scan_in``, ``scan_out``
     - M5, M7
     - 54
   * - south
     - ``ring_out_*``
     - M5, M7
     - 17

Along each edge the pins follow the order below, spread evenly over the span and snapped to the
tracks. Each bus runs in ascending bit order unless noted, and the layers alternate pin by pin
within each group.

- West, north half, from y = 157.7 um down to 80.1 um: ``mesh_in_req_valid``, ``_hdr``,
  ``_credit``, then ``mesh_out_fwd_credit``, ``_valid``, ``_hdr``, then ``mesh_in_rsp_valid``,
  ``_hdr``, ``_credit``, then ``mesh_out_rsp_credit``, ``_valid``, ``_hdr``.
- West, south half, from y = 79.2 um down to 1.5 um: ``mesh_in_dat_valid``, ``_last``, ``_credit``,
  ``_hdr``, ``_data``, then ``mesh_out_dat_credit``, ``_valid``, ``_last``, ``_hdr``, ``_data``.
- East, north half, from y = 157.7 um down to 146.7 um at a 0.25 um step: ``mem_cmd_valid``,
  ``_ready``, ``_op``, ``_spare``, ``_tag``, ``_addr``.
- East, south half, from y = 79.2 um down to 1.5 um: ``mem_wr_valid``, ``_ready``, ``_last``,
  ``_data``, then ``mem_rd_valid``, ``_ready``, ``_last``, ``_tag``, ``_data``.
- North: ``clk`` at x = 118.7 um with ``rst_n`` 1 um west and ``scan_en`` 1 um east of it. Each
  of chains 0 to 14 has ``scan_in`` and ``scan_out`` side by side, one pair per stripe of the core
  from x = 8.1 um eastwards. In the north-east corner, from x = 235.9 um westwards at a 0.4 um
  step: ``ring_clk``, ``scan_out[15]``, ``scan_in[15]``, ``ring_rst_n``, ``ring_in_valid``,
  ``ring_in_data[15]`` down to ``[0]``.
- South, from x = 235.9 um westwards at a 0.4 um step: ``ring_out_valid``, ``ring_out_data[15]``
  down to ``[0]``.

The exact pin shapes are in the LEF abstract. The ring is daisy-chained, with each slice's
``ring_out`` driving the next slice's ``ring_in``, and each slice adds one ``ring_clk`` cycle.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Description
   * - ``clk``
     - core clock, 1.25 ns (800 MHz), for every port except the ring and scan ports
   * - ``ring_clk``
     - register ring clock, 10 ns, asynchronous to ``clk``
   * - ``rst_n``
     - reset of the chip's core clock domain, active low, asynchronous, at least 64 ``clk`` cycles (80 ns)
   * - ``ring_rst_n``
     - reset of the ring domain, active low, asynchronous, at least 8 ``ring_clk`` cycles (80 ns)

Each reset is synchronized inside the block by two flops, so the block's registers are reset or
released from the third edge of the domain's clock after the input changes. The minimum lengths
cover the two synchronizer edges and the crossings between the domains. The block needs no timing
relation between a reset input and a clock edge.

``rst_n`` must reset the mesh stop and the memory controller's ports together with the slice, since
transfers in flight on those ports are discarded on both sides. A reset of one slice alone is not
supported. After ``rst_n`` the slice sweeps its directory cache for 256 cycles and returns its first
credits only then. ``ring_rst_n`` may be asserted alone while the core runs, and both resets may be
asserted together.

The slice keeps directory state in its cache that reaches DRAM only when the entry is replaced, and
``rst_n`` clears that cache. After a later ``rst_n`` the directory words in DRAM must therefore agree
with what the caches then hold. The slice does not check this.

Clock insertion delay
---------------------

``clk`` drives one tree for every register, clock gate and macro of the block, and ``ring_clk`` a
small tree in the north-east. The chip's tree must reach the block's ``clk`` pin earlier than the
registers of the mesh stop and the memory controller by the block's insertion delay. The timing
model gives it as the ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of each clock pin,
which the chip's tree synthesis can read.

The figures below are the rising edge at the pin, from the hand-off views of run R14's final
database (``make handoff``), the base revision. The spec revision's views (run R14, signed off)
give clk 214.0 to 292.5 ps at SS, 164.0 to 223.2 ps at TT and 135.5 to 184.0 ps at FF, and a
worst clock to output of 828.6 ps at SS; its abstract agrees with the base's on size and all
1,938 pins (``make compare-lef``). Release 1.0's views (runs R12 and SL2) gave clk 227.3 to
303.2 ps at SS and a worst clock to output of 788.0 ps.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` (ps)
     - ``ring_clk`` (ps)
     - Worst clock to output (ps)
     - Worst hold at an input (ps)
   * - SS, 0.63 V, 100 C
     - 217.2 to 302.0
     - 75.2 to 96.0
     - 845.4
     - 208.7
   * - TT, 0.70 V, 25 C
     - 166.1 to 232.4
     - 57.2 to 73.8
     - 645.8
     - 158.8
   * - FF, 0.77 V, 0 C
     - 136.5 to 193.6
     - 46.8 to 61.1
     - 531.7
     - 128.6

The worst clock to output is that of ``mem_wr_data``, at 10 fF, which is selected from the write
data buffer after its registers. Every arc of the model counts from the clock pin, so it holds the
insertion delay.

Run R18's base (``make handoff`` on its final database, with the 850 MHz SDC of both modes) gives
clk 215.8 to 293.9 ps at SS, 162.5 to 227.8 ps at TT and 131.4 to 190.5 ps at FF, ring_clk 84.5 to
102.1, 63.5 to 76.1 and 50.8 to 61.4 ps, and a worst clock to output of 781.1, 563.5 and 439.9 ps,
still at ``mem_wr_data``, whose port bits come from an and-or of the write data registers with one
select flop a lane. The worst hold at an input is 175.9, 140.8 and 122.3 ps. One set of views serves both grades; only the SDC differs.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Input and output delay
     - Clock
     - Driver
     - Load
   * - ``mesh_*`` (west)
     - 500 ps
     - ``clk``
     - ``BUFx4_ASAP7_75t_R``
     - 4 fF
   * - ``mem_*`` (east)
     - 625 ps
     - ``clk``
     - ``BUFx4_ASAP7_75t_R``
     - 10 fF
   * - ``ring_in_*``, ``ring_out_*``
     - 4.5 ns
     - ``ring_clk``
     - ``BUFx4_ASAP7_75t_R``
     - 10 fF
   * - ``scan_in``, ``scan_out`` in ``func``
     - 500 ps
     - the chain's clock
     - ``BUFx4_ASAP7_75t_R``
     - 10 fF
   * - ``scan_in``, ``scan_out`` in ``shift``
     - 4.5 ns
     - the chain's clock at 10 ns
     - ``BUFx4_ASAP7_75t_R``
     - 10 fF

The minimum delay is 0 ps everywhere. A budget counts from the mean arrival of its clock at the
block's registers, not from the clock pin. The block's SDC states this by a ``-reference_pin`` on
the register nearest that mean, and the written copy in the hand-off names it. The chip therefore
meets the budgets when its tree balances the block's registers against the neighbours' registers,
which the insertion delay above allows for. Chains 0 to 14 shift on ``clk`` and chain 15 on
``ring_clk``. ``rst_n`` and ``ring_rst_n`` are bounded to one ``clk`` period inside the block and
carry no hold check.

Power
-----

The block's grid uses M1 and M2 rails, M5 and M6 straps, then M7, M8 and M9 straps, with macro
grids over the line buffer and the table macro. Its VDD and VSS pins are its eleven pairs of M9
straps, 1.6 um wide and running the full height of the core (y = 1.071 to 158.229 um). VSS starts at
x = 4.28 um and VDD at x = 7.48 um, and both repeat every 21.6 um. The chip's grid must land on them
there. Signal and clock routing in the block stays on M1 to M7, M8 and M9 are power only, and the
abstract blocks M1 to M9 over the whole block, so the chip routes nothing across it.

The static IR limit is 2.5% on each rail. The chip's grid adds its own drop in series with the
block's, so we share the limit between the levels: the block is held to 1.5% from its M9 pins, and
1% is left to the chip's grid down to those pins. The sign-off of every configuration judges each
rail against the block's 1.5%. The analysis takes 2.0 mW for each way macro, 1.5 mW
for each line-buffer macro and 0.5 mW for the table macro, with the standard cells' power from the
sustained workload's activity. Run R19's sign-off measured 1.421% (9.95 mV) on VDD at the table
macro at 800 MHz and 1.499% (10.49 mV) at the 850 MHz grade, so the faster grade uses the block's
whole share. VSS measured 1.354% and 1.429%. The spec revision measured 1.424% (9.97 mV) on VDD and 1.357% on VSS.

Memory controller
-----------------

The slice relies on these rules of the controller:

- Line commands to one address take effect in the order in which they cross the port, and so do
  directory commands to one address. A line read that follows a line write of the same address
  returns the written data, also when the write's data beats reach the controller after the read
  command. Everything else may be reordered.
- The beats of one read return together, and reads with different tags in any order.
- Write data follows the command order.
- The controller accepts up to 48 line reads (one per fill line) and one directory read per table
  entry outstanding. The slice reuses a read tag only after the last beat of its read has returned.
- The controller writes every directory word to zero during its own initialization and holds
  ``mem_cmd_ready`` low until that is done. The slice never initializes the DRAM directory itself.

The slice needs the order rule because the memory port has no write response. A victim's directory
write can be followed at once by a directory read of the same line, and a writeback's line write by
a read of the same line for the next request in that line's queue.

``mem_cmd_spare`` is 0 in ``base``. In ``spec`` it is 1 on a speculative line read, and only then.
Such a read has ``mem_cmd_op`` 0 and a tag with bit 7 set (kinds 2 and 3). The controller orders it
as any line read and returns both beats with its tag, and it may not drop or refuse it once taken.

Mesh stop
---------

The mesh stop sends a message only with a credit and takes the slice's credits by pulse, 8 a class
on the inputs. It gives the slice at most 15 credits on each output channel. The caches on the mesh
follow the rules of *Interface of the home directory slice*, section Agent rules.

Scan
----

There are 16 chains, ``scan_in[15:0]`` to ``scan_out[15:0]``. Chains 0 to 14 are in the core domain and
chain 15 is in the ring domain, so no chain crosses clocks. ``scan_en`` selects shift in every scan flop
and enables every clock gate. Shift runs at 100 MHz with both clocks at 10 ns. In functional mode
``scan_en`` must be 0. The chain lengths are given with the netlist and measured in the runs.

Revisions
---------

.. list-table::
   :header-rows: 1

   * - Item
     - ``base``
     - ``spec``
   * - content
     - the slice without speculative reads
     - speculative memory reads for reads that miss the directory cache or find an owner
   * - ``mem_cmd_spare``
     - always 0
     - 1 on a speculative line read
   * - read tag kinds
     - 0 (fill line), 1 (directory read)
     - 0 and 1, with 2 and 3 for speculative reads
   * - order at the memory port
     - the order of the passes
     - speculative reads may pass queued directory commands and line reads, never a line write
   * - service at the controller
     - every read alike
     - kind 2 as an ordinary read, kind 3 may wait behind later reads for a bound that the controller states
   * - ``FWD_CLEAN`` (opcode 3 on ``mesh_in_rsp``)
     - counted as unknown, must not be sent
     - accepted from an owner whose copy equals memory
   * - memory reads for a read of an owned line
     - none
     - one speculative line read, dropped unless the owner answers ``FWD_CLEAN``
   * - utilization
     - 53.0% (runs R12 and R14)
     - 57.6% (runs SL2 and R14)
   * - timing model
     - ``mem_cmd_spare`` and ``mem_cmd_tag[7]`` are constant and have no arc
     - both have clock-to-output arcs

Everything else is the same: the outline, the pins and their meaning, the supply pins, the resets
and their minimum lengths, and the port budgets. ``spec`` raises the memory read bandwidth, so it is
used only once the memory controller can accept it. ``base`` ships first, and both are delivered.
The details of ``spec`` are in *Speculative memory reads of the home directory slice*.

Hand-off views
--------------

Each revision is delivered with the views below, built from its routed database by ``make handoff``
(``make REVISION=spec handoff`` for ``spec``). ``make compare-lef`` then compares the two abstracts
pin by pin (name, direction, use, layer and every shape) and the macro size, and must pass.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``dir_slice.gds``
     - the final layout
   * - ``dir_slice.lef``
     - the abstract with every pin, the supply pins on M9 and obstructions on M1 to M9
   * - ``dir_slice.v``
     - the routed netlist with scan chains, without taps, fill and decaps
   * - ``dir_slice_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - the timing model of ``func`` at each corner, each written with that corner alone loaded
   * - ``dir_slice_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - parasitics of the routed block, the same at every corner since the kit has one set of extraction rules
   * - ``dir_slice_func.sdc``, ``dir_slice_shift.sdc``
     - the block's constraints of each mode, with the reference pins resolved
   * - ``dir_slice_850_func.sdc``, ``dir_slice_850_shift.sdc``
     - the base's constraints of each mode at the 850 MHz grade: clk at 1,176 ps, and crossings and asynchronous inputs bounded by 1,176 ps, with the same port budgets

The timing models carry no driving cell on the inputs and no derate, so the chip applies its own
drivers and its own 5% OCV to the block's arcs. Ports that the slice ignores (input header bits) or
drives constant (output header bits that are zero, and the items in the table above) have no arc,
and neither has ``scan_en``, which ``func`` holds at 0.
Supply pins are ``pg_pin`` groups.

Estimates
---------

The kit gives the SRAM macros typical timing only. Inside the block their paths are derated by 10%,
so every timing figure that rests on a macro path is an estimate. The IR figures rest on the given
macro powers. Every other figure is measured in the runs.
