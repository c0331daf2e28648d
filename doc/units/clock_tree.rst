Clock tree
==========

The ``core_clk`` tree is a trunk of ``sky130_fd_sc_hd__clkbuf_16`` cells,
placed by ``flow/clock_trunk.tcl`` from the placed sinks, with leaves built by
the tree builder below each tap. The ``cfg``, ``smp`` and ``rec`` trees are
small and are built by the tree builder alone. In every domain the ungated
branch (``clk_free``) is delayed after the tree is built to the mean register
arrival of the gated tree, so that both branches form one skew group.

Core trunk
----------

The clock mux and the root gate of ``u_clkctl_core`` are moved beside the
``core_clk`` pin at the middle of the south edge. The port then drives a net
of a few microns, and the gate drives a single buffer (``core_trunk_root``).
The root drives a straight feeder north to the hub, which lies above the pin
at the mean height of the tap clusters (y = 1010 um on the present
placement).

The gated sinks are grouped into 16 clusters by k-means on Manhattan
distance, seeded at quantiles of x, so that one placement always gives the
same clusters. Each cluster gets one tap driver (``core_trunk_tap_N``) at the
hub, which runs its own wire to the middle of the cluster. The tree builder is
given the 16 tap nets only. It places the root of each leaf tree at the middle
of its cluster and builds one level and the leaves below it, three stages in
every tap.

The root and tap nets carry the rule ``clock_trunk_rule`` (twice the width
and spacing on met3 and met4) and are held to met3 and met4. The trunk cells
and the balancing buffers are set dont_touch.

Sixteen of the 20 SRAM clock pins face the outer bands and lie more than
150 um (the span of a leaf cluster) from every register. Each of these pins
gets its own ``clkbuf_16`` (``core_sram_clock_N``) beside the root of the leaf
tree of the nearest tap, driven from the first level of that tree. That stage
drives up to 1.5 mm of wire in about the time of the level and leaf that the
registers pass, so the pin is clocked with them. The other four pins lie among
registers and are hung on the nearest leaf by the clock stage.

Sizes and spacing
-----------------

The figures below are taken from the slow Liberty (ss, 100 C, 1.60 V) and the
platform's wire values.

=============================  ===================================
item                           value
=============================  ===================================
met3 wire                      0.157 ohm/um, 0.215 fF/um
met4 wire                      0.157 ohm/um, 0.148 fF/um
``clkbuf_16`` input            7.5 fF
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
1 mm, where the output slew reaches 0.36 ns. On met4 the 1 mm stage takes
0.48 ns. Because the delay per mm falls as the spacing grows, the spacing is
bounded only by the slew limit of 0.75 ns in the constraints, and no
repeaters are placed along a trunk wire. The feeder (1 mm) and every tap wire
(0.1 to 1.3 mm) are driven by one ``clkbuf_16`` each.

The clock mux and the root gate drive about 3.4 ns/pF at ss, three times the
slope of ``clkbuf_16``. Each is therefore given a load of a few femtofarads
beside the pin.

With 16 clusters a tap holds 200 to 920 sinks (630 on average), or about
16 leaves of 40 registers within 150 um, which one builder root and one level
can drive. Every tap tree is then three stages deep, so the taps differ only
in the length of their trunk wire.

Budget
------

The budget is for the latest tap (tap 0, 1.24 mm west of the hub) at ss. The
measured figures are those of the placed database after the clock stage,
without derates.

=======================================  ==========  ==========
segment                                  budget      measured
=======================================  ==========  ==========
port to clock mux                        0.05 ns     0.04 ns
clock mux                                0.35 ns     0.32 ns
root gate                                0.35 ns     0.34 ns
root and feeder (1 mm)                   0.60 ns     0.56 ns
tap driver and tap wire (1.24 mm)        0.70 ns     0.68 ns
builder root                             0.55 ns     0.55 ns
level and leaf                           0.80 ns     0.75 ns
total at the register pin                3.40 ns     3.23 ns
limit                                    3.50 ns
=======================================  ==========  ==========

The latest register of all arrives at 3.25 ns with the late derate, which
leaves 0.25 ns for routing.

Balancing
---------

The tree builder does not balance nets that are built apart. After the tree
is built, ``balance_clock_branches`` first delays each tap whose mean register
arrival lies below that of the latest tap, with ``clkbuf_16`` cells beside its
driver at the hub. Each such buffer adds about 0.21 ns at ss. A tap takes
another buffer only while its shortfall exceeds three quarters of that delay,
so no tap ends more than a quarter step after the latest one, because
insertion binds harder than skew. On the present placement 12 of the 16 taps
take one or two buffers (14 in all).

