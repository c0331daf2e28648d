Project checks
==============

Eleven checks cover what the sign-off command does not measure: a four-state
reset simulation of the RTL, every run of the top-level testbench in the
four-state simulator, a scan shift simulation through every chain, a scan
capture simulation of the hand-off netlist, the ``scan_en`` tree and its
slack in capture, the
clock tree and reset figures of a built tree, the recovery and removal
report, the commit named by the recovery and removal page, the worst slack
of each port budget, the stop, reset and restart
run with the gated clocks observed, and the metal density of the GDS. Each is a make target in ``scripts/checks.mk`` and writes its results
under ``build/checks``. Each has one or more bad inputs in ``tests/cases`` and
a target that passes only when the check fails on every one of them. A check
also fails when it cannot run: a missing tool, database, report or table
entry, a crash or a time-out (30 minutes by default, ``CHECK_TIMEOUT``) is
never taken as a pass.

==============================  ==========================================  =====================================================
target                          reads                                       passes when
==============================  ==========================================  =====================================================
``xcheck``                      the RTL, ``tests/xcheck/xcheck_tb.sv``      no control signal is unknown after reset
``bench-four-state``            the RTL, the top-level testbench            every run of ``design.json`` and ``pair`` ends in
                                                                            ``BENCH PASS`` in the four-state simulator, with
                                                                            ``core_clk`` at 12 ns and at 10 ns
``scan-shift``                  the stitched stage and its chain report     every chain returns its pattern after its length
``scan-capture``                the hand-off netlist, the synthesized       every unloaded bit that is not X equals the value
                                netlist, the stitched stage                 computed from the synthesized netlist
``capture-report``              a database with a built clock tree          every scan and test enable is on the ``scan_en``
                                                                            tree and has no negative slack in ``capture``
``figures``                     a database with a built clock tree          every domain has every figure, each within its limit,
                                                                            in ``func`` and ``shift`` at ss and ff
``recovery-removal``            the same database                           every asynchronous pin has a recovery and a removal
                                                                            check in both modes at ss and ff, with ``func`` at
                                                                            12 ns and at 10 ns, a removal check is cut only with
                                                                            a stated reason, no slack < 0
``recovery-removal-report``     the outputs of the last two, run first on   writes ``doc/recovery_removal.rst``, naming the
                                ``13_eco`` with its SPEF                    layout's commit
``recovery-removal-commit``     ``doc/recovery_removal.rst``, the history   the page names the layout's commit and no other, and
                                of the layout's inputs                      the layout's inputs are committed
``port-slack``                  the same database, ``func``                 every port budget has timed paths at ss and ff, and
                                                                            its worst setup and hold slack is not negative
``stopreset-clocks``            the RTL, the bench, monitors bound onto     every stop holds its clock within six cycles, no
                                the root and bank clock gates and the       phase after a restart is under 45% of the period,
                                FIFOs                                       no bank gate passes a pulse or gap under 45%, and
                                                                            every packet meets the stop and reset rule, with
                                                                            ``core_clk`` at 12 ns and at 10 ns
``density``                     the hand-off GDS                            the kit's clear-area density deck reports no
                                                                            violation and gives a figure for every layer
``checks``                      every check above and ``area``, but the
                                page and its commit
``checks-bad``                  the bad inputs                              every check fails on each of its bad inputs
==============================  ==========================================  =====================================================

The database is the latest of ``9_cts``, ``12_finish``, ``13_eco`` and
``14_spare_eco`` in the layout folder ``CHECK_DIR`` (``build/flrx`` by
default), or the stage named by ``CHECK_STAGE``. The SRAM views are always
read from ``build/flrx/views``. Extracted parasitics are read from
``CHECK_SPEF_SS`` and ``CHECK_SPEF_FF``, which default to the SPEF files of
that stage where they exist. Without them both corners take the platform's
layer values on the placement, so the RC corners are then not modelled.
Results go to ``CHECK_BUILD`` (``build/checks`` by default). A layout in
another folder, such as the stage of a metal-only change (see
:doc:`metal_only_change`), is checked with, for example, ``make figures
recovery-removal CHECK_DIR=build/flrx_eco1 CHECK_STAGE=14_spare_eco
CHECK_BUILD=build/checks_eco1``. ``port-slack``
reads ``build/flrx`` only and fails when ``CHECK_DIR`` names another folder.

