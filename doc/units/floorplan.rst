Floorplan and placement
=======================

The block is one flat core with the ten SRAM macros in two rows around a
central band of logic. Standard cells fill the bands between and around the
rows. A keep-out of 250 x 200 um in the north-east corner is left free of
cells and of met1 to met4 for the fuse bank of the front end. Signals route on
met1 to met4, and the power grid uses met4 and met5.

The flow is a small Tcl library in ``flow/``, one script for each stage, run
by the router from the root of the repository. Each stage reads the previous
stage's database from ``build/flrx/`` and saves its own database and DEF there.
``flow/settings.tcl`` holds every setting by stage, and ``flow/flow.mk`` holds
the make rules. A stage is run again only when the content of its inputs
changes, which is judged by a hash of the inputs. The tools that run each
step are listed in ``tools/README.rst``.

Stages
------

==================  =======================  ============================================================
stage               script                   work
==================  =======================  ============================================================
synthesis           (see ``tools/``)         netlist from ``rtl/`` at the slow corner, ``func.sdc``
``1_floorplan``     ``floorplan.tcl``        core size, rows, tracks, keep-out
``2_macros``        ``macros.tcl``           SRAM placement, row cutting, taps, tie cells
``3_pins``          ``pins.tcl``             pins by interface and side
``4_pdn``           ``pdn.tcl``              power grid
``5_scan_swap``     ``scan_swap.tcl``        flops swapped for scan flops
``6_scan_stitch``   ``scan_stitch.tcl``      first placement, chains stitched by location, scan_en tree
``8_place``         ``place.tcl``            timed global placement (``7_global_place``), first
                                             legalization, spare clusters, repair, detailed
                                             placement
trial tree          ``cts_trial.tcl``        ``core_clk`` tree in a scratch session, insertion delay
==================  =======================  ============================================================

The make targets are ``synth``, ``floorplan``, ``place``, ``modes``,
``cts-trial``, ``picture``, ``check-floorplan``, ``check-floorplan-bad`` and
``flow-ci``. The last runs the flow through placement, both modes and both
floorplan checks.

Stage checks
------------

The placement stage stops when any of the following holds, so a CI run of the
flow fails on it:

* ``check_setup`` reports anything in ``func`` (an unconstrained endpoint, a
  port without a delay, a missing clock or a loop). A list of unclocked pins
  that names only clock pins of spare flops is not a finding, because those
  pins are tied low. ``make modes`` makes the same check in ``shift``.
* A query in the constraints (``get_ports``, ``get_pins``, ``get_cells``,
  ``get_nets``, ``get_clocks``, ``get_lib_cells``) matches nothing.
* A macro is not fixed, is turned other than R0, MX, MY or R180, leaves the
  core, overlaps another macro or lies in a placement blockage.
* A supply net fails the grid connectivity check after detailed placement.

Outline
-------

Utilization is the area of the standard cells and the macros over the area of
the core less the keep-out, on the scanned netlist before placement. The core
is sized for 46% at an aspect of 1.3:1, wider east-west. Flops are counted at
the area of their scan twins because they are swapped after the floorplan.
Taps are not counted.

With the estimate of 0.40 mm2 of scanned cells and 2.31 mm2 of macros, the core
is (0.40 + 2.31) / 0.46 + 0.05 = 5.94 mm2, or 2.78 mm by 2.14 mm. The floorplan
script takes the cell area from the netlist, so the outline follows the design
as it grows. The first netlist of the complete design has 0.58 mm2 of cells
once scanned, which gives a core of 2.87 mm by 2.21 mm. The core is snapped to whole sites (0.46 um) and rows (2.72 um),
and the die has a margin of 10 um on each side.
From release 1.1 on the outline is kept, and the floorplan stage prints the
utilization of each new netlist against it. :doc:`../area` gives the figure
of each release by class and by unit, and ``make area`` fails above 46.00%.

Keep-out
--------

The keep-out spans the last 250 um of the core in x and the last 200 um in y,
and reaches out to the die edge. It holds a hard placement blockage and a
routing blockage on each of met1 to met4. The rows are cut back to its west
edge, so that no tap, cell or met1 rail is placed there. The met4 straps stop
at it, and the met5 straps may cross it.

Macros
------

Every macro is placed R0, MX, MY or R180, so that its met4 supply bars stay
north-south under the east-west met5 straps. Port 0 pins lie on the south and
west edges of an SRAM in R0, and port 1 pins on the north and east edges. MX
swaps north and south, MY swaps west and east.

