r01: trial netlist and the sizing parameter
===========================================

The complete RTL of commit 8052798 was synthesized and placed twice, with
``ACS_UNITS`` at 16 and at 32, through ``make place cts-trial``. Both runs
used four threads and the same floorplan scripts.

=====================================  ===========  ===========
figure                                 N = 16       N = 32
=====================================  ===========  ===========
synthesized cells                      44,711       45,875
registers                              10,974       10,907
placed standard cells (no taps)        53,106       54,631
taps                                   52,922       53,098
utilization after placement            47.6%        47.7%
worst setup slack, ideal clocks, ss    +1.00 ns     +1.29 ns
trial ``core_clk`` insertion, ss       3.98 ns      4.49 ns
=====================================  ===========  ===========

N is set to 16, because its placed count is the nearer of the two to the
planned 38,000. Neither value comes near the plan. The synthesis estimate put
the largest units at 16,600 cells for the psync with its CORDIC, 11,800 for
the tracker and 4,600 for the FFT, which the plan had not sized. The planned
size is therefore corrected to about 53,000 placed cells, and the design is
left as it is. The locked limit of 76,000 cells allows 114,000 synthesized
cells, so the size check is not at risk.

The trial tree of ``core_clk`` misses the 3.5 ns limit at both values. At
N = 16 the registers see 3.51 to 3.98 ns and the SRAM clock pins 3.53 to
3.97 ns. In the tree the clock mux sits near the die centre, about 1.1 mm from
the pin, followed by seven buffer levels. The clock pin, the root gate and the
trunk are being redesigned before routing, as the plan requires.

Not run: hold, routing, the fast corner and equivalence.

Lines from the logs (N = 16)::

    [FLOW-040] 44711 cells, 10974 of them registers, area 2826575.8
    [INFO DPL-0009] Utilization: 47.6%
    core_clk register sinks 10162, insertion late max 3.983 ns, late mean 3.929 ns, early min 3.508 ns
    core_clk insertion 3.983 ns against 3.500 ns: over