The floorplan check of :doc:`floorplan` takes ``FLOORPLAN_DIR`` (``build/flrx``),
``FLOORPLAN_STAGE`` (``8_place``) and ``FLOORPLAN_LOGS`` (the layout folder)
in the same way, and reads the DEF of that stage.

Spare cells
-----------

The block holds clusters of 15 spare cells named ``spare_<cluster>_<role>``
(see :doc:`../integration`). The figures, the recovery and removal check and
the ``spares`` item of the floorplan check recognise an unused spare by its
connections. It must carry the ``spare_`` name, every signal input must be on
the net ``spare_<cluster>_tie_lo`` of its own cluster, and no output may drive
a load. The tie cell is unused while its ``HI`` output is open, its ``LO``
output drives that net, and the net reaches only inputs of cells of its
cluster. Each script holds this rule as the procedure ``unused_spares``.

Every other cell is ordinary logic, and a cell without the ``spare_`` name is
never a spare. A spare flop that a metal change has connected counts as a
register in the clock figures, the reset release, the recovery and removal
check and the register distances of the floorplan check, whether it keeps its
name or takes a register name. A flop in use may have its ``RESET_B`` tied
high by the ``HI`` output of a tie cell. Such a pin never releases, so both
timing checks list it apart and leave it out of their timed pins. A reset pin
held low on a flop in use has no timed path and fails both.

In the floorplan check a cluster is complete when all 15 cells are present
and unused, and one line a cluster names the cells in use. A flop that has
taken a register name is matched to its cluster by a pin that stays on the
cluster's tie net, normally ``SCD`` and ``SCE``. A missing cell that is not
such a flop, and an open input on a spare cell, are faults. The limit is
unchanged: every register within 150 um of a complete cluster. With
``tests/cases/spare_in_use.tcl`` applied to the release 1.2 placement (flop0,
inv0, nand2 and the tie cell of cluster 21 in use and flop1 renamed), 99
registers had no complete cluster within reach, the farthest at 230.1 um, and
the item failed.

The bad input ``tests/cases/used_spare_left_out.tcl`` clocks the ``flop0`` of
the cluster nearest a stream FIFO register from that register's clock leaf
and leaves its reset on the tie net, as if the metal change had forgotten it.
Both the figures and the recovery and removal check must then fail on its
reset pin, where the earlier rule by name left the flop out and passed.
``tests/cases/floorplan_spare_cell_lost.tcl`` removes one gate of cluster 0 and
opens one input in cluster 1, and the ``spares`` item must name both.

Reset check
-----------

The testbench ``tests/xcheck/xcheck_tb.sv`` runs the RTL in the simulator with
four-state values and the kit's cell models for the clock wrappers. It drives
the four clocks at their periods with the phases of the main testbench,
presents a sample every fourth ``smp_clk`` cycle, reads registers through
AXI4-Lite without a pause and drops ``m_axis_tready`` at random. All four
resets are asserted together after time zero and released one after another.
Each domain is then reset alone for five of its cycles while the others run.

Checking starts 12 ``smp_clk`` cycles after the last release and runs to the
end. A release takes seven edges of the domain clock, so this leaves margin
in every domain. On every falling edge of a domain clock the following must
be 0 or 1:

* every output port of that domain that is not data: readies, valids,
  ``*_stop_ack``, ``status_lock``, ``irq`` and ``scan_out``,
* the data ports (``s_axil_rdata``, ``s_axil_rresp``, ``s_axil_bresp`` and
  the AXI4-Stream beat) while their valid is high,
* the unit boundary controls at the top: each domain's ``running`` and both
  of its resets, the valids, enables, ready and done strobes between the
  units, the SRAM enables and write enables, the events, ``rs_slot_held``,
  the configuration outputs of the registers and the event clear handshake.

Data ports are free while nothing is presented, because datapath registers
take no reset. The bad input ``tests/cases/xcheck_lost_reset.patch`` removes
the reset of the event bits in ``core_status``. Applied to a copy of the RTL
it makes ``events`` unknown from the first checked cycle.

Testbench in four states
------------------------

Sign-off runs the top-level testbench in a two-state build, where an unknown
value cannot appear. ``bench-four-state`` runs the same sources in the
four-state simulator with the kit's cell models, once for each entry of the
bench's ``plusargs`` in ``design.json`` and once for ``pair``, at the
``core_clk`` period of each grade, 12 ns and then 10 ns (``BENCH_PERIODS``).
The log of each run names its period. A run passes when the simulator exits
without an error, its last ``BENCH`` line is ``BENCH PASS`` and it prints no
``BENCH FAIL``. An
unknown value on a checked port is a miss in the bench's own checks, so it
fails the run there. With the same lost reset as the reset check, the
``registers`` run ends with 186 misses.

