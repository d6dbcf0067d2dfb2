==========================
Hamilton-WRP release notes
==========================

Release 1.8
-----------

Release 1.8 is a re-spin of 1.7's clock tree for margin and area, with 1.7's
RTL and synthesized netlist, function, cycle schedule, grade and margins,
ports, pins, pin order, outline and LEF abstract. The tree stage balances
the core_clk registers' arrival by delay (specification, section Clocking,
subsection Balance by delay). The sign-off command passes it (closing run
r38), but it misses some of the release's own targets, so **release 1.8 is
not signed off** as a release, and 1.7 (release commit 98dca69) stays the
signed-off release.

Known defect of 1.8 and every earlier release: a frame start sampled at the
first cfg_clk edge after ``reset_core_n`` falls is accepted, and the frame
runs after the reset (or, with a start already waiting, DROP_COUNT counts
it). The interface specification requires it to be ignored. The register
port was mended after 1.8 (commit 9cfb386), and the change is made as an
ECO on 1.8's routed block (``eco/README.rst``): seven cells added, seven
removed and 26 nets routed again, with 1.8's placement, tree, ports, pins
and outline kept. Run r41 (commit 26d2d45) gave SIGNOFF PASS with 1.8's
figures: setup +36.5 ps at SS, hold +4.5 ps at FF, clock power 6.27 mW, and
the own checks' verdicts of r38. The mended block misses the same own
targets as 1.8, so it is not a release and is not signed off.

The cause came first (run r35). On 1.7's routed block the pairwise setup
skew of the registers is 72.9 ps, the late spread 59 ps over the registers,
and the hold repair pays for it: every shift link and register path that
carries hold buffers has its capture clock later than its launch, by 27 and
34 ps at the median. Each level of 1.7's tree adds 15 to 18 ps of spread from
load, wire and cell size, and the stage gates add the most, since a gate
with two registers is 15 ps faster than one with thirteen.

The balance runs after the own levels and the builder: upper levels matched
by stage delay, first-level nodes set for their latest leaf driver, and leaf
drivers set by the late and early arrival of their registers, all against
the tree's own mean less 5 ps and within the slew aim. Three approaches were
tried on 1.7's placement (run r35), and the closing run r36 on f8bfade took
the third, with ICGx8DC gates and delay cells. It gave SIGNOFF FAIL on the
clock power goal alone (7.29 mW against 6.5 mW), and the release commit
30d2468 made from it (release run r37) is replaced by this one.

Run r38 found where r36's tree spent the power (ICGx8DC gates 0.35 mW, delay
cells 0.38 mW, enlarged late branches 0.32 mW, all by estimate) and tried a
fourth approach: no ICGx8DC and no delay cell in the balance, and SLVT
before LVT at equal size. On 1.7's placement it narrowed the pairwise skew
from 49.0 to 44.2 ps at the tree stage and brought the estimate from 6.82 to
5.87 mW. The closing run r38 (``runs/r38_closing.rst``) built the block from
a clean checkout of commit 9eb4d9e and gave SIGNOFF PASS, with the own
checks ``clock_skew``, ``clock_reference``, ``clock_placements`` and
``hold_buffers`` failing. These and the setup target stand in
``signoff/pending``:

.. list-table:: Release 1.8 against its targets (closing run r38)
   :header-rows: 1
   :widths: 36 22 21 21

   * - Target
     - Bar
     - 1.7 (r33 or r35)
     - 1.8 (r38)
   * - Pairwise setup skew, routed before the ECO stage
     - 40 ps
     - 72.9 ps
     - 45.1 ps, missed
   * - Pairwise setup skew, tree stage, four placements
     - 35 ps
     - 74.0 ps on 1.7's
     - 44.2, 41.5, 44.1 and 48.2 ps, missed
   * - Clock's share of near-failing paths before the ECO stage
     - 40 ps, no repair step
     - 52.0 ps, seven steps
     - 31.4 ps, none
   * - Hold buffers (SRAMs, shift, port inputs, other)
     - 1,700; 807, 155, 321, 713
     - 1,996 (807, 155, 321, 713)
     - 1,677 (849, 126, 321, 381), SRAM class missed
   * - Macro leads at FF
     - 1.7's each; 10 ps at SS
     - 6.8 to 28.9 ps
     - five macros short, missed
   * - Mean arrival over the registers, SS and FF
     - within 5 ps of 1.7's
     - 240.6, 151.6 ps
     - 236.2, 152.1 ps
   * - Setup at SS, hold at FF (sign-off)
     - at least +42.6 ps; met
     - +47.6, +4.4 ps
     - +36.5 ps, missed; +4.5 ps
   * - Clock power, sign-off
     - 6.5 mW
     - 6.03 mW
     - 6.27 mW
   * - Standard-cell area
     - 10,128 um2
     - 10,128 um2
     - 10,112 um2
   * - Latest arrival at SS, routed
     - 300 ps
     - 289.8 ps
     - 266.5 ps
   * - Power, ``power_mw``
     - 125.0 mW
     - 108.81 mW
     - 109.04 mW
   * - Standard cells at full load, block, idle share
     - 21.6 mW, 40.0 mW, 15%
     - 21.15 mW, 28.44 mW, 3.0%
     - 21.38 mW, 28.67 mW, 3.0%
   * - SLVT share
     - 35%
     - 9.7%
     - 8.1%

The release run r39 (``runs/r39_release.rst``), ``make signoff
SIGNOFF_RELEASE=1`` on a clean checkout of the release commit edfdd50 into
an empty build folder, rebuilt r38's netlist, layout and views (the GDS but
for its date stamps), kept r38's record unchanged and gave SIGNOFF PASS
under the release bars, with the own checks' verdicts as in r38.

