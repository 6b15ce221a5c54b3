Taipan-TEX plan
===============

Taipan-TEX is one volume texture sampler slice of the visualization
accelerator, built in ASAP7 for 1.06 GHz. The chip carries 64 identical
slices. A slice takes trilinear sample requests from the ray-march unit, looks
up each request's brick in a translation buffer, gathers the eight corner
voxels from an eight-bank brick pool and returns one filtered FP32 sample per
cycle on a hit. A request that misses waits in a replay queue while a walker
reads the brick's directory entry and pulls the brick from device memory.

Everything seen at the ports and registers is specified, to the bit, in the
interface specification (*Taipan-TEX interface*). This plan does not repeat
it.

We implement the slice flat, as one level of about 63,500 synthesized cells
and 12 SRAM macros (Floorplan, Cell count). The two structures that set the clock, the translation loop and
the gather, both run between the translation buffer, the pool banks and the
crossbar, so any partition boundary would cut exactly the paths that matter.

Design and units
----------------

Every unit is one module in one file. The pipeline units are listed in cycle
order, and their cycles are in the cycle table below.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Module
     - Contents
   * - ``tex_admission``
     - request register, choice of slot kind, result and replay credits,
       ``req_ready``
   * - ``tex_address_unit``
     - clamp and scale, 11.8 fixed point, brick coordinate, offset and weights
   * - ``tex_translate``
     - translation entries, the lookup, push, pop and walk start
   * - ``tex_sample_path``
     - ``tex_pool`` (banks, write registers, lane select), ``tex_crossbar``,
       eight ``tex_fp16_to_fixed``, ``tex_filter`` with seven ``tex_lerp``,
       ``tex_fixed_to_fp32``
   * - ``tex_result_buffer``
     - 22-entry result FIFO, ``res_valid``
   * - ``tex_replay_queue``
     - 128-entry FIFO, push buffer, prefetched head, count for STATUS
   * - ``tex_walker``
     - victim choice, directory address, walk cache, brick fetch, fill holes,
       invalidate
   * - ``tex_mem_port``
     - memory request register and count of owed beats
   * - ``tex_registers``
     - descriptors, CONTROL, STATUS, INFO and event counters (``clk`` domain)
   * - ``tex_axil_slave``
     - AXI4-Lite handshakes (``axi_clk`` domain)
   * - ``tex_reset_tree``
     - port register and pipelined fan-out, one per clock domain
   * - ``tex_clock_gate``
     - wrapper of the ASAP7 clock gate ``ICGx1_ASAP7_75t_L``
   * - ``tex_sram_256x128``, ``tex_sram_256x32``, ``tex_sram_128x64``
     - SRAM macro wrappers
   * - ``tex_types_pkg``
     - request record, slot kinds, result kinds

The top module ``taipan_tex`` instantiates the units and carries the parameter
``TB_ENTRIES``. Internal resets are active high and named ``reset``.

A slot of the pipeline is a bubble, a new request, a replay hole or a fill hole
(``slot_kind`` 0 to 3). From cycle 5 on, a slot that gives a result carries its
``result_kind`` (filtered sample, quiet NaN, or +0.0 for an empty brick).

The address unit hands each request on as an 81-bit record, ``tex_request_t``.
The replay queue stores the same record, padded with zeros to 128 bits.

.. list-table:: Request record, most significant field first
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - ``nan``
     - 1
     - NaN coordinate, or volume not usable at cycle 2
   * - ``volume``
     - 4
     - volume number
   * - ``tag``
     - 16
     - request tag
   * - ``brick_z``, ``brick_y``, ``brick_x``
     - 9 each
     - brick coordinate
   * - ``offset_z``, ``offset_y``, ``offset_x``
     - 3 each
     - local offset, 0 to 6
   * - ``weight_z``, ``weight_y``, ``weight_x``
     - 8 each
     - filter weights

A volume is usable when its VOLUME_ENABLE is 1 and none of its sizes is 0.

Cycle table
-----------

Register k is the flop group at the end of cycle k. Register 1 is the request
register, written on the request handshake edge.

.. list-table::
   :header-rows: 1
   :widths: 12 60 28

   * - Cycle
     - Stage
     - Module
   * - 1
     - admission and request register
     - ``tex_admission``
   * - 2 to 3
     - FP32 coordinates clamped to [0, 1] and scaled by (size - 1)
     - ``tex_address_unit``
   * - 4
     - fixed point 11.8, brick coordinate (divide by 7), offset, 8-bit weights
     - ``tex_address_unit``
   * - 5
     - translation lookup, the loop
     - ``tex_translate``
   * - 6
     - bank address to the SRAM pins, or one fill write
     - ``tex_pool``
   * - 7
     - SRAM read and lane select beside each bank
     - ``tex_pool``
   * - 8
     - crossbar to the eight corners
     - ``tex_crossbar``
   * - 9
     - FP16 to fixed
     - ``tex_fp16_to_fixed``
   * - 10 to 15
     - seven lerps, two cycles for each of the x, y and z levels
     - ``tex_filter``, ``tex_lerp``
   * - 16 to 18
     - fixed to FP32: sum and leading-zero count, negate and shift, round to
       nearest even; special results muxed in
     - ``tex_fixed_to_fp32``
   * - 19
     - result buffer, ``res_valid``
     - ``tex_result_buffer``

A hit takes 19 cycles of the 22 allowed. The plan's 17 became 19 when the
first placed run showed the FP32 conversion 452 ps short in one cycle. The
other three are kept for stages that timing or wire length may still call
for. The loop stays one cycle whatever is added.

Bricks step by 7 voxels because of the one-voxel apron, so the corners at
offset o and o + 1 of an axis always lie in one brick, and no gather crosses a
brick. A NaN coordinate or an unusable volume gives a quiet NaN result without
a lookup.

Translation loop
----------------

The translation buffer has ``TB_ENTRIES`` entries, 24 to 32 and planned 32.
The count is set after the first synthesis. Entry i owns pool slot i, so with
fewer than 32 entries the upper slots stay unused and only the hit rate
changes. A tag is the volume and the three brick coordinates, 4 + 3 x 9 = 31
bits. Each entry is invalid, pending (a walk is filling its slot), valid, or
empty (the directory marks the brick empty).

In cycle 5 the registered volume and brick coordinate are compared with every
entry. The hit vector gives the slot and the outcome, and the outcome drives
the pool address for cycle 6, the push into the replay queue, the pop of its
head and the start of a walk.

- Register 4's volume and brick coordinate are kept in four copies, each
  feeding eight entries, so that no bit fans out to all 32 compares.
- For a replay hole the compare takes the head's record from the queue's
  prefetch registers instead of register 4.
- The walker's entry updates land on the clock edge, so the next request sees
  them without a bypass.
- Pool writes and gather reads share cycle 6, one of them per cycle. An entry
  turns valid on the edge at which the last fill hole of its brick leaves cycle
  5, so the first request that can hit it reads the pool one cycle after that
  write and sees the new data.

.. list-table:: Outcomes at translation
   :header-rows: 1
   :widths: 22 38 40

   * - Slot
     - Lookup
     - Action
   * - new request
     - ``nan`` set
     - quiet NaN result, no lookup
   * - new request
     - valid hit
     - pool read, filtered sample
   * - new request
     - empty hit
     - +0.0 result
   * - new request
     - miss, or pending hit
     - pushed into the replay queue, result credit returned
   * - replay hole
     - queue empty
     - nothing, result credit returned
   * - replay hole
     - head's volume not usable
     - quiet NaN result, head popped, no walk
   * - replay hole
     - valid hit
     - pool read, filtered sample, head popped
   * - replay hole
     - empty hit
     - +0.0 result, head popped
   * - replay hole
     - miss, no walk in progress, no invalidate pending
     - walk starts, head stays, result credit returned; the victim's pending
       state and new tag are written on the next edge
   * - replay hole
     - any other miss, or pending hit
     - head stays, result credit returned
   * - fill hole
     -
     - one word written in all eight banks at cycle 6

The walk start is applied one edge late, so that the decision drives three
flops rather than every entry. In the cycle between, the victim is masked out
of the compare, so a slot right behind the start that would hit the victim's
old brick misses, and one that asks for the brick being walked misses instead
of hitting a pending entry. Both outcomes are handled like a pending hit while
a walk is in progress, so no result changes. The queue count likewise takes a
pop one cycle late, while the head and the entry behind it are both offered to
the translation stage, so back-to-back reissues still see the right head.

Miss path
---------

Nothing stalls after admission. Admission leaves holes in the request stream
for pool writes and reissues, and each hole reaches cycle 5 four cycles later,
where the reissue takes it, and cycle 6, where the pool write takes it. Each
cycle admission fills its slot in this order of priority:

#. a fill hole, when the walker asks for one,
#. a replay hole, when the walker is idle, the queue holds more requests than
   there are replay holes on their way, and a result credit is free,
#. a new request, when ``req_valid`` is high and both credit pools are
   non-empty.

Credits
~~~~~~~

Result credits, 22 in all, one for each result-buffer entry:

- A new request or a replay hole takes one at admission.
- It comes back when a new request is pushed into the replay queue, when a
  replay hole gives no result (at cycle 5), or when the result leaves on the
  result port.
- Queued requests hold no result credit. Fill holes and bubbles take none, so a
  walk finishes even while ``res_ready`` is low.

Every admitted request holds a credit, so at most 21 results are ahead of it,
in the buffer or in the pipeline. With ``res_ready`` high from its handshake
on, those leave one a cycle, and its own result is in the buffer after 19
cycles. It therefore leaves within max(19, 21 + 1) = 22 cycles. The round trip
of a credit at full rate is the 19-cycle depth plus the registered return to
``req_ready``, below 22, so the credits never throttle a stream of hits. With
more than 22 credits a back-pressure episode leaves more than 21 results ahead
of later hits, and the bound is lost for as long as the stream lasts.

Replay credits, 128 in all, one for each replay-queue entry:

- A new request takes one at admission.
- It comes back at cycle 5 unless the request is pushed. A queued request
  keeps it until it leaves the queue.
- Replay holes take none, because a reissue never pushes.

So every push finds a free entry, and the queue never overflows.
``req_ready`` is low while either pool is empty.

Replay holes
~~~~~~~~~~~~

Only the head reissues, and the walker works only for the head. A replay hole
carries nothing from admission. At cycle 5 it takes whatever request is at the
head of the queue then.

