Clock trees, routing and hand-off
=================================

The back end takes the placed database ``8_place`` to a routed and filled
layout, its GDS and the views that chip integration needs. Each stage is a
script in ``flow/`` run by the router from the root of the repository. It
reads the database of the stage before it from ``build/flrx/`` and saves its
own database and DEF there, as the front of the flow does. The make rules are
in ``flow/backend.mk`` and use the same content hash, so a stage runs again
only when one of its inputs changes. Settings of the back end are kept by
stage in ``flow/backend.tcl``, together with the procedures that more than one
stage uses.

Every back-end session loads two corners: ``slow`` (ss, 100 C, 1.60 V) for
setup and ``fast`` (ff, -40 C, 1.95 V) for hold. The SRAMs have only a typical
view, which both corners read. The derates come from the constraints (5 % on
cells and nets, 10 % on the SRAMs). Once the trees exist, each session sets
``::clock_tree_built`` before it reads the constraints, so that clocks are
propagated and the port budgets follow the trees.

The placement stage (:doc:`floorplan`) legalizes the global placement once,
adds the spare clusters, and then repairs and legalizes again. The gates, tie
cells and tie nets of the clusters are set dont_touch, so no repair of the
back end resizes or removes them. The spare flops are left free, because the
tree builder stops on a flop that is kept. Their clock pins are on the tie
net, so no tree reaches them, and the scan chains, stitched before the
clusters exist, do not include them.

Stages
------

==============  ==============================  ===============================================
stage           scripts                         work
==============  ==============================  ===============================================
``9_cts``       ``cts.tcl``, ``cts_shift.tcl``  port buffers, scan clock repeaters, clock
                                                trees, repair in ``func``, then scan port
                                                buffers, scan clock balance, limits and hold
                                                in ``shift``
``10_grt``      ``route.tcl`` (``grt``)         global routes, repair on them, antenna repair
``11_route``    ``route.tcl`` (``route``)       detailed routes, antenna check and second pass
``12_finish``   ``finish.tcl``, ``report.tcl``  filler cells, metal fill, checks, final files,
                                                extraction and timing in both modes
``13_eco``      ``eco.tcl``, ``report.tcl``     repair on the extracted layout, incremental
                                                routing, fill and checks again
gds             ``gds.py``                      GDS of ``13_eco`` with the kit's layouts
views           ``views.tcl``                   LEF, netlist, SDC per mode, SPEF and Liberty
                                                per corner
==============  ==============================  ===============================================

The make targets are ``cts``, ``grt``, ``route``, ``finish``, ``eco``,
``gds``, ``views`` and ``layout-picture``. The hand-off files are collected in
``build/flrx/handoff/``. A metal-only change adds a stage ``14_spare_eco`` on
the routed database of a release, made by the scripts in ``eco/`` (see
:doc:`metal_only_change`).

Clock trees
-----------

Each of the four domains enters through its clock mux and splits into the
ungated branch and the root gate (see Clock control). The tree builder
runs once under ``func.sdc`` on all four clocks. It balances the branch behind
each root gate against the ungated registers on the mux output, so the stop
controller, the reset synchronizer and the port shell are clocked at the
insertion delay of the gated tree. This makes the two branches one skew group,
and removal at the fast corner holds across them.

=========================  ===============================  =========================================
setting                    value                            reason
=========================  ===============================  =========================================
buffers                    ``clkbuf_4``, ``_8``, ``_16``    equal rise and fall, no inverters in the
                                                            tree
root buffer                ``clkbuf_16``
skew limit of the builder  0.45 ns                          The builder keeps about 0.23 ns of it in
                                                            reserve for routing. At 0.30 ns the core
                                                            tree was 0.8 ns later.
slew aim at the sinks      0.13 ns at ss                    Extracted slews came out 1.7 times the
                                                            builder's estimate, and sign-off allows
                                                            150 ps at the typical corner.
leaf clusters              24 sinks, 100 um                 Leaves of 40 sinks over 150 um reached
                                                            238 ps at the typical corner.
gate copies                bank gates only                  Every domain keeps its one root gate. A
                                                            bank gate is copied for each further group
                                                            of its registers (:doc:`clock_tree`).