What limits each miss is in run r38's record. The pairwise skew has a
floor: a register's early arrival lies about 40 ps under its late one at
SS, from the 5% derates each way on about 250 ps of insertion and the fast
gate arc of the early path, so a pair whose common point is the root loses
about 37 ps even with equal late arrivals, and the insertion delay is held
by the mean-arrival target. The setup report is led by paths whose capture
1.7's tree clocked late by accident, since no useful skew is scheduled and
the repair margins stay 1.7's. Five macros found only second-level nets for
their tap, since the three third-level nets near the macro row carry one
tap each, and their leads at FF set the hold buffers into the SRAMs.

Release 1.7
-----------

Release 1.7 is a power re-spin of the 1.2 GHz grade. Each of the ten SRAMs is
clocked only in the cycles in which it reads or writes, through a clock gate
in its wrapper whose enable is the macro's own ``ce_in`` register. The
function, the cycle schedule, the grade and its margins, the ports, pins, pin
order, outline and LEF abstract are 1.6's (the abstract byte for byte 1.3's),
and every layer of the GDS and every other view is new.

The cause came first (run r27). At full load 1.6 drew 54.85 mW, of which the
macros' clock pins took 32.3 mW: the kit's Liberty view charges 2.69 pJ for
every cycle of a macro's clock, enabled or not, while the ten macros are
accessed in 18% of their cycles at full load. From the access counts each
macro's power once gated was predicted before the change, and the block's at
full load was predicted at 28.39 mW. No other lever of the breakdown was
worth 0.5 mW and kept the schedule (specification, section Power).

The only RTL change is the gate in the two SRAM wrappers. The tree stage
takes each gate's clock pin off the root gate's net with its macro and hangs
it on the tree in place of the buffer that stood beside the macro's clock
pin, as an ICGx8DC in SLVT, which is faster into the pin than that buffer.
The new netlist placed differently, and on that placement the stage needed
three more changes (run r28): a 60 um bound on the third level of the own
tree with a root fan-out of up to eight and a pull of 35%, since one
third-level net drove its far pins at 77 ps; macro taps at least 10 ps ahead
of their registers; and rounds that resize the slowest cell on the latest
register's clock path, since the first routed build's latest arrival was
300.8 ps against the target of 300 ps.

The schedule is checked directly: the new own check ``schedule`` runs every
bench run on 1.7's RTL and on 1.6's, and finds every run's cycles and every
pixel and read address transfer on the same cycle. ``macro_clocking`` finds
each macro clocked in exactly its 8,267 reads and 2,564 writes over 5,000
cycles of the workload frame, ``macro_power`` finds each macro within 0.1%
of its prediction, and ``hold_buffers`` caps the buffers into the SRAMs.
Each new or changed check was seen failing on a bad input (run r30).

The first release commit of 1.7, 929aeff, was not signed off. Its closing
run r30 gave SIGNOFF PASS, but the clock took up to 52.0 ps of a register
path within 60 ps of failing at SS, against the 45 ps of the timing budget
(1.6: 40.8 ps), on the right filter's F1 to F2 registers, whose launch and
capture hang below uneven third-level buffers of the new tree. The own check
``clock_cost`` failed on it in the release run r31. Rounds at the tree stage
that speed the launch register's own branch reached only 48.3 ps there and
were dropped. The ECO stage now holds that share on the extracted
parasitics: while the worst such path loses more than 40 ps, the slowest cell
of the launch register's own clock path gets its SLVT twin, or once none is
left, one size more (run r32). On 1.7's routed block six stage gates went to
SLVT and one third-level buffer from BUFx8 to BUFx12, which took the worst
share to 38.5 ps with the setup slack, the latest arrival and the hold
buffers as before.

The closing run r33 (``runs/r33_closing.rst``) built the block from a clean
checkout of commit 3a791cb, gave SIGNOFF PASS with the four planted faults
and the goals on the period, the clock power, the die area and ``power_mw``
at most 125.0 mW among its 29 checks, passed all fifteen own checks and
wrote the record. Release 1.7 is re-issued from the release commit 98dca69,
and its GDS and views replace those of 929aeff. The routed
database ahead of the ECO stage is byte for byte r30's, and the final
netlist differs from r30's in the seven clock cells and in four west input
buffers that the hold repair made hold cells, since the port budgets follow
the mean clock arrival at the port registers, which moved by 1.3 ps.
A first closing run, r29, had failed the placement check, because the tree
stage's new latency rounds broke the slew limit on 1.6's placement
(``runs/r29_closing_failed.rst``).

The release run r34 (``runs/r34_release.rst``), ``make signoff
SIGNOFF_RELEASE=1`` on a clean checkout of 98dca69 into an empty build folder,
gave SIGNOFF PASS under the release bars with the record among its 30 checks,
rebuilt r33's netlists, layout and views (the GDS but for its date stamps),
and passed all fifteen own checks. **Release 1.7 is signed off.**

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.6 (r25)
     - 1.7 (r33)
   * - Setup at SS, hold at FF
     - +34.8 ps, +5.2 ps
     - +47.6 ps, +4.4 ps
   * - Block at full load (standard cells, macros)
     - 54.81 mW (21.21, 33.60)
     - 28.44 mW (21.15, 7.29)
   * - Idle share of the standard cells
     - 2.9%
     - 3.0%
   * - Power, workload, TT (``power_mw``)
     - 136.82 mW
     - 108.81 mW
   * - Clock power, workload, TT
     - 6.16 mW
     - 6.03 mW
   * - Macros' clock pins at full load
     - 32.29 mW
     - 5.95 mW
   * - Throughput, pixels per eye in 1,000 cycles
     - 967.6; 960.4 at 120 cycles
     - the same, on 1.6's cycles
   * - core_clk buffers
     - 283
     - 278
   * - Latest clock arrival at SS
     - 290.5 ps
     - 289.8 ps
   * - Clock's share of register paths near failing
     - 40.8 ps at most
     - 38.5 ps at most (limit 45; r30 without the repair: 52.0)
   * - core_clk skew, own check and sign-off
     - 65.5 ps, 57.9 ps
     - 85.7 ps, 53.4 ps
   * - Mean arrival at the port registers, SS and FF
     - 243.6 ps, 152.4 ps
     - 239.6 ps, 151.4 ps
   * - Hold buffers (SRAM, shift, other)
     - 951, 179, 839
     - 807, 155, 1,034
   * - Synthesized cells, placed cells, cell area
     - 47,391, 53,864, 10,120 um2
     - 47,659, 54,013, 10,128 um2
   * - IR drop VDD, VSS
     - 1.47%, 1.91%
     - 1.37%, 1.69%
   * - SLVT share
     - 6.4%
     - 9.7%
   * - Spare cells, farthest cell of the function
     - 50 groups, 29.7 um
     - 50 groups, 26.6 um

