Clock tree
==========

The ``core_clk`` tree is a trunk of ``sky130_fd_sc_hd__clkbuf_16`` cells,
placed by ``flow/clock_trunk.tcl`` from the placed sinks, with leaves built by
the tree builder below each tap. The ``cfg``, ``smp`` and ``rec`` trees are
small and are built by the tree builder alone. In every domain the ungated
branch (``clk_free``) is delayed after the tree is built to the mean register
arrival of the gated tree, so that both branches form one skew group. In
release 2.0 each ``core_clk`` tap drives spokes instead of the tree
builder's leaves, and the spokes drive the bank clock gates of the RTL and
the leaf buffers of the ungated registers (see Bank clock gates).

Core trunk
----------

The clock mux and the root gate of ``u_clkctl_core`` are moved beside the
``core_clk`` pin at the middle of the south edge. The port then drives a net
of a few microns. The gate drives two roots beside it (``core_trunk_root_0``
for the western taps and ``core_trunk_root_1`` for the eastern ones), and
each root drives a straight feeder north to the hub, which lies above the
pin at the mean height of the tap clusters (y = 1000 um on the present
placement).

The gated sinks are grouped into 20 clusters by k-means on Manhattan
distance. The centres are seeded at quantiles of the sinks taken in four
orders (x, y, x + y and x - y), the clustering is run from each, and the
clusters with the least total distance from their sinks to their centres are
kept, so that one placement always gives the same clusters. The macro rows
block met1 to met4, so the sinks are first split into three bands at the
middle of each macro row, and each band is clustered on its own with a share
of the taps by its sink count, at least one. On the present placement the
south band holds 211 sinks and one tap, the north band none, and the central
band the rest. Sinks nearest a centre are assigned first, and no cluster takes
more than 1.25 times the mean count over all sinks (635 in run r11), so a full cluster passes its farthest sinks to their next
centre. Each cluster gets one tap driver (``core_trunk_tap_N``) at the hub,
which runs its own wire to the middle of the cluster. The ten drivers of each
root are packed in three columns on its side of the pin. The tree builder is
given the 20 tap nets only, and builds the levels and the leaves below each.

While the tree is built, each tap driver stands at the middle of its cluster,
and it returns to its place at the hub afterwards (``return_tap_drivers``).
The builder then puts the root of every leaf tree near the middle of its
cluster. With the drivers at the hub, it put the root of one cluster north of
the hub beside the driver and reached the cluster through a chain of two
buffers, so that tap took five levels. With its driver at the middle during
the build, the same cluster took four, and with the cap below, three.

The root and tap nets carry the rule ``clock_trunk_rule`` (twice the
spacing on met3 and met4, default width) and are held to met3 and met4. The
trunk cells and the balancing buffers are set dont_touch.

Every net that the trunk script creates is named after its driver with the
suffix ``_net`` (``core_trunk_tap_3_net``), and the tree builder names its
cells and nets from it (``clkbuf_0_core_trunk_tap_3_net``). A net must not
have the name of a cell. Static timing then reads the inner nodes of its SPEF
entry (``core_trunk_tap_3:12``) as pins of that cell, drops the wire and
times the net with its pin loads only.

Seventeen of the 20 SRAM clock pins face the outer bands and lie more than
100 um (``cts_cluster_diameter``) from every register. Each of these pins gets
its own ``clkbuf_16`` (``core_sram_clock_N``) beside the root of the leaf tree
of the nearest tap, driven from that root. The pin therefore skips the level
and leaf that the registers pass, and it is delayed as described under
Balancing. The other three pins lie among registers and are hung on the
nearest leaf by the clock stage.

Bank clock gates
----------------

Release 2.0 gates the register banks and the SRAM ports in the RTL (see
:doc:`../power`). Each gate is the ``sdlclkp_4`` of a ``clock_gate`` instance,
and most sit below the root gate of their domain. ``flow/clock_gates.tcl`` lays the
gates out before the trees are built, ``flow/clock_trunk.tcl`` adds the
spokes and hangs the SRAM port gates, and ``flow/cts.tcl`` runs both around
the tree builder.

