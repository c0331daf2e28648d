Metal-only change
=================

A metal-only change alters a released layout on li1 to met3 only. Every base
layer, met4, via3, met5, via4, the placement and the pins stay as released.
The new logic is built from the free spare cells of the clusters that the
placement stage adds (see :doc:`floorplan` and :doc:`../integration`), so no
cell is added, removed, resized or moved. The scripts in ``eco/`` carry a
change of the RTL onto those spares of the routed database ``13_eco``. They
made release 1.3 from release 1.2 (see :doc:`../release_1.3`), whose change
has since been folded into ``rtl/``, and they are kept as the flow for the
next metal-only change.

Flow
----

The change starts as a patch to a copy of ``rtl/`` (and to ``tb/`` where the
bench changes), so that ``rtl/`` still builds the released layout. The patched
copy is synthesized with the release's script and settings. The steps below
then run in this order.

====  ==============================  ==============================================  ==================================================
step  script                          reads                                           writes
====  ==============================  ==============================================  ==================================================
1     ``find_patch.py``               patched netlist (``synth.v``), routed netlist   ``patch.json`` (cells, rewired pins, summary),
                                      and DEF of ``13_eco``                           ``patch.log``, work folder
2     ``spare_eco.tcl``, ``patch``    ``13_eco``, ``patch.json`` through              ``14_spare_eco.spares.rpt``, ``.repeaters.rpt``,
                                      ``spare_patch.py``                              ``.nets``, ``.marks``, ``.patched.def``
3     ``spare_eco.tcl``, ``route``    ``.patched.def``, ``.nets``, the hook of        ``.scratch.def``, route reports, ``.avoid`` when
                                      ``tools/eco_hooks.tcl``                         a route knots
4     ``splice_def.py``               ``.patched.def``, ``.scratch.def``, ``.nets``   ``.spliced.def``
5     ``spare_eco.tcl``, ``finish``   ``.spliced.def``, fill rules through            ``14_spare_eco`` database and DEF, netlists,
                                      ``fill_rules.py``                               SPEF per corner, ``.fill.rpt``, ``.checks``,
                                                                                      ``.antenna.rpt``, ``.drc.rpt``
6     ``spare_eco.tcl``, ``report``   the stage with its SPEF, once a mode            ``.func.log``, ``.shift.log``
7     ``compare_layers.py``           released DEF, changed DEF, ``.nets``,           ``.layers.rpt``
                                      technology LEF
8     ``make figures``                the stage (``CHECK_DIR``, ``CHECK_STAGE``)      figures of both modes at ss and ff
9     ``spare_eco_summary.py``        all of the above and the released reports       ``14_spare_eco.summary``
====  ==============================  ==============================================  ==================================================

Steps 2 to 9 are the three steps of ``spare_eco.tcl`` (chosen by
``SPARE_ECO_STEP``) and the scripts around them. When the route of step 3
knots at the pins of a spare, that spare is written to ``.avoid`` and steps 2
and 3 are run again, at most four times. Every file of the stage is written
to the change's build folder under the name of the stage.

``find_patch.py`` synthesizes nothing. It matches the registers of the
patched netlist with those of the routed one by name, and the nets by
signatures from random simulation, confirmed exhaustively for up to 16
inputs and by SAT above that. It cuts the changed register inputs at reused
nets that carry no met4 or met5 wiring, maps the logic between them onto the
spare cell types, and checks the mapped patch on fresh patterns and by a
proof against the patched register inputs. A patch that fails that check
ends with exit status 3, so that a crash is not taken for it.

``spare_patch.py`` checks ``patch.json`` and hands it to the router as Tcl
lists. It refuses, among other faults, a used spare flop whose ``SCD`` leaves
the tie net.

The ``patch`` step puts each cell on the free spare of its type nearest to
the pins that it joins and then improves the choice cell by cell. A used
flop keeps its spare name, its scan pins stay on the tie net, and it takes
its clock from the leaf of the nearest register of its clock, joining only
clock and reset nets wired below met4. Nets whose estimated slew is over
0.28 ns (against the 0.75 ns limit) get repeaters made of a free spare buffer
or a pair of free spare inverters. The step stops if any cell differs from
the release in place or master.