clock muxes, root gates    ``dont_touch``                   Repair would size them for data slack.
=========================  ===============================  =========================================

The figures given as reasons in this section and the next come from runs on a
placement of an early netlist of 37,563 cells, which had the final clock
structure, pins and macros.

Four edits are made around the tree builder:

* The SRAM clock pins are taken off their nets before the trees are built.
  Otherwise the builder puts the macros on a tree of their own, clocked
  earlier than the registers. Afterwards each pin joins the leaf net of its
  own tree whose driver is nearest. A pin more than 100 um from every leaf
  driver gets a ``clkbuf_8`` of its own beside it, fed from the net above
  that leaf. Hung on the leaf itself, the long wire to such a pin slowed the
  clock edge at all the leaf's registers.
* The root buffer that the builder places between each clock port and its
  mux is removed, and the mux input is joined to the port net again. The mux
  stands beside its port, and the buffer cost 0.23 ns of insertion.
* Any mux output or gate output that still drives registers directly gets
  one clock buffer, because the builder can leave a branch of ten registers
  or fewer without a tree.
* ``scan_clk`` is a constant under ``func.sdc``, and repair in ``shift``
  leaves clock nets alone, so its feeds are built before the trees. The
  ``core_clk`` mux stands beside the port and shares the port net with one
  ``clkbuf_8`` only, because its tree is the longest and three
  ``clkbuf_16`` inputs on the port net made its scan input 0.08 ns later.
  That buffer drives one ``clkbuf_16`` for each of the other three muxes,
  which drives the wire to its mux on met3 and met4 at twice the spacing. A
  repeater costs 0.4 to 0.5 ns at ss, far more than the wire it splits, so
  a wire is cut only beyond 3 mm (``scan_clock_step``), and none is. On the
  two long feeds (2.44 mm to the ``smp_clk`` mux and 2.37 mm to the
  ``rec_clk`` mux) the repair of the ``shift`` session adds a second
  ``clkbuf_16`` beside the first, against the slew limit with the margin
  that it keeps for routing, and the antenna repair puts a ``buf_16`` before
  the ``rec_clk`` mux. The ``smp_clk`` mux then sees 0.62 ns of slew against
  the limit of 0.75 ns, and its feed takes 1.24 ns. With ``clkbuf_8``
  repeaters every 400 um, as in release 1.0, a stage took about 0.4 ns and
  the feeds 2.8 to 3.1 ns before any balancing.

Every port that switches gets a ``buf_4`` before the trees are built, because
sign-off asks for a buffer between each port and its logic. The scan ports
are constants in ``func``, where this is done, so the ``shift`` session
buffers ``scan_in`` and ``scan_out``. ``scan_clk`` gets no port buffer.

In ``shift``, ``scan_clk`` reaches each domain through that domain's mux and
tree, and every register is in the one ``scan_clk`` domain, so its insertion
from the port and its spread over all sinks are held to 3.5 ns and 0.6 ns.
The ``core_clk`` tree is the longest, at about 3.2 ns from its mux at ss, and
the other trees take 1.5 to 2.1 ns. The ``shift`` session of the clock stage
therefore puts ``clkbuf_2`` cells before the scan input of each other
domain's mux until the latest register of that domain is within one cell's
delay (0.17 to 0.18 ns at ss, driving the next cell or the mux) of the
latest ``core_clk`` register, and never
past it. The ``shift`` pass of the ECO does the same on the extracted
parasitics, and takes a cell out again where a domain has come out later
than the core. Balancing on the mean arrival to within 0.3 ns, as in release
1.0, let a small domain with a wide tree end after the core. The functional
clocks do not pass these cells.

``scan_mode`` is a constant in every mode, and ``scan_en`` in ``func`` and
``shift``, and repair leaves a net that never switches alone however slow it
is. Their case analysis is lifted while slew, capacitance and fanout are
repaired, and the constraints are then read again. The ``scan_en`` tree of the
scan stage is built again after the bank gate copies are made, on the final
places (see :doc:`floorplan`), and this tree is left to repair, which puts
repeaters on its long nets. Setup is repaired in ``func`` with a margin of
0.1 ns at ss. The second session of the stage reads ``shift.sdc``, repairs the
slew of the scan outputs and chain wires, balances the scan clock and then
repairs hold.

