==========================
Hamilton-WRP design review
==========================

The architecture was reviewed before design work by working concrete cases
through it and recomputing its budgets. Findings R1 to R9 come from that
review. The implementation then changed the memory path, the cache rules, the
frame handling, the pixel port and the register alignment, and the changed
design was reviewed the same way, which gave S1 to S6. Release 1.1 adds T1,
the case behind its change. The plan of release 1.2, a re-implementation with
spare cells, was reviewed too, which gave U1 and U2, and the plan of release
1.3, a change in metal on 1.2, gave M1 to M4. The plan of release 1.4, a
re-implementation with 1.3's function in the RTL and a clock tree planned
for power, gave C1 to C6. The plan of release 1.5, a re-implementation whose
clock tree keeps its size on every placement with 50 spare groups, gave P1 to
P4, and the plan of release 1.6, the 1.2 GHz speed grade of the same function,
gave G1 to G5. The plan of release 1.7, the same grade with each SRAM clocked
only when it is accessed, gave E1 to E4, and the plan of release 1.8, a clock
tree balanced by delay, gave B1 to B5, with B6 from its trials and B7 from
its first closing run. No requirement was eased. The fixes are in the
specification and the interface specification.
The testbench runs named below pass on commit b1f1864 and again in the whole
sign-off of run r05.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A slot reads bank 5, and the next slot's read of bank 5 reaches the
       macro at the edge where a stall begins. The bank data register takes the
       next slot's word while X is frozen, so the first slot filters the wrong
       quad and later reads of that bank are one slot off. In a conflict both
       eyes' words reach one register an edge apart. A read left on a stalled
       bank blocks the fill that the stall waits for.
     - high
     - Reads are issued at any edge into bank registers that run every cycle,
       and per-eye, per-parity delivery queues hand every word to its slot in
       order (S2 replaced the second register per bank first proposed).
     - ``+test=backpressure`` and ``+test=conflicts`` (random and patterned
       ready start stalls at every phase of the memory path, bit-exact), RTL
       assertions that no bank read data is dropped and no queue overflows.
       Passes. That every phase is hit is not checked from the ports.
   * - R2
     - The first slot of a frame misses. The stall closes every stage gate, so
       neither the valid bit that the fill writes nor the miss flag can change,
       and the pipeline never restarts. A conflict flag stays set the same way.
     - high
     - The stall flags, the lookup retry, pending masks, priority bit, tags,
       bank registers, queues, fill unit, AXI master and output queues run on
       enables of their own.
     - ``+test=resets`` (core reset during a miss stall, then a frame),
       ``+test=axi`` (long and uneven latency, so slots miss and wait). Passes.
       That a single conflict costs exactly one cycle is not checked.
   * - R3
     - At power-up the root gate is off while reset is low, so the walker, AXI
       master and output stage see no edge and their valids stay unknown. A
       core reset during a miss stall never reaches the frozen miss flag, and
       the next frame hangs.
     - high
     - Each domain's synchronized reset opens its clock gates. Resets are held
       for at least 16 core_clk or 4 cfg_clk cycles.
     - ``+test=resets`` (core reset while idle and during a miss stall, each
       followed by a frame and by an access in the first cycle after), and
       the project's four-state reset check. Both pass.
   * - R4
     - With b2 = qx[1] and the right mesh 40 pixels right of the left, both
       eyes need the same bank in the same slot at every fetch, about 20,000
       conflict cycles in 63,000, so at most 745 Mpx/s.
     - high
     - b2 is the XOR of qx[6:1], the arbiter serves the next slot's reads early
       on idle banks, and the workload's disparity runs from 24 to 56 pixels.
       Storing every quad in both banks of its parity was not taken, because it
       drops the broadcast and rotating priority and forces 64 lines.
     - ``+test=workload`` (fails below 841; 967.6), ``+test=disparity_40``
       (955.4) and ``+test=disparity_44`` (961.9), figures of run r06.
       Passes.
   * - R5
     - 7,004,160 pixels per eye at 840 Mpx/s take 8,338 us against a frame
       period of 8,333 us. The next frame start arrives during the frame, is
       ignored, and the display runs at 60 Hz.
     - medium
     - The goal is 841. A frame start during a frame waits one deep, and only
       one that finds another waiting is dropped and counted.
     - Goal in the limits, ``+test=frame_starts`` (frame starts during a frame
       and two in a row). Passes.
   * - R6
     - An AXI error on a mesh row returns zero vertices, so cells of the next
       bands get boxes of about 21,000 tiles per eye, 82 ms of fills that also
       evict every line in use. A corner at 4095.94 sends bursts past the
       source frame.
     - medium
     - Boxes are clamped to the source frame, a box of more than 32 tiles per
       eye is not prefetched, a cell's queued probes are dropped when the
       walker leaves it, and demand misses go first.
     - ``+test=axi`` (error response on a mesh row, the frame completes
       within the case's cycle bound and the error is counted). Passes.
   * - R7
     - The macros draw 70 mW in about 200 x 84 um, 4.2 W/mm2. Scaled from an
       ASAP7 grid recorded at 1.3% drop at 1.6 W/mm2, that is 3.4 to 3.9%. The
       layers also had no M7 and nothing on M5 over the macros' M4 stripes, so
       no current path reached M8 and M9.
     - medium
     - A macro grid of M5 straps, M7 straps over the whole block, M8 and M9 at
       least twice as dense over the macro row, and pad sources on a 50 um pitch
       per rail.
     - Grid drop with estimated currents before placement, and sign-off's
       static drop: 3.23% on VSS in run r04, which led to a top mesh laid
       out from the pads; 1.56% on VDD and 1.61% on VSS in run r05. Passes.
   * - R8
     - Ready goes straight into a flop, so with same-cycle valid/ready the
       block cannot tell whether a pixel left. Holding each pixel halves the
       throughput, and advancing on the flopped ready loses a pixel whenever
       ready drops for one cycle.
     - medium
     - An output queue per eye whose head is selected by the registered ready
       (S5 replaced the ready latency of one first chosen).
     - ``+test=backpressure`` (random ready on each eye alone and on both, every
       pixel in order against the model). Passes.
   * - R9
     - Fill-ahead covers only the next cell, so cell 0 runs on about nine serial
       demand misses, each also waiting behind prefetch bursts on a single
       in-order ID, 2 to 3% of the workload.
     - medium
     - Cell 0 is probed before the first issue. Demand fills, prefetch fills
       and mesh rows have IDs 0, 1 and 2, and demand goes first on the address
       channel.
     - ``+test=workload``, RTL assertion that a demand request never waits
       behind a queued prefetch. Passes.
   * - S1
     - A bad mesh makes the current cell use all four ways of a set. A demand
       miss in that set may not replace them, their bits clear only when the
       next cell starts, and the stalled pipeline cannot get there.
     - high
     - A demand miss may replace lines that the current cell used. Only the
       slots in Q and B, the current cycle's lookup hits and pending fills
       protect a line. A slot uses at most one way of a set per eye, so Q and B
       always leave a way once pending fills complete.
     - ``+test=edges`` (a cell 512 source lines tall and one 2,048 source
       pixels wide, each stepping through one set, complete within the case's
       cycle bound, bit-exact). Passes.
   * - S2
     - A stall that follows a conflict leaves three words of one bank waiting,
       the earlier slot's and both eyes' words of the conflicting slot. A data
       register and a second register per bank hold two, so one is lost.
     - high
     - A four-word delivery queue per eye and parity. An early read is issued
       only with a place reserved, that is with fewer than four words of that
       eye and parity outstanding.
     - ``+test=conflicts`` (a frame with ready low 4 cycles in 13, so stalls
       follow conflicts, bit-exact), RTL assertions on queue overflow and
       dropped read data. Passes.
   * - S3
     - Prefetch bursts still outstanding when the last pixel leaves are lost
       when the root gate closes, or write lines of the next frame after its
       tags have been cleared.
     - high
     - A frame stays active until every burst it issued has returned, and the
       root gate stays open until then.
     - ``+test=frame_starts`` (prefetch bursts held back past the last pixel
       with a frame start waiting, next frame bit-exact). Passes.
   * - S4
     - Register writes during the core's snapshot give one frame a mix of old
       and new values.
     - medium
     - A holding set copied at each accepted frame start, unchanged until the
       core has captured it.
     - ``+test=frame_starts`` (every register rewritten while a start waits),
       sign-off clock-domain crossing check on the placed netlist. Passes.
   * - S5
     - With a ready latency of one the block presents a pixel only after it
       has seen ready, so a compositor that waits for valid before it raises
       ready deadlocks.
     - high
     - Plain valid/ready. Valid is raised without waiting for ready and the
       data is held until both are high, and the registered ready selects the
       same pixel or the next.
     - ``+test=backpressure`` (a compositor that raises ready only after
       valid, and one that drops ready as valid rises). Passes.
   * - S6
     - A source stride that is not a multiple of 32 bytes puts a 32-byte tile
       row across a 4 KB boundary, which AXI forbids.
     - high
     - Source base and stride are multiples of 32 bytes, mesh base and stride
       of 512 bytes, and their low register bits read as zero.
     - ``+test=stride`` (a frame starting 32 bytes below a 4 KB boundary, and
       the ``fovea_full`` case's ignored low bits read back as zero), and the
       testbench's memory checks every burst in every run. Passes.
   * - T1
     - The NoC bridge answers a tile row with SLVERR and all-ones data. Release
       1.0 uses the data as returned, so both eyes show a full-brightness block
       where that tile is read, and a mesh row of such data moves its cells
       anywhere in the source. AXI4 leaves that data undefined.
     - medium
     - Release 1.1, as an ECO: the data of every beat with a response other
       than OKAY is queued as zeros, so such pixels are black and such a
       vertex is (0, 0).
     - The bench's memory returns all ones or random data with every error
       beat: ``+test=axi`` with ``mesh_error``, ``tile_error``,
       ``fovea_periphery_error`` and ``mesh_beat_error``, bit-exact. The bench
       fails on the R queue of 1.0 (the fault
       ``tests/faults/error_data_leak.patch`` of the sign-off configuration,
       which puts that queue back into the RTL that holds 1.3's burst
       count). Passes in r09 (as the ECO's bench) and r11.
   * - U1
     - Every easy choice for spare flops fails a check that exists today. A
       scan flop with a tied clock stops scan stitching (a scan flop clocked
       from no port) and shows as an unclocked pin in the placement report's
       constraint check, which fails on any such line. A scan flop off the
       chains fails the floorplan check in CI and the scan shift check, which
       count every scan flop. A spare on a chain toggles in shift mode. And
       the scan swap would convert a spare plain flop and move a spare clock
       gate's enable.
     - serious
     - Spare flops are SDFH scan flops with every input tied, added after the
       chains are stitched, and the project's own scripts that count scan
       flops or unclocked pins leave the prefix ``spare_`` out, each with its
       reason.
     - The floorplan check in CI, ``scan_shift``, ``clock_insertion`` and
       ``spare_cells`` on the final layout, and the whole sign-off of r11
       (structure, equivalence, gate simulation, timing, LVS and DRC with the
       spares in). Passes.
   * - U2
     - The first plan let a spare that the sign-off command cannot judge stand
       as a row of the pending list marked as the command's fault, and also
       asked for SIGNOFF PASS under the release bars, which fail every
       pending item.
     - serious
     - Such a spare is reworked or left out before release. If that cannot be
       done, 1.2 is released as not signed off and the README says so.
     - The sign-off of r11 needed no entry for the spares and no pending row,
       and the release run of 1.2 applies the release bars.
   * - M1
     - The first plan of release 1.3 asked for a test in which the memory
       returns a beat of an ID that the block did not issue (ID 5 with
       SLVERR and RLAST). The read master asserts that every beat has an
       issued ID, so that bench fails on any RTL, and the interface requires
       the memory to return only issued IDs.
     - serious
     - The rule and the assertion stay, and the bench drives no such beat. The
       interface specification says what the block does with one.
     - The 1.3 bench, which runs with the assertion in every run: passes in
       the sign-off of r13.
   * - M2
     - An error on a last beat alone, a core reset between an error beat and
       its burst's last beat, and a single error on a middle beat end with
       the same count on 1.2 and on 1.3, so a bench that reads the count only
       at the end cannot be seen failing on 1.2.
     - serious
     - The middle-beat case holds its burst's last beat back and reads the
       count before it arrives and after. The other two are seen failing on
       faults planted in the patched RTL: a count that ignores the last
       beat's own response, and flags without their reset.
     - ``+test=axi`` (``mesh_middle_error`` and the held bursts) and
       ``+test=resets``; the faults ``count_ignores_last_response`` and
       ``flags_without_reset`` of the sign-off configuration, and in r13 the
       1.3 bench on 1.2's RTL. Each failed as planned in r13, when the faults
       were those of 1.3's configuration.
   * - M3
     - The plan put the assertion behind mutant 14 (no push into a delivery
       queue before a clear since reset) into the bench. That condition is
       inside the queue, which the bench may not reach, so the design check
       fails.
     - serious
     - The assertion is in the queue's RTL beside its overflow and underflow
       assertions, carried in the change's RTL patch. The mutant stays
       listed.
     - Every run of the 1.3 bench; passes in r13.
   * - M4
     - The routed spare trial moves every spare's output onto a trial net but
       removes only the tie and clock wires, so on 1.3 a used spare keeps its
       function wire as well and the trial reports shorts.
     - serious
     - On 1.3 the trial leaves the used spares out, and so shows that every
       spare left can still be reached through 1.3's wires.
     - ``spare_reach`` on both layouts in r13; passes.
   * - C1
     - The draft judged clock power by the Clock group of the idle check's
       load window (2,000 cycles, 20.86 mW of standard cells), while its
       baselines of 5.89 and 8.34 mW are the sign-off command's
       ``clock_power_mw`` on the whole workload (19.1 mW), about 9% apart. A
       tree equal to 1.1's could pass or miss by the report read.
     - serious
     - The target is ``clock_power_mw`` at most 5.9 mW, held by a goal in the
       sign-off configuration. It covers both clocks' trees and gates.
     - The goals check: 5.58 mW in r17, passes
   * - C2
     - A trial stopped after the clock tree has no final layout, so the power
       check reads the placed stage, which has no tree, and both placements
       report the same power. Run through make on a build of dec4f3d, the
       trial rebuilds the placement with 1.4's scripts, since every stage
       depends on the settings. The comparison could not fail.
     - serious
     - 1.4's clock tree script runs directly on a copy of the placed database
       of a build of dec4f3d made with that commit's own scripts, and the
       power is estimated on each tree stage's database the same way.
     - ``clock_placements``: 300 and 289 buffers, 5.255 and 5.243 mW in
       r17, passes; fails against 1.2's own tree stage on the same placement
       (632 buffers, 7.83 mW)
   * - C3
     - After 1.3's RTL patch is folded into the RTL, the error-data fault
       fails to apply, so the faults check fails and no run can pass.
     - serious
     - 1.3's error-data fault replaces it in the configuration and in row T1.
     - The faults check: 4 of 4 caught in r17
   * - C4
     - The draft kept the top level as it was because pins and outline are
       frozen, but the port budgets count from the mean clock arrival at the
       port registers, which moved from 248.7 to 281.1 ps at SS with 1.2's
       tree and moves again with 1.4's.
     - serious
     - The record and the integration notes give that arrival at SS and FF
       beside 1.3's, and the top's balance is checked again with 1.4's
       timing views.
     - ``make views_compare`` in r17, neither view optimistic at any of 335
       ports; the arrival moved from 281.1 to 250.8 ps at SS and from 172.3
       to 158.4 ps at FF
   * - C5
     - With 1.3's bench locked, ``make signoff`` on a checkout of 787bc81,
       dec4f3d or 77bc44b fails the lock check, while the README said each
       release is rebuilt that way.
     - serious
     - Those checkouts still rebuild their layouts and views. Runs r09, r12
       and r14 stand as their sign-off, and the README says so.
     - README, section on rebuilding; 77bc44b's layout rebuilt for the frozen
       check of 1.4's pins
   * - C6
     - The error cases must be regenerated after the fold, the clock slew
       limit is judged at typical while the flow's 60 ps is at SS, and a
       release with a standing miss needs the rule for three attempts.
     - minor
     - Cases regenerated with the patched generator. The specification
       (section Clocking) says the leaf is sized at SS and why. The release
       notes give the rule.
     - The committed cases' check in CI; r17

   * - P1
     - The draft's power bar for the tree on earlier placements rested on a
       calibration quoted as 5 to 8% under the sign-off figure, while 1.4's
       estimate read 4.1% under, and the check read the core_clk line where
       the calibration was taken on both clocks: a tree estimated at 5.50 mW
       could pass or fail by the line read.
     - serious
     - The bar is 5.45 mW, the estimate of 1.0's tree, on the tree report's
       both-clocks line (``clock_group``), which ``clock_placements`` reads.
     - ``clock_placements``: 4.76 to 4.89 mW on the four placements of run
       r20; fails on 1.4's tree on 1.5's placement (5.76 mW)
   * - P2
     - The draft left 1.0's placement out of the trial because its RTL
       differs, but 1.2's differs more, and 1.0's was the one earlier
       placement on which 1.4's tree missed the band (385 buffers against
       300), so the trial would have tested the tree only where it held.
     - serious
     - All four placements, 1.0 (787bc81), 1.2 (dec4f3d), 1.4 (6059381)
       and 1.5's own, are built from their commits and held to one band.
     - ``clock_placements`` in runs r20 and r22: 297, 280, 291 and 284
       buffers, 6.1% apart
   * - P3
     - The draft allowed the scan chains to be stitched again after the tree
       to keep shift links on one leaf net, but the scan shift check and the
       floorplan check read the chains as stitched before placement, so the
       shipped chains would go unchecked.
     - serious
     - The chains stay as stitched. The gate copies follow the chains
       instead: each copy takes a run of a gate's registers in chain order.
     - ``scan_shift`` own check and CI's floorplan check on the chains as
       stitched; 1,303 links across leaf nets in r22 against 1,844 in 1.4
   * - P4
     - Gate copies and slew repairs add no buffer, so a count of buffers
       alone misreads them; the slew repair stopped after four rounds
       without measuring again; the release run cannot write its own record.
     - minor
     - The tree report counts copies and sizes beside the buffers; the repair
       runs until a round resizes nothing and the stage ends with a
       measurement of every clock-network pin at SS that fails over 60 ps;
       the closing run's record is committed before the release commit.
     - The tree stage's measurement, seen failing with the repair given no
       rounds (run r20); the record check in the release run
   * - G1
     - With design.json and the SDC at 833 ps, the power bench behind the idle
       check still toggled core_clk every 0.5 ns, so full load would read
       about 17.5 mW against a cap of 22.0 mW even if the energy per cycle
       grew by a quarter, and the hand-off power and activity views would be
       1.0 GHz figures.
     - serious
     - The power bench runs core_clk at design.json's period, which make
       passes, and prints the period it simulated. The check fails unless
       that is 833 ps.
     - ``idle_power``, seen failing on a run at 1.0 GHz (``make
       own_idle_power_fault``); the power views of run r25
   * - G2
     - The draft let a grade missed after three attempts be signed off at a
       slower period, though its own period goal and the release bars
       forbid that, and its power caps and throughput bar hold only at
       1.2 GHz.
     - serious
     - The SDC and the goal stay at 833 ps, and a miss is listed with its
       best slack and the period that it supports, released as not signed
       off.
     - The goal ``period_ns`` at most 0.8334 ns in every sign-off run;
       run r25 met the grade
   * - G3
     - The static drop took 8 and 3 mW per macro, the 1.0 GHz figures, about
       17% under the grade's current.
     - serious
     - The limits hold 9.6 and 3.6 mW, scaled with the clock, so 1.5's
       checkout no longer passes the lock check and runs r22 and r23 stand
       as its sign-off.
     - The sign-off command's IR check in run r25
   * - G4
     - The testbench's memory answers 100 cycles after the address, 83 ns at
       1.2 GHz against the NoC bridge's 100 ns, so the bench's throughput
       overstates what the SoC sees.
     - serious
     - An own check runs the workload with the memory at 120 cycles and needs
       841 pixels per eye in 1,000 cycles.
     - ``throughput``: 960.4 at 120 cycles, fails at 400 (``make
       own_throughput_fault``, 739.4)
   * - G5
     - The placement check's power bar had no link to the new goal, and
       dropped 1.4's placement without a reason; the SDC's bounds of one
       period on resets and crossings were not restated; a period goal of
       0.834 ns would pass 834 ps; starting utilization was dropped as a
       target.
     - minor
     - The bar is 6.2 mW on the estimate, which reads 4 to 8% under
       sign-off, to fit the 6.5 mW goal; 1.5's placement stands for 1.4's,
       with the same RTL and two spare groups fewer; the bounds move to
       833 ps; the goal is 0.8334 ns; utilization stays at 50% within two
       points.
     - ``clock_placements`` and ``utilization`` in run r25
   * - E1
     - Gating only the two mesh memories, which are accessed in under 1% of
       cycles and save about 6.4 mW, met both draft bars (50.0 mW at full
       load, 132.0 mW for ``power_mw``), so the eight banks could have stayed
       clocked in every cycle.
     - serious
     - An own check holds every macro to a clock edge in exactly its access
       cycles, each macro's power at full load must come within 5% of its
       prediction from the access counts, and the bars are 40.0 mW at full
       load and 125.0 mW for ``power_mw``.
     - ``macro_clocking``, seen failing on 1.6's netlist and on a gate that
       misses reads (``make own_macro_clocking_fault``); ``macro_power``,
       seen failing at 0.8 of the prediction; ``idle_power`` and the goal in
       run r30
   * - E2
     - The placement check's bar of 6.2 mW assumed that the tree stage's
       estimate reads 4 to 8% under sign-off, but in r25 it read 12.3% under,
       so a tree at the bar would be about 7.1 mW at sign-off, over the
       6.5 mW goal.
     - serious
     - The bar is 6.5 mW times the ratio of the estimate to the sign-off
       figure on this build's own tree in the same run, and the check prints
       the ratio.
     - ``clock_placements`` in run r30, and seen failing on a sign-off
       figure raised by 30% (``make own_clock_placements_fault``)
   * - E3
     - A cap on the standard cells 0.01 mW under 1.6's 21.21 mW would pass or
       fail on run-to-run spread (0.5% between two power tools, 1.2% after
       synthesizing unchanged RTL again).
     - serious
     - The cap is 21.6 mW, 2% over 1.6, with the predicted change in the
       cells beside the measured one.
     - ``idle_power`` in run r30, and seen failing on 1.6's layout at the
       40.0 mW bar
   * - E4
     - The draft mixed the full-load window's figures with the whole
       workload's; the hold buffers into the SRAMs were only reported; the
       clocking check could have counted over a window with no mesh write;
       whether the equivalence check takes a macro behind a gate was not
       known.
     - minor
     - The documents name the window of every figure; the hold buffers into
       the SRAMs are capped at 1,046; the clocking check's window holds mesh
       writes; equivalence was tried first.
     - ``hold_buffers``; ``macro_clocking`` (50 mesh writes per mesh memory
       in its window); the project's equivalence check and the sign-off
       command's ``equiv`` both pass with the ten macros behind their gates
       (runs r28 and r30)
   * - B1
     - A bar of 45 ps on the clock's share held after the ECO stage passes
       1.7's tree unchanged: it read 52.0 ps before the stage and 38.5 ps
       after its repair.
     - serious
     - The bar is 40 ps, the ECO stage's aim, read from that stage's report
       of the routed block before it, and the check fails when the stage's
       log holds a clock-share step.
     - ``clock_cost``, seen failing on 1.7's routed database (52.0 ps, seven
       steps, run r35); the closing runs r36 and r38
   * - B2
     - A spread of late arrivals does not bound what a register pair pays:
       r32's worst pair differed by 27.8 ps in late arrival and lost 52.0 ps
       to the clock with the derates below the common point.
     - serious
     - The bar is the pairwise setup skew of the timer with the derates and
       the common-path credit, 40 ps routed before the ECO stage and 35 ps
       at the tree stage on four placements. The late spread and the
       sign-off's skew are reported with their definitions.
     - ``clock_skew`` (seen failing on 1.7's routed block at 73.0 ps, run
       r35) and ``clock_placements``; runs r36 and r38 (still missed, with
       the floor that run r38 derives)
   * - B3
     - The port budgets count from the mean arrival over all core_clk
       registers, so delaying early branches moves every port's contract and
       makes port-input hold buffers vanish without any balance.
     - serious
     - The mean stays within 5 ps of 1.7's at SS and FF, and the hold report
       counts port inputs as a class of their own, capped at 1.7's count.
     - ``clock_reference``, ``hold_buffers``; runs r36 and r38
   * - B4
     - A bar of 10 ps around the taps' aim of 35 ps fails seven of 1.7's ten
       macros, and a bank moved from 48 to 26 ps at SS passes it while losing
       about 13 ps of FF lead, some 260 hold buffers into the SRAMs.
     - serious
     - Each macro's lead at FF stays no less than 1.7's and at SS at least
       10 ps. Two banks get a higher lead aim at SS, and each tap buffer is
       sized to its macro's aim.
     - ``clock_reference``; the macro tables of runs r36 and r38
   * - B5
     - Delay cells in proportion to each placement's imbalance put the
       buffer counts of the four placements 14% apart, out of the 10% band.
     - serious
     - The band holds the structural buffers, and the delay cells are counted
       apart against their prediction for each placement plus a tenth.
     - ``clock_placements``; run r36, and run r38 with no delay cells
   * - B6
     - A balanced tree takes away the skew that 1.7's worst setup paths had
       by accident: the fill unit's tile queues, with 744 ps of logic, had
       their capture late, and balanced they lead the setup report.
     - serious
     - None within the release: the repair margins stay 1.7's, and no useful
       skew is scheduled. The setup target stays open with its figure.
     - The closing runs' setup figures against 1.7's (r36, r38)
   * - B7
     - The first closing run's balance (r36) made 168 stage gates ICGx8DC
       and added 98 delay cells, and the clock's power went to 7.29 mW
       against the goal of 6.5 mW, so the sign-off failed.
     - serious
     - The balance takes stage gates up to ICGx5 and adds no delay cells,
       with SLVT before LVT at equal size; the ICGx8DC is left to the slew
       repair.
     - The sign-off goal ``clock_power_mw`` (6.27 mW in run r38) and the
       power bar of ``clock_placements`` on four placements

The review of 1.8 also corrected a reference to the wrong part of the plan,
named the sign-off's extraction behind the hold bar (the flow's and the
sign-off's differ by 0.8 ps on a shift link), and asked for the order of the
latest-arrival rounds against the balance, which section Clocking gives.

The review of 1.2 also noted that the kit's only flop with a reset is not
scannable, so the spare mix holds gates for a synchronous reset term; that the
kit's HB hold buffers cannot be judged at placement, where clocks are ideal,
so a trial repair on the tree stage's database judges them; that a
metal-only change cannot add repair buffers, so the mix holds buffers; and
that the flow's repair stage places fill, which a metal-only change may not
touch, so such a change needs a repair of its own. The specification's
sections Spare cells and Clocking take these up.

The review of 1.3 also noted that saturation by two-beat bursts needs about
23 frames against 12 by beats, and that a flag flop clocked from a leaf that
feeds port registers would move their arrival, which sign-off holds near the
mean. The bench's flood now runs 23 frames (testbench notes), and the flags
take leaves without port registers, with the port registers' hold slack
reported before and after (run r13).

The first review also corrected the stage count (15 with the lookahead stage
Q), moved the held-quad compare to a shadow at A because the quad registers
trail by several slots, and replaced the platform's macro model, which ORs a
write into the old word, by a model with a plain write for simulation.