- Admission makes replay holes back to back while the walker is idle, up to
  one for each queued request, counting the holes between admission and
  translation. While a walk is in progress it makes none.
- When a reissue starts a walk, the holes already on their way behind it pass
  through empty, up to four of them.
- A reissue never pushes. Whatever its outcome, the head either leaves the
  queue or stays at the head.
- Any reissue miss of the head starts a walk when none is in progress and no
  invalidate is pending, not only its first miss. This covers a head that
  missed while an invalidate was pending and misses again once it has taken
  effect.
- Every replay hole that gives no result returns its result credit at
  translation.

After a walk, no other walk starts and no invalidate takes effect until a
replay hole has reached cycle 5 or the queue is empty. That hole normally
reissues the head that walked, which finds the walk's entry valid or empty and
leaves. If that head left the queue during its walk (quiet NaN, its volume
made unusable), the hole reissues the next head instead, and with the queue
empty the invalidate is taken without a reissue. Every head therefore returns
after at most one walk of its own, and the queue drains whatever the rate of
invalidates.

Walker
~~~~~~

Before a walk, the head's volume is checked against its descriptor at cycle 5
of the reissue. A head whose volume is not usable completes as quiet NaN and
leaves the queue, with no walk and no memory request. Otherwise a miss starts
a walk, which goes through these steps:

#. The victim is the lowest-numbered invalid entry, else the entry at the
   round-robin pointer, which starts at entry 0 after reset and steps only
   when it has chosen a victim. It is never a pending entry, and it turns
   pending with the new tag on the edge after the walk starts.
#. The directory entry's address is computed as in the interface
   specification (section Directory), over a few cycles.
#. The walk cache is looked up. On a walk-cache miss the walker requests the
   directory line (one beat), fills the cache line and takes the entry from it.
#. An entry with PRESENT 0 turns the translation entry empty, with no brick
   fetch.
#. Otherwise the walker requests the brick (64 beats). Beat i goes into the
   write register of bank i mod 8. Once the eight beats of word w are in, the
   walker asks for one fill hole, which writes word w of the slot in all eight
   banks at cycle 6.
#. The entry turns valid as the eighth fill hole leaves cycle 5. The walk
   ends with that hole's write at cycle 6, and the walker is idle again, so
   the head reissues.

A brick therefore costs 8 pool cycles rather than 64.

Each bank has one write register. After the eighth beat of a word,
``fill_ready`` stays low until that word's fill hole is at cycle 6, to avoid
overwriting a beat that has not reached the bank.

The victim's entry turns pending at least 17 cycles before the first pool
write to its slot (18 with the late walk start). The walker holds the first fill hole until
then, so reads that hit the old brick have left the pool.

The walker has one memory request outstanding at a time. ``tex_mem_port`` holds
``mem_valid`` and ``mem_data`` until ``mem_ready``, counts the beats still
owed, and keeps ``fill_ready`` low while none is owed. Its request register and
owed-beat count are cleared only when both resets are asserted (see Resets).

Invalidate
~~~~~~~~~~

A write of 1 to CONTROL.INVALIDATE sets invalidate pending.

- The walker finishes a walk in progress. A walk is in progress from the edge
  at which its start is registered, one edge after translation decides it,
  and the walker takes no invalidate while a start is registered. An
  INVALIDATE write that lands on that edge therefore waits for the walk and
  for the head's reissue after it.
- While the invalidate is pending translation decides no walk, and a reissue
  that misses stays at the head.
- A walk ends with its entry valid (the last fill hole has left cycle 5 and
  its pool write is done) or empty (the walker found the directory entry
  empty). After a walk the invalidate waits until a replay hole has reached
  cycle 5, which is the head's next reissue, or until the replay queue is
  empty. The head therefore uses the entry of its own walk, however often
  INVALIDATE is written, and the walk's brick is fetched once.
- Then the idle walker takes the invalidate, and every translation entry and
  every walk-cache valid bit is cleared in one cycle. CONTROL.INVALIDATE reads
  1 until that cycle.
- Queued requests walk again as they reach the head.

An invalidate does not touch the pool. A slot is rewritten only after the
17-cycle wait of a new walk, so reads already past cycle 5 finish on the old
brick.

Software changes a descriptor only while its volume has no request in flight,
then invalidates and polls. If it does not, results for that volume may be
wrong, but every request still returns exactly one result, because every walk
ends once memory has returned its beats.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 22 8 20 32

   * - Function
     - Macro
     - Count
     - Words x bits
     - Organization
   * - Brick pool
     - ``fakeram_256x128``
     - 8
     - 256 x 128
     - bank = voxel parity (x, y, z), 32 slots x 8 words
   * - Walk-cache data
     - ``fakeram_256x128``
     - 1
     - 256 x 128
     - 256 lines x 4 directory entries
   * - Walk-cache tags
     - ``fakeram7_256x32``
     - 1
     - 256 x 32
     - one 28-bit tag per line
   * - Replay queue
     - ``fakeram7_128x64``
     - 2
     - 128 x 64
     - side by side, 128-bit entries

Pool. A bank word holds eight FP16 voxels of one parity class (the layout is
in the interface specification, section Pool layout). The eight corners of a
sample read one word from each bank. The lane select (8 to 1 of 16 bits) sits
in the channel beside each bank, so 8 x 16 = 128 bits travel to the crossbar
rather than 1,024, and the crossbar only permutes the eight corners by the
parity of the local offset.

Walk cache. It is direct mapped with 256 lines of 16 bytes. A directory
entry's byte address gives the line index (bits 11:4) and the tag (bits 39:12,
28 bits), and bits 3:2 select the entry within the line. The 256 valid bits
are flops, so a reset or an invalidate clears them in one cycle.

Replay queue. The macros are single-port. Translation handles one slot a cycle,
so a cycle brings at most one push or one pop, never both. Pushes pass through
a small flop buffer, and the head and the entry behind it are prefetched into
registers, so that pops can follow back to back.

Every macro sits behind a wrapper (``tex_sram_256x128``, ``tex_sram_256x32``,
``tex_sram_128x64``, ports ``clk``, ``chip_enable``, ``write_enable``,
``address``, ``write_data``, ``read_data``). Read data comes the cycle after
the access, and the RTL uses it only in that cycle.

The kit's timing models have one typical corner, with a clock-to-output of
218 ps and setup and hold of 50 ps, so every SRAM timing figure in this plan is
an estimate.

The PDK's model of ``fakeram7_128x64`` is an empty black box. Its models of
the other two start with every word unknown, OR each write into the old word
and drive unknown read data while the chip enable is low, so the first fill of
a slot would read back wrong data. We therefore write our own simulation
models of all three macros, under the macro names. In them a write replaces
the word, a read returns the old word, and read data holds while the chip
enable is low. They serve simulation only, and synthesis sees the macros as
black boxes.

Clock gating
------------

Clock gates are ``ICGx1_ASAP7_75t_L`` cells behind ``tex_clock_gate``. They
gate data registers only, such as each pipeline stage's data, each
translation entry's tag, each descriptor and each result-buffer and replay
entry. Every gate opens in exactly the cycles in which its registers must
load, as the table below gives.

Valid bits, state machines, credit and event counters, and every other flop
whose reset matters run on the free-running clock. Two data registers also
load on every cycle there, the address unit's per-volume sizes
(``scale_q``, 528 flops) and the pool's fill staging register
(``beat_data_q``, 128 flops). A gated register holds data only, or takes its
reset through the gate. The wrapper opens the gate while its reset input is
asserted, because a synchronous reset cannot reach a flop behind a closed gate
(the descriptors clear to 0 this way). The gate's test enable is ``scan_en``,
so every gate is open in shift mode.

Gate enables
~~~~~~~~~~~~

With ``TB_ENTRIES`` = 24 the slice has 102 gates, 78 plus one for each
translation entry. A gate opens in a cycle when the condition in the table
below holds on the state during that cycle, and its registers then load at the
rising edge that ends the cycle. In every other cycle the gate stays closed,
so a bubble, an idle cycle or a hole that carries no data loads nothing. The
gate is also open in every cycle in which the reset in the last column is
asserted. There "core" is the leaf of the core reset tree that feeds the
gate's unit, and "both" is ``port_both_reset_q``, both reset ports low.

.. list-table:: Gate enables
   :header-rows: 1
   :widths: 24 8 22 38 8

   * - Gate
     - Count
     - Registers
     - Opens in a cycle in which
     - Reset
   * - ``tex_admission`` ``u_gate``
     - 1
     - register 1
     - the request port handshakes
     - core
   * - ``tex_address_unit`` ``u_gate_2`` to ``u_gate_4``
     - 3
     - registers 2 to 4
     - the register before holds a new request (holes carry no coordinates)
     - core
   * - ``tex_translate`` ``u_gate_reissue``
     - 1
     - head and next keys, their NaN flags
     - register 3 holds a replay hole
     - core
   * - ``tex_translate`` ``g_entry[i]``
     - ``TB_ENTRIES``
     - tag of entry i
     - translation applies a walk start to slot i (one cycle after the
       decision), so the entry turns pending at the edge
     - core
   * - ``tex_translate`` ``u_gate_stage5``
     - 1
     - register 5
     - register 4 holds any slot but a bubble
     - core
   * - ``tex_sample_path`` ``g_gate[k]``, k = 6 to 18
     - 13
     - register k, with the pool's lane (6) and voxel (7) registers
     - the valid bit of register k - 1 is set
     - core
   * - ``tex_pool`` ``u_write_gate`` of bank n
     - 8
     - write register of bank n
     - a brick beat for bank n was accepted in the cycle before, outside
       core reset (beats are staged for one cycle)
     - none
   * - ``tex_replay_queue`` ``g_push_entry[i]``
     - 2
     - push-buffer entry i
     - a push arrives while the push tail is i
     - core
   * - ``tex_replay_queue`` ``g_output_entry[i]``
     - 4
     - output entry i
     - the output tail is i and a record arrives, either as SRAM read data
       (read issued in the cycle before) or as a push that bypasses the SRAM
       (push buffer not empty, SRAM and read empty, fewer than four output
       entries)
     - core
   * - ``tex_walker`` ``u_gate_start``
     - 1
     - volume, brick and slot of the walk
     - the walker receives a walk start
     - core
   * - ``tex_walker`` ``u_gate_descriptor``
     - 1
     - base, strides and stride sum
     - the walker is in SELECT or STRIDE_SUM
     - core
   * - ``tex_walker`` ``u_gate_address``
     - 1
     - directory address and coordinate shift registers
     - the walker is in STRIDE_SUM, MULTIPLY, ADD_BASE or ADD_X
     - core
   * - ``tex_walker`` ``u_gate_line``
     - 1
     - directory line
     - the walker is in LINE_WAIT
     - none
   * - ``tex_walker`` ``u_gate_entry``
     - 1
     - directory entry
     - the walker is in CACHE_CHECK with a walk-cache hit, or in LINE_WRITE
     - core
   * - ``tex_mem_port`` ``u_gate``
     - 1
     - ``mem_data``
     - the walker is in LINE_REQUEST or BRICK_REQUEST while the port holds no
       request, owes no beat and discards none, and the core reset is not
       asserted
     - both
   * - ``tex_registers`` ``u_access_gate``
     - 1
     - write data and field enables
     - an access level is in its first ``clk`` cycle (read or write, mapped or
       not)
     - core
   * - ``tex_registers`` ``g_descriptor[v]``
     - 16
     - descriptor of volume v
     - a write access to one of volume v's eight words is in its second
       ``clk`` cycle, and the core reset was not asserted in its first
     - core
   * - ``tex_result_buffer`` ``g_entry[i]``
     - 21
     - FIFO entry i
     - register 18 is valid, the FIFO tail is i, and the result cannot go
       straight to the port register, because that register stays full or
       the FIFO holds results
     - core
   * - ``tex_result_buffer`` ``u_gate_out``
     - 1
     - port register (``res_data``)
     - the port register is free (empty, or its result leaves in this cycle)
       and a result waits in the FIFO or in register 18
     - core