The ``route`` step routes the changed nets on met1 to met3 in a scratch
layout in which every other net is held as special wiring. Antenna faults
must be mended by metal alone, since no diode may be added. The router's
option for that is the tool's own and is kept in ``tools/eco_hooks.tcl``,
and the step stops if the hook is missing. ``splice_def.py`` copies the
wiring of the changed nets from the scratch route into the patched DEF and
fails on a net whose connections differ between the two.

The ``finish`` step reads the spliced DEF, removes the metal fill within the
clearance of the new wires and fills the holes again, each layer with its own
rules (``fill_rules.py`` writes the rules of the changed layers alone). It
then checks antennas, the router's rules, the wiring and the spacing of the
clock wires, and extracts both corners. ``compare_layers.py`` compares the
DEF of the stage with the released one by section and by layer. It fails
when met5 or via4 (held) or met4 or via3 (kept) changed, or when a net
outside ``.nets`` differs.

Make file
---------

The make file that drove these steps for release 1.3 is ``eco/eco.mk`` at
commit 261dd80, read with ``git show 261dd80:eco/eco.mk``. At that commit
``eco/release.mk`` made the hand-off views, the sign-off and the project's
checks of the change, and ``eco/bench.mk`` the bench of the patched design.
The top ``Makefile`` included all three. The targets ran in this order:

==========================  ========================================================
target                      work
==========================  ========================================================
``eco1-src``                copy ``rtl/`` and ``tb/`` into the build folder and
                            apply ``eco/rtl.patch`` and ``eco/tb.patch``
``eco1-synth``              synthesis of the patched copy
``eco1-patch``              step 1
stage database              steps 2 to 5, after the released DEF is checked
                            against its SHA-256 sum
``eco1-layout``             steps 6 to 9
``eco1-handoff``            GDS, views and picture of the change
``eco1-signoff``            sign-off of the change's own configuration
``eco1-checks``             the project's checks on the stage and the patched RTL
``eco1-handoff-check``      check of the change's hand-off views
``eco1-equiv-final``        equivalence of its hand-off netlist with the patched
                            RTL
``eco1-bench``              the sign-off bench of the patched design
==========================  ========================================================

``eco1-patch-bad`` and ``eco1-layout-bad`` showed the checks of the stage
failing on bad inputs made from its own results, and ``eco1-rec-lost-bad``
the bench of the change failing on the release 1.2 RTL and on a wrong count. A next change restores these
make files with its own patch, its own sign-off configuration (with the
frozen layers and cells of the change, as ``signoff/flrx_eco1.toml`` at that
commit had) and the SHA-256 sum of the DEF that it changes.

Slack rule of the summary
-------------------------

``spare_eco_summary.py`` takes the worst slack of each corner, check and
group from the ``report`` logs of both modes and compares it with the same
report of the released stage. The change fails on any slack below zero, on a
group that has no slack, and on a corner that lacks setup or hold. The timer
marks a slack ``VIOLATED`` from its unrounded value, so the summary counts a
slack so marked as below zero even when it prints as -0.00. The reports of
the layout stages print slacks to four digits, and the fault lines of the
summary do the same. ``--check-report LOG`` judges one log alone, and ``make
spare-summary-bad`` shows it failing on
``tests/cases/spare_eco/rounded_slack.log``, a setup slack of -0.004 ns
printed as -0.00.

The summary also fails on a figure of the figures check that fails, on a
changed held or kept layer, on metal fill left within the clearance of a new
wire, and on a nonzero count of the stage's checks.

Limits
------

* The scripts last ran at release 1.3 (run r13), on the layout of release
  1.2. They have not been run on a layout of release 2.0, whose registers
  are clocked by bank gates and leaf buffers rather than the tree builder's
  leaves, so the clock reach of a used spare flop there is untried.
* The summary names release 1.2 in its headings and in the column of the
  released slacks, and its slack table prints two digits. A next change must
  correct the headings.
* The repeaters are chosen from a placement estimate of the slew. In release
  1.3 the worst slew of the change sat at the 0.75 ns limit (0.750 ns, r13).
* Used spare flops stand in no scan chain, so scan test neither loads nor
  observes them.
