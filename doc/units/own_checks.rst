Project checks
==============

Four checks cover what the sign-off command does not measure: a four-state
reset simulation of the RTL, a scan shift simulation through every chain, the
clock tree and reset figures of a built tree, and the recovery and removal
report. Each is a make target in ``scripts/checks.mk`` and writes its results
under ``build/checks``. Each has a bad input in ``tests/cases`` and a target
that passes only when the check fails on it. A check also fails when it
cannot run: a missing tool, database, report or table entry, a crash or a
time-out (30 minutes by default, ``CHECK_TIMEOUT``) is never taken as a pass.

================================  =========================================  ==================================================
target                            reads                                      passes when
================================  =========================================  ==================================================
``xcheck``                        the RTL, ``tests/xcheck/xcheck_tb.sv``     no control signal is unknown after reset
``scan-shift``                    the stitched stage and its chain report    every chain returns its pattern after its length
``figures``                       a database with a built clock tree         every figure is within its limit at ss and ff
``recovery-removal``              the same database                          every asynchronous pin has both checks, no slack < 0
``checks``                        all of the above
``checks-bad``                    the four bad inputs                        every check fails on its bad input
================================  =========================================  ==================================================

The database is the stage named by ``CHECK_STAGE`` (default ``9_cts``) in
``build/flrx``. Extracted parasitics are read from ``CHECK_SPEF_SS`` and
``CHECK_SPEF_FF`` where given. Without them both corners take the platform's
layer values on the placement, so the RC corners are then not modelled.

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

Clock and reset figures
-----------------------

``flow/figures.tcl`` runs once for each corner, since the arrival of a pin in
a session with several corners is the worst of them. It reads the database,
the slow or fast Liberty with the typical SRAM views, and
``constraints/func.sdc`` with ``clock_tree_built`` set.

===================  ===================================================  ==============================
figure               definition                                           limit
===================  ===================================================  ==============================
utilization          standard cells and macros over the core less the     46% at the start (reported)
                     keep-out, taps and fill left out
unclocked sinks      registers that no functional clock reaches           0
insertion            latest clock arrival at any sink, from the port      3.5 ns
                     through the clock mux and root gate
skew                 latest less earliest arrival over every sink of the  0.6 ns
                     domain, ungated branch and SRAM clock pins included
untimed reset pins   reset and set pins without a timed path              0
reset release        delay from the synchronizer output to each reset     one cycle of the domain
                     pin, worst pin of the domain
===================  ===================================================  ==============================

Sinks are the clock pins of every register, lockup latch and SRAM. Arrivals
are the late ones with the 5% derate, so insertion and skew are slightly
pessimistic. A database without clock buffers has no tree, and the script
stops. Pins whose reset comes straight from the port belong to the reset
synchronizer and are left out of the release figure. The bad input
``tests/cases/figures_unclocked_flop.tcl`` moves the clock pin of one scan flop
to an undriven net.

Recovery and removal report
---------------------------

``flow/recovery_removal.tcl`` lists every ``RESET_B`` and ``SET_B`` pin of the
database with four slacks: recovery and removal at ss and at ff. Both corners
share one session, each with its own Liberty and, where given, its own SPEF.
The pins are counted in the database and must all be found by the timer.
The table (``build/checks/recovery_removal.txt``) starts with the worst slack
of each corner and check, and then has one row a pin with its startpoint and
notes.

==================  ==================================================================
entry               meaning
==================  ==================================================================
slack               slack in ns of the worst path to the pin
``cut``             the constraints remove the check (raw reset into its synchronizer)
``recovery_bound``  the path starts at a reset port and is timed by its maximum delay
``estimate``        an SRAM pin lies on the path, which rests on its typical view
``MISSING``         no path reaches the pin at that corner, and the report fails
==================  ==================================================================

The report fails on a missing pin or corner and on any negative slack. The bad
input ``tests/cases/reset_pin_open.tcl`` moves one ``RESET_B`` pin to an
undriven net.

Results
-------

Two databases were checked. The first is the current RTL taken through
synthesis, the floorplan, scan stitching and placement by ``make place``, with
a clock tree built on that placement with the settings of
``flow/cts_trial.tcl`` and legalized. Its parasitics were estimated from the
placement, so its figures are not those of a routed design and the RC corners
are not modelled. The second is the routed database of the back-end flow
(``13_eco``) with its extracted SPEF of each corner. It was built from an
earlier and smaller netlist (5,284 ``core_clk`` sinks against 10,182). No
SRAM lies on any reset path in either, so no figure below rests on the SRAM
views.

=====================  ==========================================================
check                  result on the current RTL
=====================  ==========================================================
reset check            pass: 662 ``core_clk`` cycles checked, 67 register reads,
                       44 samples, no unknown value
scan shift             pass: chains of 2033, 2033, 2033, 2033, 2029, 81, 211 and
                       521 flops (10,974 with 4 lockup latches), no mismatch
figures                fail: ``core_clk`` insertion 4.046 ns at ss
recovery and removal   pass: 1,593 pins, every check present, no negative slack
=====================  ==========================================================

=============  ======  =====================  =====================  =====================
domain         corner  insertion              skew                   reset release
                       (trial / routed)       (trial / routed)       (trial / routed)
=============  ======  =====================  =====================  =====================
``core_clk``   ss      **4.046** / **4.704**  0.171 / 0.594          5.615 / 4.467
``core_clk``   ff      1.594 / 1.654          0.162 / 0.220          2.137 / 1.562
``cfg_clk``    ss      1.792 / 1.832          0.120 / 0.188          0.515 / 2.605
``cfg_clk``    ff      0.673 / 0.652          0.061 / 0.076          0.180 / 0.964
``smp_clk``    ss      2.054 / 2.708          0.053 / 0.337          0.942 / 1.463
``smp_clk``    ff      0.772 / 0.950          0.026 / 0.114          0.343 / 0.498
``rec_clk``    ss      1.771 / 2.116          0.096 / 0.191          0.826 / 1.137
``rec_clk``    ff      0.654 / 0.739          0.037 / 0.069          0.327 / 0.424
=============  ======  =====================  =====================  =====================

Times are in ns, and the two figures over their limit are in bold.
Utilization was 46.9% on the trial database and 47.0% on the routed one.

======================  ============================  ============================
recovery and removal    trial (1,593 pins)            routed (298 pins)
======================  ============================  ============================
worst recovery, ss      5.357                         6.489
worst removal, ss       0.185                         0.447
worst recovery, ff      9.355                         9.853
worst removal, ff       0.039                         0.136
======================  ============================  ============================

On the trial database the worst removal is at the clear of the release
register in ``u_clkctl_rec``, and the worst recovery at a reset pin in
``u_psync``. The routed ``core_clk`` skew of 0.594 ns leaves 6 ps to its
limit. Every bad input made its check fail.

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