The pool's write registers and the walker's line register have no reset, so
their gates stay closed in reset. The memory request register is cleared only
by both resets together (Resets, Memory side), so its gate opens under both
and not under the core reset alone. ``flow/checks/activity_sim.py`` holds
every gate to this table, cycle by cycle, on a mixed workload.

Scan
----

The slice has full scan with 16 chains (``scan_in[15:0]``, ``scan_out[15:0]``
and ``scan_en`` on the west edge). The SRAM macros are not in the chains.

- Chains are stitched by location after placement, to keep chain wires and
  hold buffers short.
- Each chain stays in one clock domain, so no shift path crosses between
  ``clk`` and ``axi_clk``.
- Chain lengths are balanced within each domain. The ``axi_clk`` domain holds
  only the AXI4-Lite handshake registers, far fewer flops than a ``clk``
  chain, so 16 equal chains cannot be built. We plan one ``axi_clk`` chain and
  fifteen ``clk`` chains, and set the split from the flop counts after
  synthesis.

In shift mode both clocks run at 10 ns (100 MHz) and ``scan_en`` is held at 1
by case analysis. In functional mode it is held at 0.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
   * - ``clk``
     - 943 ps (1.06 GHz)
     - chip clock controller
   * - ``axi_clk``
     - 1,886 ps (530 MHz)
     - chip clock controller, ``clk`` divided by two

530 MHz rounds to 1,887 ps, but we use 2 x 943 = 1,886 ps, the period that
the divider gives. Each rising edge of ``axi_clk`` coincides with a rising
edge of ``clk``, on every second ``clk`` edge. In the SDC both clocks are
created on their ports with a common origin, so every path between them is
timed as a synchronous path, with one ``clk`` period (943 ps) in either
direction. There is no asynchronous clock and no asynchronous input, so the
design has no synchronizer.

The clock pins enter on the west edge at mid-height, and the tree root sits
near the inside corner. The SRAM clock pins are taken from the tree ahead of
the register leaves. The macros, clocked about 40 ps early at SS, meet their
50 ps hold without delay cells and gain read time. Clock nets are held to
100 ps slew at every corner and mode, in A0 and B0. The tree is built to meet
this at SS, and the slew is measured at every pin of the tree on the final
layout.

Clock tree
~~~~~~~~~~

The sign-off command holds every port register within 5% of the period,
47 ps, of the mean register arrival, and the tree must meet 100 ps slew at
every pin at SS. We build it in four steps:

- The tree builder makes a tree to the 102 clock gates, a tree for the free
  registers, and a subtree behind each gate, in clusters of at most 24
  registers within 40 µm.
- We remove the builder's own delay buffers, which land on the wrong
  branches (run 7: the descriptor branches 53 ps late, the free tree with
  198 port registers 45 ps early). Every tree net whose loads see more than
  65 ps at SS on placement estimates gets one more level. The 35 ps to the
  limit covers the routed slew, up to 1.31 times the estimate in run 7.
- We balance on the timer at SS. Each subtree whose registers are all more
  than 8 ps early gets BUFx12 stages at its input, as high in the tree as its
  latest register allows, up to the 95th percentile of register arrivals.
- The AXI trunk brings ``axi_clk`` to the ``clk`` mean, and the SRAM branches
  are tapped about 40 ps ahead of it.

The own skew check reports the spread of all register arrivals and holds no
limit on it. On run 7's placement at global route, with the flow's M5 clock
wires, the spread fell from 119 to 63 ps at SS and the port registers came
within 22 ps of the mean at every corner. The hold buffers fell from 4,849
(4.82% of cell area) to 4,494 (4.48%), since fewer paths cross a late
branch. Mean insertion rose from 361 to 431 ps at SS for the 95 delay
stages.

Register access crossing
~~~~~~~~~~~~~~~~~~~~~~~~

Only the AXI4-Lite channel handshakes live in the ``axi_clk`` domain. The
descriptors, CONTROL, STATUS, INFO and the counters live in the ``clk`` domain.

- An accepted access crosses as a level held for exactly one ``axi_clk``
  cycle, which the core sees at two of its edges.
- The core takes it once, at the first edge, by comparing the level with its
  value one ``clk`` cycle earlier, and registers the decoded address as
  one-hot selects. The previous-value register has no reset and follows the
  level through a reset, so a level still high when the reset ends is not
  taken again.
- Writes land at the second edge, which is the ``axi_clk`` edge that ends the
  level. The read mux works from the registered selects and feeds the slave's
  response registers directly, which sample at that same edge, so the read
  path has one ``clk`` period less the 48 ps of uncertainty between the clocks.
- Event pulses are registered before they are counted, and the counter clear
  is delayed to match, so a clear still wins over an event of its own cycle.

No state spans the two resets, so a reset of either side alone cannot make
the other side see an access that did not happen. A toggle crossing would,
because its two halves sit under different resets.

Clock port skew
~~~~~~~~~~~~~~~

Static timing takes the two clock ports as aligned. A chip that delivers
``axi_clk`` late moves every ``axi_clk`` capture later and can break hold on
paths from ``clk`` to ``axi_clk``, and early arrival does the same the other
way.

- As a chip integration requirement, the skew between the ``clk`` and
  ``axi_clk`` ports is at most 20 ps at every corner.
- The SDC adds 20 ps to the setup and the hold uncertainty of every path
  between the two clocks, on top of the specification's values.

.. list-table:: Uncertainty of paths between ``clk`` and ``axi_clk``
   :header-rows: 1

   * - Check
     - Specification
     - Added
     - Total
   * - setup
     - 28 ps
     - 20 ps
     - 48 ps
   * - hold, A0
     - 5 ps
     - 20 ps
     - 25 ps
   * - hold, B0
     - 10 ps
     - 20 ps
     - 30 ps

Resets
------

Both resets are synchronous, because no ASAP7 scan flop has an asynchronous
reset. Each is registered at its port and fanned out through a pipelined tree
of a branch and a leaf register stage (``tex_reset_tree``). Every leaf asserts
and releases three edges of its own clock after the port, all in one cycle.

- ``rst_n`` alone resets all slice state in the ``clk`` domain, that is the
  pipeline valid bits, credits, translation entries, replay queue, walker,
  walk-cache valid bits, descriptors, CONTROL and the counters. It does not
  clear the memory request register or the owed-beat count. The AXI4-Lite
  slave holds ``axil_awready`` and ``axil_arready`` low while the core is in
  reset.
- ``axi_rst_n`` alone resets only the AXI4-Lite handshakes. Core traffic goes
  on, and an access in flight is dropped.
- Both together reset everything, the memory request register and owed-beat
  count included.

The port behaviour during and after each reset, and the minimum lengths, are
in the interface specification (section Resets). The lengths follow from the
trees. Each reset must stay asserted at the port until every leaf has done its
work, so that the ports show the reset state by the time it is released.

.. list-table:: Minimum reset lengths
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - ``rst_n`` (``clk`` cycles)
     - ``axi_rst_n`` (``axi_clk`` cycles)
   * - port register, branch and leaf
     - 3
     - 3
   * - leaves asserted for one full ``axi_clk`` cycle
     - 2
     -
   * - one leaf edge to clear the handshake registers
     -
     - 1
   * - margin
     - 3
     - 0
   * - minimum
     - 8
     - 4 (8 ``clk`` cycles)

One full ``axi_clk`` cycle at the ``clk`` leaves clears the pipeline valid
bits at the first leaf edge, lets the AXI4-Lite slave see the core reset at an
``axi_clk`` edge and close its address channels, and outlasts any access level
already held. The ``axi_clk`` tree needs no margin, since its handshake
registers clear in one edge and its 4 cycles already span 8 ``clk`` cycles.

Both resets together need 8 ``clk`` cycles of common assertion. The
``axi_clk`` leaves trail their port by up to 6 ``clk`` cycles and the ``clk``
leaves by 3, so 8 cycles together at the ports give at least 5 ``clk`` cycles
in which both sets of leaves are asserted.

Memory side
~~~~~~~~~~~

Fill beats carry no ID, so the slice and the memory path must agree on the
beats still owed across every reset. The slice keeps its memory request
register and owed-beat count under either reset alone, and clears them when
both are asserted. Under ``rst_n`` alone it completes the pending request and
discards the owed beats before it issues a new one.

Chip integration requirement:

- The memory path drops this slice's outstanding request, and the beats that
  it still owes, exactly when ``rst_n`` and ``axi_rst_n`` are both asserted,
  and keeps both under either reset alone.
- While both are asserted it accepts no request from this slice and sends it
  no beat.
