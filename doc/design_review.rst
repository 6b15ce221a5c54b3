Taipan-TEX design review
========================

The plan of the slice was reviewed before any design work, from the
requirements and the plan alone. It was read against concrete cases, worked
through step by step. They covered ordinary operation, limits, errors and mode
changes, and area and pin counts against the floorplan, and the timing, clock
and power budgets were recomputed. Only faults that a case could show were
kept. Nothing was simulated or run for the review itself, so every row names
the test or run that will cover it. The first fourteen rows come from the
first reading. The last six come from a second reading of the corrected plan.
The plan carries every fix below.

.. list-table::
   :header-rows: 1
   :widths: 38 9 35 18

   * - Failing case
     - Severity
     - Fix
     - Test or run
   * - ``res_ready`` is held low until the result buffer is full, then the
       head's brick finishes filling. Its reissues hit and reach the buffer
       with no free entry, and since nothing stalls after admission, results
       are lost.
     - serious
     - A new request or a replay hole takes a result credit at admission. It
       comes back on a push into the replay queue or when the result leaves.
       Queued requests hold none, so hits go on during a walk.
     - bench run replay (``res_ready`` held low through a walk and its reissues)
   * - With 24 credits and a 17-cycle pipeline, ``res_ready`` low for 8
       cycles under a full request stream leaves 23 results ahead of every
       later hit, which then takes 24 cycles for as long as the stream lasts.
     - serious
     - 22 result credits, so at most 21 results are ahead of any admitted
       request. A hit then leaves within 22 cycles while ``res_ready`` stays
       high, and 22 credits still cover the 17-cycle depth at full rate.
     - bench run workload (``FIGURE hit_latency_cycles``, back-pressure episodes)
   * - The queue holds A(X), B(X), C(Y), and reissue holes come back to back
       after X fills. C misses and starts its walk, and the next hole brings C
       again as a pending hit and pushes a second copy. C's tag returns twice
       and the queue can overflow.
     - serious
     - A reissue never pushes. The head stays at the head, and the holes
       behind it pass through empty.
     - bench run replay (A(X), B(X), C(Y) under four memory timings); pipeline and message models
   * - ``rst_n`` alone after 20 of 64 brick beats. Fill beats carry no ID, so
       the next directory-line request takes old beat 20 as its line, and
       every later walk is 44 beats out of step.
     - serious
     - The memory request register and the owed-beat count are cleared only
       when both resets are asserted. After ``rst_n`` alone the slice
       completes the pending request and discards the owed beats before it
       issues a new one.
     - bench run reset_core (beats 0, 1, 7, 8, 20, 40 and 63, a directory-line fill, ``mem_valid`` waiting)
   * - A descriptor or translation entry behind a clock gate that opens only
       on a write keeps its power-up value through a synchronous reset. A
       stage's valid bit behind a gate keeps a stale value and repeats a
       result.
     - serious
     - Gates cover data registers only. Valid bits, state and every flop whose
       reset matters run on the free-running clock, and the gate wrapper opens
       while its domain is in reset.
     - bench runs workload and misses (single requests between idle cycles); four-state netlist simulation; gate simulation in sign-off
   * - After one counter clear, ``axi_rst_n`` alone resets the AXI side of a
       toggle crossing. The core sees a change and clears its counters and
       invalidates in mid-traffic. After two clears nothing happens.
     - serious
     - Only the AXI4-Lite handshakes stay in the ``axi_clk`` domain, and every
       register lives in the ``clk`` domain. An access crosses as a level held
       for one ``axi_clk`` cycle and is acted on once. The address ready
       signals are low while the core is in reset.
     - bench runs reset_axi and reset_both (each cycle of a write and a read)
   * - An AXI reset clears a volume's descriptor while its misses are queued.
       The head's reissue bypasses the enable check of the address unit, and
       the walker builds a directory address from base 0 and stride 0 and
       installs a wrong brick.
     - serious
     - Descriptors live in the core domain and only software changes them.
       The walker checks that the volume is usable before each walk, so an
       unusable volume completes its queued requests as quiet NaN with no
       memory request.
     - bench run misses (volume disabled with misses queued)
   * - The pool banks are single-port, so a hole for each fill beat blocks
       the reads in all eight banks for 64 cycles per brick. At one brick per
       256 hits the rate falls to about 0.80 sample per cycle.
     - serious
     - Beats arrive word-major, each bank channel latches its own beat in a
       write register, and one hole writes all eight banks. A brick costs 8
       pool cycles.
     - bench run misses (admission stalls per brick, ``FIGURE fill_samples_per_kcycle``)
   * - Two facing bank pairs leave only about 11 µm of the 118 µm leg beside
       banks 4 to 7, before halos. The result pins and the filter tail do not
       fit there.
     - minor
     - They sit in the band between banks 4 to 7 and the inside corner, with
       the result pins on the vertical notch edge just north of the corner.
     - floorplan check
   * - Sixteen chains of equal length, each in one clock domain, cannot be
       built, because the ``axi_clk`` flops do not fill a whole number of
       equal chains.
     - minor
     - Chain lengths are balanced within each domain.
     - scan check
   * - With (size - 1) a multiple of 7, a coordinate of 1.0 lands at offset 0
       of a brick one past the volume's directory. A size of 0 has no defined
       result.
     - minor
     - The directory covers floor((size - 1) / 7) + 1 bricks per axis. A
       size of 0 makes the volume unusable, and its requests return quiet
       NaN.
     - bench run cases (edges case)
   * - The kit's SRAM models start unknown and OR each write into the old
       word, and one macro has no model. The first fill of a slot reads back
       unknown or wrong data in simulation.
     - minor
     - The project writes its own simulation models of all three macros, in
       which a write replaces the word.
     - bench run misses (298 bricks filled into 24 slots)
   * - The walk-cache valid bit is kept both in the tag macro and in flops.
       The macro copy cannot be cleared in one cycle, so after a reset or an
       invalidate the two copies disagree.
     - minor
     - Valid bits in flops only, so a reset or an invalidate clears them at
       once.
     - bench runs misses and invalidate (walk-cache miss then hit after reset and after invalidate)
   * - An SRAM clock 40 ps early at SS is only about 24 ps early at FF. That
       leaves about 6 ps of hold slack at the macro inputs in A0 and about
       1 ps with B0's 10 ps uncertainty, while B0 freezes the clock tree.
     - minor
     - Every A0 run reports the hold slack at the macro inputs at FF with
       10 ps of uncertainty, and the count of B0 fixes.
     - A0 run report: macro-input hold at FF (run 8: +3.1 ps with 10 ps at
       replay macro 0, func mode; B0 margin 33 of 72,835 instances)
   * - The head's brick has been written, and an invalidate clears its entry
       before the head reissues. The reissue misses, but only a head's first
       miss started a walk, so no walk starts and the replay queue hangs.
     - serious
     - Any reissue miss of the head starts a walk when none is in progress
       and no invalidate is pending. After a walk an invalidate also waits
       until the head has reissued, so the head uses the entry of its own
       walk and returns after that one walk, however often INVALIDATE is
       written.
     - bench runs invalidate (invalidate swept from 8 cycles before to 32 after the last beat) and invalidate_repeat (INVALIDATE written back to back); both Murphi models (a head starts at most one walk)
   * - Software writes INVALIDATE after changing a descriptor, but the
       invalidate waits for the walker and for the head's reissue after a
       walk, and software cannot tell when it has taken effect. A request
       sent too early uses an old directory entry or brick.
     - serious
     - CONTROL.INVALIDATE reads 1 until every entry and walk-cache line has
       been cleared, and software polls it.
     - bench run invalidate (INVALIDATE and STATUS read 1 while the walk is held)
   * - Keeping the owed-beat count through ``rst_n`` alone works only if the
       memory side keeps the request under that reset and drops it under both,
       which nothing stated. A memory path that drops its request on
       ``rst_n`` leaves the slice waiting for beats that never come.
     - serious
     - A chip integration requirement makes the memory path drop this
       slice's request and owed beats exactly when both resets are asserted,
       and keep them under either alone.
     - bench runs reset_core and reset_both, with the bench memory following the rule
   * - The two clocks are created on their own ports with a common origin, so
       timing takes them as aligned. A chip that delivers ``axi_clk`` late
       breaks hold on paths from ``clk`` to ``axi_clk`` that signed off with a
       few picoseconds of slack.
     - serious
     - Chip integration requirement of at most 20 ps skew between the ``clk``
       and ``axi_clk`` ports at every corner. The SDC adds 20 ps to the setup
       and hold uncertainty of every path between the two clocks.
     - sign-off setup and hold between ``clk`` and ``axi_clk``
   * - A reissue that misses, or hits a pending entry, took a result credit
       at admission but gives no result and pushes nothing, so the credit
       never returns. After 22 such reissues ``req_ready`` stays low for good.
     - serious
     - Every replay hole that gives no result returns its credit at
       translation.
     - bench run misses (298 walks without a hang); both Murphi models
   * - An FP16 infinite or NaN voxel has no fixed-point value, so a sample
       with such a corner has no defined result.
     - minor
     - A special corner with nonzero weight gives quiet NaN. A special corner
       of zero weight is ignored.
     - bench run cases (special case: FP16 infinities and NaN with zero and nonzero weight)