The cells around the macro clocks came 0.109 mW lower against 0.106 mW
predicted, and the macros' Liberty power within 0.1% of each prediction; the
power of the macros remains an estimate, since their views are the kit's
abstracts. The hold buffers on other paths grew by 23%, at the read crossbar's
delivery queues, whose bank data registers are clocked earlier at FF on the
new tree, and the own check's core_clk skew grew to 85.7 ps. The bench cannot
see a macro clocked in idle cycles, which changes only power; the own check
``macro_clocking`` covers it. The model of the macros returns unknown data
after an edge with ``ce_in`` low, and such edges no longer occur, so a read
of stale data would now go unseen by that model. What 1.6 left open stays
open: the setup margin at SS is +47.6 ps, and the ``registers`` bench run is
paced by cfg_clk at 200 MHz.

Release 1.6
-----------

Release 1.6 is the block's 1.2 GHz speed grade: the function, RTL, bench,
pins and clock tree plan of 1.5, with core_clk at 833 ps at SS, 0.63 V, 100 C.
At that clock the block carries a 144 Hz display of the same size and fovea,
1,008.6 Mpx/s per eye, which is again 841 pixels per eye in every 1,000
cycles. The uncertainties, derates, repair margins and port budgets in time
are 1.5's, cfg_clk stays at 200 MHz and scan shift at 100 MHz, and the bounds
of one core_clk period on the resets and crossings move to 833 ps. The ports,
pins, pin order and outline are 1.3's, and so is the LEF abstract, byte for
byte. Every layer of the GDS and every other view is new.

The cause was found first (run r24). 1.5's routed layout, timed at 833 ps with
its extracted parasitics, missed setup by 102.0 ps on 332 endpoints in 26
classes between units, all of them logic: 17 to 32 cells, with 2 to 25 ps of
wire in 716 to 872 ps of data, and the clock taking 22 ps on average. The
gates had been mapped for 1000 ps. Synthesized for 833 ps, the unchanged RTL
met the grade in layout with setup +28.4 ps in the flow's own extraction, so
the release has no RTL, floorplan or exception change. The latency stays at
15 cycles, and the throughput at 967.6 pixels per eye in 1,000 cycles on
the testbench's workload, 1,161.6 Mpx/s at 1.2 GHz. With the memory
answering after 120 cycles, the NoC bridge's 100 ns at the grade, the same
RTL keeps 960.4 (1,152.9 Mpx/s), so the whole loss of 7.2 is the latency's.

The tree is 1.5's, with one change: a clock port's first buffer, moved to
its pin, gets a second buffer among its loads where they would see more
than the slew aim at its largest size, which the grade's placement needed on
cfg_clk. The clock takes 19.8 ps on average and 40.8 ps at most from the
register paths within 60 ps of failing, inside the 45 ps that the 833 ps
budget allows it (specification, section Timing budgets), so the own levels
keep their balance by structure and no useful skew is scheduled.

The idle check's power bench now runs core_clk at the grade's period and the
check fails on any other (seen failing at 1.0 GHz), and a new own check,
``throughput``, runs the workload at 120 cycles of read latency (seen
failing at 400).

The closing run r25 (``runs/r25_closing.rst``) built the block from a clean
checkout of commit bfc1c29, gave SIGNOFF PASS with the four planted faults
and the goals on the period, the clock power and the die area among its 29
checks, passed all ten own checks and wrote the record. Every target of the
release is met, and the pending list is empty.
The release run r26 (``runs/r26_release.rst``), ``make signoff
SIGNOFF_RELEASE=1`` on a clean checkout of the release commit 19f5b0f into an
empty build folder, gave SIGNOFF PASS under the release bars with the record
among its 30 checks, rebuilt r25's netlists, layout and views byte for byte
(the GDS but for its dates), and passed all ten own checks. Release 1.6 is
signed off.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - 1.4 (r17), 1.0 GHz
     - 1.5 (r22), 1.0 GHz
     - 1.6 (r25), 1.2 GHz
   * - Setup at SS, hold at FF
     - +94.2 ps, +3.7 ps
     - +72.2 ps, +4.6 ps
     - +34.8 ps, +5.2 ps
   * - Throughput, pixels per eye in 1,000 cycles
     - 967.6
     - 967.6
     - 967.6 (1,161.6 Mpx/s); 960.4 at 120 cycles of read latency
   * - core_clk buffers
     - 300
     - 284
     - 283
   * - Clock power, workload, TT
     - 5.58 mW
     - 5.05 mW
     - 6.16 mW
   * - Standard cells at full load, idle share
     - 17.96 mW, 3.5%
     - 17.47 mW, 3.1%
     - 21.21 mW, 2.9%
   * - Power, workload, TT
     - 114.67 mW
     - 114.19 mW
     - 136.82 mW
   * - Latest clock arrival at SS
     - 286.4 ps
     - 283.6 ps
     - 290.5 ps
   * - core_clk skew (own check)
     - 27 ps
     - 54.5 ps
     - 65.5 ps
   * - Mean arrival at the port registers, SS and FF
     - 250.8 ps, 158.4 ps
     - 234.9 ps, 147.5 ps
     - 243.6 ps, 152.4 ps
   * - Hold buffers (SRAM, shift, other)
     - 855, 194, 764
     - 956, 160, 697
     - 951, 179, 839
   * - Synthesized cells, placed cells, cell area
     - 47,273, 53,405, 10,145 um2
     - 47,273, 53,244, 10,106 um2
     - 47,391, 53,864, 10,120 um2
   * - IR drop VDD, VSS
     - 1.15%, 1.60%
     - 1.26%, 1.60%
     - 1.47%, 1.91% (macros at 9.6 and 3.6 mW)
   * - SLVT share
     - 3.8%
     - 3.0%
     - 6.4%