Each ungated branch has a root buffer of its own (``*_clock_free``, a
``clkbuf_8``) beside its clock mux, whose net the tree builder builds. After
the taps are balanced, a chain of ``clkbuf_4`` cells is put between the mux
and that buffer until the mean register arrival of the branch is no longer
below that of the gated registers of the domain. The branch is left late
rather than early, because a late release from the reset synchronizer is the
safe side for removal. The branch root must stand beside the mux. Where it
stood among its sinks, 400 um away, the mux drove that wire until the chain
was added, and the gated tree then moved 0.4 ns earlier under a chain already
sized for it.

Use in the clock stage
----------------------

The script is sourced by ``flow/cts.tcl`` after the SRAM clock pins are
detached, and it sets ``clock_tree_nets`` for ``-clk_nets``. It takes the far
SRAM pins out of ``sram_clock_pins``, so ``attach_sram_clocks`` handles only
the near ones. ``balance_clock_branches`` is called once the constraints are
read with propagated clocks and before any repair::

    set sram_clock_pins [detach_sram_clocks]
    set_placement_padding -masters $tie_cell -left 1 -right 1
    source flow/clock_trunk.tcl
    clock_tree_synthesis ... -clk_nets $clock_tree_nets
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

The figures were estimated with the OCV derates of the constraints, one
corner loaded at a time, on the placed database after the whole clock stage
(timing repair included) and again after global routing (``flow/route.tcl``,
first stage, estimated from the global routes). Insertion is the latest
derated arrival over every sink of the domain, SRAM clock pins included. Skew
is the latest derated register arrival less the earliest, with no common path
removed, so at ss about 0.3 ns of it is derate. The trial tree is that of
``flow/cts_trial.tcl`` on the same placement.

===========  ======  =========  =========  =========  =========  =========  =========
domain       corner  insertion  insertion  insertion  skew       skew       skew
                     trial      placed     routed     trial      placed     routed
===========  ======  =========  =========  =========  =========  =========  =========
``core``     ss      3.98 ns    3.25 ns    3.48 ns    0.48 ns    0.48 ns    0.59 ns
``core``     ff      1.55 ns    1.33 ns    1.36 ns    0.27 ns    0.23 ns    0.32 ns
``cfg``      ss      1.79 ns    1.62 ns    1.61 ns    0.24 ns    0.24 ns    0.25 ns
``cfg``      ff      0.67 ns    0.59 ns    0.59 ns    0.10 ns    0.10 ns    0.10 ns
``smp``      ss      2.14 ns    2.27 ns    2.29 ns    0.32 ns    0.29 ns    0.30 ns
``smp``      ff      0.80 ns    0.83 ns    0.84 ns    0.13 ns    0.10 ns    0.10 ns
``rec``      ss      1.52 ns    1.33 ns    1.38 ns    0.20 ns    0.16 ns    0.16 ns
``rec``      ff      0.57 ns    0.49 ns    0.51 ns    0.09 ns    0.08 ns    0.08 ns
===========  ======  =========  =========  =========  =========  =========  =========

Without derates the core registers arrive between 3.07 and 3.25 ns at ss on
the placement and between 3.19 and 3.48 ns on the global routes. The routes
add about 0.2 ns to the latest taps, mostly in the root and the longest tap
wires, so the margin of 0.25 ns at placement is nearly used up by routing.
The SRAM clock pins arrive between 2.68 and 3.22 ns at ss on the placement.
Setup and hold were met at both corners after repair.

The tree builder and repair made 736 buffers below the taps, against 1,252
in the trial tree of the core alone. The trunk adds 17 cells, the balancing
of the taps 14, the far SRAM pins 16 and the ungated branches 4 roots and 14
delay cells.

In ``shift``, where ``scan_clk`` drives every tree, the latency runs from
3.36 to 5.66 ns, with hold and setup met. The core mux now stands at the
south edge, so ``scan_clk`` crosses the die from the north edge to reach it.

``report_clock_skew`` gives 3.2 ns for ``core_clk`` at ss, between
``clock_on`` of the stop controller and the root gate's own clock pin. That
pair is the enable check of the gate, and the figure follows from delaying
the ungated branch. ``clock_on`` still has 12 ns less 3.2 ns to reach the
gate latch before it closes, so the stop latency is unchanged.

Limits of these figures
-----------------------

Nothing here has been detail-routed or extracted. The trunk rule and the
layer range are judged by the estimates only. The clusters and the hub follow
the placement, so a new placement gives new taps, and the balancing is redone
each time.