- Two resets that overlap at all overlap for at least the 8 ``clk`` cycles
  given for both together, so that the slice's two trees see them together
  too.
- After power-up, both resets are first asserted together, for at least
  those 8 ``clk`` cycles. Only both together clear the memory request register
  and the owed-beat count, which otherwise start with a random address and
  beat count, or with beats owed that memory will never send.

Floorplan
---------

The outline is an L. We take a bounding square of side S with its origin at
the southwest corner and give its northeast quarter to the ray-march unit. The
notch carries no rows, cells, wires or power grid. If OpenROAD carries a
polygon die through placement, routing and the sign-off checks, the die is the
L itself. Otherwise it is the square with the notch blocked on every layer, and
the hand-off LEF describes the L.

Area. The macro sizes come from the kit's LEF:

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (µm)
     - Count
     - Area (µm²)
   * - ``fakeram_256x128``
     - 16.72 x 84.0
     - 9
     - 9 x 1,404.48 = 12,640.32
   * - ``fakeram7_256x32``
     - 8.36 x 42.0
     - 1
     - 351.12
   * - ``fakeram7_128x64``
     - 16.72 x 21.6
     - 2
     - 2 x 361.15 = 722.30
   * - total
     -
     - 12
     - 13,713.74

With about 8,000 µm² of standard cells (50,000 cells at about 0.16 µm² each,
an estimate until the first synthesis), cells and macros take 21,714 µm². At
52% utilization the L needs 21,714 / 0.52 = 41,758 µm². The L is three
quarters of the square, so S = sqrt(4 x 41,758 / 3) = 236.0 µm.

- First trial: S = 236 µm, legs 118 µm wide, L area 0.75 x 236² =
  41,772 µm², utilization 21,714 / 41,772 = 52.0%.
- Cells alone fill 8,000 / (41,772 - 13,714) = 28.5% of the area left by the
  macros. The rest is kept for the bank channels, the gather wiring at the
  inside corner and repair buffers.
- The outline is set at RTL freeze from the synthesized cell area at the same
  52%.

Cell count. The first plan assumed about 50,000 placed cells. Synthesis of
the frozen RTL gives 63,460 cells of 8,195.6 µm², and the translation entries
move only about 800 of them (24 entries against 32). The difference is in the
cell granularity of ASAP7 rather than in the function:

- 10,587 flops, one cell per bit, which is what the pipeline, the replay
  queue's control, the result buffer and the descriptors hold.
- 4,984 ``BUFx2`` and 6,732 ``INVx1`` cells that technology mapping leaves
  between logic cells, a fifth of the count but only 8% of the area.
- About 41,000 logic gates, mostly two- and three-input cells, since the
  library has few complex cells at speed.

We plan with 63,500 cells and add nothing to reach a count. Placement,
repair and the clock tree bring the routed block to about 72,000 instances
with taps, tree and hold buffers (run 7). The locked ceiling of 100,000 cells
still holds.

Outline at RTL freeze (commit ae07104, the last change to ``rtl/``):

- Synthesis gives 63,448 standard cells of 8,195.6 µm² beside the 12 macros.
  Every flop then takes its scan twin and the rows take their taps, which the
  starting utilization counts: 9,126.2 µm² on the trial outline (run 6).
- At 52%, cells and macros need (9,126.2 + 13,713.7) / 0.52 = 43,923 µm² of L.
  The core lies 1.08 µm inside the die on each side, so the L is
  0.75 x (S - 2.16)², and S >= 2.16 + sqrt(43,923 / 0.75) = 244.2 µm.
- S = 245 µm, legs 122.5 µm wide. Run 7's floorplan measures an L of
  44,214.9 µm² and 9,153.6 µm² of cells with the taps of the larger rows, a
  starting utilization of 51.72%.
- The bounding-box die area is 245 x 245 = 60,025 µm², the figure for a goal
  on die_area_um2. The L itself is 0.75 x 60,025 = 45,019 µm².

The drawing shows the outline at RTL freeze with the main blocks (not to
scale). The west
edge also carries AXI4-Lite, clocks, resets and scan.

::

   245 +-------------------+
       | banks 4 to 7      |
       |                   |        ray-march unit
   160 |...................|        (notch)
       | filter, res buf   |<- res
 122.5 |     crossbar, TLB +-------- req --------+
       | replay            | <- address unit     |
    85 | walker            |.....................|
       | walk cache        | banks 0 to 3        |
       |                   |                     |
     0 +---- mem, fill ----+---------------------+
       0                 122.5                  245

Placement:

- Banks 0 to 3 stand along the south edge of the east leg, and banks 4 to 7
  along the north edge of the west leg. Each group forms two facing pairs.
  A pair is 16.72 + 20 + 16.72 = 53.44 µm wide, so two pairs take 106.88 µm of
  the 122.5 µm leg and leave 15.6 µm for halos and the gap between the pairs.
- The 20 µm channel of each pair holds the lane select and the write
  registers of its two banks, with the write-data fan-out.
- The banks are 84 µm tall, which leaves a 37 µm band between each group and
  the notch.
- The request pins lie on the horizontal notch edge, east of the inside
  corner. The address unit runs west along the band above banks 0 to 3 to the
  translation buffer at the inside corner.
- The crossbar, the converters and the first lerp level sit at the inside
  corner. The rest of the filter and the result buffer sit in the band below
  banks 4 to 7, toward the inside corner. The result pins lie on the vertical
  notch edge within that band, just north of the corner, because the banks
  leave no room beside them.
- The replay macros sit beside the translation buffer. The walker, the
  walk-cache macros and the memory and fill pins sit in the south of the
  corner quadrant. The 128-bit fill bus is broadcast to the four bank
  channels, where each bank's write register takes its own beat.
- AXI4-Lite, the descriptor registers, clocks, resets and scan sit on the west
  edge.

.. list-table:: Pins
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Length
     - Mean pitch
   * - west
     - AXI4-Lite (112), clocks and resets (4), scan (33)
     - 149
     - 245 µm
     - 1.6 µm
   * - south, corner quadrant
     - memory request (66), fill (130)
     - 196
     - 122.5 µm
     - 0.63 µm
   * - horizontal notch edge
     - request (130)
     - 130
     - 122.5 µm
     - 0.94 µm
   * - vertical notch edge, 37 µm band
     - result (50)
     - 50
     - 37 µm
     - 0.75 µm

Every pitch is many routing tracks wide (0.048 µm on M4 and M5).

Macros are placed in R0 or MY only. Their signal pins are on M4 along the
macro's west edge, and a rotation would turn them across the horizontal M4
direction. MY puts the pins of the left macro of a pair on its east edge,
facing the channel. The macros' power pins are horizontal M4 stripes across
the whole macro. Signals route on M2 to M7, with M1 left to the cells. M8 and
M9 carry power only.

The gather is the expected congestion point. From each bank channel 16 bits
run to the crossbar at the inside corner, 128 bits in all, while the fill bus
and the request record cross the same corner in the other direction.

Power grid
----------

Static IR drop is limited to 3% per rail, counted separately for VDD and VSS,
which is 21 mV at the 0.7 V of the typical corner where the drop is judged.
The workload draws 93.9 mW there (run 7), 134 mA on each rail. The macros take
66 mW of it, so a 256x128 bank draws about 8.6 mA over its 1,404 µm², twice
the block's mean density of 3.0 µA/µm². The macros' power rests on the
kit's SRAM models and the specification's assumed figures, so these currents
and every drop below are estimates.

The grid, from the cells up:

- M1 and M2 rails of 0.018 µm follow every row. Between M5 straps 5.4 µm
  apart a rail carries about 18 µA and drops about 0.3 mV.
- Each M5 strap meets each rail of its net through one V2, V3 and V4 cut,
  46 Ω a stack, about 0.8 mV at 18 µA.
- M5 straps of 0.12 µm and M6 straps of 0.288 µm, both on a 5.4 µm pitch,
  spread the current between the M7 straps, about 1.3 mV together.
- M7 straps of 0.544 µm on a 20 µm pitch join M6 to the top mesh, about
  0.6 mV, since an M8 strap is never more than 5 µm away along them.
- M8 and M9 straps of 1.6 µm on a 10 µm pitch for each rail form a mesh of
  2.5 Ω/sq in each direction. A bump's 5 mA spreads from its pad over about
  2 mV.

The sum is about 5 mV (0.7%) on the mean density, and twice that over the
banks. The offsets of 2 µm put straps within 2 µm of both edges of each leg
and of the notch edges, and the M5 and M6 straps cross every macro. Each macro
joins M5 through the two-cut M4-to-M5 vias of its own grid: 327 to 440 on
each rail of a 256x128 bank, 110 on the tag macro and 84 on each replay macro
(run 8's grid), so a bank's 8.6 mA loses about 0.2 mV there. Trials on run 7's layout measured 1.39% on VDD and 1.62%
on VSS for this grid, against 10.04% and 9.58% for run 7's (runs, power grid
trials).

The feed points are the chip's bump sites. We assume 16 µm pads on a 40 µm
pitch for each rail, the VSS array offset by 20 µm in x and y from the VDD
array, 27 pads of each rail inside the L. Each pad feeds the M9 straps of its
own net that it covers. The notch carries no grid.

In a hierarchy the drop limit is shared between the levels, since their drops
add. The slice is one level and takes the whole 3% from the bump sites to the
cell and macro pins. If the chip later places its own grid between the bumps
and the slice's M8 and M9 straps, the 3% is split between the two levels.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Item
     - Target
     - Plan
   * - Clock
     - 943 ps at SS, 5% OCV, 28 ps setup uncertainty
     - loop about 600 ps of logic, 600 x 1.05 + 28 = 658 ps, which leaves
       285 ps for the tag fan-out wires
   * - Hit latency
     - at most 22 cycles
     - 19 cycles, 22 result credits, bound max(19, 21 + 1) = 22
   * - Throughput
     - one sample per cycle on hits
     - no stalls after admission. A brick costs 8 fill holes and 2 replay
       holes, so at one brick per 256 hits the rate is 257 / (257 + 10) =
       0.96 sample per cycle, against 257 / (257 + 66) = 0.80 with one fill
       hole per beat
   * - Cells
     - about 50,000 placed
     - 63,460 synthesized, 8,195.6 µm² (Floorplan, Cell count)
   * - Hold buffers
     - 6% of cell area, 8% after the ECO
     - 480 µm² at 8,000 µm², then 640 µm². Early SRAM clocks and chains
       stitched by location keep the count down
   * - SLVT
     - at most 28% of cells
     - 17,800 of 63,460. LVT base, SLVT only where repair needs it
   * - IR drop
     - 3% per rail
     - 21 mV at 0.7 V, M8 and M9 mesh on a 10 µm pitch fed at every bump pad