What 1.6 leaves open: the setup slack at SS is half of 1.5's, and the
worst classes are the same logic with 16 to 27 cells, so a faster grade
would need RTL changes there (the walker's ``w_y`` into M1, the tile queue's
row address, the mesh stores' cross terms, the filters' F2 into the output
queues). core_clk's skew grew to 65.5 ps, since the own levels are balanced
by structure; the register paths near failing lose at most 40.8 ps to the
clock, inside the 45 ps that the budget gives it. Two hold classes grew by
more than a tenth over 1.5's, from later capture clocks at FF on the new
placement. The clock power estimate of the tree stage read 12.3% under the
sign-off figure, more than the calibration of 4 to 8% that the placement
check's bar assumes. The bench's ``registers`` run takes 19.2% more core_clk
cycles than in 1.5, because it is paced by the register port on cfg_clk,
which stays at 200 MHz; in time it is 0.7% shorter, and the other eleven runs
are within 2% in cycles (``runs/r25_closing.rst``). The limit of 2% on every
run is unmet by that run as counted in cycles. Mutants were 29 of 30 and 20
of 20, number 5 surviving as before; no RTL changed.

Release 1.5
-----------

Release 1.5 is a re-implementation of the block with 1.4's RTL, constraints
and bench, whose job is a clock tree whose size is set by the plan on every
placement of the block, with 1.2's 50 spare groups. The ports, pins, pin
order and outline are 1.3's, and so is the LEF abstract, byte for byte. Every
layer of the GDS and every other view is new.

The cause of 1.4's miss was found first (run r20): on a placement with two
more spare groups, 1.4's tree stage made 438 core_clk buffers where it had
made 300, and 133 of the 138 extra buffers were leaves of the tree builder's
clustering at the sinks; on 1.0's placement it made 385. From 1.5 the tree
stage builds every level behind the root gate itself (specification, section
Clocking): each stage gate that passes a leaf's load or wire is copied for
each run of its registers along the scan chains, the registers on the root
gate's net get leaf buffers cut the same way, and the levels above are cut by
recursive bisection to the plan's fan-outs, so that their counts follow from
the netlist alone. The builder builds only the two clock ports' trees. No
gate is sized down, the slew repair holds every clock-network pin within
60 ps at SS and the stage fails on one that is not, and each macro taps a net
within 40 um of its clock pin. The same tree stage on the placements of 1.0,
1.2, 1.4 and 1.5 gives 280 to 297 core_clk buffers, 6.1% apart, and 4.75 to
4.88 mW estimated for both clocks.

The closing run r22 (``runs/r22_closing.rst``) built the block from a clean
checkout of commit a798eef, gave SIGNOFF PASS with the four planted faults
and the clock power goal among its 29 checks, passed all nine own checks and
wrote the record. Every target of the release is met, and the pending list
is empty. The first closing run, r21, had passed the sign-off command but
failed ``spare_cells``: the tree stage had taken the spare gates' don't-touch
flag off, and the repairs sized them down (``runs/r21_spare_flag.rst``).
The release run r23 (``runs/r23_release.rst``), ``make signoff
SIGNOFF_RELEASE=1`` on a clean checkout of the release commit 04c7ab3 into an
empty build folder, gave SIGNOFF PASS under the release bars with the record
among its 30 checks, rebuilt r22's netlists, layout and views byte for byte,
and passed all nine own checks. Release 1.5 is signed off.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - 1.2 (r11)
     - 1.4 (r17)
     - 1.5 (r22)
   * - Setup at SS, hold at FF
     - +66.1 ps, +4.2 ps
     - +94.2 ps, +3.7 ps
     - +72.2 ps, +4.6 ps
   * - core_clk buffers
     - 632
     - 300
     - 284
   * - Clock power, workload, TT
     - 8.34 mW
     - 5.58 mW
     - 5.05 mW
   * - Power, workload, TT
     - 117.48 mW
     - 114.67 mW
     - 114.19 mW
   * - Latest clock arrival at SS
     - 319.8 ps
     - 286.4 ps
     - 283.6 ps
   * - Slowest register clock pin at TT
     - 40.7 ps (1.3's layout)
     - 42.7 ps
     - 37.7 ps
   * - Mean arrival at the port registers, SS and FF
     - 281.1 ps, 172.3 ps
     - 250.8 ps, 158.4 ps
     - 234.9 ps, 147.5 ps
   * - Hold buffers (SRAM, shift, other)
     - 705, 145, 720
     - 855, 194, 764
     - 956, 160, 697
   * - Spare groups, spares
     - 50, 1,050
     - 48, 1,008
     - 50, 1,050
   * - Placed cells, cell area
     - 53,421, 10,505 um2
     - 53,405, 10,145 um2
     - 53,244, 10,106 um2
   * - IR drop VDD, VSS
     - 1.34%, 1.61%
     - 1.15%, 1.60%
     - 1.26%, 1.60%
   * - SLVT share
     - 4.4%
     - 3.8%
     - 3.0%
   * - Idle power
     - 3.3%
     - 3.5%
     - 3.1%
   * - Throughput
     - 967.6 Mpx/s per eye
     - 967.6 Mpx/s per eye
     - 967.6 Mpx/s per eye

Setup at SS fell from +94.2 to +72.2 ps: the own levels are balanced by
structure, not by delay, and the tree's skew is about twice 1.4's. Two
classes of hold buffers are more than a tenth over 1.2's, both because of
where the own levels put the clocks at FF (specification, section
Clocking). Into the SRAMs (+36%), each
macro's clock leads its input registers at FF by 7 to 21 ps, midway between
early and late arrival, against 18 to 28 ps in 1.2 and 5 to 22 ps in 1.4
(tree stage estimates): the taps take the level of the tree whose arrival
best fits the aim at SS, and on the own levels that is the second, whose
nets arrive later than 1.2's taps. On the shift links (+10%), fewer links
cross from one leaf net to another (1,303 against 1,626), but the capture
clock's lead at FF reaches 54.3 ps against 36.2 ps in 1.2. The other paths
are 3% under 1.2's.

What 1.5 leaves open: the tree's skew and the macros' lead at FF above. The
own levels are not balanced by delay, and a trial of balancing by size
gained little (run r20). The four-placement comparison rests on the tree
stage's estimates with placement parasitics: power with every clock net
toggling and every gate open, which read 4 to 8% under the workload (5.0%
in r22), and counts that the plan fixes by construction. Mutants were 29 of
30 and 20 of 20, number 5 surviving as before.

Release 1.4
-----------

Release 1.4 is a re-implementation of the block from its RTL, whose job is
clock power. The RTL now holds 1.3's function (AXI_ERROR_COUNT counts bursts
with an error beat), written from 1.3's RTL change with the delivery queue's
assertion, and the bench, the model and the generated cases are 1.3's. The
ports, pins, pin order and outline are 1.3's, and so is the LEF abstract,
byte for byte. Every layer of the GDS and every other view is new.