=================  ======  ======  =====================================================
instance           row     orient  facing
=================  ======  ======  =====================================================
``window_ram0``    lower   R0      writes from the south band, reads to the central band
``window_ram1``    lower   R0      as above
``deint_ram1``     lower   R0      port 1 read by the Viterbi decoder to the north
``survivor_ram1``  lower   MX      port 0 to the decoder to the north
``window_ram2``    upper   MX      writes from the north band, reads to the central band
``window_ram3``    upper   MX      as above
``deint_ram0``     upper   MX      port 1 read by the Viterbi decoder to the south
``survivor_ram0``  upper   R0      port 0 to the decoder to the south
``psync_ram``      band    MY      port 0 east, towards the psync, FFT and tracker
``rs_ram``         band    R0      port 0 west, towards the decoder and RS logic
=================  ======  ======  =====================================================

The macros are found by the architecture's instance names and placed by
query. The two rows share four columns, in data-flow order from west to east,
60 um apart. The upper row must end west of the keep-out, so the width left
over west of it is split between the west edge and the gap to the keep-out.
With the estimated core that is 2530 - 2301.3 - 3 x 60 = 48.7 um, or about
24 um on each side, and with the first netlist's core about 68 um on each
side. Where a margin would be under 14 um, the column is set
flush with the core edge instead, because a shorter row would get no tap.

The south band, below the lower row, is 14% of the core height (about 300 um)
and holds the write logic of the lower SRAMs, the AXI4-Lite registers and the
status logic. The north band, above the upper row, is 4.8% (about 100 um) and
holds the write logic of the upper SRAMs. ``psync_ram`` and ``rs_ram`` are
centred in the central band, each 200 um in from its edge to leave a channel
for the FIFO and port logic beside the pins. Each macro's top edge is set
0.8 um above a multiple of 6.9 um for access to the SRAM pins. Only this
offset has been tried in this project. In run r08 the detailed router and
its checks on ``11_route`` and ``13_eco`` reported no violation, and the
sign-off found none of the 56,560 signal nets open, so every connected SRAM
pin was reached. Rows are cut with a 2 um halo around each macro.

Pins
----

The pin map is fixed from release 1.1 on. ``flow/pins.tcl`` places every
signal pin from ``flow/pin_table.csv``, which ``scripts/pin_table.py``
generated from the LEF of release 1.1 (commit 2984720). Each row gives the
layer, edge and rectangle of one pin shape, and the shape is drawn exactly so.
The stage stops when a port has no row, a row names no port or has another
direction, or a rectangle is off its edge. The pins are on met3 (east and
west) and met2 (north and south). On the ``2_macros`` database of run r09 the
stage wrote a ``3_pins.def`` equal byte for byte to that of run r09, and the
``4_pdn.def`` made from it was also equal.

In release 1.1 the pin placer put the pins within the regions below, one for
each interface, and the table keeps them where it put them. Each domain's
clock, reset and stop pins go with its interface.

=====================================================  ======  =============================================
ports                                                  edge    region
=====================================================  ======  =============================================
``sample_*``, ``smp_*``                                west    240 um centred on the central band
``m_axis_*``, ``rec_*``                                east    240 um centred on the central band
``core_clk``, ``core_rst_n``, ``core_stop_*``,         south   30 um at the middle of the edge
``scan_clk``
``s_axil_*``, ``cfg_*``                                south   from 260 to 20 um west of the middle
``status_lock``, ``irq``                               south   from 20 to 80 um east of the middle
``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``  north   west half
=====================================================  ======  =============================================

``core_clk`` enters at the middle of the south edge, so that the core tree
starts as close as it can to its farthest sinks. ``scan_clk`` enters beside
it, because in ``shift`` it drives the same tree through the ``core_clk`` mux,
and that tree leaves about 0.2 ns of the 3.5 ns insertion limit for the wire
from the port to the mux. From the north edge, as in release 1.0, the feed to
that mux alone took 2.9 ns at ss.

Power grid
----------

The supply nets are ``VPWR`` and ``VGND``. The SRAM supplies ``vccd1`` and
``vssd1`` are joined to them. The grid has met1 rails along the rows, met4
straps north-south and met5 straps east-west. The met5 straps are the block's
supply pins. Over each SRAM the met5 straps are joined to the met4 bars of its
supply ring by a macro grid. Core met4 straps stop at the macros and at the
keep-out.