Metal density
-------------

``density`` runs the kit's KLayout density deck
(``met_min_ca_density.lydrc``, read where the kit installs it) on the
hand-off GDS. The deck divides the area of each metal from li1 to met5 by the
area of the block's boundary and requires at least 40% clear area on li1 to
met4 and 24% on met5. The script reads the six figures from the deck's log,
fails when one is missing, and passes only when the deck's report holds no
violation. The rules over a moving window and the minimum densities depend
on the fill of the chip and are not checked here. The bad input
``tests/cases/density/dense_block.py`` writes a 20 um block whose met1 covers
80% of it.

Scan shift
----------

``scripts/scan_chains.tcl`` opens the stitched stage (``SCAN_STAGE``, default
``6_scan_stitch``) in the router, traces each chain from ``scan_in`` to
``scan_out`` and writes the netlist. Every hop must have exactly one scan
load (a flop's ``SCD``, a lockup latch's ``D`` or the gate in front of
``scan_out``), so a fork, a loop or an open end stops the trace. The chain
lengths are read from the stitch report (the lines ``scan: chain N has M
flops`` of the stage log), which must list eight chains, and the traced
lengths must equal them.

``tests/scan/scan_tb.sv`` runs that netlist in the simulator with the kit's
cell models (``FUNCTIONAL``, a unit delay on each flop and latch) and the SRAM
models of the testbench. It holds ``scan_mode`` and ``scan_en`` high, the
functional clocks low and the resets released, and shifts a separate 16-bit
LFSR stream into each chain at 40 ns. The bit shifted in at cycle ``k`` must come
out of ``scan_out`` after the shift edge of cycle ``k + L - 1``, where ``L``
is the chain's flop count. A lockup latch adds half a cycle and no shift. The
check compares at least 256 bits of each chain, so an error of one in the
length cannot match by chance.

The bad input ``tests/cases/scan_skipped_flop.tcl`` takes the second flop out
of chain 3 before the netlist is written. The traced chain is then one flop
shorter than the report and the pattern arrives one shift early.

Scan capture
------------

``make scan-capture`` gives the hand-off netlist (``CAPTURE_NETLIST``, by
default ``build/flrx/handoff/flrx.v``) one capture cycle after a random load
and compares every unloaded bit with an expected value computed without that
netlist. ``scripts/capture_reference.py`` evaluates the synthesized netlist
(``build/flrx/synth.v``), which is taken before scan insertion and layout and
which ``make equiv-synth`` proves equal to the RTL, for one clock cycle from
the loaded state. Only the register names and the chain order come from the
layout side, and both are checked.

* The cell functions are read from the kit's typical Liberty: the function of
  every output, the next state, clear and preset of every flop and the state
  table of the clock gates. A cell without a readable function stops the
  check.
* Each net carries two words of pattern bits (can be 1, can be 0), so that 0,
  1 and X are evaluated for every pattern in one pass. The sources are the
  loaded registers, the functional inputs (random for each pattern), the
  controls of capture (``scan_mode`` 1, ``scan_en`` 0, resets released,
  functional clocks 0) and the SRAM outputs, which are X.
* The clock of every register is traced back to ``scan_clk``. The clock muxes
  must pass ``scan_clk`` in every pattern, and a clock gate passes the pulse
  where ``GATE`` or ``SCE`` is 1. A register behind a closed gate keeps its
  loaded value, and an unknown enable makes it X. An active clear or preset
  stops the check.
* Every X bit is masked in the expected unload and counted with its reason,
  and every register with an unknown next state must have an SRAM output in
  its logic cone.
* The chain order is that of the stitched stage, traced by
  ``scripts/scan_chains.tcl``. The reference traces that netlist and the one
  under test from ``scan_in`` to the ``scan_out`` gates, through buffers,
  inverter pairs and lockup latches, and the two orders must agree flop for
  flop. Every chain flop must carry the name of a synthesized register of the
  unscanned type, every synthesized register must be in a chain, and every
  other flop must have all its inputs tied (the spare flops).

