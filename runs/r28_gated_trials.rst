r28: the tree stage with the macros' gates, and the first routed build
========================================================================

The RTL of 59e428a puts a clock gate in front of each SRAM. Its netlist
(47,669 cells against 1.6's 47,401) placed differently from 1.6's, so the
tree stage met both the gates and a new placement. We ran the stage on the
placed database of the working tree at eight threads, then took the
accepted stage through routing and ran the sign-off command and the own
checks on it.

Trials at the tree stage
------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Trial
     - Result
   * - The gate (ICGx4, LVT) beside the tree net, ahead of 1.6's two buffers
     - Fails the stage: five gates on one third-level net driven by a BUFx24
       see 76 to 114 ps at SS. The stub read 15 to 35 ps longer than its
       estimate, so banks 5 and 6 were clocked 8 to 11 ps after their
       registers.
   * - The gate (ICGx4, LVT) in place of the buffer beside the pin
     - Fails: the gate takes 59 ps into the pin against the buffer's 37 ps,
       so banks 0, 1, 2, 5 and 6 were clocked 2 to 11 ps after their
       registers, and the third-level net still read 77 ps at two buffers'
       inputs, with no macro tap on it.
   * - The same with an ICGx8DC in SLVT (29 ps), and no tap on a net of the
       largest buffer
     - Every macro clocked 11 to 32 ps ahead of its registers at the stage;
       the third-level net still at 76.7 ps
   * - Moving a slow driver of the largest size halfway to its loads, in the
       slew repair's rounds
     - No gain after legalization (76.7 to 67.3 ps in six rounds), dropped
   * - Third level bounded at 45 um
     - Ten third-level buffers, so two at the top: the stage stops
   * - Bounded at 60 um
     - Seven third-level buffers, two at the top: stops
   * - No bound, pull 0.10
     - The third-level net at 73.2 ps
   * - Bound 60 um, root fan-out 8, pull 0.25
     - The root's own net at 61.3 ps
   * - Bound 60 um, fan-outs 8, 8, 8, 6
     - Six third-level buffers; the root's net at 71.3 ps
   * - Bound 60 um, root fan-out 8, pull 0.35
     - Passes, slowest pin 57.9 ps, latest arrival 303.9 ps at SS
   * - Bound 60 um, a fifth level
     - Passes at 54.5 ps, but the latest arrival is 328.4 ps
   * - Bound 60 um, root fan-out 8, pull 0.35, macro taps at least 10 ps
       ahead of their registers
     - Accepted (c49565b): slowest pin 58.1 ps, bank 6 from a net 57.2 um
       away

The same settings on the placements of 1.0, 1.2 and 1.6 gave 300, 282 and
284 core_clk buffers against 278 on 1.7's (7.9% apart) and 5.42 to 5.64 mW
estimated, and on 1.6's placement 284 buffers against 1.6's own 283.

First routed build
------------------

The sign-off command on that build (commit c49565b's flow, eight threads)
passed every check but the record, which still held 1.6's ``power_mw``:

::

    FAIL  record       16 of 17 items passed
            fail power_mw: 108.72, recorded as 136.82 (within 2.74)
    figures: ... power_mw=108.72 period_ns=0.833 setup_slack_ns=0.046082 hold_slack_ns=0.004499

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.6 (r25)
     - First 1.7 build
   * - Setup at SS, hold at FF
     - +34.8 ps, +5.2 ps
     - +46.1 ps, +4.5 ps
   * - ``power_mw``, ``clock_power_mw``
     - 136.82 mW, 6.16 mW
     - 108.72 mW, 5.99 mW
   * - Full load: block, standard cells, macros
     - 54.81, 21.21, 33.60 mW
     - 28.35, 21.06, 7.29 mW
   * - Port register skew at SS, mean arrival SS and FF
     - 26.1 ps, 243.6 and 152.4 ps
     - 31.9 ps, 242.9 and 153.3 ps
   * - Latest core_clk arrival at SS (own check)
     - 290.5 ps
     - 300.8 ps, over the 300 ps target
   * - Hold buffers (SRAM, shift, other)
     - 951, 179, 839
     - 812, 163, 962

``macro_clocking`` passed (8,267 reads and 2,564 writes, no other edge),
``macro_power`` passed within 0.1% on every macro, ``idle_power`` read 28.35
mW at full load, ``clock_placements`` passed with an estimate-to-sign-off
ratio of 0.942, so a bar of 6.12 mW, and the project's equivalence check of
the placed netlist and the sign-off command's ``equiv`` both passed with the
ten macros behind their gates (eqcheck: "boxes, compared at their pins
alone: 10"). The views compared with the block, and the LEF abstract was
byte for byte 1.3's.

The latest arrival missed by 0.8 ps at a west AXI register
(``u_cache.u_axi.mesh_beat_data[34]``), whose clock path runs through the
third-level buffer that the bound had split off and a BUFx8 second-level
buffer with ten loads. The tree stage then got its latency rounds
(0d04680): on the same placement the latest arrival went from 304.3 to
299.0 ps at the stage and 290.6 ps routed, with setup +39.0 ps in the flow's
own extraction.

The hold buffers on other paths grew by 15% over 1.6's. Counted by end pin,
the delivery queues' entries in the read crossbar took 354 of them against 2
in 1.6: at FF the bank data registers of banks 1, 2 and 5 are clocked 6 to 9
ps earlier than in 1.6 (129 to 136 ps against 137 to 138 ps on average) while
the queue entries that they load are not, on the new tree. The buffers into
the SRAMs fell from 951 to 812, since the macros' leads at FF are larger.