Timing inside the cycle, at SS with 5% derate and 28 ps uncertainty:

- Loop (cycle 5). 943 - 28 = 915 ps. About 600 ps of logic (compare, AND
  tree, slot encode, outcome and queue control), 630 ps derated, leaves
  285 ps for wire.
- Pool address (cycle 6). The SRAM clock is 40 ps early and its setup is
  50 ps, so 943 - 28 - 40 - 50 = 825 ps from register 5 to the SRAM pins.
- Pool read (cycle 7). 943 + 40 - 218 - 28 = 737 ps for the lane select and
  the capture flop's setup.

Port budgets
~~~~~~~~~~~~

Every port is registered on the slice side. The external delay is taken from
the port's clock period, and 28 ps of uncertainty from the rest.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - External
     - Inside the slice
   * - ``req_*``, ``res_*``
     - ``clk``, 943 ps
     - 330 ps (the neighbour abuts)
     - 943 - 330 - 28 = 585 ps
   * - ``mem_*``, ``fill_*``
     - ``clk``, 943 ps
     - 470 ps
     - 943 - 470 - 28 = 445 ps
   * - ``axil_*``, ``axi_rst_n``
     - ``axi_clk``, 1,886 ps
     - 1,000 ps
     - 1,886 - 1,000 - 28 = 858 ps
   * - ``rst_n``, ``scan_*``
     - ``clk``, 943 ps
     - 470 ps
     - 445 ps

The fill bus is the longest of these paths, from the south edge to the bank
channels in both legs.

Revision B0
~~~~~~~~~~~

B0 is an ECO on the routed A0 database. It raises the hold uncertainty to
10 ps and lowers the signal slew limit from 180 ps to 130 ps. Clock nets stay
at 100 ps throughout.

- At most 2% of instances may be added, resized, Vt-swapped or moved, about
  1,000 of 50,000.
- The clock tree, the SRAM placement and the function are frozen.
- Setup at SS stays at zero WNS in every mode, and the ECO netlist must prove
  equivalent to the frozen RTL.

The instance cap binds first. B0 may add 2% of cell area in hold buffers
(160 µm², about 2,700 ``HB1xp67`` cells of 0.058 µm²), but only about 1,000
changed instances. A0 is routed so that B0's fixes stay inside that count, and
every A0 run measures it.

The SRAM inputs are the tightest case. An SRAM clock 40 ps early at SS is only
about 24 ps early at FF, while the macro's 50 ps hold does not scale. We
estimate about 6 ps of hold slack at the macro inputs at FF with 5 ps of
uncertainty, so about 1 ps with B0's 10 ps, and the tree cannot move in B0.
The 12 macros have 8 x 138 + 138 + 42 + 2 x 73 = 1,430 address, data and
control inputs, more than the whole instance cap, so a shortfall there cannot
be repaired pin by pin in B0. Every A0 run therefore reports the hold slack at
the macro inputs at FF with 10 ps of uncertainty, and the count of B0 fixes.

Protocol model
--------------

We model-checked the miss and replay protocol in Murphi before its RTL was
written. ``make model`` runs both models with rumur, outside CI, in about two
minutes.

- ``model/murphi/miss_messages.m`` holds the messages between translation,
  replay queue, walker, walk cache, memory and the pool writes. A message
  that a state does not expect is an error. 601,276 states, 42 s.
- ``model/murphi/miss_pipeline.m`` steps the pipeline cycle by cycle with its
  tables: entries, queue, credits, holes in flight and the result buffer, with
  the admission priority and no other stall or bypass. 177,372 states, 69 s.

Both run at the smallest size where requests collide: two entries, two
bricks in two volumes, a queue of two, three result credits, five request
identifiers and two words a brick. They check that every request is held in
exactly one place and returns once, that at most one entry is pending and it
is the walk's victim, that no two live entries share a tag, that a valid
entry's slot holds its brick, that pool writes need the victim pending (or
valid, for the last word, whose fill hole has passed translation), that
credits are conserved, that a head starts at most one walk whatever the
timing of invalidates, and that the slice can always drain.

The models leave out the filter stages, the real depth of 19 with 22 credits,
the queue's push buffer and prefetch, the eight beats of a word, reset
length, the AXI side and descriptor changes during a run. They do not check
the 22-cycle bound, or the hit right behind a brick's last fill hole at the
real depth and memory latencies, so the bench covers those (runs workload and
fill_edge).

Writing the models settled these rules, which the RTL follows:

- Any reissue miss of the head starts a walk while the walker is idle and no
  invalidate is pending. With the earlier rule, where only the head's first
  miss started a walk, an invalidate that lands between the last pool write
  and the reissue hangs the queue (found in both models). The invalidate
  waits for that reissue, but a first miss can still find the walker busy or
  an invalidate pending and pass empty, so the rule is still needed.
- Every replay hole that produces no result returns its result credit at
  translation. Without it one credit leaks per walk (found in four steps).
- A reissue never pushes. A second hole that finds the head's entry pending
  otherwise pushes a copy (review finding 3, found in eight cycles).
- After a core reset alone, beats still owed are discarded. Without it a beat
  arrives that no walk expects.
- A head whose volume is disabled leaves the queue as quiet NaN even while a
  walk for its brick is in progress. That walk then ends normally.

Each counterexample is a bench case, named in the design review table.

Verification
------------

The self-checking testbench is written from the interface specification and
the case files of the reference model. It matches results by tag, checks
that every tag returns exactly once, and holds every handshake to the
valid/ready rules. Its device memory model follows the memory-side reset
rule. Each run has a watchdog.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Covers
   * - workload
     - warm-up, back-pressure episodes, a steady window of 4,096 cycles of
       hits that prints the samples per kilocycle and the worst hit latency,
       and single requests between idle cycles
   * - misses
     - 298 walks into 24 slots, walk-cache miss and hit right after reset, a
       volume disabled with misses queued, fill cost per brick
   * - cases
     - the edges, special, empty and disabled cases, descriptor read-back,
       byte strobes, SLVERR and read-only registers
   * - replay
     - a full replay queue, the A(X), B(X), C(Y) sequence under four memory
       timings, ``res_ready`` held low through a walk and its reissues
   * - backpressure
     - random back-pressure on every port, AXI4-Lite included
   * - reset_core
     - ``rst_n`` alone in mid-traffic, at its minimum length, during a
       directory-line fill, while ``mem_valid`` waits, at seven beat positions
       of a brick, and in each cycle of a register write and read
   * - reset_axi
     - ``axi_rst_n`` alone in mid-traffic and in each cycle of a write and a
       read, with counters and descriptors checked afterwards
   * - reset_both
     - both resets from random start states, and in each cycle of a write and
       a read
   * - invalidate
     - INVALIDATE and STATUS while a walk is held, invalidate swept from eight
       cycles before to 32 cycles after a brick's last beat, a directory entry
       changed to empty
   * - invalidate_repeat
     - a queued miss under INVALIDATE written back to back, with the first
       write swept across the walk's start: its result returns and its brick
       is fetched once
   * - fill_edge
     - the request in the slot right behind a brick's last fill hole hits, in
       order, within 22 cycles, over many fills and memory latencies

The last pool write and the head's reissue cannot be seen at the ports, so
the invalidate sweep is placed relative to the last fill beat. Fill cost is
bounded from admission stalls, which do not tell fill holes from replay
holes. Results of the runs are in the run records.

Sign-off
--------

The sign-off command installed on the machine judges the block from
``signoff/taipan_tex.toml``, which includes the locked limits. It runs the
bench on the RTL and on the netlists, coverage and mutants, equivalence,
crossings, setup and hold in both modes at SS, TT and FF with extracted
parasitics, placement, routing, the power grid, static IR drop, DRC and LVS.
The block is flat, so flat timing across a hierarchy has nothing to judge.

The project's own scripts cover what the command does not measure. Each
reads the final layout or netlist and fails when it cannot read what it
needs.

- ``flow/checks/clock_tree.tcl``: the slew at every pin of the clock trees
  (buffers, gates and clock pins) at each corner and mode against 100 ps, and
  the skew and insertion delay, which the command counts only at one level's
  registers.
- ``flow/checks/cell_mix.tcl``: hold-buffer area as a share of cell area
  (6%), where the hold buffers landed, and the SLVT share of cells (28%).
- ``flow/checks/utilization.tcl``: cells and macros over the L-shaped core
  (52% at RTL freeze).
- ``flow/checks/b0_margin.tcl`` and ``b0_count.py``: hold slack at the macro
  inputs at FF with 10 ps of uncertainty, and the count of instances that
  revision B0 would touch (nets over 130 ps, hold endpoints short at 10 ps)
  against 2% of instances.
- ``flow/checks/netlist_sim.py``: a four-state Icarus simulation of the final
  netlist in which no control output is unknown after reset, and a shift
  simulation through every scan chain.
- ``flow/scripts/check_floorplan.py``: utilization, keep-outs, pin sides,
  macro orientation, routing layers and chains, also run in CI.
- ``check_names`` in ``flow/scripts/checks.tcl``: no net has the name of an
  instance, before the final netlist is written, since a Verilog netlist
  cannot hold both.

The routed ECO stage (``flow/scripts/eco.tcl``) extracts the routed layout
with the platform's rules and the cut resistances that sign-off uses
(``flow/scripts/extract.tcl``), repairs signal slew to 165 ps, hold with a
3 ps margin and setup on those parasitics, puts a delay cell at any hold
endpoint that the repair leaves, and routes the block again in detail on the
kept global-route guides, since routing only the changed nets among the old
wires stopped with pins that had lost their access points (run 7). The own clock-tree and B0 checks read the same extraction.

RTL freeze
----------