``tests/scan/capture_tb.sv`` runs the netlist under test with the kit's cell
models at 40 ns, with ``scan_en`` falling 10 ns after the last shift edge and
rising 10 ns after the capture edge. The unload of each pattern overlaps the
load of the next, and ``scan_out`` is read at every falling edge. The run uses
32 patterns (``CAPTURE_PATTERNS``) and fails unless every chain position has
been loaded at both values.

``make scan-capture-bad`` edits two copies of the hand-off netlist with
``tests/cases/capture_bad_netlist.py``: the ``SCE`` pin of one flop of chain 3
tied to 1, and the ``D`` pin of another tied to 0. The script picks the flop
nearest the middle of the chain whose expected unload shows the fault in the
most patterns, and the target passes only when the check fails with a
mismatch at that chain and position.

The check runs with unit delays, so it finds no hold race, and it covers one
capture pulse on ``scan_clk`` only. Registers whose bank gate stays closed in
every pattern have their held value checked but not their functional input,
and positions that see one value only in all patterns would pass a path stuck
at that value. The SRAM reads and writes are not checked.

``scan_en`` in capture
----------------------

``make capture-report`` opens the database (as ``figures`` does) in
``capture`` at ss and at ff, one corner a session, and reports:

* that every scan enable of a flop and every test enable of a bank or SRAM
  port gate, the copies included, is driven from the ``scan_en`` port through
  buffers alone, and fails on any pin off that tree;
* the worst setup and hold slack from ``scan_en`` to the flops' scan enables
  and to the gates' test enables, and fails on a negative slack;
* the cells that the capture repair of the clock stage and of the ECO added
  (``9_cts.capture_hold.txt``, ``13_eco.capture_hold.txt``), their area and
  class (``cross-domain``, ``sram``, ``domain`` or ``port``, by the worst
  capture hold path through each), and fails on a cell whose path cannot be
  classed.

``make capture-power`` adds the power of those cells at the typical corner,
summed from the per-instance table of the sign-off's power run
(``CAPTURE_POWER``, by default ``build/signoff/flrx/power/instances.tsv``).
The bad input ``tests/cases/scan_enable_cut.tcl`` moves one bank gate's test
enable onto ``scan_mode``, and ``make capture-report-bad`` passes only when
the report names that pin as off the tree.

Clock and reset figures
-----------------------

``flow/figures.tcl`` runs once for each mode and corner, four sessions in all,
since the arrival of a pin in a session with several corners is the worst of
them. It reads the database, the slow or fast Liberty with the typical SRAM
views, and ``constraints/func.sdc`` or ``constraints/shift.sdc`` with
``clock_tree_built`` set.

In ``func`` each domain has its own clock, and its sinks are the registers
that the clock reaches. In ``shift`` ``scan_clk`` reaches every domain through
that domain's clock mux, so the sinks of a domain are the register clock pins
in the fan-out of its mux. The insertion of each domain tree is counted from
the scan input of its mux. Every register is then in the one ``scan_clk``
domain, so ``scan_clk`` itself is judged like any other clock: its insertion
from the ``scan_clk`` port to the latest sink against 3.5 ns, and its spread
over all sinks of the four trees against the 0.6 ns skew limit.

===================  ======  =============================================  ==============================
figure               mode    definition                                     limit
===================  ======  =============================================  ==============================
utilization          func    standard cells and macros over the core less   46% at the start (reported)
                             the keep-out, taps and fill left out
unclocked sinks      both    registers that no domain reaches, unused       0
                             spare flops left out
spare flops          both    unused spare flops, whose clock pins are on    counted
                             the tie net
sinks                both    clock pins of the domain                       at least one
gated sinks          both    clock pins of the domain driven directly by a  counted
                             bank or port gate or a copy of one
insertion            func    latest clock arrival at any sink, from the     3.5 ns
                             port through the clock mux and root gate
insertion kept       func    the same for ``core_clk`` alone                3.35 ns, the margin that
                                                                            release 1.1 kept
insertion            shift   latest clock arrival at any sink, less the     3.5 ns
                             arrival at the scan input of the domain's mux
skew                 both    latest less earliest arrival over every sink   0.6 ns
                             of the domain, ungated branch and SRAM clock
                             pins included
scan feed            shift   arrival at the scan input of the domain's mux  reported
insertion from port  shift   latest ``scan_clk`` arrival at any sink,       3.5 ns, and 3.4 ns, the
                             from the ``scan_clk`` port                     margin that release 1.1 kept
spread               shift   latest less earliest ``scan_clk`` arrival      0.6 ns
                             over all four domains