Speed grade 1200
----------------

The plan's section for the speed grade ``taipan_tex_1200`` was reviewed
before its first full run in the same way, from the requirements and the
plan alone, with budgets at 833 ps, the variation on the new tree, hold at
FF with SLVT cells, scan shift and the macros' clock pins worked through in
numbers. The budgets, the scan re-cut, the macros' hold at FF, the clone
enables and the SLVT cap were worked and held. The plan carries every fix
below.

.. list-table::
   :header-rows: 1
   :widths: 38 9 35 18

   * - Failing case
     - Severity
     - Fix
     - Test or run
   * - The routed ECO repaired slew as A0's does, against 165 ps. A net
       repaired to 117 ps and routed at 1.31 times its estimate reaches
       153 ps, over the grade's 130 ps.
     - serious
     - The ECO repairs against 117 ps, 10% under the grade's SDC limit.
     - grade sign-off, electrical (slew at SS)
   * - The routed ECO repaired hold before setup and swapped Vt with setup,
       so a swap after the last hold repair could take 17 to 34 ps off a
       hold path with 3 ps of margin.
     - moderate
     - Every step swaps Vt, repairs setup, then repairs hold at FF. The
       ECO's hold repair keeps 5 ps of setup.
     - grade sign-off, hold at FF and setup at SS
   * - Input-port useful skew on every input raises the hold need at FF by
       about 31 ps on 333 input bits, of which some 200 have no setup need,
       and a leaf at +5 ps plus the routed shift can leave the 41.65 ps
       window.
     - moderate
     - Only the leaves of ``mem_ready`` and fill registers move, to the
       stage count nearest the mean. The request, AXI4-Lite and reset
       inputs stay where the tree puts them.
     - grade sign-off, clocks (port registers at every corner) and hold at FF
   * - A common tree does not close the AXI4-Lite block's reset and
       field-enable fan-out: registers 100 to 200 µm apart part in the upper
       levels and get 10 to 20 ps back of the 74 ps needed.
     - moderate
     - The Vt swap covers every cell of those paths, repair buffers
       included, and the plan no longer counts on the tree for them.
     - grade global route and sign-off, setup at SS
   * - The plan gave the variation on a 500 ps tree as 45 ps for a port path,
       80 ps for 400 ps of uncommon tree and a 7 ps net cost on the loop.
       With 5% derates a path pays 0.1 x (M - c): 50 ps, 40 ps and 14 ps.
     - minor
     - The rule is stated once in Budgets, and the figures follow it.
     - grade sign-off, setup at SS
   * - The plan counted 150 ps of SLVT gain on the loop, including its launch
       flop and the tag fan-out, which the plan's own rule keeps LVT.
     - minor
     - The gain is derived from the 750 ps that can swap, 125 to 135 ps
       against the 87 ps needed.
     - grade global route and sign-off, setup at SS
   * - The AXI trunk, kept as released, would aim ``axi_clk`` at a 500 ps
       mean, 70 to 100 ps late of the grade's tree.
     - moderate
     - The plan states that the trunk's stage count comes from the measured
       gap between the two clocks' means, so it follows the grade's tree.
     - grade tree step (core minus AXI mean at SS and FF); sign-off hold
       between the clocks
   * - The hold-buffer share could reach 5.6 to 6.3% against 6% with the
       input and replay-queue pins, with no figure for the scan re-cut.
     - moderate
     - The input move is restricted as above, and the share is measured at
       every tree step and on the final layout.
     - own cell-mix check on the grade's final layout
   * - 1.0 mW x 943 / 833 is 1.13 mW, not 1.14 mW.
     - minor
     - The plan says the specification's figures are scaled and rounded up.
     - grade sign-off, ir
   * - The plan gave a 20-cycle hit latency at 833 ps against 21 at RTL
       freeze on the same RTL and bench.
     - minor
     - Both were measured in one session: 21 cycles at 0.943 ns and 20 at
       0.833 ns, the worst that the workload run sees at each period.
     - sign-off bench goals of both configurations