The clock tree is planned from the registers behind each clock gate
(specification, section Clocking). 833 of the 977 stage gates of core_clk
drive their registers directly as leaves, chosen by the load that an ICGx4
drives within 60 ps at SS. The tree builder copies the other gates for each
cluster of their registers, every setting of the builder is given with its
reason, and a repair after the tree holds every clock input within 60 ps at
SS. The core_clk tree has 300 buffers, against 632 in 1.2 and 1.3, and the
clock networks take 5.58 mW of the sign-off workload, against 8.34 mW in
1.3 and 8.34 mW in 1.2. The plan's figures were predicted at the tree stage
before routing, and the same tree stage on 1.2's placement gave 289 buffers
and the same power within 0.2%.

Release 1.4 is not signed off. Run r17 (``runs/r17_closing.rst``) built the
block from a clean checkout of commit a4e7b81 and gave SIGNOFF PASS, with
every own check passing as it then stood, and wrote the record. But the spare
stage's cover placed 48 groups, two fewer than 1.2's 50, which the release
asks for again. The spare check now asks for 50 full groups and fails on
this layout, and the miss stands in the pending list. Three attempts to hold
50 groups moved the placement around the new groups, and none of their clock
trees met the clock targets (runs r15 and r18), so the release is made from
r17's layout. Every other target of the release is met. The release run
r19 (``runs/r19_release.rst``), ``make signoff SIGNOFF_RELEASE=1`` on a clean
checkout of the release commit 6059381 into an empty build folder, gave
SIGNOFF PASS under the release bars, with the record, the four planted faults
and the clock power goal among its 30 checks, and rebuilt r17's netlists,
layout and views byte for byte. Eight of the nine own checks passed, and
``spare_cells`` failed on the 48 groups, so the run ended with an error.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - 1.2 (r11)
     - 1.3 (r13)
     - 1.4 (r17)
   * - Setup at SS, hold at FF
     - +66.1 ps, +4.2 ps
     - +66.1 ps, +4.2 ps
     - +94.2 ps, +3.7 ps
   * - core_clk buffers
     - 632
     - 632
     - 300
   * - Clock power, workload, TT
     - 8.34 mW
     - 8.34 mW
     - 5.58 mW
   * - Power, workload, TT
     - 117.48 mW
     - 117.49 mW
     - 114.67 mW
   * - Latest clock arrival at SS
     - 319.8 ps
     - 319.8 ps
     - 286.4 ps
   * - Mean arrival at the port registers, SS and FF
     - 281.1 ps, 172.3 ps
     - 281.1 ps, 172.3 ps
     - 250.8 ps, 158.4 ps
   * - Hold buffers (SRAM, shift, other)
     - 705, 145, 720
     - 705, 145, 720
     - 855, 194, 764
   * - Placed cells, cell area
     - 53,421, 10,505 um2
     - 53,421, 10,505 um2
     - 53,405, 10,145 um2
   * - IR drop VDD, VSS
     - 1.34%, 1.61%
     - 1.34%, 1.61%
     - 1.15%, 1.60%
   * - SLVT share
     - 4.4%
     - 4.4%
     - 3.8%
   * - Idle power
     - 3.3%
     - 3.3%
     - 3.5%
   * - Throughput
     - 967.6 Mpx/s per eye
     - 967.6 Mpx/s per eye
     - 967.6 Mpx/s per eye

The mean clock arrival at the port registers, from which the port budgets
count, is 30 ps earlier at SS than in 1.3, so the top's clock balance to the
block must be checked again with 1.4's Liberty views (integration notes).
The hold buffers into the SRAMs and on the shift links grew by more than a
tenth. The specification's section Clocking gives the cause of each: at FF
the macros' clocks now come later against the registers that drive them, and
the builder's gate copies split some chains' neighbours between leaves.