Each bank gate drives groups of at most 16 registers spanning at most 100 um
(width plus height of their box). A bank is split at the median of the longer
side of its box until every group fits. The gate from the RTL drives the
first group and is placed at its middle. Each further group gets a copy of
the gate, with the same enable and test enable, placed among its registers
and named after the gate (``u_gate_1`` and so on). The ungated ``core_clk``
registers are split into groups in the same way, and each group gets a leaf
buffer (``clkbuf_8``, ``core_leaf_N``) at its middle.

While the trees are built, the registers are taken off their gates, so the
gates are sinks like registers. ``restore_bank_gates`` returns the registers
once the trees exist and stops if any of their clock pins was connected in the
meantime. With the registers left on, the tree builder reached a gate early
and delayed the registers around it, which made the trees two levels deeper
and cost about 0.5 ns more insertion in a trial.

Below each ``core_clk`` tap the gates and leaf buffers of its cluster are
split among spokes, each a ``clkbuf_16`` at the middle of about six stages
(``core_trunk_tap_N_net_spoke_M``). The groups are formed like the tap
clusters, with a cap of 1.25 times their mean size. A register then lies
three stages below its tap (spoke, gate or leaf buffer, register), where
release 1.2 had the tree builder's root, level and leaf. The tree builder
no longer builds below the core taps. It still builds the ``cfg``, ``smp``
and ``rec`` trees and the ungated branches, with the gates as sinks.

The port gate of an SRAM stands in for the macro pins behind it.
``detach_sram_clocks`` takes the clock pin of the gate off its net instead of
the macro pin. A far port gate is moved beside the first buffer below the
nearest tap and driven from the tap net itself, and a ``clkbuf_16``
(``core_sram_clock_N``) after it drives the long wire to the macro. Its delay
cells go before that buffer as described under Balancing, and its arrival is
measured at the macro pin. A near port gate joins the nearest net that drives
gates and leaf buffers. ``clk1`` of the 32x256 macros stays ungated and is
hung like a far pin of release 1.2, because port 1 is never selected and a
gate in front of that far pin ended past the insertion margin (see the
clock-gating review in :doc:`../design_review`).

The table gives the latest ``core_clk`` register at ss for each structure
tried. Every row is a placement estimate of a trial layout made on the gated
RTL, not a figure of the release.

=====================================================  ===============
structure below the taps                               latest register
=====================================================  ===============
tree builder, gates as sinks as it takes them          3.91 ns
gates in place of the tree builder's leaves            3.83 ns
tree builder, registers taken off the gates            3.79 ns
spokes                                                 3.33 ns
=====================================================  ===============

With the gates in place of the leaves, 3,500 gate copies overloaded the nets
above them. With spokes, a far port gate on ``clk1`` of a 32x256 macro was
the latest sink at 3.37 ns, against the 3.35 ns that the figures keep, until
that pin was left ungated. The figures of the release 2.0 layout come from
run r17 (:doc:`../../runs/r17_release_2_0`).

Tap count
---------

Release 1.1 had 18 taps, with the centres seeded at quantiles of x alone. The
spare clusters of release 1.2 changed the placement a little, and on that
placement the same clustering reached much farther. Five taps were filled to
the cap of 705 sinks, and the leaf trees below them took up to two levels more
than in release 1.1. The latest ``core_clk`` register then arrived at 3.538 ns
at ss, and the latest ``scan_clk`` register 3.571 ns from its port, both past
the limit of 3.5 ns. The best of the four orders brought these to 3.362 and
3.396 ns with 18 taps, but five taps were still at the cap, and the
``core_clk`` insertion kept 0.138 ns of the limit, under the 0.15 ns that the
figures require (see :doc:`own_checks`). With 20 taps the cap falls to 635
sinks, and the layout of release 1.2 (run r11) ends at 3.251 and 3.293 ns, with a
``core_clk`` skew of 0.350 ns and a ``scan_clk`` spread of 0.369 ns.