RTL freeze is declared at commit ae07104. Two changes have been made since
then. The first was for a report. Run 7's rtl check could not pair 407
registers with the RTL. Synthesis had taken three unpacked arrays (the address
unit's ``scale_q`` and the register block's ``counter_q`` and
``field_enable_q``) for memories and widened them. That renamed their flops,
so 69 paired with the wrong RTL word and 338 registers that read them went
unmatched. The arrays are now packed. The same check noted 35 RTL registers
with no partner, bits 4:0 of each lerp's sum. They can never carry into the
bits that are used and are no longer registered. Synthesis keeps the Booth and
key copies and the lerps' weight registers, which carry a keep attribute. On
the synthesis netlist of the changed RTL the check proves 10,760 of 10,762
registers, and the last two (``u_walker.address_q[1:0]``) rest on random runs
with no difference. At this RTL the bench passes with one sample per cycle and
a 21-cycle hit latency, coverage passes (99.46% of lines, 98.81% of branches),
and 30 of 30 mutants and 17 of 20 in control are killed. The new survivor in
control, bit 17 of the walk counter stuck at 0, needs 131,072 walks to show,
far beyond the bench's budget, and no test takes a counter past 2^16.

The second (commit 9ff2f9e) sets two rules of the miss path: an entry turns
valid as its last fill hole leaves cycle 5 (Translation loop), and after a
walk an invalidate waits for the head's reissue (Invalidate). The bench runs
invalidate_repeat and fill_edge cover them. Release 1.1's layouts are of
the RTL before this change. A0 has been built again from it and signed off
(run 23); B0 and the speed grade are not yet.

The outline follows from the synthesized cells at freeze (Floorplan): S =
245 µm, a bounding-box die of 60,025 µm².

From here on an RTL change needs a reason from a report, a review or a
failing test, named in its commit. Revision B0 changes no RTL.

Revision B0
-----------

B0 is an ECO on A0's final database. ``make b0`` builds it from
``$(FLOW_BUILD)/final.odb`` into ``build/b0`` (``B0_BUILD``), with the rules in
``flow/b0.mk``, and ``make b0-checks`` runs the project's own scripts on it.
A0's rules, scripts and database stay as they are, so make still rebuilds A0.

Targets
~~~~~~~

Every A0 target stands. B0 changes these:

.. list-table::
   :header-rows: 1
   :widths: 28 30 42

   * - Item
     - A0
     - B0
   * - hold uncertainty
     - 5 ps, 25 ps between ``clk`` and ``axi_clk``
     - 10 ps, 30 ps between the clocks, at SS, TT and FF in both modes
   * - signal slew
     - 180 ps
     - 130 ps
   * - clock slew
     - 100 ps
     - 100 ps
   * - hold buffers
     - 6% of cell area
     - 8% of cell area
   * - setup at SS
     - WNS at least 0
     - WNS at least 0 in every mode
   * - changed instances
     -
     - at most 2% of A0's instances added, resized, Vt-swapped or moved
   * - frozen
     -
     - clock tree (cells, places, sinks, wires), SRAM placement, function

The locked limits keep A0's 5 ps and 180 ps, and a configuration cannot set a
key twice. The B0 constraints (``sdc/func_b0.sdc``, ``sdc/shift_b0.sdc``)
therefore read A0's and set the 10 ps, the 30 ps and the 130 ps themselves,
and ``signoff/taipan_tex_b0.toml`` adds a clock entry that holds the SDC's
hold uncertainty to at least 10 ps. The sign-off command times each mode and
corner with the SDC as read, and its electrical check takes the SDC's slew
limit. We checked both on A0's database under the B0 configuration (run record
*B0 ECO on run 7's database*): the constraints that the command wrote out carry
0.010 ns and 0.030 ns of hold uncertainty, hold fails at FF by 2.54 ps on
31 endpoints, and 23 pins are over 130 ps.

Who judges what:

- The sign-off command: timing, slew, routing, equivalence with the
  synthesized netlist and with the RTL, and ``[frozen]`` against A0's final
  database (``clock_tree``, ``logic``, ``ports``, ``pins``, ``outline``).
- ``flow/checks/b0_compare.py frozen``: what ``[frozen]`` does not hold, the
  SRAM placement and the wires of every clock net, with the connections and
  places of every cell on a clock net.
- ``flow/checks/b0_compare.py touched``: instances added, removed, swapped,
  resized or moved against A0's, fill and tap cells aside, at most 2%.
- A0's own scripts on B0: clock-tree slew, the cell mix at 8%, the B0 margin
  check (nothing may be left to fix), the reset and scan netlist simulations,
  and ``flow/checks/hold_buffers.py`` for where the hold buffers landed.

ECO steps
~~~~~~~~~

1. A0 is extracted on sign-off's terms in a session of its own
   (``flow/scripts/extract_spef.tcl``).
