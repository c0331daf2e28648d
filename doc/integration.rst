Integration
===========

``flrx`` is delivered to the chip as a hard block of 2892.48 x 2233.12 um in
sky130hd. Its signals and its own wiring use met1 to met4, its supply pins are
met5 straps, and a corner of 250 x 200 um is kept free for the front end's
trim fuse bank. The ports and registers are specified in :doc:`interface`.
The figures on this page come from the layout signed off in run r08 (flow
and RTL of commit dccfd85), from its views and from its sign-off report,
unless a figure names another run. Release 2.0 (run r17, commit 5472391)
keeps the outline, the pin map, the keep-out, the supply straps and the views
of 1.1; its own figures are gathered under Release 2.0 below.

Release 2.0
-----------

==================================  ===========================================
figure, run r17                     value
==================================  ===========================================
``core_clk`` insertion, ss / ff     3.213 / 1.139 ns (derates included)
``scan_clk`` insertion from its     3.311 / 1.146 ns, spread 0.556 / 0.202 ns
port, ss / ff
setup slack ``func``, ss            +1.062 ns (estimate through the SRAMs)
hold slack ``func``, ff             +0.100 ns (estimate through the SRAMs)
power, typical corner               78.69 mW (estimate, SRAM power from the
                                    typical view and 4.0 mW per macro stated)
static IR drop, worst rail          4.50 mV, 0.250% of 1.8 V (estimate)
spare clusters                      67, 1,005 cells, 1.88% of the placed
                                    instances, every register within 140.4 um
                                    of one (placement)
==================================  ===========================================

The clock gates of 2.0 sit inside the block, below each domain's root gate,
with ``scan_en`` as their test enable. In ``shift`` the chip holds
``scan_en`` high, which opens every gate. The hand-off ``shift`` SDC times
the functional inputs from ``scan_clk``; it no longer holds them at 0, since
held at 0 some gate enables were constant and OpenSTA then took those gates
as closed (:doc:`units/constraints`).

Views
-----

``make handoff`` writes the views from the signed-off database ``13_eco`` into
``build/flrx/handoff/`` and then runs ``make handoff-check``. The router
writes each view in a session of its own. The GDS is built by ``flow/gds.py``
with KLayout from the DEF and the kit's layouts.

====================  ================================================  ================================================
file                  content                                           left out
====================  ================================================  ================================================
``flrx.gds``          the whole layout with the kit's cell and SRAM     placement and routing blockages
                      layouts, metal fill, pins on the pin and
                      drawing purposes
``flrx.lef``          outline, 221 signal pins with their antenna       every inner shape, since each layer in use is
                      areas, supply straps, obstructions                obstructed over the die (see Keep-out)
``flrx.v``            netlist of cells and SRAM macros                  fill and tap cells, supply connections
``flrx.pg.v``         netlist with ``VPWR`` and ``VGND`` connections    fill cells
``flrx.func.sdc``     ``func`` constraints as plain SDC                 the flow's helper script and sourced files
``flrx.shift.sdc``    ``shift`` constraints as plain SDC                as for ``func``
``flrx.slow.spef``    parasitics of every net, the kit's maximum rules
``flrx.fast.spef``    parasitics of every net, the kit's minimum rules
``flrx_slow.lib``     timing model of ``func`` at ss, 100 C, 1.60 V     ``shift``, driving cells, exceptions that name
                                                                        a ``-to`` or ``-through`` point
``flrx_fast.lib``     timing model of ``func`` at ff, -40 C, 1.95 V     as for ``flrx_slow.lib``
====================  ================================================  ================================================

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

Checks
------

``make handoff-check`` runs ``scripts/check_handoff.py`` on the hand-off folder
and then reads each SDC in OpenSTA with the kit's Liberty files and ``flrx.v``.
An item that cannot run fails.

