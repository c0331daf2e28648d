Release 1.2
===========

Release 1.2 of Bearberry-FLRX is the layout of commit 7640c5e, rebuilt from
an empty build folder and signed off in run r11, and judged again with the
release bars in run r12 (``signoff run signoff/flrx.toml --release``).
Both runs gave SIGNOFF PASS, r11 with 29 checks passed and r12 with 30. The pending list is empty. The RTL is that of release 1.0
and 1.1.

Changes from 1.1
----------------

Release 1.1 was accepted, but its base layers lacked two things that chip
integration expects of a production block, and two stop and reset cases were
still listed as not run.

* **Fixed pin map.** The pin placer chose the pin positions inside side
  regions, so a rebuild that moved cells could move pins: between 1.0 and 1.1
  the ``cfg`` and AXI4-Lite pins moved by up to 15 um, with no change asked
  for. The positions of release 1.1 are now a committed table,
  ``flow/pin_table.csv`` (layer, side, position and size of each of the 221
  pins), generated once from the 1.1 LEF by ``scripts/pin_table.py``. The
  pins stage draws every pin from it, and its output equals that of 1.1. The
  hand-off check compares every pin of the built LEF with the table, and was
  seen to fail with ``core_rst_n`` moved by 9.2 um. The pin map is kept from
  1.1 on (:doc:`integration_pins`).
* **Spare cells.** 70 clusters of 15 cells (two inverters, two buffers,
  NAND2, NOR2, AND2, OR2, XOR2, MUX2, AOI21, OAI21, two ``sdfrtp`` flops with
  asynchronous reset and a tie cell), 1,050 cells or 1.92% of the 54,656
  instances at placement, named ``spare_<cluster>_<role>``. They are created
  after global placement at sites chosen from the registers' places, so
  that every register has a complete cluster within 150 um (142.1 um at
  worst), and they stand where the logic is: 65 in the central band, over
  the psync, FFT and tracker logic and the decoder and RS logic, and five in
  the south band. Inputs are tied low, no output drives anything, the gates
  are kept from repair, and the flops stay out of the clock trees and the
  scan chains. The floorplan check fails with one cluster removed
  (:doc:`integration`, Spare cells; :doc:`units/floorplan`).
* **Core trunk of 20 taps.** With the spare cells placed, the 18-tap
  clustering of 1.1 filled five taps to their cap and built deeper trees: the
  ``core_clk`` insertion rose to 3.538 ns at ss on a trial layout, above the
  limit. The trunk now has 20 taps, and its clusters are started from four
  orders of the sinks, the one with the least total distance kept
  (:doc:`units/clock_tree`). The figures check also holds the margins that
  1.1 kept: ``core_clk`` insertion at most 3.35 ns and ``scan_clk`` insertion
  from its port at most 3.4 ns at ss.
* **Two stop and reset cases.** ``smp_reset8`` resets ``smp`` alone twice
  at the eight-channel load while the other domains run, and
  ``restart_edge`` checks the sample port's 12th-edge rule after ``smp`` and
  ``core`` stops, each at two timings. Both pass, and both fail on their bad
  inputs. They found no fault in the RTL (:doc:`stop_reset_restart`).

What is signed off
------------------

The block closes at 83.3 MHz on ``core_clk`` with a setup slack of
+1.242 ns at ss and a hold slack of +0.099 ns at ff (removal, +0.098 ns), in
both modes and at the three corners that the sign-off times. The
``core_clk`` insertion is 3.251 ns at ss, within the 3.35 ns kept from 1.1,
and the ``scan_clk`` insertion from its port is 3.293 ns at ss, within
3.4 ns, with a spread of 0.369 ns. The skew of every domain is within
0.6 ns in both modes (0.350 ns at worst, ``core_clk``), and the core reset
releases in 8.140 ns against 12 ns. The outline is unchanged,
2892.48 x 2233.12 um, and the utilization after the back end is 47.3%
(47.1% in 1.1). Every pin of the LEF equals the 1.1 table. The static IR
drop is 0.103% at worst (estimate). The figures against r09 are in
``runs/r11_release_1_2.rst``.

Power at the typical corner, as a reference for later power work (run r11,
workload run, estimate because the SRAMs have typical views and a stated
4.0 mW each):

============================  ========
group                         mW
============================  ========
clock network                 24.52
registers                     41.28
combinational logic           5.43
SRAMs (10)                    77.62
total                         148.85
of which leakage              0.128
============================  ========

Open items
----------

=========================================  ===========================================================
item                                       figure
=========================================  ===========================================================
mutants the sign-off counts as survivors   2, 21, 25 and 95 of 30; 21 and 25 caught by unit benches,
                                           2 and 95 proved equivalent by the project's proofs
coverage points not reached                2 lines and 8 branches, listed in :doc:`verification`
RTL match resting on random cycles         362 of 33,635 compare points, covered by the project's
                                           equivalence proof of the hand-off netlist
metal density                              whole block only; windowed and minimum density depend on
                                           the chip's fill
SRAM timing, power and IR drop             estimates from typical-only views
placed instances against the plan          55,809 with 1,050 spare cells, against 38,000 (corrected
                                           to about 53,000)
throughput                                 16.00 core cycles per sample, the limit
gated clocks and FIFO pointers             observed on the RTL only
stop and reset rules                       no time bound on the start of a packet, ``LOST`` only
                                           bounded, a ``rec`` reset with a whole packet waiting in the
                                           stream FIFO not run (see :doc:`stop_reset_restart`)
sample port rule after a restart           one sample to an idle port at each restart, stops of one
                                           length, two phases each
``smp`` reset alone                        a sample taken just before the reset falls is not probed
spare flops                                scan inputs tied low, in no chain
=========================================  ===========================================================