Release 3.2 adds about 200 registers to the psync. With 20 taps and spokes
of about eight stages its layout (run r32) had a tap of 16 loads that took
0.8 ns, and the latest ``core_clk`` register arrived at 3.352 ns at ss,
against the kept 3.35 ns, and the latest ``scan_clk`` register 3.538 ns from
its port, against the limit of 3.5 ns. On the same placement 22 taps with
spokes of about six stages gave 3.232 and 3.467 ns, with every skew and
spread within its limit, and the layout of run r33 gives the same, with
the ``scan_clk`` figure over the 3.4 ns that the figures check keeps. The
layout of release 3.3 (run r35), with about 250 more psync registers on the
same trunk, ends at 3.239 and 3.318 ns. The ``scan_clk`` figure is that of
the latest domain after its feed is balanced to the core's, and moved by up
to 0.18 ns between layouts of this release whose core tree moved by 0.03 ns.

In the first layout of release 3.4 global placement put the ``smp`` logic
against the west edge, 2.3 mm of feed from the ``scan_clk`` port, and the
``smp`` registers came 3.645 ns after the port in ``shift`` at ss. The
balancing delayed the other feeds to match, and the ``rec`` registers ended
at 3.766 ns. The feed of ``smp`` had passed a ``clkbuf_8`` branch at the port
before its own repeaters. The port net now carries the ``core_clk`` mux and
one ``clkbuf_16``, which starts the ``smp`` feed, and the ``cfg`` and
``rec`` feeds hang on that repeater's output. The ``smp`` and ``rec`` muxes,
which drive a root gate and an ungated branch at the end of a long feed,
are ``mux2_8``. Every other load on the port net delays the ``core_clk``
mux, and four loads cost it 0.066 ns in a trial. On the same placement the
latest ``scan_clk`` register then came 3.323 ns after the port, with the
``core_clk``, ``smp``, ``rec`` and ``cfg`` registers at 3.313, 3.323, 3.282
and 3.218 ns.

Release 3.5 adds about 145 registers to the psync and the FFT. Its first
layout with them (run r43) ended at 3.390 ns for ``core_clk`` and 3.482 ns
for ``scan_clk``, over the kept 3.35 and 3.4 ns, and the layout of run r44,
whose synthesis and placement differ a little, at 3.281 and 3.332 ns with
the same trunk and feeds. The clock stage was not changed for it.

The table gives the taps of each layout, routed, in ``func`` at ss with the
late derate. The ``scan_clk`` insertion is that of ``shift``. The sink counts
are those of the routed trees, which can hold a few sinks more than the
clustering gave a tap.

======================  ====  =======  ========  ===========  ============  ============
layout                  taps  largest  deepest   latest tap   ``core_clk``  ``scan_clk``
                              tap      tree      (sinks,      insertion     from port
                              (sinks)  (levels)  levels)
======================  ====  =======  ========  ===========  ============  ============
release 1.1 (run r09)   18    701      5         681, 4       3.203 ns      3.299 ns
1.1 clustering, spares  18    709      7         707, 6       3.538 ns      3.571 ns
best of four orders     18    709      6         705, 4       3.362 ns      3.396 ns
best of four orders     20    639      5         635, 5       3.251 ns      3.293 ns
======================  ====  =======  ========  ===========  ============  ============

The second and third rows are trial layouts made while the change was
judged, and the last is the layout of release 1.2 (run r11).

Sizes and spacing
-----------------

The figures below are taken from the slow Liberty (ss, 100 C, 1.60 V) and the
platform's wire values.

=============================  ===================================
item                           value
=============================  ===================================
met3 wire                      0.157 ohm/um, 0.215 fF/um
met4 wire                      0.157 ohm/um, 0.148 fF/um
``clkbuf_16`` input            7.9 fF
``clkbuf_16`` delay            0.22, 0.33 and 0.44 ns at 10, 100
                               and 200 fF