=========================  ==========================================================
item                       passes when
=========================  ==========================================================
``view/*``                 each of the ten files exists and is not empty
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

``make handoff-check-bad`` passes only when the check fails on the view folder
``tests/cases/handoff_bad``. That folder lacks the GDS and the fast model, its
LEF lacks ``irq``, has ``core_rst_n`` 9.2 um east of the row in the folder's
own pin table and obstructs the keep-out, its slow model lacks
``status_lock[1]`` and its ``func`` constraints source a file and call the
helper. The target adds a line naming the checkout's own path to the ``shift``
constraints and requires a failure for each of these faults, with
``core_rst_n`` named by the ``pin_table`` item. OpenSTA must also refuse the
``func`` constraints of that folder.

In run r08 the check passed 22 of its 23 items and failed the pin map, which
still gave the pins of the 1.0 layout, so the OpenSTA reads did not run. With
the pin map generated again from the LEF of r08, the check run afterwards on
the same views passed all 23 items, and both OpenSTA reads passed. On the bad
folder the check failed nine items, the seven planted faults and the two that
follow from the missing files, and OpenSTA stopped at the helper call. The bad
folder was not run again for r08.

The ``pin_table`` item was added after release 1.1. Run on the views of
release 1.1 (run r09) with ``flow/pin_table.csv``, the check passed all 24
items and both OpenSTA reads passed. On the bad folder it failed ten items, among them ``pin_table`` with
``core_rst_n`` moved and ``irq`` missing.

Pins
----

Pins lie on the edge that their interface faces. :doc:`integration_pins` is
generated from the LEF and gives the position of every port.

The pin map is fixed from release 1.1 (commit 2984720) on. The flow places
every signal pin from ``flow/pin_table.csv``, which is generated from the LEF of
that release, and the ``pin_table`` item of the hand-off check fails on a pin
that has moved, changed shape, gone or been added. A later release keeps this
pin map unless its release note says otherwise.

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

In run r11, the sign-off of release 1.2, there are 70 clusters, or 1,050 spare
cells, 1.92% of the 54,656 instances placed in the placement stage. The
clusters stand among the registers, so that every register is within 150 um
of a complete cluster (142.1 um at worst, on the placement and on the routed layout). 65 of them lie in
the central band, over the psync, FFT and tracker logic in the west and the
centre and the decoder and RS logic in the east, and five lie in the south
band. None is placed in the keep-out or within 12 um of an SRAM or of the
core edge. The layout picture marks them in green, and
:doc:`units/floorplan` (Spare clusters) describes how the sites are chosen.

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
no pin to the LEF. The sign-off configuration has no entry for them, and
the whole sign-off of release 1.2 (run r11) passed with them. The spare
cells draw 5.3 nW, all of it leakage, at the typical corner in that run.

Clocks, resets and stop
-----------------------

The chip drives ``core_clk``, ``cfg_clk``, ``smp_clk`` and ``rec_clk`` at the
periods given in :doc:`interface` (Clocks and resets). ``cfg_clk`` must be
``core_clk`` divided by two with rising edges aligned, because the block times
the paths between the two domains as synchronous. ``smp_clk`` and ``rec_clk``
may have any phase. Each clock passes the block's own scan mux and root gate,
so the chip drives it straight from its source.

The timing models carry the insertion delay of each domain as its clock tree
paths. A chip tree that is balanced against the block uses these values. They
are given here for an ideal edge at the pin and without derates. The sign-off
figure of the ``core_clk`` insertion at ss in run r08 is 3.203 ns, derates
included, against the limit of 3.5 ns. In ``shift`` the latest register is
3.299 ns from the ``scan_clk`` port at ss and 1.160 ns at ff, derates
included, against the same limit. The models are those of ``func`` and carry
no tree path for ``scan_clk``.

=============  ====================  ====================
clock          ss, rise (ns)         ff, rise (ns)
=============  ====================  ====================
``core_clk``   2.68 to 3.00          0.95 to 1.08
``cfg_clk``    1.54 to 1.73          0.52 to 0.62
``smp_clk``    1.66 to 1.72          0.59 to 0.61
``rec_clk``    1.23 to 1.38          0.41 to 0.49
=============  ====================  ====================

A domain's reset may be asserted at any time and for any length, and resets
of different domains need not be related. The block synchronizes each release
on its own. A clock is stopped only through its ``*_stop_req`` pin, and the
chip may stop the source clock only after ``*_stop_ack`` has risen.
``smp_stop_req`` must be raised before a front-end retune stops ``smp_clk`` at
its source, so that the first sample after the retune carries the gap flag.
The ports and their behaviour while a domain is stopped or reset are given in
:doc:`interface` (Clock stop, Reset of one domain). The constraints treat the
stop requests, the acknowledges and the resets as asynchronous, each bounded
to one period of its domain.

In functional use ``scan_mode``, ``scan_en``, ``scan_clk`` and ``scan_in``
must be tied low. ``scan_mode`` is static, since changing it while the clocks
run can cut a clock pulse short. For shift, ``scan_mode`` and ``scan_en`` are
held high, the functional clocks and inputs low and the resets released, and
the eight chains run from ``scan_in[i]`` to ``scan_out[i]`` on ``scan_clk``
(40 ns).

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
In run r08 the sign-off found a worst static drop inside the block of 1.96 mV
on ``VGND`` (0.109% of 1.8 V, at ``core_trunk_tap_1``) and 1.66 mV on ``VPWR``
(0.092%, at ``core_trunk_tap_14``). It fed each net with ideal supplies on
its 22 met5 straps and took 148.0 mW of total power. The block therefore uses
3.6% of the budget and leaves 52.0 mV (2.89% of the supply) to the chip grid
up to the straps.

Estimates
---------

The SRAMs have typical views only, so every figure that depends on their
timing or power is an estimate. The figures below are those of run r08.

==================================  ===========  ==============================================
figure                              value        basis
==================================  ===========  ==============================================
setup slack, ss                     +1.143 ns    estimate for paths through the SRAMs
hold slack, ff                      +0.099 ns    estimate for paths through the SRAMs
power, typical corner               148.0 mW     estimate, SRAM power from the typical view
static IR drop, worst rail          1.96 mV      estimate, from the power above
timing models at ss and ff          see above    SRAM arcs from the typical view at both corners
``core_clk`` insertion, ss          3.203 ns     no SRAM delay on the clock path
``scan_clk`` insertion, ss and ff   3.299 ns,    no SRAM delay on the clock path
                                    1.160 ns
==================================  ===========  ==============================================
