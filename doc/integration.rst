Integration
===========

``flrx`` is delivered to the chip as a hard block of 2892.48 x 2233.12 um in
sky130hd. Its signals and its own wiring use met1 to met4, its supply pins are
met5 straps, and a corner of 250 x 200 um is kept free for the front end's
trim fuse bank. The ports and registers are specified in :doc:`interface`.

This page describes release 3.1, whose RTL, layout and views are those of
release 3.0: one layout, built at 10 ns, serves a grade at 83.3 MHz and a
grade at 100 MHz on the core clock (see Speed grades), and release 3.1 signs
off both. Run r29, the sign-off of release 3.1 on commit 55f8f5b, rebuilt
the routed DEF and every view but the GDS byte for byte as run r27 (release
3.0) built them. The GDS is streamed again from that DEF. Figures come from
run r27 or run r29 as each table names, from the hand-off views, the sign-off
reports or the project's checks that ran inside the run.

The core is 2872.24 x 2211.36 um and lies 10.12 um inside the die on each
side. Measured as the floorplan stage measures it, with flops at their scan
twins and the spare cells counted in, the cells and macros fill 45.32% of
the core less the keep-out, and 45.42% on the scanned netlist with the
``scan_en`` tree of the scan stage (:doc:`area`).
The 47.0% given in the record of release 2.0 is a figure of the layout, which
counts the taps and the cells of placement repair.

Views
-----

``make handoff`` writes the views from the signed-off database ``13_eco`` into
``build/flrx/handoff/`` and then runs ``make handoff-check``. ``make signoff``
writes the same views and runs the check beside the sign-off. The router
writes the LEF and both netlists in one session, each timing model with the
SPEF of its corner in a session of its own, and each SDC in a session of its
own. The GDS is built by ``flow/gds.py`` with KLayout from the DEF and the
kit's layouts.

========================  ================================================  ================================================
file                      content                                           left out
========================  ================================================  ================================================
``flrx.gds``              the whole layout with the kit's cell and SRAM     placement and routing blockages
                          layouts, metal fill, pins on the pin and
                          drawing purposes
``flrx.lef``              outline, 221 signal pins with their antenna       every inner shape, since each layer in use is
                          areas, supply straps, obstructions                obstructed over the die (see Keep-out)
``flrx.v``                netlist of cells and SRAM macros                  fill and tap cells, supply connections
``flrx.pg.v``             netlist with ``VPWR`` and ``VGND`` connections    fill cells
``flrx.func.sdc``         ``func`` constraints of the 83.3 MHz grade as     the flow's helper script and sourced files
                          plain SDC
``flrx_100mhz.func.sdc``  ``func`` constraints of the 100 MHz grade         as for ``flrx.func.sdc``
``flrx.shift.sdc``        ``shift`` constraints as plain SDC                as for ``func``
``flrx.capture.sdc``      ``capture`` constraints as plain SDC              as for ``func``
``flrx.slow.spef``        parasitics of every net, the kit's maximum rules
``flrx.fast.spef``        parasitics of every net, the kit's minimum rules
``flrx_slow.lib``         timing model of ``func`` at ss, 100 C, 1.60 V     ``shift`` and ``capture``, driving cells,
                                                                            exceptions that name
                                                                            a ``-to`` or ``-through`` point
``flrx_fast.lib``         timing model of ``func`` at ff, -40 C, 1.95 V     as for ``flrx_slow.lib``
``flrx_100mhz_slow.lib``  timing model of ``func`` of the 100 MHz grade     as for ``flrx_slow.lib``
                          at ss
``flrx_100mhz_fast.lib``  timing model of ``func`` of the 100 MHz grade     as for ``flrx_slow.lib``
                          at ff
========================  ================================================  ================================================

Speed grades
~~~~~~~~~~~~