Clock-net routing rule of the grade
-----------------------------------

Taking the tree builder's double-spacing rule off the grade's sub-tree root
nets changes the clocking plan, so the change was reviewed from the
requirements and the plan's section for the grade alone, with the tree and
global-route reports of runs 16 and 18 before and after it. The short nets,
skew and hold at FF, the variation on port paths and the port-register
window were worked in numbers and held. The first form of the change took
the rule off every net. The plan carries the fix below.

.. list-table::
   :header-rows: 1
   :widths: 38 9 35 18

   * - Failing case
     - Severity
     - Fix
     - Test or run
   * - The rule came off the two ``clk`` root nets too (59 and 70 µm across),
       where default spacing can add 6 to 8 fF on about 16 fF and raise the
       slew at the tree root, with 7.9 ps of margin to the 100 ps limit at
       placement.
     - moderate
     - The rule comes off only nets under 20 µm across (920 of 986). The
       66 others keep it and are listed in the tree step's report.
     - own clock-tree check on the grade's routed layout at SS, TT and FF
   * - Coupling on the clock root reaches every ``clk`` register at once, and
       the sign-off has no crosstalk analysis, so a worse root would not be
       seen.
     - major
     - As above, the long nets keep their spacing. Crosstalk stays
       unmeasured and is listed among the known weaknesses.
     - none (no crosstalk check in the flow or the sign-off)