Hold is repaired for all three modes in one session that holds each mode with
a scene for each corner. ``func`` is loaded beside ``shift`` and hold is
repaired with a margin of 0.1 ns at both corners and a setup margin of 0.1 ns,
so that no hold cell takes setup below that margin in any loaded mode.
``capture`` is then loaded as well and hold is repaired again with the same
margins. The cells added in that second repair are those that capture alone
needs, and their names are written to ``9_cts.capture_hold.txt``. The stage
stops if any endpoint of a loaded mode still fails. The scan flops' setup and
hold checks on D do not depend on the scan enable in the cell library, so
``shift`` already times every register path of capture, those between
domains and those to and from the SRAMs included, and its repair pads them.
What capture adds are the paths from ``scan_en`` to the scan enables and test
enables, which a buffer tree of four levels keeps far above their hold
requirement. Hold is never met by an exception.

The ``core_clk`` tree is a trunk of two roots and 22 taps built by
``flow/clock_trunk.tcl`` before the builder runs. Up to release 1.3 the
builder's leaf trees hung below each tap. In release 2.0 each tap drives
spokes, the spokes drive the bank clock gates and the leaf buffers of the
ungated registers, and the builder builds no ``core_clk`` tree. The tap clusters are started from
four orders of the sinks, and those with the least total distance are kept. The budget, the
figures of run r08 and the changes from 18 to 20 and to 22 taps are in
:doc:`clock_tree`. The routed insertion at ss with the late derate was
3.203 ns in run r08 with 18 taps and is 3.251 ns in run r11 (release 1.2), against the limit of 3.5 ns.

Routing
-------

Signals route on met1 to met4 and clocks on met3 and met4. The SRAM LEFs
carry no antenna values, so each input pin of an SRAM, the clock pins
included, is given a gate area of 0.06 um2 in the database before routing.
Without it the router would pass nets into the macros that break the antenna
rule in the layout. ``conb_1`` gets one site of padding on each side before
every legalization, because it breaks npc.2 beside some cells. ``and2_0`` is
barred from synthesis and repair for the same rule: in run r03 all five npc.2
faults were an ``and2_0`` abutting a mirrored ``buf_1``, ``o21ai_0`` or
``o21ai_1``.

The global router works against these capacity cuts:

=====  ==========
layer  adjustment
=====  ==========
met1   0.35
met2   0.20
met3   0.15
met4   0.10
=====  ==========

On a placement of an early netlist, 0.35 on met2 left 463 edges over after
the first global route, almost all on met2 in the channels between the macros
of the upper row, where the placer packs logic. At 0.20 that fell to 10 edges.
In run r08 the global route left 2 edges over, by one track each.

After the global route, slew and capacitance, setup and hold are repaired on
its parasitics inside an incremental routing session, and the moved cells are
legalized. Antennas are then repaired with ``diode_2`` cells at a ratio margin
of 30 %. The detailed router runs on met1 to met4 for at most 64 iterations.
If the antenna check still finds a violation after it, diodes are added again
and the router runs a second time.

Finish
------

The gaps in the rows are filled with ``fill_1`` to ``fill_8`` only. Decap
cells added after routing can break spacing to the wires. Metal fill follows
the platform's fill rules, over the core in two rectangles that leave out the
keep-out, where no met1 to met4 shape is allowed. The stage then checks the
antennas, the router's rules (``drt::check_drc``), the wiring and the supply
connections, and writes the database, the DEF, the netlist and a netlist with
supplies. These are written before any extraction, because extraction drops
the router's patches.

Parasitics are extracted with the kit's maximum rules for the slow corner and
its minimum rules for the fast one, and timing is reported in ``func``.
``report.tcl`` reports ``shift`` from the same parasitics in a session of its
own.

ECO
---