=====  ======  ==========  =========  =======================================
layer  dir     width um    pitch um   use
=====  ======  ==========  =========  =======================================
met1   E-W     0.48        2.72       cell rails
met4   N-S     1.6         150        rails to met5, one pair every 150 um
met5   E-W     3.2         100        block pins, across cells and SRAMs
=====  ======  ==========  =========  =======================================

The grid is sized for a static drop of at most 3% of 1.8 V (54 mV) on each
rail, with 4 mW for each SRAM. The sign-off feeds each net over its met5 pins,
so the drop inside the block comes from met4, met1 and the vias. The logic
power is not yet measured. The sizing takes 60 mW for it, which with 40 mW for
the SRAMs gives 100 mW, or 56 mA for each rail. The logic current of 33 mA is
spread over about 3.6 mm2 of rows, or 9.2 nA/um2.

* A met1 rail (0.26 ohm/um) carries the current of one row height
  (25 nA/um) between two met4 straps of its net 150 um apart. Fed at both
  ends, it drops j r L^2 / 8 = 0.02 mV.
* A met4 strap (0.029 ohm/um at 1.6 um) carries the current of a stripe
  150 um wide (1.4 uA/um) between met5 straps of its net 100 um apart. It drops
  0.05 mV.
* An SRAM draws 2.2 mA, which reaches its ring through at least three met5
  straps of each net, since the lowest SRAM is 397.5 um tall.

The block's own drop is therefore well under 1% of the supply even at three
times the assumed power, which leaves most of the 3% to the chip grid above
the met5 pins. The pitches are set by reach and routing rather than by drop:
a met4 pair every 150 um takes about 2% of the met4 tracks, and a met5 pitch
of 100 um gives each SRAM several straps of each net. These figures rest on
estimated power and must be checked against the sign-off drop once the design
is complete.

Taps and ties
-------------

``sky130_fd_sc_hd__tapvpwrvgnd_1`` is placed at a distance of 14 um in every
row, and row pieces under 14 um wide are dropped. Tie cells
(``sky130_fd_sc_hd__conb_1``) are inserted after the floorplan and get one
site of padding on each side before legalization.

Scan
----

After the grid, each flop is rebuilt as its scan twin under the same name
(``dfxtp`` to ``sdfxtp``, ``dfrtp`` to ``sdfrtp``, ``edfxtp`` to ``sedfxtp``),
with its scan enable on ``scan_en``. A first placement without timing then
gives the locations by which the eight chains are stitched.

* Every clock domain gets a chain of its own, so that no scan path crosses
  between asynchronous clocks. The other chains go one at a time to the
  domain whose chains are longest, which in practice is the core domain.
* The clock domain of a flop is the port reached by tracing its clock back
  through buffers, the root gate and the functional input of the clock mux.
  The tree of a flop is the cell that drives its clock pin: the root gate or
  the clock mux.
* Within a domain, the flops of the ungated branch come first and those of
  the gated tree after. Within a tree they are taken in bands 100 um high from
  north to south, alternately west to east and back. A domain's list is cut
  into its chains in that order.
* A ``sky130_fd_sc_hd__dlxtn_1`` lockup latch, clocked by the previous flop's
  clock, is put wherever a chain changes tree.
* A chain never ends on the first stage of a synchronizer: a flop whose name
  holds ``sync``, whose data comes from a port or a flop of another domain, or
  whose reset comes from a port is moved away from the end.
* ``scan_out`` is driven by an AND of ``scan_mode`` and the last flop, so it
  is 0 in functional use.
* ``scan_en`` gets a buffer tree after stitching. Each level groups its
  loads by tile and puts one buffer at the middle of each group. Leaves
  (``buf_8``) take at most 40 scan and test enables in a 120 um tile,
  branches (``buf_8``) at most 16 leaves in a 480 um tile and trunks
  (``buf_16``) at most 16 branches in a 1440 um tile, a group of one above
  the leaves gets no buffer, and a root ``buf_16`` stands on the core beside
  the port. The tree of this stage is ``dont_touch``, because placement
  repairs in ``func``, which holds ``scan_en`` at 0, and repair takes apart a
  tree on a constant net, as it did to the two-level tree of releases 1.0 to
  2.1 and left ``scan_en`` to its own buffering. The clock stage builds the
  tree again by the same rule on the final places, with the copies of the
  bank gates, and leaves it to repair (see :doc:`backend`).