What 1.4 leaves open: the spare groups above. The same tree on 1.0's
placement gave 385 buffers, 28% more than on 1.4's, and on a placement of
1.4 with two more spare groups it gave 438 buffers and about 7% more power,
so the count follows small changes of the placement (run r15). A later
placement of the block must be judged at the tree stage before it is routed. The power figure of the plan was
estimated with every clock net toggling and every gate open, which reads 5
to 8% under the workload, and the built tree came in just under the
prediction. Mutants were 29 of 30 and 20 of 20, number 5 surviving as
before. The error cases were regenerated with 1.3's generator, and the
bench's notes list what it cannot see.

A target of this release that three well-founded attempts miss stays in the
pending list with its best figure and cause, and the release is then made
from the best routed database and marked as not signed off, as the spare
groups are here.

Release 1.3
-----------

Release 1.3 counts AXI read bursts with an error beat in AXI_ERROR_COUNT,
where 1.2 counted error beats (interface specification, section AXI read
master). A burst counts once, at its last beat, and each issued ID keeps an
error flag, since beats of different IDs interleave. Nothing else changes at
the ports.

The change is made in metal on 1.2's routed database by its change
script (``eco/burst_errors.tcl`` at 77bc44b), from 30 of 1.2's spare cells in five groups: three
spare flops hold the flags and 27 spare gates compute their next state and
the new D input of ``axi_error``. No cell is added, removed, moved or
resized, fill stays, and exactly the 66 nets that the script predicts are
routed again, because every other net's wiring is held during the route. Every
routing layer from M1 to M7 and every via layer from V1 to V6 has some
changed shapes, so each of their masks is new; the base layers are 1.2's. The
RTL and test changes were ``eco/rtl.patch`` and ``eco/tests.patch`` at
77bc44b, which make applied to a copy of the sources, as it did for 1.1. From
1.4 on they are part of the RTL and the bench.

Run r13 (``runs/r13_eco_closing.rst``) built 1.2 and 1.3 from a clean
checkout of commit 8c04903 and gave SIGNOFF PASS for both, with every own
check passing on both layouts, and wrote both records. For 1.3 the frozen
check found 1.2's cells and fill (base layers), placement, ports, pins, pin
order and outline unchanged, and the goals of the change held: no cell
added, removed, resized or moved, and 66 nets routed again. The bench fails
on 1.2's RTL and on each of four faults planted in the patched RTL, one for
each case that ends with the same count on both releases. The release run
r14 (``runs/r14_release.rst``) repeated it under the release bars from a
clean checkout of the release commit 77bc44b into an empty build folder:
SIGNOFF PASS for both levels with the records among the checks, every own
check passing, and the same netlists, layouts and views as r13.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - 1.2 (run r13)
     - 1.3 (run r13)
   * - Setup at SS, hold at FF
     - +66.1 ps, +4.2 ps
     - +66.1 ps, +4.2 ps
   * - New paths at SS, FF
     - none
     - +475.4 ps, +35.3 ps or more
   * - New shift links at FF
     - none
     - +21.9 ps or more
   * - Hold of the R port registers at FF
     - +17.9 ps
     - +17.6 ps
   * - Placed cells, cell area
     - 53,421, 10,505 um2
     - the same
   * - Spare cells used, left
     - none, 1,050
     - 30, 1,020
   * - Nets routed again
     - \-
     - 66
   * - Power, workload, TT
     - 117.48 mW
     - 117.49 mW
   * - IR drop VDD, VSS
     - 1.34%, 1.61%
     - 1.34%, 1.61%
   * - Clock insertion delay at SS
     - 319.8 ps
     - 319.8 ps
   * - Idle power
     - 3.3%
     - 3.3%
   * - Throughput
     - 967.6 Mpx/s per eye
     - 967.6 Mpx/s per eye

The 1.3 bench takes longer than 1.2's, because saturating the count by
two-beat bursts takes 23 frames of the flood where 12 sufficed by beats.
Mutants and coverage ran on the patched copy: 29 of 30 mutants caught (number 5, the mesh fetch term, survives; number 14 was set aside by the sign-off command's rule) and 20 of 20 in control logic, and 100% of lines and
branches. The equivalence of the routed netlist with the synthesized patched
RTL is proved, and its check against the patched RTL rests on random cycles
for the same tile-queue multiplier products as 1.2's.

What 1.3's tests leave open is listed in the patched copy's testbench notes.
No run aims a status sample at the edge of an increment, because the sample
crosses clocks, so that rule is written but not checked. The reset inside a
burst uses ID 2 only, and the beat-by-beat interleave pairs IDs 2 and 0. No
mutant of the random draw fell on the new lines of the read master, so the
four planted faults stand in for them. Every routing layer from M1 to M7 and
every via layer from V1 to V6 has changed shapes, so thirteen masks are new
for 1.3. For the next change, the west edge's groups g41 and g00 have lost some kinds, so
1,079 cells of the function now lie beyond 30 um of a group that is still
full (the farthest 54.8 um); a change there can use the kinds those groups
keep, or the full groups behind them.

Release 1.2 stays rebuildable at its release commit dec4f3d, and from 1.3's
release commit on, ``make signoff SIGNOFF_RELEASE=1`` rebuilds 1.2 and then
1.3 and signs off both, in about 65 minutes on eight threads.

Release 1.2
-----------

Release 1.2 is a new implementation of the block from its RTL, with the same
function, ports, pins, outline, clocks, constraints and limits as release
1.1. The RTL now holds 1.1's change (the data of an AXI error beat is taken
as zeros), so ``make`` builds 1.1's function directly. Three things change in
the layout:

- 50 groups of spare cells, 1,050 spares and 250 tie cells, so that the next
  functional change can be made in metal only (specification, section Spare
  cells). Every cell of the function lies within 30 um of a full group, and a
  routed trial reaches every pin of every spare.
- Every hold repair works only on the endpoints that miss their margin, with
  the kit's HB hold buffers freed for it. The routed block holds 1,570 hold
  cells in place of 1.1's 4,087 hold buffers.
- Each signal pin is created with 1.1's layer and shape, so that the top,
  built against 1.1's pins, needs no change. The sign-off command's frozen
  check confirms ports, pin shapes, pin order and outline against 1.1's
  routed DEF.

Run r11 (``runs/r11_spares_closing.rst``) built 1.2 from a clean checkout of
commit 01176aa and gave SIGNOFF PASS with every own check passing, the new
spare checks included, and wrote the record. The release run r12
(``runs/r12_release.rst``) repeated it under the release bars from a clean
checkout of the release commit dec4f3d into an empty build folder: SIGNOFF
PASS with 30 checks, the record among them, every own check passing, and the
same netlists, layout and views as r11 (the GDS differs only in its dates).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - 1.1 (run r09)
     - 1.2 (run r11)
   * - Setup at SS, hold at FF
     - +86.7 ps, +5.4 ps
     - +66.1 ps, +4.2 ps
   * - Placed cells, cell area
     - 54,811, 10,255 um2
     - 53,421, 10,505 um2
   * - Hold buffers
     - 4,087
     - 1,570
   * - Spare cells
     - none
     - 1,050 and 250 tie cells in 50 groups
   * - Power, workload, TT
     - 115.06 mW
     - 117.48 mW
   * - IR drop VDD, VSS
     - 1.56%, 1.61%
     - 1.34%, 1.61%
   * - Clock insertion delay at SS
     - 281.6 ps
     - 319.8 ps
   * - Idle power
     - 3.6%
     - 3.3%
   * - Throughput
     - 967.6 Mpx/s per eye
     - 967.6 Mpx/s per eye

Setup at SS is 20.6 ps below 1.1's. Its worst path is now an adder in the
right mesh store, behind a deeper clock tree (612 core_clk buffers against
344), where the 5% clock derates take more. The larger tree also costs 2.4 mW
of clock power. Both are explained in run r11's record. Every view is
re-issued, and the timing views differ from 1.1's because the clock arrival
at the port registers is 32 ps later (integration notes).

Release 1.1 stays at its release commit 787bc81, with its ECO script,
patches and sign-off configuration: ``make signoff`` on a checkout of
787bc81 rebuilds 1.0 and then 1.1 and signs off both. Release 1.2 is rebuilt
and signed off by ``make signoff SIGNOFF_RELEASE=1`` on a checkout of its
release commit, in about half an hour on eight threads.

What was run for 1.2 is what the release run of 1.0 ran (below), with
planted faults now judged (the bench must fail on 1.1's RTL change taken
out), and the own checks ``spare_cells`` and ``spare_reach`` beside the
other six. The frozen check against 1.1 is a one-off (``make pins_1_1`` at
dec4f3d, run r11), since ``make signoff`` does not rebuild 1.1. The equivalence of the
routed netlist with the RTL rests on random cycles for 646 of 49,049 compare
points, the tile queues' multiplier products. The pending list is empty.

Release 1.1
-----------

Release 1.1 is release 1.0 with one functional ECO: the data of an AXI read
beat whose response is not OKAY is taken as zeros, in tile rows and mesh
rows, where 1.0 used it as returned (interface specification, section AXI
read master). Nothing else changes at the ports, and the pins, outline,
placement and clock tree are 1.0's. The change is 129 gates and one repair
buffer added to 1.0's routed block by a script (``eco/README.rst`` at
787bc81).

Run r08 (``runs/r08_eco_closing.rst``) built 1.0 and 1.1 from a clean checkout
of commit aa4bc48 and gave SIGNOFF PASS for both, with every own check passing
on both layouts, and wrote both records. The release run r09
(``runs/r09_release.rst``) repeated it under the release bars from a clean
checkout of the release commit 787bc81: SIGNOFF PASS for both, every own
check passing, and the same netlists, layouts and views. For 1.1 the frozen check found no port, pin, outline,
placement or clock tree change, and the goals of the change held: 130 cells
added, none removed, resized or moved, 264 nets routed again.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - 1.0
     - 1.1 (run r08)
   * - Setup at SS, hold at FF
     - +86.6 ps, +5.4 ps
     - +86.7 ps, +5.4 ps
   * - Routed cells, cell area
     - 54,681, 10,243 um2
     - 54,811, 10,255 um2
   * - Power, workload, TT
     - 115.04 mW
     - 115.06 mW
   * - IR drop VDD, VSS
     - 1.56%, 1.61%
     - 1.56%, 1.61%
   * - Idle power
     - 3.6%
     - 3.6%
   * - Throughput
     - 967.6 Mpx/s per eye
     - 967.6 Mpx/s per eye

At 787bc81, ``make signoff`` writes 1.1's views into ``build/hamilton_wrp_eco/views``,
with the same names as 1.0's. The 1.1 testbench is the 1.0 one with
``eco/tests.patch``: its memory returns non-zero data with every error beat,
and the ``axi`` run loads four error cases, two of them new (testbench notes,
section Release 1.1). It fails on the 1.0 RTL, which the ECO's sign-off holds
as a fault. The counters of the register port are now driven to saturation
by both testbenches and by a bench of the frame control alone.

``make signoff SIGNOFF_RELEASE=1`` from a clean checkout now builds and signs
off both levels, in about 65 minutes on eight threads (run r08).

Release 1.0
-----------