One layout serves both grades. The GDS, the LEF, the netlists, the SPEF files
and the test constraints are the same for both. The chip uses
``flrx.func.sdc`` with ``flrx_slow.lib`` and ``flrx_fast.lib`` for a part
whose core clock runs at 83.3 MHz (12 ns), and ``flrx_100mhz.func.sdc`` with
``flrx_100mhz_slow.lib`` and ``flrx_100mhz_fast.lib`` for a part at 100 MHz
(10 ns). In both ``cfg_clk`` is the core clock divided by two, with rising
edges aligned. On a trial layout of this flow the two slow models differed
only in the minimum period that they record for ``core_clk`` and
``cfg_clk``, and every delay, setup and hold arc was equal.

Each timing model is written with only its own corner loaded. With both
loaded, the fast model would take the slow clock-to-output and hide hold
misses at the chip level. The driving cells of the constraints are left out
of these sessions, or the model would count the port driver into every arc.
The router leaves out of the models the exceptions that name a ``-to`` or
``-through`` point, which are the bounds on the stop acknowledges and between
the crossing clocks. The models therefore time those paths as ordinary paths
and are tighter than the constraints there. Both models read the SRAMs'
typical view, the only one the kit has.

The constraints are read in a session with the slow corner and the slow
parasitics and written back by the router, so every query, loop and helper
call of ``constraints/*.sdc`` appears as a plain SDC command. Port delays
count from the clock arrival at one register of the block
(``-reference_pin``), which is the register nearest the mean arrival of its
clock at ss, as the port budgets of :doc:`specification` (Port budgets)
require. The files keep the ``buf_4`` driving cells, the 20 fF loads, the
derates and the case analysis of each mode, and they time the block on its
own.

Both netlists instantiate ``sky130_fd_sc_hd`` cells and the three
``sky130_sram_macros`` masters, whose models and layouts come from the kit.
They contain the bank clock gates and the copies that the clock stage makes of
them (see Clock gates).

Equivalence
-----------

The hand-off netlist is proved equal to the RTL as a chain of two links, and
``make signoff`` runs both.

=====  ======================================  ===================================  ==============================================
link   netlist                                 reference                            run by
=====  ======================================  ===================================  ==============================================
1      synthesized netlist (``synth.v``)       RTL                                  ``make equiv-synth``, also in CI
2      netlist of the routed layout            synthesized netlist                  the sign-off's ``equiv`` check, which fails on
       (``13_eco``), as handed off                                                  any undecided point
=====  ======================================  ===================================  ==============================================

Both links leave ``scan_out`` out, and the sign-off's check compares the
functional mode only, with ``scan_en`` and ``scan_mode`` at 0. The scan
chains are covered by the scan shift simulation of the netlist instead. CI
also runs ``make equiv-synth-bad``, which must find the synthesized netlist
with the gate behind ``s_axil_awready`` swapped not equivalent.

=====================================  ==============================
item of the ``equiv`` check, run r29   result
=====================================  ==============================
ports                                  the same port bits
outputs                                96 of 96 proved equal
registers' next states                 11,025 of 11,025 proved equal
registers' clocks and edges            11,008 of 11,008 proved equal
registers' resets and sets             11,008 of 11,008 proved equal
macro inputs                           532 of 532 proved equal
=====================================  ==============================

In run r29 both links passed inside ``make signoff``. The sign-offs of both
grades ran the ``equiv`` check on the same netlist and gave the same items. A
direct comparison of the hand-off netlist with the RTL (``make equiv-final``)
gave no answer in run r17. It found no relation between the registers of the
two netlists and listed gate copies without a partner, so it is not part of
the chain.

Checks
------

``make handoff-check`` runs ``scripts/check_handoff.py`` on the hand-off folder
and then reads each SDC in OpenSTA with the kit's Liberty files and ``flrx.v``.
An item that cannot run fails.

=========================  ==========================================================
item                       passes when
=========================  ==========================================================
``view/*``                 each of the fourteen files exists and is not empty
``netlist/*``              ``flrx.v`` has no supply port and no fill cell, and
                           ``flrx.pg.v`` has the same signal ports, ``VPWR`` and
                           ``VGND`` and no fill cell
``lef_pins``               every port of the netlist is a LEF pin with a shape and the
                           same direction, and every signal pin is a port
``lef_supply``             ``VPWR`` and ``VGND`` are power and ground pins on met5 only
``keepout_lef``            met1 to met4 are obstructed, and no obstruction below met5
                           and no signal pin enters 250 x 200 um at the north-east
                           corner of the outline
``keepout_gds``            the GDS holds only met5, its fill and the cell boundary in
                           that corner
``liberty_pins/*``         each model has the one cell ``flrx`` with every port in its
                           direction, both supply pins and its corner's voltage and
                           temperature
``spef/*``                 each SPEF is of ``flrx``, has nets and lists every port
``standalone/*``           every command of each SDC is an SDC command, with no
                           ``source`` line, no Tcl variable and no absolute path
``pin_table``              every signal pin of the LEF has exactly the direction, layer
                           and rectangles of its rows in ``flow/pin_table.csv``, and
                           every row names a pin of the LEF
``pin_map``                :doc:`integration_pins` matches the LEF
OpenSTA read               each SDC reads with every query matched, and
                           ``check_setup`` reports nothing but the clock pins
                           of spare flops as unclocked
=========================  ==========================================================

In run r29 the check passed inside ``make signoff`` (32 items). The
``pin_table`` item found all 221 signal pins as in ``flow/pin_table.csv``, and
OpenSTA read the ``func`` constraints of both grades with their four clocks
and the ``shift`` and ``capture`` constraints with ``scan_clk``, with nothing
unclocked but the spare flops.

``make handoff-check-bad``, which CI runs, passes only when the check fails
on the view folder ``tests/cases/handoff_bad``. That folder lacks the GDS and
the fast model, its LEF lacks ``irq``, has ``core_rst_n`` 9.2 um east of the
row in the folder's own pin table and obstructs the keep-out, its slow model
lacks ``status_lock[1]`` and its ``func`` constraints source a file and call
the helper. The target adds a line naming the checkout's own path to the
``shift`` constraints and requires a failure for each of these faults, with
``core_rst_n`` named by the ``pin_table`` item. OpenSTA must also refuse the
``func`` constraints of that folder.

Pins
----

Pins lie on the edge that their interface faces. :doc:`integration_pins` is
generated from the LEF and gives the position of every port.

The pin map is fixed from release 1.1 (commit 2984720) on, and release 2.2
keeps it. The flow places every signal pin from ``flow/pin_table.csv``, which
is generated from the LEF of release 1.1, and the ``pin_table`` item of the
hand-off check fails on a pin that has moved, changed shape, gone or been
added. A later release keeps this pin map unless its release note says
otherwise.

=====  =====  ====  ==================================================================
edge   layer  pins  ports
=====  =====  ====  ==================================================================
south  met2   124   ``s_axil_*``, ``cfg_*``, ``core_clk``, ``core_rst_n``,
                    ``core_stop_*``, ``scan_clk``, ``status_lock``, ``irq``
west   met3   32    ``sample_*``, ``smp_*``
north  met2   18    ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``, in the
                    west half
east   met3   47    ``m_axis_*``, ``rec_*``
=====  =====  ====  ==================================================================

Clocks, resets and stop
-----------------------

The chip drives ``core_clk``, ``cfg_clk``, ``smp_clk`` and ``rec_clk`` at the
periods given in :doc:`interface` (Clocks and resets). ``cfg_clk`` must be
``core_clk`` divided by two with rising edges aligned, because the block times
the paths between the two domains as synchronous. ``smp_clk`` and ``rec_clk``
may have any phase. Each clock passes the block's own scan mux and root gate,
so the chip drives it straight from its source.

Clock gates
~~~~~~~~~~~

The RTL gates register banks and SRAM ports with 249 bank clock gates, most
of them below the root gate of their domain. Each is the kit's latch-based
integrated clock gate (``sdlclkp``) in the wrapper ``rtl/clock_gate.sv``,
with ``scan_en`` as its test enable. Where a gate alone holds a register,
the register has no hold path of its own, so the gate enable is functional
and ``scan_en`` must stay low in functional use. ``clk1`` of the four
32x256 macros is not gated.

The clock stage splits each bank into groups of at most 16 registers,
spanning at most 100 um and loading the gate with an estimated 38 fF at
most. The gate from the RTL drives the first group, and every further group
gets a copy with the same enable and test enable, named after the gate
(``u_gate_1`` and so on). :doc:`units/clock_tree`
describes the trees and :doc:`power` the gates with their banks.

==============================  ======================================  =====
clock gate cells, run r27       cells in ``flrx.v``                     count
==============================  ======================================  =====
root gates, one per domain      ``sdlclkp_4``                           4
bank gates from the RTL         249 ``sdlclkp_4``                       249
copies of bank gates            1,958 ``sdlclkp_4``, 3 ``sdlclkp_1``    1,961
==============================  ======================================  =====

Insertion delay
~~~~~~~~~~~~~~~

The timing models carry the insertion delay of each domain as its clock tree
paths. A chip tree that is balanced against the block uses these values. The
table gives them for an ideal edge at the pin and without derates, with the
pin load of each clock in the slow model, as read from the models of both
grades of run r29, which give the same values. The models are those of
``func`` and carry no tree path for ``scan_clk``.

=============  ====================  ====================  ==================
clock          ss, rise (ns)         ff, rise (ns)         pin load, ss (fF)
=============  ====================  ====================  ==================
``core_clk``   2.57 to 2.97          0.88 to 1.04          5.6
``cfg_clk``    1.66 to 1.83          0.57 to 0.63          5.1
``smp_clk``    1.65 to 1.85          0.58 to 0.62          134.3
``rec_clk``    1.06 to 1.19          0.36 to 0.40          69.8
``scan_clk``   none                  none                  9.2
=============  ====================  ====================  ==================

The ``smp_clk`` and ``rec_clk`` pins have the largest loads of the clock
pins, because each drives the wire to its mux directly, with no buffer
beside the port. The ``smp_clk`` load is the larger, since its mux and root
gate stand about 610 um east and 150 um south of the pin. In run r23
(release 2.2) a clock buffer beside the port held that pin at 5.6 fF. In
release 2.1 the pin drove the wire itself, as in run r29, and loaded the
chip's driver with 120.1 fF. The chip's driver adds its own delay into the
pin load, and the tree paths of an ideal edge do not contain it. The
constraints drive every input, the clocks included, with ``buf_4``.

The project's figures check measures the latest sink of each domain on the
routed layout at ss, with the late derate of 5% and every register, gated or
not, included. The insertion limit is 3.5 ns, of which the figures keep
3.35 ns for ``core_clk`` and 3.4 ns for ``scan_clk`` from its port, and the
skew limit is 0.6 ns.

=====================================  ===============  ===============
clock, routed, ss, run r27             insertion (ns)   skew (ns)
=====================================  ===============  ===============
``core_clk``                           3.168            0.419
``cfg_clk``                            1.970            0.180
``smp_clk``                            2.622            0.207
``rec_clk``                            1.621            0.137
``scan_clk`` in ``shift``, from its    3.312            0.545 (spread
port                                                    over its sinks)
=====================================  ===============  ===============

Resets and stop
~~~~~~~~~~~~~~~

A domain's reset may be asserted at any time and for any length, and resets
of different domains need not be related. The block synchronizes each release
on its own. A clock is stopped only through its ``*_stop_req`` pin, and the
chip may stop the source clock only after ``*_stop_ack`` has risen. A request
stays high until its acknowledge has risen, and rises again only after the
acknowledge has fallen.
``smp_stop_req`` must be raised before a front-end retune stops ``smp_clk`` at
its source, so that the first sample after the retune carries the gap flag.
The ports and their behaviour while a domain is stopped or reset are given in
:doc:`interface` (Clock stop, Reset of one domain). The constraints treat the
stop requests, the acknowledges and the resets as asynchronous, each bounded
to one period of its domain.

Scan test
~~~~~~~~~

In functional use ``scan_mode``, ``scan_en``, ``scan_clk`` and ``scan_in``
must be tied low. ``scan_mode`` is static, and changes only while every clock
is low, since the clock muxes are plain multiplexers and a change while a
clock runs can cut a pulse short. The test protocol is given in
:doc:`specification` (Scan test). In short, the tester holds ``scan_mode``
high and the functional clocks low for the whole test and keeps the resets
released. A pattern is loaded with ``scan_en`` high and 2,039 pulses of
``scan_clk`` (40 ns), captured with ``scan_en`` low and exactly one pulse,
and unloaded while the next one is loaded. The eight chains run from
``scan_in[i]`` to ``scan_out[i]``, with five lockup latches where a chain
passes from one clock tree to another. The tester changes ``scan_in``,
``scan_en`` and the functional inputs between 3.5 ns and 16 ns after a
rising edge at the ``scan_clk`` port, strobes ``scan_out`` from 27.5 ns after
its edge to the next edge, does not strobe the functional outputs, and
changes the resets only at a falling edge. The SRAMs are clocked at every
shift edge, so a scan test destroys their content. For pattern generation
they are black boxes with unknown outputs. The capture is a stuck-at capture
at 25 MHz. At-speed capture on the functional clocks is not provided.

The block has three sets of constraints, one for each mode:

====================  ================================================  ==================================================
file                  holds                                             times
====================  ================================================  ==================================================
``flrx.func.sdc``     ``scan_mode``, ``scan_en``, ``scan_in`` and       the four functional clocks and their ports
                      ``scan_clk`` at 0
``flrx.shift.sdc``    ``scan_mode`` and ``scan_en`` at 1, the           ``scan_clk`` on every tree, the scan ports, the
                      functional clocks at 0                            functional inputs and the resets from ``scan_clk``
``flrx.capture.sdc``  ``scan_mode`` at 1, the functional clocks at 0    as ``shift``, and ``scan_en`` from ``scan_clk``
                                                                        with the 16 ns budget, to every scan enable and
                                                                        test enable
====================  ================================================  ==================================================

In ``capture`` every path between registers runs on ``scan_clk``, the paths
between the four functional domains and to and from the SRAMs included, with
no clock group and no exception between registers. The functional outputs are
bounded to one period with no hold check in ``shift`` and ``capture``.

The test-mode constraints time the functional inputs from ``scan_clk`` with
the 16 ns budget of the scan inputs, and they do not hold them at 0 by case
analysis. Held at 0, the inputs made some gate enables constant (the
AXI4-Lite address and data registers, the sample FIFO input register), and
OpenSTA then took those gates as closed although ``scan_en`` is 1. Chip-level
test constraints should time these inputs in the same way, or registers of
the block lose their clock in the timer (:doc:`units/constraints`).

Spare cells
-----------

The block holds clusters of spare cells for metal-only changes. Every
cluster has the same 15 cells, named ``spare_<cluster>_<role>``, with the
clusters numbered from 0 in order of their sites from south to north.

=============  =============================  =======================================
role           cell (``sky130_fd_sc_hd__``)   function
=============  =============================  =======================================
``flop0``,     ``sdfrtp_1``                   scan flop with asynchronous reset, as
``flop1``                                     used in the core
``inv0``,      ``inv_2``                      inverter
``inv1``
``buf0``,      ``buf_2``                      buffer
``buf1``
``nand2``      ``nand2_1``                    2-input NAND
``nor2``       ``nor2_1``                     2-input NOR
``and2``       ``and2_1``                     2-input AND
``or2``        ``or2_1``                      2-input OR
``xor2``       ``xor2_1``                     2-input XOR
``mux2``       ``mux2_1``                     2-input multiplexer
``aoi21``      ``a21oi_1``                    AND-OR-invert (AOI21)
``oai21``      ``o21ai_1``                    OR-AND-invert (OAI21)
``tie``        ``conb_1``                     tie cell
=============  =============================  =======================================

Every input of a cluster, the flops' ``CLK``, ``D``, ``SCD``, ``SCE`` and
``RESET_B`` included, is on the net ``spare_<cluster>_tie_lo``, which the
``LO`` output of the cluster's tie cell drives. The flops are therefore held
cleared and are never clocked. No output is connected. The spare flops are in
no scan chain and on no clock tree.

The clusters stand among the registers, so that every register is within
150 um of a complete cluster. None is placed in the keep-out or within 12 um
of an SRAM or of the core edge. The layout picture marks them in green, and
:doc:`units/floorplan` (Spare clusters) describes how the sites are chosen.

================================================  ================================
spare cells, run r27                              value
================================================  ================================
clusters                                          69
spare cells                                       1,035, none in use
share of the instances placed in placement        1.90%
farthest register from a complete cluster         139.6 um (floorplan check, on
                                                  the placement)
================================================  ================================

A metal-only change uses a spare cell as follows:

* The cell's inputs are disconnected from the tie net. They and its output
  are then connected to the logic by new wires and vias, with no change to
  the layers below the metal. The other inputs of the cluster stay on the
  tie net.
* A spare flop also has its ``CLK`` connected to a leaf net of its domain's
  clock tree and its ``RESET_B`` to the domain's synchronized reset, or to
  the cluster tie cell's ``HI`` output for a register without a reset. Its
  ``SCD`` and ``SCE`` stay tied low, because the flop can be taken into a
  scan chain only by a later release. A used cell keeps its spare name, and
  the summary of the change maps each used flop to its register.
* The spare cells are found by the prefix ``spare_`` in the netlist or the
  DEF. A spare cell is unused only while every input is on its cluster's tie
  net and no output drives a load, and the project's checks treat every other
  cell, whatever its name, as ordinary logic.

Both hand-off netlists contain the spare cells and their tie nets. The cells
drive nothing and reach no port, so they add no arc to the timing models and
no pin to the LEF. The sign-off configuration has no entry for them, and the
sign-offs of run r27 passed with them in place.

Keep-out
--------

The keep-out spans the last 250 um of the core in x and the last 200 um in y
and reaches out to the die edge, so in block coordinates it runs from
(2632.36, 2022.24) to (2892.48, 2233.12) um. It holds no cell and no shape
below met5. Two met5 straps of each supply net cross it, ``VPWR`` at y =
2035.88 and 2135.88 um and ``VGND`` at y = 2085.88 and 2185.88 um.

In the LEF, the obstructions of every layer below met5 leave this corner
open, and met5 stays obstructed over the whole die because of the straps. The
kit's technology LEF defines no overlap layer, so the outline in the LEF is the
full rectangle and the chip floorplan must allow the fuse bank to overlap it
in this corner.

Supply grid
-----------

The supply nets are ``VPWR`` and ``VGND``, and the SRAM supplies ``vccd1`` and
``vssd1`` are joined to them inside the block. The grid is built by
``flow/pdn.tcl``.

=====  ===========  ==========  ==========  =============================================
layer  direction    width (um)  pitch (um)  use
=====  ===========  ==========  ==========  =============================================
met1   east-west    0.48        2.72        cell rails along the rows
met4   north-south  1.6         150         one pair of straps every 150 um, stopping at
                                            the macros and the keep-out
met5   east-west    3.2         100         block pins, across the cells and the SRAMs
=====  ===========  ==========  ==========  =============================================

The block's supply pins are its 22 ``VPWR`` and 22 ``VGND`` met5 straps, each
3.2 um wide and running from x = 10.12 to 2882.36 um. The ``VPWR`` straps are
centred at y = 35.88 + 100 k um and the ``VGND`` straps at y = 85.88 + 100 k um,
for k = 0 to 21. The chip grid connects to these straps on met5, since the
block has no supply pin on any other layer.

The specification limits the static drop to 3% of the supply (54 mV) on each
rail over the whole chip, and the drops of the chip grid and of the block add.
The sign-off feeds each net with ideal supplies on its 22 met5 straps. The
drop rests on the power of the same run, so it is an estimate as well.

=====  ==============================  ==============================  =============================
rail   worst static drop, 83.3 MHz     worst static drop, 100 MHz      place
=====  ==============================  ==============================  =============================
VPWR   4.72 mV, 0.262% of 1.8 V        5.66 mV, 0.315% of 1.8 V        ``core_trunk_tap_11_delay9458``
VGND   3.64 mV, 0.202% of 1.8 V        4.36 mV, 0.242% of 1.8 V        ``core_trunk_tap_1``
=====  ==============================  ==============================  =============================

The figures are those of run r27. At 100 MHz the block uses 10.5% of the
budget and leaves 48.3 mV (2.69% of the supply) to the chip grid up to the
straps.

Power and estimates
-------------------

The SRAMs have typical views only, so every figure that depends on their
timing or power is an estimate. Power is taken at the typical corner on the
workload run of the testbench, with the activity of the final netlist. The
SRAM power is the part that their Liberty gives plus 4.0 mW per macro that is
stated outside it, 40.0 mW for the ten macros.

=================================  ===========  ===========  =====================================
group, typical corner, run r27     83.3 MHz     100 MHz      basis
=================================  ===========  ===========  =====================================
clock network                      18.82        22.38        cell Liberty
registers                          5.12         5.77         cell Liberty
combinational                      5.04         5.49         cell Liberty
SRAMs, from their Liberty          9.71         11.04        estimate, typical-only SRAM models
SRAMs, stated                      40.00        40.00        stated, 4.0 mW per macro
total                              78.70        84.69        estimate, holds the SRAM power
=================================  ===========  ===========  =====================================

Leakage is 0.13 mW of the total. The goals of each grade are at most 126 mW
in all and at most 43 mW for the clock network and the registers together,
which draw 23.95 mW at 83.3 MHz and 28.15 mW at 100 MHz. The activity comes
from a simulation without cell delays, so glitch power is left out.

The sign-off times every path that touches an SRAM from the typical view at
each corner, with the SRAM cell delays derated by 10% instead of 5%, and
takes the slack of those paths as estimates. The SRAM arcs of both timing
models come from the same typical view. The clock trees contain no SRAM
delay, but the SRAM clock pins load them with their typical capacitance at
every corner.

===========  ==========================  ===================  =============================
mode         setup, worst (ns)           hold, worst (ns)     recovery, worst (ns)
===========  ==========================  ===================  =============================
``func``     +0.678 at 10 ns, +2.618     +0.099 (ff)          +5.530 (ss) at 10 ns
             at 12 ns (ss)
``shift``    +11.249 (ss)                +0.062 (ff)          not read for this table
``capture``  +11.249 (ss)                +0.062 (ff)          not read for this table
===========  ==========================  ===================  =============================

The figures are those of run r27; the recovery figure is that of ``make
recovery-removal``, whose worst removal in ``func`` is +0.109 ns at ff.

Slack is the worst over the ss, tt and ff corners, with the corner in
parentheses. Paths through the SRAMs are estimates as above.