Placement
---------

Global placement is timing-driven at a target density of 0.60. The cells are
then legalized once and the spare clusters are added. This is followed by
``repair_design``, ``repair_timing`` for setup with ideal clocks, detailed
placement and a check of the placement and the supplies. A picture of the
placement is drawn from the DEF (``make picture``), with the spare clusters
marked in green.

Spare clusters
--------------

Spare clusters are placed among the registers for metal-only changes. Their
content, names and use are given in :doc:`../integration` (Spare cells).
``flow/spares.tcl`` creates them in the placement stage and takes the sites
from ``flow/spare_sites.py``.

The sites are chosen from the register places after the first legalization,
because the global placement leaves some cells over the SRAMs. A site must be
at least 12 um from every SRAM, from the core edge and from the keep-out, and
every register must lie within 125 um (Manhattan) of a site. In the
coordinates u = x + y and v = x - y the region within that distance of a
point is a square of 250 um. The registers are therefore cut into strips
250 um wide along u or v and each strip into squares along the other axis.
Each square gets the allowed site on a 5 um grid nearest the middle of the
region that reaches all of its registers, or several sites where no single
one does. Sites whose registers all have another site are then dropped,
those that serve the fewest first. The search is made for 16 strip offsets
(steps of 15.6 um) on both axes, and the result with the fewest sites is
kept. Each cluster is three rows of about 17 um centred on its site
(134 um2 of cells).

In run r11 (release 1.2) the search gave 70 sites for 10,978
registers, 65 of them in the central band and five in the south band. The
north band holds no register and gets none.

The floorplan check holds every register within 150 um of a complete cluster,
measured from the register's centre to the centre of each cell of the
cluster. The 25 um above the search radius cover the extent of the cluster
(about 11 um from its site to its farthest cell) and the moves of registers
and spare cells in repair and legalization after the sites are chosen. On
run r11 the farthest register was 142.1 um from a
complete cluster.

Trial clock tree
----------------

The insertion delay of ``core_clk`` is the tightest clock budget, since the
farthest sinks are about 3.5 mm of wire from the pin. ``cts_trial.tcl`` builds
the trees on the placement in a session that saves nothing, and writes the
largest and smallest arrival at the ``core_clk`` sinks to
``build/flrx/cts_trial.rpt``, against the limit of 3.5 ns at the slow corner
(root gate included). If it misses, the pin and the positions of the clock mux
and root gate are revised before the clock stage.

Floorplan check
---------------

``scripts/check_floorplan.tcl`` reads the placed DEF with the flow settings and
reports one line for each check. It exits with 1 if any check fails or cannot
run.

================  =============================================================
check             passes when
================  =============================================================
settings          the flow settings hold the targets: 46%, 1.3:1, 250 x 200 um,
                  met1 to met4 for signals, met5 for supply, eight chains,
                  ``dlxtn`` lockups, macro orientations within R0, MX, MY, R180
outline           the core aspect is 1.30 within 0.01
utilization       cells without taps and macros over the core less the
                  keep-out lie between 45% and 52% after repair
keepout_cells     no instance overlaps the keep-out
keepout_metal     no met1 to met4 wire, via or pin lies in it, and each of
                  met1 to met4 has a routing blockage over it
pin_sides         every signal pin lies on its interface's edge
macros            ten macros, fixed, inside the core, in an allowed orientation
scan_chains       eight chains, each from ``scan_in[i]`` to a ``scan_out[i]``
                  gated by ``scan_mode``, with a lockup latch at every change
                  of tree
spares            every cluster has its 15 cells with their roles' masters, a
                  complete cluster is one whose cells are all unused (every
                  input on the cluster's tie net, no output driving a load),
                  a used spare flop counts as a register, and every register
                  lies within 150 um of a complete cluster
routing_layers    no signal pin or wire above met4, supply pins on met5
================  =============================================================

``make check-floorplan-bad`` applies ``tests/cases/floorplan_bad.tcl`` to the
placed design (one SRAM turned R90 and one tap cell moved into the keep-out)
and passes only if the check then fails. It then applies
``tests/cases/floorplan_spare_removed.tcl``, which removes the cluster that is
the only one within reach of the most registers, and requires the ``spares``
item to fail. On the placement of run r11 that is cluster 30, and the
item failed with 233 registers farther than 150 um, the worst at 243.7 um.