``mux2_4``, ``sdlclkp_4``      0.32 and 0.63 ns at 10 and 100 fF
=============================  ===================================

Delays are given at an input slew of 0.1 ns.

The Elmore delay of 1 mm of met3 is 0.5 x 157 ohm x 215 fF = 17 ps, so the
trunk wire acts as a capacitive load and its delay is set by the driver. A
chain of ``clkbuf_16`` stages of length L on met3, with the slew carried from
stage to stage, takes about 0.21 + 0.38 L ns a stage (L in mm). That is
1.07 ns/mm at a spacing of 300 um, 0.80 ns/mm at 500 um and 0.59 ns/mm at
1 mm, where the output slew reaches 0.36 ns. Because the delay per mm falls
as the spacing grows, the spacing is bounded only by the slew limit of
0.75 ns in the constraints, and no repeaters are placed along a trunk wire.
Each feeder (1 mm) and every tap wire (0.1 to 1.3 mm) is driven by one
``clkbuf_16``.

For the same reason the trunk wires keep the default width. At twice the
width, as first built, the extracted capacitance of the feeder was
0.16 fF/um and that of a met3 tap wire 0.22 fF/um. At the default width with
twice the spacing they are 0.14 and 0.19 fF/um, while the wire delay of the
feeder net rises from 0.04 to 0.07 ns.

The clock mux and the root gate drive about 3.4 ns/pF at ss, three times the
slope of ``clkbuf_16``, so each is given a load of a few femtofarads beside
the pin. With a single root, that root drove 18 tap inputs (0.14 pF) and the
feeder, and its stage took 0.63 ns to the tap inputs. Two roots halve the
pin load of each, for 0.04 ns more in the gate.

The tree builder decides the depth of each leaf tree, and one more level adds
about 0.35 ns to a tap, so the latest tap is the one with the deepest tree
and the longest wire. Without the cap on the cluster size, one cluster of
1,020 sinks took a fourth level and was the latest tap. With the cap the
clusters of r08 hold 211 to 700 sinks. A cap taken from the central band alone
(731 sinks) gave two clusters of 731 sinks that took four and five levels,
and the latest register moved from 3.20 to 3.37 ns at ss. A cluster that
held both the south band and sinks north of the lower macro row reached part
of its sinks around the row, took five levels and ended 0.6 ns after the
other taps. Capping the builder's distance between buffers at 400 um
instead made it buffer the tap wires and added up to 0.8 ns, so the builder
keeps its own distance.

Budget
------

The table splits the latest register arrival of ``core_clk`` at ss on the
routed layout, with the late derate of 5%, into the segments of the trunk. The
single-root trunk is that of run r04, whose latest register was behind tap 2.
The two-root trunk is that of run r05, whose latest register was behind tap 5.
Run r08 has the banded clusters with each tap driver at the middle of its
cluster while the tree is built, and its latest register
(``u_tracker.previous_im[13]``) is behind tap 8.

====================================  ===========  ===========  ===========
segment                               r04          r05          r08
====================================  ===========  ===========  ===========
port to clock mux                     0.026 ns     0.027 ns     0.027 ns
clock mux and root gate               0.651 ns     0.698 ns     0.698 ns
root and feeder to the tap input      0.626 ns     0.558 ns     0.552 ns
tap driver, balancing buffer, wire    0.909 ns     0.752 ns     0.729 ns
builder root, level and leaf          1.223 ns     1.266 ns     1.197 ns
latest register                       3.434 ns     3.301 ns     3.203 ns
latest sink of any kind               3.450 ns     3.301 ns     3.203 ns
limit                                 3.5 ns       3.5 ns       3.5 ns
====================================  ===========  ===========  ===========

In r04 the latest sink was a far SRAM pin, delayed past every register by
three delay cells, and the latest registers were those of a tap that had been
delayed to the mean arrival of the latest tap while its own spread was
larger. In r08 the path to the latest register passes one balancing buffer
beside the driver of tap 8, and the next taps end at 3.193 ns (tap 10) and
3.192 ns (tap 0).