untimed reset pins   both    reset and set pins without a timed path        0
tied reset pins      both    reset and set pins tied high by a tie cell,    counted
                             written only when there are any
reset release        func    delay from the synchronizer output to each     one cycle of the domain
                             reset pin, worst pin of the domain             (``core_clk`` 12 ns)
reset release        shift   delay from the reset port to each reset pin,   one ``scan_clk`` cycle (40 ns)
                             worst pin of the domain
===================  ======  =============================================  ==============================

Sinks are the clock pins of every register, lockup latch and SRAM. Arrivals are
the late ones with the 5% derate, so insertion and skew are slightly
pessimistic. A database without clock buffers has no tree, and the script
stops. In ``func`` the pins whose reset comes straight from the port belong to
the reset synchronizer and are left out of the release figure. Unused spare
flops are counted apart and left out of the sinks and the reset pins. The log
names every flop in use that keeps its ``spare_`` name, with its domain and
clock arrival. In ``shift`` the synchronizers are bypassed and every reset pin
counts, grouped by the domain whose tree clocks its register. The shift
constraints bound the reset ports to 20 ns, and that bound is timed by the
recovery check below.

Every domain must have its sinks, insertion, skew, reset pins and reset release
in each mode and at each corner. A figure that cannot be formed is written as
``none`` and fails. The file of each session starts with a line that names the
stage, the mode, the corner and the parasitics. The bad input
``tests/cases/figures_unclocked_flop.tcl`` moves the clock pin of one scan flop
to an undriven net, ``tests/cases/figures_gated_flop_lost.tcl`` moves the
clock pin of one bank gate to an undriven net, so that its registers
must be reported as unclocked sinks in both modes,
``tests/cases/figures_lost_domain.tcl`` cuts the output of
the ``rec_clk`` mux from its tree, and ``tests/cases/used_spare_left_out.tcl``
is described under Spare cells.

Recovery and removal report
---------------------------

``flow/recovery_removal.tcl`` runs once for ``shift`` and once for ``func`` at
each grade, with ``CORE_PERIOD_NS`` at 12.0 (83.3 MHz) and at 10.0 (100 MHz).
Each run has both corners in one session, each with its own Liberty and, where
given, its own SPEF. It finds the asynchronous pins from the Liberty: a pin is
asynchronous when it appears in the clear or preset function of a flop or
latch group of its cell. Every library of both corners is read, and the two
corners must agree. Every leaf instance of the database is looked up. A master without a Liberty cell stops
the check unless it is a tap, filler, end cap or antenna cell. The count is
compared with a count of the ``RESET_B`` and ``SET_B`` pins by name, and every
pin must be found by the timer. The ``RESET_B`` pins of unused spare flops are
on their cluster's tie net, with no path to time, and pins tied high never
release. Both are left out of both counts.

For each pin the worst recovery path and the worst removal path are found at
each corner. The domain of a pin is the clock mux whose tree reaches its
register. Its reset net is the net at the start of its worst recovery path,
which is the synchronizer output in ``func`` and the reset port in ``shift``.