``13_eco`` repairs what is left on the routed database. It reads the
extracted parasitics of ``12_finish``, removes the filler cells and the metal
fill, and repairs the limits, setup and hold inside an incremental routing
session. Cells that the repair did not change are locked during legalization,
so only new and resized cells move. The detailed router then routes the
touched nets, and the finish steps run again. There are three passes, the
first from ``12_finish`` and each later one from the result of the one
before, each with the parasitics of the database that it reads, and each
loads all of its modes before anything changes. The ``func`` pass repairs
setup. The ``shift`` pass balances the ``scan_clk`` domains again, as described
under the clock stage, and repairs hold in ``shift`` and ``func``. The
``capture`` pass loads all three modes and repairs hold, and the cells that it
adds are written to ``13_eco.capture_hold.txt``. Before it repairs, it lists
the ends under the hold margin in each mode and corner, so that a cell added
for an end of ``shift`` or ``func`` left narrow by the routing of the pass
before is seen as such. Hold is mended only at the
ends under a margin of 0.1 ns, as in the clock stage. The margin also covers
the 0.047 ns by which port hold read better with several modes loaded, where
the port budgets take another reference register than in a session of one
mode.

GDS
---

``gds.py`` runs in a Python that has KLayout's module (``$PYTHON_EXE``). It
reads the DEF with the technology LEF and the cell and SRAM LEFs by absolute
path, replaces every cell by its layout from ``$PDK_ROOT``, and drops the
library cells that are not used. The layer map is written out in the script:

======================  ====================================
DEF object              GDS layer
======================  ====================================
wires and vias          drawing (20) and cut (44) purposes
top-level pins          pin (16), copied to drawing (20)
metal fill              ``cmm1`` to ``cmm5`` (36, 41, 34, 51,
                        59), datatype 28
======================  ====================================

The pins are copied to drawing because the router's wires can stop short of
a pin shape that has no metal under it.

Views
-----

``make handoff`` writes the hand-off views from ``13_eco`` into
``build/flrx/handoff/``, each in a session of its own, and checks them
(``make handoff-check``). :doc:`../integration` lists every view, how it is
made and what it leaves out. The ``views`` target also writes copies of the
SRAM LEFs with the gate area of each input pin (``*.antenna.lef``). The
sign-off configuration must name these copies as the LEFs of the SRAM
macros, or its antenna check leaves the SRAM inputs out.

Results
-------

The results below are those of run r08, made by ``make signoff`` with
``JOBS=10 THREADS=8`` on the flow and RTL of commit dccfd85. Timing is the
sign-off's, on the extracted parasitics of ``13_eco``. Register arrivals are
the late arrivals at the clock pins of the flops and SRAMs, with the late
derate, as ``make figures`` reports them. In ``shift`` the latest arrival is
counted from the ``scan_clk`` port. Figures that involve the SRAMs rest on
their typical-only views and are estimates.

========================================  ==================  ==================
figure                                    ss, max RC          ff, min RC
========================================  ==================  ==================
``func`` setup WNS (ns)                   +1.143              +4.300
``func`` hold WNS (ns)                    +0.363              +0.099
``func`` recovery / removal (ns)          +3.378 / +0.363     +8.751 / +0.099
``shift`` setup WNS (ns)                  +10.724             +15.887
``shift`` hold WNS (ns)                   +0.394              +0.102
``core_clk`` register arrivals (ns)       2.867 to 3.203      1.015 to 1.149
``cfg_clk`` register arrivals (ns)        1.667 to 1.871      0.566 to 0.669
``smp_clk`` register arrivals (ns)        1.897 to 1.954      0.663 to 0.686
``rec_clk`` register arrivals (ns)        1.522 to 1.684      0.504 to 0.589
``scan_clk`` latest arrival (ns)          3.299               1.160
========================================  ==================  ==================

==================================================  ============================
figure                                              value
==================================================  ============================
placed cells (no taps, fill or decap)               54,655
utilization of the placed cells and macros          47.8%
router violations                                   0
antenna violations                                  0
worst register clock slew, typical corner           94.6 ps
wire length                                         2.50 m
==================================================  ============================

The log of r08 gives no run time for the whole ``make signoff``.

Open items
----------

* The global route leaves a few edges over by one track, which the detailed
  router clears. Soft placement blockages over the channels between macros
  would keep the logic out of their mouths.
* The insertion margin of ``core_clk`` rests on the tree builder's choice of
  levels in each cluster. In r08 three clusters (taps 7, 10 and 12) take a
  depth of five, and in run r11 (release 1.2) three (taps 8, 12
  and 14) do.