``scan_clk`` budget in shift
----------------------------

In ``shift`` every register is clocked by ``scan_clk`` through the scan input
of its domain's clock mux, so the insertion from the ``scan_clk`` port is set
by the feed to each mux and by the tree behind it. The table splits the latest
register arrival of each domain at ss, with the late derate, for the 1.0
layout (run r05) and for r08. The feed includes the delay cells, which are
listed apart with their count.

=============  ===  =========  ===================  =========  ================  =========
domain         run  feed       delay cells in feed  clock mux  mux output to     latest
                                                               latest register   register
=============  ===  =========  ===================  =========  ================  =========
``core_clk``   r05  2.892 ns   none                 0.340 ns   2.956 ns          6.187 ns
``core_clk``   r08  0.051 ns   none                 0.327 ns   2.857 ns          3.235 ns
``cfg_clk``    r05  4.330 ns   7, 1.206 ns          0.320 ns   1.292 ns          5.942 ns
``cfg_clk``    r08  1.296 ns   4, 0.710 ns          0.310 ns   1.531 ns          3.138 ns
``smp_clk``    r05  4.273 ns   8, 1.442 ns          0.341 ns   1.715 ns          6.330 ns
``smp_clk``    r08  1.235 ns   none                 0.561 ns   1.503 ns          3.299 ns
``rec_clk``    r05  4.429 ns   9, 1.522 ns          0.364 ns   1.169 ns          5.963 ns
``rec_clk``    r08  1.750 ns   1, 0.171 ns          0.327 ns   1.141 ns          3.218 ns
=============  ===  =========  ===================  =========  ================  =========

The mux output to the latest register covers the root gate and the tree. The
insertion of ``scan_clk`` from its port is the latest of these arrivals. It
falls from 6.330 ns in r05 to 3.299 ns in r08 (at
``u_sample_fifo.memory[14][5]``), and the spread over every ``scan_clk`` sink
falls from 0.555 to 0.400 ns. At ff the r08 figures are 1.160 and 0.139 ns.
Insertion and spread are judged against limits of 3.5 and 0.6 ns.

Balancing
---------

The tree builder does not balance nets that are built apart. After the tree
is built, ``balance_clock_branches`` first delays each tap whose latest
register arrives before the latest register of the latest tap, with
``clkbuf_16`` cells beside its driver at the hub. Each such buffer adds about
0.21 ns at ss. A tap takes another buffer only while its shortfall exceeds
that whole delay, so no tap ends after the latest one, because insertion
binds harder than skew. Balancing on the mean arrival, as first built, left
the latest registers of r04 behind a delayed tap. In r08 nine of the 18 taps
take one or two buffers.

A far SRAM pin is then delayed to the mean register arrival of its own tap.
Its single ``clkbuf_16`` stage matches the level and leaf of the registers
only when it drives about 1.4 mm. With 370 um of wire the pin comes 0.4 ns
before the registers of its tap. ``delay_far_sram_pins`` puts
``sky130_fd_sc_hd__clkbuf_2`` cells (``clock_delay_cell``) in front of
``core_sram_clock_N``, each adding about 0.21 ns at ss with a ``clkbuf_16``
input as its load, until the pin is
within half a step of that mean, but it adds no cell that would take the pin
past the latest register of the tree.

Each ungated branch has a root buffer of its own (``*_clock_free``, a
``clkbuf_8``) beside its clock mux, whose net the tree builder builds. After
the taps are balanced, a chain of ``clkbuf_4`` cells is put between the mux
and that buffer until the mean register arrival of the branch is no longer
below that of the gated registers of the domain. The branch is left late
rather than early, because a late release from the reset synchronizer is the
safe side for removal. In ``core_clk`` the chain stops before a buffer that
would take the branch past the latest register of the taps. The branch root
must stand beside the mux. Where it stood among its sinks, 400 um away, the
mux drove that wire until the chain was added, and the gated tree then moved
0.4 ns earlier under a chain already sized for it.