A pin without a removal path is accepted as cut only when the constraints, as
the timer writes them back, hold a ``set_false_path`` that covers hold from
the start of its recovery path (or from that path's clock) to the pin. The
comment above that exception in the mode's SDC must give the reason, which is
printed with the exception. Any other pin without a recovery or a removal
path at a corner is missing.

The table of each run (``build/checks/recovery_removal_func_12ns.txt``,
``recovery_removal_func_10ns.txt`` and ``recovery_removal_shift.txt``) starts
with a line that names the stage, the mode, the ``core_clk`` period in
``func`` and the parasitics. It goes on with the counts by function and by name,
the number of unused spare flops and tied pins left out (line ``spare``) with
one ``tied`` line a tied pin, the cut exceptions with their reasons, the totals
of each corner and check against the pin count, and the worst slack of each
corner and check. Then it has one row a pin, with its domain, its four slacks
and its reset net.

==================  ==================================================================
entry               meaning
==================  ==================================================================
slack               slack in ns of the worst path to the pin
``cut``             the constraints remove the check, for the reason printed above
``bound``           the recovery path starts at a reset port and is timed by its
                    maximum delay
``estimate``        an SRAM pin lies on the path, which rests on its typical view
``MISSING``         no path reaches the pin at that corner, and the check fails
==================  ==================================================================

The check fails on a missing check, a cut without a reason, counts that differ
and any negative slack. The bad input ``tests/cases/reset_pin_open.tcl`` moves
one ``RESET_B`` pin to an undriven net, ``tests/cases/reset_removal_cut.tcl``
cuts the removal check of one pin with an exception that has no comment, and
``tests/cases/used_spare_left_out.tcl`` leaves the reset of a spare flop in use
on the tie net, so that its pin is missing at both corners in both modes. The
bad inputs run ``func`` at 10 ns only, since none of these faults depends on
the period.

``make recovery-removal-report`` runs both checks and then
``scripts/recovery_removal_report.py``, which writes
``doc/recovery_removal.rst``. ``make signoff`` runs it beside the sign-off,
after the other checks. The page groups the pins of each run by domain and
reset net with the worst slack of each group, and states the core reset
release at ss against one core cycle of each grade and the core removal
margin at ff. The script fails on a line it cannot read, on a missing
``spare`` line, on a ``func`` run without its period, on totals that do not
add up to the pin count, on a missing pin, on a negative slack and when the
runs leave out different pins. For the page it also fails when a run or the
figures read another stage than ``13_eco`` of ``build/flrx`` or no extracted
SPEF. On the results of ``reset_pin_open.tcl`` and ``used_spare_left_out.tcl``
it fails, as ``recovery-removal-bad`` shows.

The page names the commit of the layout that it describes. That is the last
commit that changed an input of the layout, which ``scripts/layout_commit.py``
finds in the history of ``LAYOUT_INPUTS`` (``scripts/checks.mk``): the RTL
(``rtl/*.sv``), the constraints (``constraints/*.sdc``), every file whose hash
decides a stage from synthesis to ``13_eco``, and the make files that hold
those stages (``flow/flow.mk``, ``flow/backend.mk`` and ``tools/tools.mk``). A
later commit that changes only documents, run records or check scripts keeps
the layout's commit. The page is refused while git cannot run or any of these
inputs has an uncommitted change. ``make recovery-removal-commit`` fails when
the page names another commit or none, when it cannot be read, and when the
inputs have uncommitted changes. ``make signoff`` runs it once the page is
written. ``recovery-removal-commit-bad`` needs no layout, so CI runs it. The
check must fail on ``tests/cases/recovery_removal_page/other_commit.rst``,
which names the commit that release 2.2 was built from, on ``no_commit.rst``
beside it, which names none, and on a page that is not there.

Results
-------

The figures below are those of run r08, in which ``make signoff`` ran on the
flow and RTL of commit dccfd85 with the layout that brings ``scan_clk`` in
beside ``core_clk``. Every check ran on ``13_eco`` with the extracted SPEF of
each corner, and every one passed. No SRAM lies on any reset path, so no
figure below rests on the SRAM views. The grouped report of every asynchronous
pin is ``doc/recovery_removal.rst``.

=====================  ==========================================================
check                  result
=====================  ==========================================================
reset check            pass: 662 ``core_clk`` cycles checked, 67 register reads,
                       44 samples, no unknown value
scan shift             pass: chains of 2033, 2033, 2033, 2033, 2029, 81, 211 and
                       521 flops (10,974 in all), no mismatch
figures                pass in ``func`` and ``shift`` at ss and ff
recovery and removal   pass: 1,601 pins, every check present or cut with its
                       reason, no negative slack
port budgets           pass: every budget timed, worst setup 4.195 ns
                       (status, ss), worst hold 0.100 ns (AXI4-Lite inputs, ff)
stop, reset, restart   pass: stop held by edge 4, no phase under 50.0%
testbench, four-state  pass: 13 of 13 runs
metal density          pass: metal li1 14.5%, met1 20.4%, met2 34.1%, met3 30.3%,
                       met4 32.2%, met5 40.6% of the block, no violation
=====================  ==========================================================

=============  ======  ===========  ========  =============  ===========  ========  =============
domain         corner  ``func``                              ``shift``
                       insertion    skew      reset release  insertion    skew      reset release
=============  ======  ===========  ========  =============  ===========  ========  =============
``core_clk``   ss      3.203        0.336     7.886          3.184        0.336     8.341
``core_clk``   ff      1.149        0.134     2.739          1.140        0.134     2.909
``cfg_clk``    ss      1.871        0.204     0.612          1.841        0.204     0.833
``cfg_clk``    ff      0.669        0.103     0.222          0.657        0.103     0.305
``smp_clk``    ss      1.954        0.057     1.059          2.064        0.056     1.255
``smp_clk``    ff      0.686        0.023     0.364          0.686        0.023     0.443
``rec_clk``    ss      1.684        0.162     1.310          1.469        0.162     1.632
``rec_clk``    ff      0.589        0.085     0.462          0.520        0.085     0.587
=============  ======  ===========  ========  =============  ===========  ========  =============

Times are in ns. In ``shift`` the insertion is counted from the scan input of
the domain's mux, and the reset release from the reset port. The feed of
``scan_clk`` from its port to the muxes takes 0.051 ns (``core_clk``) to
1.750 ns (``rec_clk``) at ss and 0.020 to 0.600 ns at ff. The latest
``scan_clk`` sink is therefore 3.299 ns from the port at ss and 1.160 ns at
ff, against the limit of 3.5 ns, and the spread over every ``scan_clk`` sink
is 0.400 ns at ss and 0.139 ns at ff, against 0.6 ns. Utilization is 47.1%.

======================  ==========  ==========
recovery and removal    ``func``    ``shift``
======================  ==========  ==========
pins                    1,601       1,601
worst recovery, ss      3.223       10.495
worst removal, ss       0.377       19.130
worst recovery, ff      8.725       15.871
worst removal, ff       0.103       19.705
removal checks cut      8           0
======================  ==========  ==========

Every one of the 1,601 asynchronous pins (1,585 clear and 16 preset pins, the
same number by pin name) has a recovery check at both corners in both modes.
In ``func`` 1,593 have a removal check and the 8 synchronizer flops, whose
reset comes straight from the port, have theirs cut, because the port is
asynchronous and only bounded. In ``shift`` every pin has both checks, timed
from the falling edge of ``scan_clk`` at which the tester changes the resets.
In ``func`` the worst removal at both corners is at ``reset_edges[0]`` of
``u_clkctl_core``, the counter of gated edges in reset. The worst recovery at
both corners is shared by ``ev_decoded`` and ``ev_uncorrectable`` of
``u_rs.u_sequencer``. The bad inputs are not part of ``make signoff`` and were
not run in r08.

Port budgets
------------

``flow/port_slack.tcl`` reads the database in ``func`` at one corner a session
and takes, for each budget of the constraints, the worst setup and hold slack
over every path from or to its ports: the AXI4-Lite inputs and outputs, the
sample inputs, ``m_axis_tready``, the AXI4-Stream outputs, and ``status_lock``
with ``irq``. The stop requests, the stop acknowledges and the resets are
bounded by a maximum delay and have no hold check, so only their setup slack
is taken. A budget without a timed path fails, as does a negative slack. The
bad input ``tests/cases/port_slack_cut_budget.tcl`` cuts every path from the
sample inputs, and ``make port-slack-bad`` passes only when the report then
fails on that budget.

Stop, reset and restart
-----------------------

The sign-off bench may not reach inside the design, so ``make
stopreset-clocks`` builds the bench in Verilator with three bind files from
``tests/cases/stopreset``. ``clock_monitors.sv`` binds a monitor onto the
gated clock of each ``clkctl``, ``fifo_monitors.sv`` one onto each crossing
FIFO, and ``leaf_clock_monitors.sv`` one onto every ``clock_gate`` instance.
The build runs every stop and reset run of the bench, ``rec_lost``
included, at each ``core_clk`` period of ``STOPRESET_PERIODS``, 12 ns and then
10 ns by default. The logs of the 12 ns runs keep their names, and those at
another period name it. The runs and their figures are described in
:doc:`../stop_reset_restart`.

The leaf monitor judges the output of every bank gate against the period of
its input clock. A pulse or a gap shorter than 45% of that period is a miss,
and an input clock that pauses for more than 1.5 periods does not set the
period. The monitors of the root gates inside ``clkctl`` are left out, since
``clock_monitors.sv`` judges those. The first leaf monitor prints one line at
the end of each run::

    leaf clocks: N bank gates, P pulses, shortest high H% and low L% of the period, M misses

A run passes only with ``BENCH PASS``, at least one bank gate and no miss, so
a run without this line fails. ``make stopreset-clocks-bad`` applies each
patch of the table in :doc:`../stop_reset_restart` to a copy of the RTL, and
the build must fail on each at 12 ns. Three patches must fail at 10 ns as
well. ``stopreset_rec_flush.patch`` and ``stopreset_dead_after_reset.patch``
run there because the schedule of ``stopreset`` moves with the period, the
second on ``stopreset`` alone, and ``restart_edge_late_take.patch`` because
``restart_edge`` restarts ``smp_clk`` at its source to reach its phases at
10 ns. In the logs of ``stopreset`` at both periods the target requires the
``GAPS`` miss after the first ``rec`` round for ``stopreset_rec_flush.patch``
and the miss of the lock after the last round for
``stopreset_dead_after_reset.patch``.
``tests/cases/stopreset_logic_gate.patch`` replaces the gate cell of
``clock_gate`` by an AND of the clock and the enables, which cuts a pulse when
an enable falls while the clock is high, and the leaf monitors must report it.
The monitors need the RTL's hierarchy, so the gated clocks are not observed on
a netlist.

Other bad inputs
----------------

These targets show scripts outside the eight checks failing on bad inputs.
Each is an entry of ``make ci``, except ``spare-summary-bad``, whose script
serves only the metal-only change of release 1.3 (commit 261dd80), which the
present layout does not run.

===================================================  ============================================  ============================================
target                                               bad input                                     passes when
===================================================  ============================================  ============================================
``rec-lost-bad``                                     ``tests/cases/rec_lost/uncounted_cut.patch``  ``rec_lost`` ends without ``BENCH PASS`` and
                                                     on a copy of ``rtl/``, which counts a packet  misses ``LOST`` at exactly 9 resets, those
                                                     as gone once its first beat is presented      with a packet on the port, at 12 ns and
                                                                                                   at 10 ns
``spare-summary-bad``                                ``tests/cases/spare_eco/rounded_slack.log``,  ``eco/spare_eco_summary.py --check-report``
                                                     a setup slack of -0.004 ns printed as         fails with ``slow setup core_clk: slack
                                                     ``-0.00 (VIOLATED)``                          -0.0000, below zero``
``power-breakdown-bad``                              ``tests/cases/power/truncated``, a            ``scripts/power_breakdown.py`` stops on line
                                                     per-instance power table cut off in line 41   41 of ``instances.tsv`` (3 fields, expected 6)
``make -C tests/units/clocking stream-fifo-bad``     seven bad copies of the stream FIFO in        ``stream_fifo_tb`` fails in every case
                                                     ``tests/cases/stream_fifo``                   listed for each copy (see :doc:`fifos`)
===================================================  ============================================  ============================================

``rec-lost-bad`` runs in the four-state simulator on a copy of ``rtl/`` with
the bench in ``tb/``, once at each period. The slack rule of the spare
summary is given in :doc:`metal_only_change`.

Limits of the checks
--------------------

* The scan trace reads the stitched stage. Buffers that later repair puts on
  scan nets are not followed, so a later stage is not traced.
* The scan simulation runs with a unit delay on each flop and no cell or wire
  delay. Hold in shift is timed by sign-off, not here.
* The reset check runs about 740 ``core_clk`` cycles with random samples, so
  no channel locks and no packet leaves. A control signal that becomes unknown
  only with decoding traffic is not covered.
* Skew and insertion are taken from late arrivals at one corner. They include
  neither common path credit nor the difference between early and late
  derates.
* In ``shift`` the domain of a sink is found from the fan-out of its domain's
  clock mux, so a sink reached by two muxes would count in both. None is.
* The recovery and removal check times the release of each reset. Reset
  assertion is asynchronous and is not timed, and neither is the pulse width
  of a reset.
* An exception with ``-through`` or with a rise or fall option is not read as
  a cut, so a removal check removed that way is reported as missing.
* The spare rule is copied into the three scripts, which must be changed
  together.
* A reset pin counts as tied high only when the ``HI`` output of a tie cell
  drives it directly.
* A renamed spare flop whose every pin has left the tie net is not matched to
  its cluster, so the floorplan check reports that cluster as lacking a flop.
* The floorplan check is written for the placement. On the routed ``13_eco`` of
  release 1.2 its ``keepout_metal`` and ``routing_layers`` items cannot run and
  ``scan_chains`` fails, so on a routed metal-only stage only its ``spares``
  item is meaningful.
* ``scan-shift`` reads the stitched stage of ``build/flrx`` whatever
  ``CHECK_DIR`` names.
* ``gated_sinks`` is counted and has no limit. A bank gate that loses its
  tree shows only through its registers among the unclocked sinks, and a
  register moved from a gate to an ungated net is not found.
* The leaf monitors measure ideal clocks in a simulation without delays, so
  they find a gate that cuts or adds an edge, not the duty cycle of the built
  tree.