Release 1.0 hands Hamilton-WRP to SoC integration as a signed-off hard block.
The release run r07 rebuilt it from a clean checkout of the release commit
84f3a3e into an empty build folder, and passed the sign-off command under its
release bars and every own check of the project. The figures below are
r07's. They equal those of the closing run r06 on commit 0782ddf, because the
release commit differs from it only in documents and in the path report, and
r07 rebuilt the same netlists, layout and views.

Delivered
~~~~~~~~~

``make signoff`` builds every view into ``build/hamilton_wrp/views``, where
``MANIFEST.txt`` names the commit, the run and the source of each file.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - View
     - Files
   * - Layout
     - ``hamilton_wrp.gds`` (SRAM macros as black boxes), ``hamilton_wrp.lef``
   * - Netlist and constraints
     - ``hamilton_wrp.v``, ``hamilton_wrp_func.sdc``, ``hamilton_wrp_shift.sdc``
   * - Timing
     - ``hamilton_wrp_slow.lib`` and ``hamilton_wrp_fast.lib``, each with its
       SPEF
   * - Power
     - Activity of the full-load and idle windows, and the power report of
       each

The repository holds the RTL and its testbench, the reference model and its
cases, the constraints of both modes, the flow from synthesis through the ECO
stage to the views, the sign-off configuration and the project's own checks.
The integration notes say how to place, power, route around and time the
block.

Targets
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 30 42

   * - Item
     - Target
     - Release figure (run r07)
   * - Clock
     - 1.0 GHz at SS, 0.63 V, 100 C
     - Setup +86.6 ps at SS, hold +5.4 ps at FF, both modes
   * - Throughput
     - ``eye_mpix_per_s`` at least 841
     - 967.6
   * - Latency
     - 20 cycles from issue, without stalls
     - 15 in every bench run
   * - Cells
     - About 50,000
     - 47,613 synthesized, 54,681 routed
   * - Outline
     - 1.6:1, frozen at RTL freeze
     - Die 270.00 x 170.64 um, 46,072.8 um2, core 1.597:1
   * - Starting utilization
     - 50%
     - 50.4%
   * - Layers
     - Signals M1 to M7, M8 and M9 supply
     - Signals M2 to M7, supply straps on M8 and M9
   * - Static IR drop
     - 3% per rail
     - 1.56% VDD, 1.61% VSS
   * - Vt mix
     - SLVT at most 35% of cells
     - 5.2%
   * - Clock insertion delay
     - 350 ps
     - 281.6 ps at SS
   * - Idle power
     - At most 15% of full load
     - 3.6% (0.667 mW against 18.39 mW)
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS under the release bars, 29 checks, own checks 6 of 6

Estimates
~~~~~~~~~

Some figures rest on models that are not those of silicon:

- The SRAM macros have typical-only timing and power views. Their timing arcs
  carry a 10% derate at SS and FF, and their power in the sign-off figures is
  Liberty's plus the specification's assumed 8 mW per 256x128 macro and 3 mW
  per 256x64 macro. Setup and hold through the macros, the block's power and
  the IR drop are therefore estimates.
- The drop analysis feeds the grid from an assumed bump map, 16 um pads on a
  50 um pitch per rail. A different map at the top must be checked again.
- Power comes from simulation without cell delays, so glitch power is left
  out.

What was run
~~~~~~~~~~~~

The release run ran every check of the sign-off command: lock, design, bench,
coverage, mutants, gate-level simulation of the synthesized and routed
netlists, size, equivalence with the RTL, structure, crossings, placement,
macros, grid, routing, power, static IR drop, DRC, LVS, corners, parasitics,
setup and hold in both modes at SS, TT and FF, clocks, electrical limits,
constraints, exceptions, goals and the record. Frozen views, antennas,
rebuilt views, levels and planted faults have nothing to judge in this block.
The project's own checks (utilization, SLVT share, clock insertion delay,
idle power, scan shift through every chain, and the four-state reset check)
and the comparison of the timing views with the block at the ports ran too.

Not run, or not complete:

- The DRC deck ran on 98 of the die's 486 windows. The remaining markers are
  of the 15 rules that stock ASAP7 blocks break too (integration notes).
- ASAP7 has no LVS deck, so the layout check traces metal and vias to the
  cells' pins and extracts no device.
- The equivalence of the routed netlist with the RTL is proved for every
  compare point but 647 of 49,049, the tile queues' multiplier products,
  which rest on 20,000 random cycles.
- No test pattern generation or fault coverage, no crosstalk analysis, and
  no electromigration check (the kit's LEF has no current limits).
- The scan ports and the resets are left out of the comparison of the timing
  views.

Open items
~~~~~~~~~~

The pending list is empty. The weaknesses that remain are listed where they
belong: what the testbench cannot see (the testbench notes, section Not
checked), one mutant that changes nothing at the ports, with the argument
there, and the estimates above.

Rebuilding and signing off
~~~~~~~~~~~~~~~~~~~~~~~~~~

From a clean checkout, with the tools of ``tools/README.rst`` installed::

    make signoff SIGNOFF_RELEASE=1 RUN=name

This rebuilds the block from the RTL into ``build/hamilton_wrp``, writes the
views, runs the sign-off command with ``--release`` and the own checks, and
fails if any of them fails. It takes about half an hour on eight threads, with
up to about 36 GB of memory during the sign-off command's checks. The record
check compares the run's figures with ``runs/signoff.csv``.

Release run
~~~~~~~~~~~

Run r07 (``runs/r07_release.rst``) gave SIGNOFF PASS with 29 checks passed
and five with nothing to judge, and all six own checks passed. Its record
check compared the figures with ``runs/signoff.csv``, and none moved. The
synthesized netlist, routed DEF, routed netlist, SPEF and every view but the
GDS are byte for byte those of r06, and the GDS differs only in its date
records.