Use in the clock stage
----------------------

The script is sourced by ``flow/cts.tcl`` after the bank gates are laid out
and the SRAM clock pins are detached. It sets ``clock_tree_nets`` for
``-clk_nets``, which in release 2.0 holds the ungated branches and the roots
of the ``cfg``, ``smp`` and ``rec`` trees only. It takes the far
SRAM pins out of ``sram_clock_pins``, so ``attach_sram_clocks`` handles only
the near ones. ``balance_clock_branches`` is called once the constraints are
read with propagated clocks and before any repair::

    source flow/clock_gates.tcl
    set sram_clock_pins [detach_sram_clocks]
    set_placement_padding -masters $tie_cell -left 1 -right 1
    source flow/clock_trunk.tcl
    clock_tree_synthesis ... -clk_nets $clock_tree_nets
    return_tap_drivers
    restore_bank_gates
    attach_sram_clocks $sram_clock_pins
    ...
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    balance_clock_branches
    repair_limits func

It uses ``pin_location``, ``net_driver``, ``tree_nets``, ``register_sinks``,
``clock_buffers`` and ``cts_cluster_diameter`` from ``flow/backend.tcl``.

Results
-------

Skew and insertion are given as ``make figures`` reports them. Insertion is
the latest arrival over every sink of the domain, SRAM clock pins and the
ungated branch included, with the late derate of 5%. Skew is that latest
arrival less the earliest one, taken the same way, with no common path
removed. The placed figures are estimated from the placement after the whole
clock stage (``9_cts``). The routed figures use the extracted SPEF of
``13_eco`` at each corner, one corner loaded at a time. Both are from the
layout of run r08. The routed figures were written by ``make figures`` in that
run. The placed ones were taken afterwards with the same script from the
``9_cts`` database of r08, without SPEF, because the run reports only the
routed stage.

===========  ======  =========  =========  =========  =========
domain       corner  insertion  insertion  skew       skew
                     placed     routed     placed     routed
===========  ======  =========  =========  =========  =========
``core``     ss      3.168 ns   3.203 ns   0.228 ns   0.336 ns
``core``     ff      1.255 ns   1.149 ns   0.174 ns   0.134 ns
``cfg``      ss      1.866 ns   1.871 ns   0.204 ns   0.204 ns
``cfg``      ff      0.684 ns   0.669 ns   0.082 ns   0.103 ns
``smp``      ss      1.938 ns   1.954 ns   0.047 ns   0.057 ns
``smp``      ff      0.707 ns   0.686 ns   0.022 ns   0.023 ns
``rec``      ss      1.680 ns   1.684 ns   0.162 ns   0.162 ns
``rec``      ff      0.626 ns   0.589 ns   0.089 ns   0.085 ns
===========  ======  =========  =========  =========  =========

On the routed layout of r08 at ss the ``core_clk`` sinks arrive as follows,
read from the database with the SPEF of that run.

=============================  =======  =========  =========
sinks                          count    earliest   latest
=============================  =======  =========  =========
registers behind the taps      10,149   2.887 ns   3.203 ns
far SRAM clock pins            17       2.867 ns   3.113 ns
near SRAM clock pins           3        3.043 ns   3.127 ns
ungated branch                 13       3.048 ns   3.069 ns
=============================  =======  =========  =========

The latest sink is a register behind tap 8 at 3.203 ns, so 0.297 ns of the
insertion limit is left, against 0.199 ns in run r05 and 0.050 ns in run r04.
Routing added 0.035 ns to the placed estimate at ss. The earliest sink is a
far SRAM pin, 0.020 ns before the earliest register. Setup, hold, recovery
and removal are met in both modes at ss and ff after the routed repair
(``13_eco``), with no router or antenna violation.

Before the far SRAM pins were delayed, the routed ``core_clk`` skew at ss was
0.720 ns. Twelve of those pins arrived between 2.73 and 2.99 ns,
while the registers spanned 3.14 to 3.45 ns.

Release 2.0 trees
-----------------

