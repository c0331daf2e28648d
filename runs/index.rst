Runs
====

Each row is a run of the flow that decided something. Slack figures are at
the slow corner (ss, 100 C, 1.60 V) in ``func`` unless the record says
otherwise. Figures that depend on the SRAMs are estimates, because the SRAMs
have typical timing views only. Placed cells leave out taps, fill and decap.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - placed cells
     - record
   * - r01, N = 16
     - 8052798
     - placement
     - +1.00 (ideal clocks)
     - 0.00
     - not run
     - not run
     - not run
     - 53,106
     - :doc:`r01_trial_netlist`
   * - r01, N = 32
     - same, ``ACS_UNITS`` = 32
     - placement
     - +1.29 (ideal clocks)
     - 0.00
     - not run
     - not run
     - not run
     - 54,631
     - :doc:`r01_trial_netlist`
   * - r02
     - 187c45f
     - RTL bench
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - :doc:`r02_first_bench`
   * - r03
     - 59825f1
     - sign-off (FAIL: rtl, drc, record)
     - +0.912
     - 0.00
     - +0.089
     - 0
     - 5 (npc.2)
     - see record
     - :doc:`r03_full_signoff`
   * - r04
     - fa5e3e9
     - sign-off (PASS)
     - +1.077
     - 0.00
     - +0.084
     - 0
     - 0
     - see record
     - :doc:`r04_signoff_pass`
   * - r05
     - 8916bab
     - sign-off from a clean checkout (PASS)
     - +1.294
     - 0.00
     - +0.091
     - 0
     - 0
     - 55,080
     - :doc:`r05_clean_signoff`
   * - r06
     - 8916bab
     - release bars (PASS)
     - +1.294
     - 0.00
     - +0.091
     - 0
     - 0
     - 55,080
     - :doc:`r06_release`
   * - r07
     - 1100624
     - sign-off with the closing checks (PASS)
     - +1.294
     - 0.00
     - +0.091
     - 0
     - 0
     - 55,080
     - :doc:`r07_closing_checks`
   * - r08
     - dccfd85 (flow and RTL, in a working clone)
     - sign-off with ``scan_clk`` beside ``core_clk`` (PASS)
     - +1.143
     - 0.00
     - +0.099
     - 0
     - 0
     - 54,655
     - :doc:`r08_scan_clock`
   * - r09
     - 2984720
     - release 1.1 sign-off from a clean checkout (PASS)
     - +1.143
     - 0.00
     - +0.099
     - 0
     - 0
     - 54,655
     - :doc:`r09_release_1_1`
   * - r10
     - 2984720
     - release bars of release 1.1 (PASS)
     - +1.143
     - 0.00
     - +0.099
     - 0
     - 0
     - 54,655
     - :doc:`r09_release_1_1`
   * - r11
     - 7640c5e
     - release 1.2 sign-off from a clean checkout (PASS)
     - +1.242
     - 0.00
     - +0.098
     - 0
     - 0
     - 55,809
     - :doc:`r11_release_1_2`
   * - r12
     - 7640c5e
     - release bars of release 1.2 (PASS)
     - +1.242
     - 0.00
     - +0.098
     - 0
     - 0
     - 55,809
     - :doc:`r11_release_1_2`
   * - r13
     - 261dd80
     - release 1.2 rebuilt and its metal-only change, both signed off (PASS)
     - +1.242
     - 0.00
     - +0.067 (``shift``, ff)
     - 0
     - 0
     - 55,809 (89 spares in use)
     - :doc:`r13_release_1_3`
   * - r14
     - 261dd80
     - release bars of release 1.3 (PASS)
     - +1.242
     - 0.00
     - +0.067 (``shift``, ff)
     - 0
     - 0
     - 55,809
     - :doc:`r13_release_1_3`
   * - r16
     - 89a6049
     - first full build of the gated release 2.0 (FAIL: clocks, electrical)
     - +0.619
     - 0.00
     - +0.088 (``func``, ff)
     - 0
     - 0
     - 56,326
     - :doc:`r16_release_2_0_trial`
   * - r17
     - 5472391
     - release 2.0, new base layers with clock gating, signed off (PASS)
     - +1.062
     - 0.00
     - +0.100 (``func``, ff)
     - 0
     - 0
     - 57,053
     - :doc:`r17_release_2_0`
   * - r18
     - 5472391
     - release bars of release 2.0 (PASS, 30 checks)
     - +1.062
     - 0.00
     - +0.100 (``func``, ff)
     - 0
     - 0
     - 57,053
     - :doc:`r17_release_2_0`
   * - r19
     - 261dd80 and 5472391
     - 1.3 rebuilt to ``13_eco`` and both netlists measured for area; timing not judged
     - not judged
     - not judged
     - not judged
     - 0
     - 0
     - 55,809 (1.3)
     - :doc:`r19_area_measure`
   * - r20
     - bff7f92
     - release 2.1, the layout of 2.0 rebuilt byte for byte, signed off (PASS), ``make signoff`` exit 0
     - +1.062
     - 0.00
     - +0.100 (``func``, ff)
     - 0
     - 0
     - 57,053
     - :doc:`r20_release_2_1`
   * - r21
     - bff7f92
     - release bars of release 2.1
     - +1.062
     - 0.00
     - +0.100 (``func``, ff)
     - 0
     - 0
     - 57,053
     - :doc:`r20_release_2_1`
   * - r22
     - 93f93be
     - first layout with the ``capture`` mode and the ``scan_en`` tree, sign-off timing group only (PASS)
     - +0.905
     - 0.00
     - +0.097 (``func``, ff)
     - not run
     - not run
     - not counted
     - :doc:`r22_capture_layout`
   * - r23
     - 9cf4b91
     - release 2.2, new base layers with the ``capture`` mode and the ``scan_en`` tree, signed off (PASS), ``make signoff`` exit 0
     - +0.905
     - 0.00
     - +0.097 (``func``, ff)
     - 0
     - 0
     - 56,226
     - :doc:`r23_release_2_2`
   * - r24
     - 9cf4b91
     - release bars of release 2.2
     - +0.905
     - 0.00
     - +0.097 (``func``, ff)
     - 0
     - 0
     - 56,226
     - :doc:`r23_release_2_2`
   * - r25
     - 7ece902
     - survey of the 100 MHz grade: the 2.2 layout timed at 10 ns, a placement of its netlist at 10 ns and three trial layouts
     - -1.035 at 10 ns (2.2 layout); +0.559 (third trial)
     - -139.25 (2.2 layout)
     - +0.081 (third trial, ff)
     - not run
     - not run
     - not counted
     - :doc:`r25_survey_100mhz`
   * - r26
     - 6c875f3
     - first build of release 3.0, stopped: ``scan_clk`` 3.496 ns from its port in ``shift`` (kept 3.4); ``flrx_100mhz`` open on the testbench
     - +0.559 at 10 ns
     - 0.00
     - +0.081 (``func``, ff)
     - 0
     - 0
     - 58,142
     - :doc:`r27_release_3_0`
   * - r27
     - 1c8c34a
     - release 3.0, new base layers for two grades; ``flrx`` SIGNOFF PASS, 29 checks passed, ``flrx_100mhz`` SIGNOFF OPEN
     - +0.678 at 10 ns; +2.618 at 12 ns
     - 0.00
     - +0.062 (``shift``, ff)
     - 0
     - 0
     - 57,698
     - :doc:`r27_release_3_0`
   * - r28
     - 1c8c34a
     - release bars of ``flrx`` (83.3 MHz) on the build of r27
     - +2.618 at 12 ns
     - 0.00
     - +0.062 (``shift``, ff)
     - 0
     - 0
     - 57,698
     - :doc:`r27_release_3_0`
   * - r29
     - 55f8f5b
     - release 3.1, the layout of 3.0 with the testbench at both grades; ``flrx`` and ``flrx_100mhz`` SIGNOFF PASS, 29 checks passed each
     - +0.678 at 10 ns; +2.618 at 12 ns
     - 0.00
     - +0.062 (``shift``, ff)
     - 0
     - 0
     - 57,698
     - :doc:`r29_release_3_1`
   * - r30
     - 55f8f5b
     - release bars of ``flrx`` (83.3 MHz) on the build of r29
     - +2.618 at 12 ns
     - 0.00
     - +0.062 (``shift``, ff)
     - 0
     - 0
     - 57,698
     - :doc:`r29_release_3_1`
   * - r31
     - 55f8f5b
     - release bars of ``flrx_100mhz`` (100 MHz) on the build of r29
     - +0.678 at 10 ns
     - 0.00
     - +0.062 (``shift``, ff)
     - 0
     - 0
     - 57,698
     - :doc:`r29_release_3_1`
   * - r32
     - 0ff5df4
     - release 3.2, first build of the repaired RTL; ``flrx_100mhz`` SIGNOFF PASS, stopped in the 83.3 MHz sign-off after the figures check failed on the clock insertion (``core_clk`` 3.352, ``scan_clk`` 3.538 ns)
     - +0.374 at 10 ns
     - 0.00
     - +0.095 (``shift``, ff)
     - 0
     - 0
     - 59,137
     - :doc:`r33_release_3_2`
   * - r33
     - 32f1f3f
     - release 3.2, core trunk of 22 taps; ``flrx`` and ``flrx_100mhz`` SIGNOFF PASS, own checks fail on the ``scan_clk`` kept margin (3.467 against 3.4 ns)
     - +0.435 at 10 ns; +2.375 at 12 ns
     - 0.00
     - +0.083 (``shift``, ff)
     - 0
     - 0
     - 59,060
     - :doc:`r33_release_3_2`
   * - r34
     - 28c2c7c
     - release 3.3, first build; stopped in the ``flrx_100mhz`` sign-off after its ``rtl`` check failed on the ten registers that read the unpacked ``faint``; own checks fail on the ``scan_clk`` kept margin (3.404 against 3.4 ns)
     - passed; +0.549 at 10 ns in a trial from the same layout inputs
     - 0.00
     - +0.083 (``shift``, ff), same trial
     - 0
     - not reached
     - not kept
     - :doc:`r35_release_3_3`
   * - r35
     - bde5c36
     - release 3.3; ``flrx`` and ``flrx_100mhz`` SIGNOFF PASS, every own check passes (``scan_clk`` 3.318 ns)
     - +1.067 at 10 ns; +3.007 at 12 ns
     - 0.00
     - +0.082 (``shift``, ff)
     - 0
     - 0
     - 59,994
     - :doc:`r35_release_3_3`
   * - r36
     - bde5c36
     - release bar of ``flrx`` on the build of r35: SIGNOFF PASS, 30 checks, record 19 of 19
     - +3.007 at 12 ns
     - 0.00
     - +0.082 (``shift``, ff)
     - 0
     - 0
     - 59,994
     - :doc:`r35_release_3_3`
   * - r37
     - bde5c36
     - release bar of ``flrx_100mhz`` on the build of r35: SIGNOFF PASS, 30 checks, record 19 of 19
     - +1.067 at 10 ns
     - 0.00
     - +0.082 (``shift``, ff)
     - 0
     - 0
     - 59,994
     - :doc:`r35_release_3_3`

   * - r38
     - ffa8132
     - release 3.4, first build; stopped in the ``flrx_100mhz`` sign-off when the review found a second transmission a quarter spacing off the first losing its first frame
     - not reached
     - not reached
     - not reached
     - 0
     - not reached
     - not kept
     - :doc:`r40_release_3_4`
   * - r39
     - 8fba1e3
     - release 3.4, second build; ``flrx_100mhz`` passed every check up to its mutants, and the figures check failed on ``scan_clk`` at 3.766 ns against 3.5; stopped in the ``flrx`` sign-off
     - passed at 10 ns
     - 0.00
     - passed
     - 0
     - not reached
     - not kept
     - :doc:`r40_release_3_4`
   * - r40
     - 1faf1eb
     - release 3.4; ``flrx`` and ``flrx_100mhz`` SIGNOFF PASS, every own check passes (``scan_clk`` 3.323 ns)
     - +0.907 at 10 ns; +2.847 at 12 ns
     - 0.00
     - +0.075 (``shift``, ff)
     - 0
     - 0
     - 60,134
     - :doc:`r40_release_3_4`
   * - r41
     - 1faf1eb
     - release bar of ``flrx`` on the build of r40: SIGNOFF PASS, 30 checks, record 19 of 19
     - +2.847 at 12 ns
     - 0.00
     - +0.075 (``shift``, ff)
     - 0
     - 0
     - 60,134
     - :doc:`r40_release_3_4`
   * - r42
     - e7b07d3
     - release 3.5, first build (two earlier starts at 3fa2ca8 and 2ee3a83 stopped in the flow); ``flrx_100mhz`` SIGNOFF PASS, 29 checks; stopped in the ``flrx`` sign-off on review finding R1
     - +0.150 at 10 ns
     - 0.00
     - +0.085 (``shift``, ff)
     - 0
     - 0
     - 63,308
     - :doc:`r44_release_3_5`
   * - r43
     - b6e8f11
     - release 3.5, second build; the own area check failed (46.14% scanned against 46.00%), and the kept insertion margins (core 3.390, ``scan_clk`` 3.482 ns); stopped in the ``flrx_100mhz`` sign-off
     - passed at 10 ns
     - 0.00
     - not read
     - 0
     - not reached
     - not kept
     - :doc:`r44_release_3_5`
   * - r44
     - 3066e17
     - release 3.5; ``flrx`` and ``flrx_100mhz`` SIGNOFF PASS, every own check passes (45.97% scanned)
     - +0.603 at 10 ns; +2.543 at 12 ns
     - 0.00
     - +0.081 (``shift``, ff)
     - 0
     - 0
     - 60,990
     - :doc:`r44_release_3_5`
   * - r45
     - 3066e17
     - release bar of ``flrx`` on the build of r44: SIGNOFF PASS, 30 checks, record 19 of 19
     - +2.543 at 12 ns
     - 0.00
     - +0.081 (``shift``, ff)
     - 0
     - 0
     - 60,990
     - :doc:`r44_release_3_5`
   * - r46
     - 3066e17
     - release bar of ``flrx_100mhz`` on the build of r44: SIGNOFF PASS, 30 checks, record 19 of 19
     - +0.603 at 10 ns
     - 0.00
     - +0.081 (``shift``, ff)
     - 0
     - 0
     - 60,990
     - :doc:`r44_release_3_5`

``runs/signoff.csv`` holds the figures of the last sign-off runs made with
``--record``: those of ``flrx`` and ``flrx_100mhz`` from r44 (release 3.5),
and those of ``flrx_eco1`` (release 1.3) from r13, a configuration that the
head no longer has. Sign-off's record check compares every later run of
``flrx`` and ``flrx_100mhz`` with them.
