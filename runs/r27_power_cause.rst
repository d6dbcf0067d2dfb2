r27: where 1.6's power goes, and what gating the SRAM clocks should save
=========================================================================

Before any change for release 1.7 we broke down the power of 1.6's routed
block (run r25's build of bfc1c29) by kind, by unit and by macro, with
``make power_breakdown`` (``flow/power_breakdown.tcl`` and ``.py``). The
full-load window is the idle check's: cycles 8,000 to 10,000 of the workload
frame, typical corner, extracted parasitics, 1,666 ns at 833 ps. The whole
workload is the sign-off run's own power table and activity (54,207 ns, 65,075
cycles). The tables' sums reproduce the reported totals: 21.210 mW of
standard cells and 33.635 mW of macros at full load (the analysis' groups read
33.600), and 19.092 mW, 117.724 mW and 136.816 mW over the workload.

Cause
-----

.. list-table:: Power by kind (mW)
   :header-rows: 1

   * - Kind
     - Full load
     - Workload
   * - Macro clock pins
     - 32.293
     - 31.903
   * - Macro data and control pins
     - 0.053
     - 0.532
   * - Macro leakage
     - 1.289
     - 1.289
   * - Clock networks (tree buffers, macro taps)
     - 4.275
     - 4.171
   * - Clock gates
     - 2.185
     - 1.976
   * - Registers
     - 8.697
     - 7.878
   * - Combinational logic and repair buffers
     - 5.833
     - 4.868
   * - Hold buffers
     - 0.098
     - 0.078
   * - Standard-cell leakage
     - 0.124
     - 0.121
   * - Assumed macro power of the grade
     - \-
     - 84.000
   * - Total
     - 54.846
     - 136.816

The kit's Liberty view of both macros charges 1.345 pJ at each edge of the
clock pin, 2.69 pJ a cycle or 3.229 mW at 833 ps, whether ``ce_in`` is high or
not, 0.013 pJ a toggle on every other input and 0.129 mW of leakage. The
macros' clock pins are therefore 59% of the block at full load, although the
ten macros are accessed in 3,683 of their 20,000 clock cycles in the window
(18%).

.. list-table:: Cycles of each macro and its power at full load (window of
   2,000 cycles), and over the whole workload
   :header-rows: 1

   * - Macro
     - Read, written, idle (full load)
     - 1.6 (mW)
     - Gated, predicted (mW)
     - Read, written, idle (workload)
     - Gated, predicted (mW)
   * - bank 0
     - 376, 93, 1,531
     - 3.365
     - 0.893
     - 8,301, 2,281, 53,707
     - 0.732
   * - bank 1
     - 364, 93, 1,543
     - 3.365
     - 0.874
     - 8,334, 2,281, 53,674
     - 0.787
   * - bank 2
     - 373, 93, 1,534
     - 3.365
     - 0.888
     - 8,371, 2,281, 53,637
     - 0.753
   * - bank 3
     - 364, 93, 1,543
     - 3.365
     - 0.873
     - 8,377, 2,281, 53,631
     - 0.775
   * - bank 4
     - 347, 92, 1,561
     - 3.365
     - 0.844
     - 8,203, 2,281, 53,805
     - 0.673
   * - bank 5
     - 371, 92, 1,537
     - 3.365
     - 0.883
     - 8,159, 2,281, 53,849
     - 0.705
   * - bank 6
     - 338, 93, 1,569
     - 3.365
     - 0.831
     - 8,226, 2,281, 53,782
     - 0.662
   * - bank 7
     - 360, 93, 1,547
     - 3.365
     - 0.867
     - 8,229, 2,281, 53,779
     - 0.667
   * - mesh left
     - 24, 0, 1,976
     - 3.358
     - 0.168
     - 513, 90, 63,686
     - 0.159
   * - mesh right
     - 24, 0, 1,976
     - 3.358
     - 0.168
     - 513, 90, 63,686
     - 0.159
   * - All ten
     - 2,941, 742, 16,317
     - 33.635
     - 7.289
     - 67,225, 18,426, 557,239
     - 6.072

Full-load cycles are counted at each rising edge of ``core_clk`` from
``ce_in`` and ``we_in`` as held before it. Over the workload, accesses are
the duty of ``ce_in`` and writes that of ``we_in`` times the run's cycles
(``we_in`` is never high without ``ce_in`` in the window). A gated macro is
predicted at its access cycles times 2.69 pJ, plus 1.6's power on its other
pins and its leakage. Every bank is idle in 77% of the window's cycles, far
more than the third that a 40.0 mW bar needs of them.

Prediction
----------

The standard cells change little: the buffer beside each macro's clock pin
goes, a clock gate takes its place, and the net to the pin toggles only in
access cycles. With an ICGx4 there, the cells were predicted 0.145 mW lower at
full load. Layout made the gate an ICGx8DC in SLVT, for its delay (run r28);
predicted again for that cell, see run r29.

.. list-table::
   :header-rows: 1

   * - Figure (mW)
     - 1.6
     - Gated, predicted
   * - Full load, standard cells
     - 21.210
     - 21.065
   * - Full load, macros
     - 33.635
     - 7.289
   * - Full load, block
     - 54.846
     - 28.354
   * - Workload, standard cells
     - 19.092
     - 18.940
   * - Workload, macros' Liberty power
     - 33.724
     - 6.072
   * - Workload, ``power_mw`` (with 84.0 assumed)
     - 136.816
     - 109.011

Other levers
------------

The by-unit table (specification, section Power) shows no other item worth
0.5 mW that keeps the schedule. The largest, the tag unit's valid, pending
and replacement registers, 320 bits clocked in every cycle that change in
under 0.1% of them, would save about 0.46 mW at full load with one gate per
set, for about 32 gates and new enable logic on the allocation and
completion decode. The AXI read data register (0.15 mW), the delivery queues'
inputs (0.16 mW) and the hold buffers (0.10 mW in all) are smaller still. None
was taken, and the specification lists each with its estimate.