The bank gates changed the loads below the taps and the shapes of the small
trees, and the first full build of 2.0 (run r16) missed the kept margins and
two slew limits. The changes below were each judged on the placed and then
the routed layout of the same commit; the figures of the release are in the
run record of 2.0 (see ``runs/index.rst``).

* ``smp_clk`` mux and root gate. Global placement left them beside the
  ``smp_clk`` port, while the 479 registers behind the gate stand about
  400 um east. The tree spent a level and a long wire reaching them, and
  ``scan_clk``, which comes to that mux over 2.3 mm from its port, reached the
  smp registers 3.65 ns after its port at ss. ``flow/cts.tcl`` now moves a
  small domain's mux and root gate to the middle of the gate's registers when
  they stand more than 250 um away (``smp`` only; ``cfg`` and ``rec`` are
  within 170 um). The scan feed is then shorter and the gated tree starts
  among its registers.
* Ungated branches of ``cfg``, ``smp`` and ``rec``. The tree builder split the
  57 ungated ``rec_clk`` sinks (230 by 160 um) into enough clusters for four
  levels and padded every branch with single-load buffers to that depth,
  1.26 to 1.31 ns after the branch root at ss. These branches now get leaf
  buffers (``clkbuf_8``, ``<domain>_free_leaf_N``) in groups like the ungated
  core registers, with their bank gates on the branch root, whose buffer is a
  ``clkbuf_16``. The branch is delayed toward the latest gated register of its
  domain and not past it. Delayed to the mean, as before, the ``smp`` branch,
  whose bank gates stand 440 um from its root, ended 0.18 ns after the gated
  registers.
* Ungated core registers. A bank gate takes about 0.45 ns at ss and a
  ``clkbuf_8`` leaf 0.23 ns, so the ungated registers of a tap came a quarter
  of a nanosecond before its gated ones and set the skew. Each leaf now has a
  delay cell (``clkbuf_2``, ``core_leaf_N_delay``) in front of it. Slower leaf
  cells (``clkbuf_2`` and ``clkbuf_4`` as the leaf) broke the clock slew limit
  of 0.15 ns at tt, up to 0.166 ns.
* Bank gate loads. A gate is kept to an estimated 38 fF (45 fF in r16, where
  two gates of 12 and 13 registers reached 0.156 ns of clock slew at tt).
* Taps. There are 22 tap clusters (20 up to release 3.1), and a tap whose cluster lies more
  than 900 um from the hub gets a second driver beside the first, from the
  same root, which takes half of its spokes (split at the median of the longer
  side of their box). With 18 taps the westernmost tap drove 1.2 mm and 13
  spokes (0.743 ns of slew at ss against 0.75) and its registers were the
  latest of ``core_clk`` at 3.368 ns, against the kept 3.35 ns; with 20 taps
  and one driver its far spokes still saw 0.769 ns. A repeater half-way on a
  long tap wire was tried and made the tap later, not earlier.
* Scan feeds. A feed longer than 1.5 mm gets a repeater part-way
  (``scan_clock_step``); with one driver at the port, the slew repair stacked
  buffers there. The feeds' slew is repaired before the domains are balanced,
  since a repair buffer added after the balancing took the ``rec`` feed
  0.21 ns past the rest. ``balance_scan_clock`` now delays every domain,
  ``core_clk`` included, toward the latest register of the latest domain,
  which keeps the spread over the ``scan_clk`` sinks near the skew of
  ``core_clk``.

Limits of these figures
-----------------------

The balancing is judged on placement estimates. The taps, the hub and the
delay cells follow the placement, so a new placement gives new taps and the
balancing is redone each time. The SRAM views are typical only, so the SRAM
clock pins carry the same input load at every corner. The trees of
release 2.0 meet the kept margins with less room than those of 1.3: the
routed figures of its run record leave about 0.14 ns of the kept
``core_clk`` margin and 0.09 ns of the kept ``scan_clk`` margin, and a
change of placement can move a tap by more than that.