2. ``flow/scripts/b0_eco.tcl`` removes the fillers, estimates every net from
   the placement and then reads the SPEF for each corner over the estimates,
   so that kept nets are timed on A0's extraction and every net that the
   repairs make or change gets an estimate. It then reads the B0 constraints
   with ``scan_en`` free. The order matters: the port budgets take as
   reference the register nearest the clock's mean arrival, chosen when the
   SDC is read, and read before the parasitics the SDC chose another register
   than sign-off does. On run 9's first B0 layout that hid 7 ps of hold at FF
   on the ``fill_data`` inputs: the ECO left 7 endpoints that sign-off then
   failed at -2.5 ps, with the same cells and wires (an STA session on that
   layout gave +4.76 ps with the SDC read first and -2.53 ps with it read
   after the SPEF). Every clock net and every cell that drives one is set
   dont_touch. Slew is repaired without the HB delay cells, then hold, then
   setup with the registers kept as well, and any hold endpoint left short
   gets a delay cell. A repair gives every net whose parasitics it
   invalidates a placement estimate, whether or not it changes the net's
   pins, and the estimate of a long net exceeds its routed wire delay, which
   hides hold. After the slew repair, after the hold repair and after each
   round of delay cells, every net whose pins are unchanged therefore takes
   A0's extraction again, so that the hold repair and the delay-cell rounds
   judge the kept nets on their wires. Without it, run 23's B0 left
   ``fill_valid`` to ``u_mem_port.owed_q[0]`` at -3.2 ps at FF, which the
   ECO saw at +4.6 ps on an estimate of the path's 60 µm input net. The
   nets that the repairs made or changed keep placement estimates:
   ``read_spef`` drops every net that its file does not hold, so the
   estimates are written for each corner (``estimate_parasitics
   -spef_file``) and ``flow/scripts/spef_subset.py`` puts them in those
   nets' place in a copy of the extraction. Read without them, those nets
   had no wire at all (run 24's record). The unchanged cells are locked
   while the changed ones are legalized with a site of padding on each
   side. The changed cells' nets
   lose their wires and get new guides from the incremental global route.
3. ``flow/scripts/b0_route_prep.tcl`` frees any further nets that an earlier
   attempt named and writes the layout as DEF with every net's guides.
4. ``flow/scripts/b0_route.tcl`` reads that DEF, holds every net that keeps
   its wires as special wiring (below), routes the nets without wires, and
   writes its own DEF.
5. ``flow/scripts/def_splice.py`` puts each kept net's wires back from the
   input DEF into the route's DEF, and ``flow/scripts/b0_drc.tcl`` runs the
   router's rule check on the result; markers send the kept nets in them to
   the next attempt (steps 3 to 5). ``flow/scripts/b0_finish.tcl`` then reads
   the result, checks that every net with two or more pins has wires, fills,
   connects the supplies and writes B0's database, DEF and netlist.

Margins
~~~~~~~

- Hold is repaired to +3 ps at every corner on top of the 10 ps. The kept
  nets are timed on A0's extraction, read again after each repair, and the
  new nets on estimates, so only the rerouted nets can move. Run 7's ECO, which rerouted every net, ended
  its repair at +3.3 ps and its extracted hold at FF was +2.46 ps, equal to
  sign-off's, so a reroute moved hold by under 1 ps, and 3 ps covers it three
  times over.
- Slew is repaired against 117 ps, 10% under the 130 ps, since a rerouted net
  can come out longer than its estimate where it detours round the new cells.
  Run 7's ECO repaired against 165 ps (8% under 180 ps) and left no net over
  the limit after its full reroute.
- Setup is repaired to +5 ps at SS, and no hold buffer may take a path below
  it. The new nets are timed on estimates until they are routed, and on run
  8's database, when the ECO had no estimates for them, setup came out 2 ps
  short once routed (run record *B0 ECO on run 7's database*, second part).
  A0's setup at SS is +32.0 ps, so the margin costs little.
- The margins set the count, not the limit. At no margin A0's own B0 check
  finds 31 hold endpoints and 13 nets to fix on run 7's database, and 25 and 8
  on run 8's. With the margins the repairs on run 7's database changed 393
  instances (259 hold buffers, 132 slew buffers, 2 resized), 0.54% of 72,226,
  against the 1,444 allowed.
- On run 7's database hold buffers added 27.4 µm², taking them from 4.84% to
  5.09% of the cell area against 8%.

Routing only the changed nets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the untouched nets left as plain wires, the router treated them as its
own. Its first pass worked over the whole die (36 minutes at four threads,
26 GB), left 1,810 markers and still 662 after the second pass (245 metal
spacing on M1, 395 on M2), and the third pass stopped with
``[ERROR DRT-1231] Pin u_result_buffer.g_entry\[12\].data_q\[3\]$_DFF_P_/D does
not have access point``. That pin's net was untouched. Run 7's ECO ended the
same way with 651 markers and two untouched flop pins.

The cause is how the router repairs. It rips up every net near a marker,
untouched ones included, and finds each ripped net's pins from where the kept
wires end. Pin access is computed afresh in every session, for the cells as
they now stand, and a kept wire that ends on a pin away from today's access
points leaves the router a pin with none in its window. Padding the new cells
and freeing the named nets, as run 7 tried, only moves the failure to the next
such pin.

The fix is to keep the router off the untouched nets altogether. For the
route, each net that keeps its wires becomes a special net whose wires are
copied shape for shape into special wires, and its guides are dropped. The
router takes special wiring as fixed shapes, computes no access for pins on
special nets and routes only the nets without wires. Held this way, the
development run's route finished its passes in about six minutes each
instead of 36.

Three further faults showed on the way, each with its remedy in the scripts:

- In a session started from the ECO's database the router reached no
  violation and then crashed writing access points for the held nets' pins
  (signal 11 in ``updateDbAccessPoints``); that database holds the access
  points of A0's route. The route therefore reads the layout from DEF and
  guides, which hold none, and did not crash again.
- The router's writer drops the regular wires of every net that it holds,
  so the route's own layout carries the routed nets' wires only. Each kept
  net's statement is therefore taken back from the route's input DEF, which
  holds A0's wires, by ``flow/scripts/def_splice.py``. It fails if the route
  wrote wires on a net that it was not to route, or if the components or nets
  of the two files differ.
- Run 8's first spliced layout passed the route with no violation and then
  failed the sign-off command's routing check with 131 markers (69 corner
  spacing on M2, 57 on M3, one on M4, four end-of-line on M3),
  each between a routed net and a kept one. The held copies walk each wire
  with OpenROAD's wire-path iterator, which skips the router's patches (the
  DEF's RECT items, 109,352 on run 8); the patches are now listed from the
  input DEF (``flow/scripts/def_patches.py``) and added to the copies. That
  was not the cause: on run 9 the splice still had 159 such markers. Against
  special wiring the router enforces short and spacing rules but, as far as
  these runs show, not corner spacing or end of line. Freeing the named
  nets did not converge (run 9: 110 nets freed, and the attempt stopped).
  The cause was in the copies, not in the router's rules: the router reads a
  special wire of shape type NONE as a path whose ends extend by half its
  width, so each held copy, cut from a wire that already had its extensions,
  stood half a width longer at both ends than the wire itself. New wires laid
  against those phantom ends broke corner spacing and end of line at the real
  ends. The copies are now of shape type COREWIRE, which the router reads as
  the box itself. On run 9's database the route after that change left 5
  shorts on M2 in its first attempt, each with a kept net at a new pin; the
  second attempt, with those nets freed, reached no violation, and its splice
  had 3 markers between a routed net and another net (corner spacing on M3,
  end of line and minimum width on M2) where it had had 159.
- The router's own rule check (``drt::check_drc``, ``flow/scripts/b0_drc.tcl``)
  runs on every spliced layout with all nets plain, and the kept nets in
  markers between a routed net and another net go to the next attempt.
  Markers that name one net alone, an 8 nm spacing gap inside a net whose DEF
  wire spans it, and markers that name only kept nets are counted and left:
  the sign-off command's routing check reported none of either kind on run
  8's splice and passes A0, whose wires give them too (on run 9's third
  splice, 46 on one routed net and 610 on kept nets only). Markers between
  routed nets alone name nothing that a next attempt could change, and the
  router left none there in its own session; they are listed in
  ``reports/b0_drc_left.txt`` and left to the sign-off command (run 9's third
  attempt: one corner-spacing marker on M3).
- Kept wires are fixed to the router, so a kept wire too close to a new pin
  leaves a marker that no pass mends (9 shorts on M2 in run 8's first
  attempt, each between a new net and a kept one). The stage notes the kept
  nets in the markers, and the next attempt routes them too; on run 8's
  database the second attempt, with those 9 nets freed, reached no violation
  in 14 minutes at eight threads.

Clock nets are never freed, so the tree's wires cannot move, and the
project's frozen check compares every clock net's wires with A0's. That
leaves one open fault: a changed cell may be legalized with a pin under a
clock net's M1 or M2 wire, which no route can then reach without a short. Run
9's B0 route ended so, with one short between a clock net and the output of
a new slew buffer (run record *Run 9*). The ECO now blocks every clock-net
shape on M1 and M2, and every V1 and V2 via on a clock net, while the changed
cells are legalized: on run 9's ECO, 71 of 417 changed cells overlapped such a
shape before and none after, and the next route had no marker on a clock
net. A pin
named in DRT-1231 also frees its net on the next attempt. ``B0_FREE_UM``
(default 0) would in addition free the signal nets of every cell within that
distance of a changed cell; at 1 µm that was 11,949 nets on run 7's database,
so it is left off. ``B0_DRT_END_ITER`` (12) bounds the router's passes, so
that a marker that cannot be mended costs one attempt rather than an hour,
and ``B0_ROUTE_ATTEMPTS`` (5) bounds the attempts.

Hold buffers by region
~~~~~~~~~~~~~~~~~~~~~~

``flow/checks/hold_buffers.py`` puts each hold buffer in its quarter of the L
and in the class of the timing endpoints that its output reaches.

.. list-table:: Hold buffers (A0: run 9's final layout; B0: the B0 ECO on it, commit 889584f)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Class, revision
     - West leg
     - Corner quadrant
     - East leg
     - All
   * - scan input, A0
     - 1,279
     - 1,925
     - 116
     - 3,320
   * - SRAM input, A0
     - 268
     - 153
     - 341
     - 762
   * - register data, A0
     - 415
     - 529
     - 247
     - 1,191
   * - all, A0
     - 1,962
     - 2,607
     - 704
     - 5,273
   * - scan input, B0
     - 1,323
     - 2,022
     - 123
     - 3,468
   * - SRAM input, B0
     - 287
     - 153
     - 349
     - 789
   * - register data, B0
     - 445
     - 569
     - 247
     - 1,261
   * - all, B0
     - 2,055
     - 2,744
     - 719
     - 5,518

No hold buffer serves a clock-gate enable or an output port, and none lies in
the notch. The west leg holds banks 4 to 7 and the filter, the corner
quadrant the translation buffer, replay queue, walker and registers, and the
east leg banks 0 to 3 and the address unit.

- Scan shift paths take 63% of A0's hold buffers. A shift path runs
  from one flop's output to the next flop's scan input, with only the chain's
  wire between them, so it has one clock-to-output delay against the skew
  between neighbours and the flop's hold time. Chains stitched by location keep
  that wire short. The corner quadrant holds the most flops (translation
  buffer, replay queue, walker and registers), so it holds the most of these.
- Register data pins come next (23%), mostly in the corner quadrant and the
  west leg; they include input paths such as ``fill_data`` to the pool's beat
  registers.
- The SRAM inputs take 14%. The macros need 50 ps of hold and are clocked
  only about 24 ps early at FF, so their address, data and control inputs
  carry the rest in buffers, in the bank channels of both legs.
- B0 adds 245 hold buffers (``flow/checks/hold_buffers.py`` on each final
  layout): 148 on scan inputs, 70 on register data and 27 at SRAM inputs,
  137 of them in the corner quadrant and 93 in the west leg. The 10 ps moved
  every hold path by the same 5 ps, so the paths that were closest in A0 took
  the new buffers, in the same places and classes as A0's; the ``fill_data``
  paths to the beat registers are among them.

Speed grade 1200
----------------

``taipan_tex_1200`` is the released slice, with the same RTL, function,
macros, outline and pin edges, closed at 1.2 GHz (833 ps) at SS under the
hold and slew rules of revision B0. It is built from the RTL into
``build/g1200`` by ``make signoff-1200`` (rules in ``flow/grade.mk``) and
judged by ``signoff/taipan_tex_1200.toml``. Synthesis, floorplan and power
grid are A0's scripts run at the grade's period. From global placement on
the grade has scripts of its own in ``flow/grade/``, so that a change to
the grade's stages leaves A0 and B0 as they are.

Targets
~~~~~~~

Every A0 target stands, with these changes:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Item
     - A0
     - Grade
   * - ``clk``, ``axi_clk``
     - 943 ps, 1,886 ps
     - 833 ps, 1,666 ps (divided by two, synchronous)
   * - hold uncertainty
     - 5 ps, 25 ps between the clocks
     - 10 ps, 30 ps between the clocks
   * - signal slew
     - 180 ps
     - 130 ps
   * - port registers' clock arrival
     - within 47.15 ps of the mean
     - within 41.65 ps of the mean
   * - hold buffers
     - 6% of cell area
     - 6% of cell area (the grade builds its tree and chains afresh)
   * - macro power for IR drop
     - 3.0 mW a 256x128 macro, 1.0 mW each smaller one
     - 3.4 mW and 1.14 mW, scaled to 1.2 GHz

Scan shift stays at 100 MHz, the clock nets at 100 ps, SLVT at 28% of
cells, IR drop at 3% per rail, and the bench's 1000 hit samples per
kilocycle and 22-cycle hit latency. On the same RTL the locked bench
reports a worst hit latency of 21 cycles at 0.943 ns and 20 cycles at
0.833 ns. The figure is the worst that its workload run sees, and the bound
of the design is max(19, 21 + 1) = 22 cycles (Credits).

Budgets
~~~~~~~

The external delays belong to the neighbours and the chip, so they do not
shrink with the clock, and the slice's own share of each port path falls by
the whole 110 ps (220 ps on AXI4-Lite):

.. list-table::
   :header-rows: 1

   * - Ports
     - External
     - Inside the slice, A0
     - Inside the slice, grade
   * - ``req_*``, ``res_*``
     - 330 ps
     - 943 - 330 - 28 = 585 ps
     - 833 - 330 - 28 = 475 ps
   * - ``mem_*``, ``fill_*``, ``rst_n``, ``scan_*``
     - 470 ps
     - 445 ps
     - 335 ps
   * - ``axil_*``, ``axi_rst_n``
     - 1,000 ps
     - 1,886 - 1,000 - 28 = 858 ps
     - 1,666 - 1,000 - 28 = 638 ps

A register path has 833 - 28 = 805 ps for clock to output, logic, setup
and the on-chip variation on the two clock paths. With 5% late and early
derates a path pays 0.1 x (M - c) of variation, where M is the insertion at
SS and c the clock path that launch and capture share. A port path counts
from the mean register arrival (the reference pin) and shares nothing, so it
pays 0.1 x M, 50 ps on the released 500 ps tree and about 42 ps at 415 ps.

B0 at 833 ps
~~~~~~~~~~~~

Timed at the grade's periods on B0's released layout and sign-off
parasitics (run record *Speed grade taipan_tex_1200: B0's endpoints at
833 ps*), 167 of 22,800 setup endpoints fail at SS, worst -87.3 ps, total
-4,994.5 ps. Hold does not change, since the periods do not enter it.

.. list-table::
   :header-rows: 1
   :widths: 22 10 12 56

   * - Class
     - Fail
     - Worst
     - What sets it
   * - translation loop
     - 13
     - -87.3 ps
     - 21 levels and 846 ps of cells; the launch and capture share about
       380 ps of tree, so the variation costs little
   * - walker
     - 30
     - -66.7 ps
     - ``state_q[1]`` (111 ps clock to output at fanout 11) into the address
       adder, captured 60 ps early
   * - AXI4-Lite block
     - 48
     - -73.6 ps
     - the core reset leaf and ``field_enable_q[25]`` fanning out to the
       descriptors, launched on the free-register tree and captured behind
       a gate, with 5.8 ps of common path
   * - input ports
     - 27
     - -58.6 ps
     - ``fill_valid`` into the pool's beat registers, captured 44 ps early
       of the reference pin
   * - output ports
     - 1
     - -41.4 ps
     - ``u_walker.state_q[1]`` to ``fill_ready``
   * - sample path, translation, address unit, replay queue
     - 48
     - -54.5 ps
     - pool lane select in bank 6, ``pop_q`` to the tags, the Booth copies
   * - SRAM inputs, SRAM outputs
     - 0
     - +14.7 ps, +130.3 ps
     - the replay queue's address inputs are the nearest

What each class needs:

- Clock. 73 of the failures launch on the free-register tree and capture
  behind a clock gate. In the released tree the two share only the clock
  port buffer, so they pay the full 0.1 x M of variation, on top of real
  skew. One tree to every gate and free-register leaf gives them a common
  path and makes the gated and free registers equally deep. A reset leaf
  and a descriptor 100 to 200 µm apart still part in the upper levels, so the
  tree alone gives the AXI4-Lite block only 10 to 20 ps back, and the rest of
  its 74 ps must come from Vt on its fan-out buffers and logic.
- Vt. SLVT cells are 0.81 to 0.83 times their LVT delay at SS in the kit's
  tables. The loop's launch flop stays LVT, so of its 846 ps about 750 ps
  can swap, worth 125 to 135 ps against the 87 ps it needs. Only the cells on
  failing paths need it.
- Input ports. The capture registers must not be clocked early of the mean.
  Moving them 40 to 50 ps later is worth more than Vt on the port's few
  levels of logic, and the window for registers on port paths allows it.
- Sizing. The high-fanout starts (``state_q[1]``, ``pop_q``) and the
  compare's OR5, OA21 and AO22 stages are left to timing repair.

Clock tree
~~~~~~~~~~

The released tree built a subtree of up to four levels behind each of the
102 clock gates and a separate tree for the 1,579 free registers, then
padded the shallow branches with 191 delay stages to the deepest, so its
mean insertion was 500 ps at SS. The grade builds one tree to the leaves:

- Every gate with more than 24 registers is cloned, one ICGx4 clone for each
  group of at most 24 registers, the groups cut across the longer side of
  their box. Each clone sits at the centre of its group.
- The free registers get BUFx12 leaf buffers in groups of the same size.
- The tree builder then sees only gates and leaf buffers on each root net
  and builds one tree to them, balanced by its structure from the west-edge
  clock pin. The slew pass and the timer-driven balancing of the released
  script follow, and add far fewer stages.
- Registers that capture ``mem_ready`` or a fill input are grouped apart
  from the rest, and each of their leaves gets the number of delay stages
  that brings its earliest register nearest to the mean at SS
  (``GRADE_INPUT_LATE_PS``, 0 ps). This is the only useful skew in the
  grade. Those inputs have 470 ps of external delay, and in B0 their capture
  registers were 44 ps early. The request, AXI4-Lite and reset inputs have
  the budget to stay where the tree puts them, so they pay no hold for it.
  The moved registers' hold cost falls on the fill inputs, which start at
  the port with 0 ps of minimum delay and are repaired at FF with the rest.
  The sign-off command holds every port register within 41.65 ps of the
  mean at every corner on the routed layout.
- The SRAM macros keep their own early branches, 40 ps ahead of the mean,
  except the two replay-queue macros at 15 ps (``GRADE_REPLAY_EARLY_PS``).
  Their address and data inputs have the least setup slack of any macro pin
  (+14.7 ps at the grade on B0) and their outputs far more. The 25 ps later
  clock costs hold on their 146 input pins, which hold repair pays for.
- The translation loop's registers lie together in the corner quadrant,
  behind the translation buffer's gates and on free-register leaves. The
  tree is built by location, so their leaves share it down to its lower
  levels and the loop keeps its reconvergence credit. We do not force them
  onto one branch, and the credit is measured on each run.
- The AXI trunk is built as released, with its stage count set from the
  measured gap between the two clocks' mean register arrivals, so it
  follows the grade's shallower ``clk`` tree. The clock-port buffers are as
  released, and the branch lists come out sorted.
- The tree builder gives the root net of each of its sub-trees a
  non-default rule of double spacing. In the grade these are 986 nets of one
  or two loads (A0 has 212), 920 of them under 20 µm across, and with the
  rule on all of them the detailed route took 2 h 46 min (run 16). With the
  rule taken off, a route of the same global route ran its first iteration
  to 80% in 11 min 25 s against 31 min 14 s. The tree step takes it off the
  nets under 20 µm and keeps it on the other 66, the two ``clk`` root nets
  (59 and 70 µm) among them, since the sign-off sees no crosstalk and the
  spacing keeps coupling off the long clock wires. Clock slew at every tree
  pin stays an own check on the routed layout.

Vt
~~

Synthesis maps to LVT. The timing repair of the installed tool changes no
Vt on its own (its default moves take sizes of the same Vt only), so the
grade swaps Vt itself: after setup repair at the tree step and at global
route and in the routed ECO, every LVT cell on a setup path within 25 ps
of failing (``GRADE_SLVT_MARGIN_PS``) takes its SLVT twin of the same
footprint, repair buffers on those paths included. Flops, clock gates,
clock buffers and hold cells stay LVT, since a faster clock to output or a
faster hold cell shortens every hold path through it, and repair inserts
only LVT buffers. The swap stops at 20% of cells (``GRADE_SLVT_MAX_PCT``),
well inside the 28%, and the own cell-mix check counts the share on the
final layout. In every step the order is Vt swap, setup repair, then hold
repair at FF with the SLVT cells in, so that hold is repaired on the cells
as they will stand, and the routed ECO's hold repair keeps 5 ps of setup.

Scan chains
~~~~~~~~~~~

In B0, 3,468 of the 5,518 hold buffers sit on scan hops, where one flop's
output feeds the next flop's scan input over a short wire, so the hold check
sees the skew between the two flops' clocks. Once the gates are cloned and
the free-register leaves made, and before the tree is built, the grade cuts
its chains again leaf by leaf: the leaves in a serpentine walk over 20 µm
bands of their centres, the flops of a leaf in a walk over 2 µm bands. Most
hops then join two flops of one leaf, whose clocks differ only by the
leaf's own wires. Each domain keeps its chain count and balanced lengths,
and each chain ends at its westmost flop, since that flop drives
``scan_out`` on the west edge in the functional mode too. A check in the
same step stops the flow if any logic pin, followed back through buffers,
sees another source after the cut.

Routed ECO
~~~~~~~~~~

The grade's routed ECO repairs slew, clock-leaf slew, setup and hold on
the extracted layout as A0's does, with three differences. It reads its
constraints after the parasitics, as B0's ECO does, so that its port budgets
take the reference register that sign-off takes. It repairs signal slew
against 117 ps, 10% under the grade's 130 ps. And it swaps Vt and repairs
setup before hold, as above. After a clock-leaf split, the Vt swap, the
sizing below, the hold repair and each round of delay cells, it reads the
routed extraction again for every net whose pins are the same by name, a
resized cell's too, with the other nets on their placement estimates, as
B0's ECO does (Revision B0, ECO steps), since the repairs leave some of
those nets on placement estimates that hide hold and overstate setup. A
hold buffer of the repair through which a setup path falls under 5 ps is
removed again, and its endpoint gets a delay cell at its pin if it is still
short of hold. The resizer's setup repair judges each
resize on such estimates of the nets round the cell, and on run 24's layout
it stopped at -8.1 ps on two ``fill_valid`` paths into the pool's
``beat_load_q``, worse than the -6.3 ps it started from. After the swap the
ECO therefore sizes cells on the worst setup path through the database
(``flow/grade/size_setup.tcl``): each round tries every other drive of each
combinational cell on that path, keeps the change that gains the endpoint
most without lowering the block's worst setup or hold slack, and stops at
+5 ps or when no change gains 0.1 ps. On run 24's routed database that took
the two endpoints from -6.29 ps to +2.18 ps in five changes.
The edit session notes each net's pins (cell, master, place and
orientation) before the edits and lists every net whose pins differ after
them, with every new net. It writes its database with all old wires kept
and the new guides of its incremental global route. A route session
(``flow/grade/eco_route.tcl``) removes the listed nets' wires and runs the
detailed router on the whole block. The aim was to lay only the listed
nets, but the installed router takes every net through track assignment
and its first iteration again: on A0's routed database with 62 touched
nets, track assignment took the same 556,682 wires as A0's full reroute,
and at 30% of the first iteration 279 violations stood against the full
reroute's 2,750 (run 19's record). The route of the grade's ECO therefore
costs about as much as a full detailed route, and laying only the touched
nets needs the other nets held as special nets, as revision B0's route
does. The ECO makes one attempt by default, which removes every
wire first. With ``GRADE_ECO_ROUTE_ATTEMPTS`` above one, the first attempts
keep the other wires, an attempt that stops on DRT-1231 or ends with
violations names the pins and nets for the next, and the last, or the next
after an attempt that named nothing, removes every wire.

Margins
~~~~~~~

- Setup is repaired at every step against the SDC, and the Vt swap takes
  every path within 25 ps, so that paths just met on estimates are not left
  to the routed ECO alone, which may add only 2% of buffers.
- Hold is repaired to +8 ps before routing and +3 ps in the routed ECO,
  as in A0.
- Signal slew is repaired against 117 ps, 10% under the grade's 130 ps,
  at the tree step and in the routed ECO. The repairs read the functional
  SDC, whose ray-march outputs carry 4 fF, while the shift mode puts 8 fF
  on every output, so the grade's stages set 8 fF on those outputs too, and
  the port buffers are BUFx2. In run 19 the port buffers had become
  HB3xp67 delay cells and reached 155.3 ps in shift mode. In run 20, with
  BUFx2 port buffers and 8 fF in every repair, sign-off's worst slew was
  126.8 ps in either mode, at a register input, not at a port.
- The macro power estimates are the specification's, 3.0 and 1.0 mW scaled
  by 943 / 833 and rounded up to 3.4 and 1.14 mW.