Replay path rules of commit 9ff2f9e
-----------------------------------

Commit 9ff2f9e changes two rules of the replay path. An entry turns valid on
the edge at which the last fill hole of its brick leaves translation, so the
slot right behind that hole hits. After a walk ends, with its entry valid or
found empty, an invalidate waits until a replay hole has reached translation
or the replay queue is empty, so the head that started the walk uses the entry
of its own walk. The two rules were reviewed against the plan and the
interface specification by working concrete cases through them. The faults
found are in the documents. The plan and the interface specification carry
every fix below except the last, which waits for the layouts of the changed
RTL.

Cases worked and found sound: pool read after write for the slot behind the
last hole, the slot one ahead of it, the 22-cycle bound, throughput with
fills, invalidates written at each edge around a walk's end, a walk ending on
an empty entry, the head leaving as quiet NaN during its walk with another
request queued, core and AXI resets mid-walk or mid-wait, a full replay queue,
exhausted result credits with ``res_ready`` low, two misses to one brick,
eviction of the entry just filled, and INVALIDATE read during the wait.

.. list-table::
   :header-rows: 1
   :widths: 38 9 35 18

   * - Failing case
     - Severity
     - Fix
     - Test or run
   * - An INVALIDATE write lands on the edge at which a walk start is
       registered, and the plan did not say which wins. Taken in the next
       cycle, the invalidate would clear the victim's entry just after it
       turns pending, while the walk goes on, and the head would walk a
       second time.
     - spec ambiguity
     - The plan (Invalidate) states that a walk is in progress from the edge
       at which its start is registered, and that the walker takes no
       invalidate while a start is registered. Such an invalidate waits for
       that walk and for the head's reissue.
     - bench run invalidate_repeat (its first write delayed cycle by cycle
       over 32 cycles after the request's handshake, so that it lands on each
       ``axi_clk`` edge around the walk's start, with the brick fetched once
       in every case); the walker's busy term, which counts a registered
       start
   * - The first rule was stated only in the plan's cycle terms. A bench
       written from the interface specification could not tell which request
       to a freshly filled brick is the first that must hit, so it could not
       check that the slot right behind the last hole hits.
     - spec ambiguity
     - The interface specification (Request and result) states that the
       last fill hole takes an edge with ``req_ready`` low after the brick's
       last beat, and that a request accepted at a later edge hits. It gives
       no fixed latency from beat to hole, since that depends on the
       walker's guard and the timing of the words.
     - bench run fill_edge
   * - The head leaves the queue as quiet NaN during its walk (its volume
       made unusable), and the queue is then empty. The interface row for an
       invalidate during a walk and the plan's progress statement under
       Replay holes said the invalidate waits for the head's reissue, which
       never comes, while the CONTROL text takes it once the queue is empty.
     - document inconsistency
     - Both statements now give the empty-queue exit, and say that with
       another request queued, that request's reissue ends the wait.
     - both Murphi models (a head starts at most one walk, with the
       queue-empty clear reached)
   * - Software writes INVALIDATE and polls CONTROL at once. AXI4-Lite does
       not order a read against a write, so a read issued before the write
       has landed can return INVALIDATE = 0, and requests sent then can use
       old entries.
     - spec ambiguity
     - The interface specification (CONTROL) gives the promise for reads
       whose address handshake comes after the write's response (B
       handshake), and software polls with those.
     - none beyond the bench's own polling after each write response. The
       fix is to the documents only.
   * - CONTROL.ENABLE is written 0 while misses are queued or an invalidate
       is pending. The interface specification did not say whether reissues,
       walks and the invalidate go on, so a bench could not tell a correct
       drain from a hang.
     - spec gap
     - The interface specification (CONTROL) states that ENABLE gates only
       ``req_ready``, and that replay holes, walks and the invalidate's
       completion go on while it is 0.
     - none. The fix is to the documents only, and no test or run checks it.
   * - The plan says that the released layouts are of the RTL before
       9ff2f9e, and elsewhere that make rebuilds A0 and B0 as released and
       that the grade has the same RTL. Both cannot hold.
     - document inconsistency
     - The plan (RTL freeze, Speed grade 1200) now says which layouts are
       of which RTL; the rest waits for B0 and the grade.
     - rebuild and sign-off of A0, B0 and the grade on the changed RTL: A0
       signed off (run 23); B0 and the grade open
