Taipan-TEX interface
====================

Taipan-TEX is one volume texture sampler slice. It takes trilinear sample
requests from the ray-march unit, translates each request's brick through a
translation buffer of ``TB_ENTRIES`` entries (32 planned), gathers the eight corner voxels from the brick
pool and returns one filtered FP32 sample. Misses wait in a replay queue while
a walker fetches the brick from device memory. This note gives everything that
is visible at the ports and registers, to the bit, so that a bench can be
written from it alone.

Ports
-----

Every transfer is valid/ready. A transfer happens on a rising edge of the
port's clock where valid and ready are both high. Valid, once high, holds
itself and its data until that edge. Ready may rise and fall freely.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 943 ps
   * - ``axi_clk``
     - in
     - 1
     -
     - AXI4-Lite clock, ``clk`` divided by two, rising edges aligned
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - core reset, active low, synchronous
   * - ``axi_rst_n``
     - in
     - 1
     - ``axi_clk``
     - AXI4-Lite reset, active low, synchronous
   * - ``req_valid``, ``req_ready``, ``req_data``
     - in, out, in
     - 1, 1, 128
     - ``clk``
     - sample request
   * - ``res_valid``, ``res_ready``, ``res_data``
     - out, in, out
     - 1, 1, 48
     - ``clk``
     - filtered result
   * - ``mem_valid``, ``mem_ready``, ``mem_data``
     - out, in, out
     - 1, 1, 64
     - ``clk``
     - device memory read request
   * - ``fill_valid``, ``fill_ready``, ``fill_data``
     - in, out, in
     - 1, 1, 128
     - ``clk``
     - device memory read data, one beat a transfer
   * - ``axil_*``
     - both
     - AXI4-Lite, 12-bit address, 32-bit data
     - ``axi_clk``
     - registers
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 16, 16
     - both
     - scan shift; ``scan_en`` is 0 in functional mode

The AXI4-Lite ports are ``axil_awvalid``, ``axil_awready``, ``axil_awaddr[11:0]``,
``axil_awprot[2:0]``, ``axil_wvalid``, ``axil_wready``, ``axil_wdata[31:0]``,
``axil_wstrb[3:0]``, ``axil_bvalid``, ``axil_bready``, ``axil_bresp[1:0]``,
``axil_arvalid``, ``axil_arready``, ``axil_araddr[11:0]``, ``axil_arprot[2:0]``,
``axil_rvalid``, ``axil_rready``, ``axil_rdata[31:0]`` and ``axil_rresp[1:0]``.
The prot fields are ignored. Address bits 1:0 are ignored, so every access is
one aligned 32-bit word.

Request and result
------------------

.. list-table:: Request, ``req_data``
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - u, FP32
   * - 63:32
     - v, FP32
   * - 95:64
     - w, FP32
   * - 99:96
     - volume
   * - 115:100
     - tag
   * - 127:116
     - reserved, ignored

.. list-table:: Result, ``res_data``
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - sample, FP32
   * - 47:32
     - tag of the request

Every accepted request returns exactly one result, unless a core reset comes
first: ``rst_n`` drops every request accepted before it, with no result.
Results of requests that hit at translation, and the quiet NaN results of
requests with a NaN coordinate or an unusable volume (VOLUME_ENABLE 0, or a
size of 0 on any axis), leave in request order. While ``res_ready`` is high
from a request's handshake on, each of these returns within 22 cycles of its
handshake (``res_valid`` high at most 22 rising edges after the handshake
edge). A request that misses returns later, out of order, so the ray-march
unit matches results by tag. Tags are not interpreted, and two requests may
carry the same tag. With hits only and ``res_ready`` high, the slice accepts
one request and returns one result every cycle.

``req_ready`` is low while the core is in reset, while CONTROL.ENABLE is 0, in
a cycle that the slice keeps for a fill write or a replay reissue, and while
either credit pool is empty. There are 22 result credits: a request or a
reissue takes one when it enters the pipeline, and it returns when the
request is queued, when a reissue produces no result, or when a result leaves.
The replay credits are the 128 queue entries less those in use and less the
requests between admission and translation. ``req_ready`` does not depend on
``req_valid``.

The last fill hole of a brick takes one of the edges at which ``req_ready`` is
low after the brick's last beat has been accepted. A request accepted at any
later edge hits that brick, unless another walk has evicted the entry or an
invalidate has cleared it since. The number of edges from the last beat to
that hole is not fixed.

Memory request and fill
-----------------------

.. list-table:: Memory request, ``mem_data``
   :header-rows: 1

   * - Bits
     - Field
   * - 39:0
     - byte address, 16-byte aligned (bits 3:0 are 0)
   * - 47:40
     - beats, 1 (directory line) or 64 (brick)
   * - 63:48
     - 0

The slice has at most one memory request outstanding. Memory returns the
requested beats in order on the fill port, one 128-bit beat a transfer, beat
``k`` holding bytes ``16k`` to ``16k + 15`` from the address, little-endian
(byte ``n`` of a beat in bits ``8n + 7 : 8n``). A directory line is one beat
that holds four 32-bit directory entries, entry ``k`` in bits ``32k + 31 : 32k``.
A brick is 64 beats, already swizzled in memory: beat ``i`` is word ``i / 8``
of bank ``i mod 8``. A bank word holds eight FP16 voxels, lane ``j`` in bits
``16j + 15 : 16j``.

``fill_ready`` is high only while beats are owed, and it may drop between
beats, for example while a bank word waits for its pool write. The slice never issues a new
request before every beat of the previous one has been accepted.

Memory side reset rule. The memory path must drop this slice's outstanding
request, and the beats that it still owes, exactly when ``rst_n`` and
``axi_rst_n`` are both asserted, and keep them under either reset alone. This
is a chip integration requirement. While both are asserted, the memory path
accepts no request from this slice and sends it no beat. Under ``rst_n`` alone
the slice keeps ``mem_valid`` and ``mem_data`` until the pending request is
accepted, then accepts and discards every owed beat before it issues a new
request.

Numeric formats
---------------

All arithmetic below is exact integer arithmetic, and the RTL and the reference
model agree to the bit.

Coordinate clamp and scale
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each of u, v and w becomes a 25-bit fraction ``c`` in units of 2^-24:

.. list-table::
   :header-rows: 1

   * - FP32 input
     - ``c``
   * - NaN of either sign (exponent 255, mantissa not 0)
     - the request returns quiet NaN; this row comes before the others
   * - sign 1 (negative numbers, -0.0, -inf)
     - 0
   * - exponent 0 (+0.0 and subnormals)
     - 0
   * - exponent 127 or more (1.0 and up, +inf)
     - 2^24
   * - otherwise, exponent ``e`` from 1 to 126
     - ``floor((2^23 + mantissa) * 2^(e - 126))``, that is ``(2^23 + mantissa) >> (126 - e)``, 0 when the shift is 24 or more

The position on an axis of size ``s`` (1 to 2,047 voxels) is the unsigned
fixed-point value ``p = floor(c * (s - 1) / 2^16)``, an 11.8 number of 19 bits:
integer voxel ``i = p >> 8`` (0 to 2,046) and weight ``f = p & 255``.

Brick, offset and weight
~~~~~~~~~~~~~~~~~~~~~~~~

A brick is 8 voxels a side and bricks step by 7 voxels, so voxel 7 of a brick
is voxel 0 of the next (the apron). On each axis the brick coordinate is
``b = floor(i / 7)`` (0 to 292, 9 bits) and the local offset ``o = i - 7b``
(0 to 6). The sample's two corners on that axis are local voxels ``o`` and
``o + 1`` of brick ``b``. A volume's directory covers ``floor((s - 1) / 7) + 1``
bricks on that axis, so a coordinate of exactly 1.0 still lands inside it. Voxels beyond the far
edge of a volume (the last apron, and the whole extra brick when ``s - 1`` is a
multiple of 7) are only ever corners of zero weight, so their contents never
change a result.

The translation tag is the volume (4 bits) and the three 9-bit brick
coordinates, 31 bits.

Directory
~~~~~~~~~

The directory entry of brick ``(bx, by, bz)`` of volume ``v`` lies at byte address

``base(v) + bz * stride_z(v) + by * stride_y(v) + 4 * bx``

taken modulo 2^40. An entry is 32 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31
     - PRESENT: 1 for a brick in memory, 0 for an empty brick
   * - 30
     - reserved, ignored
   * - 29:0
     - brick address bits 39:10 (a brick is 1,024-byte aligned); ignored when PRESENT is 0

Every sample of an empty brick is +0.0, and the slice reads no brick memory for
it. The walker reads a directory entry through its 16-byte line: the line
request goes to the entry address with bits 3:0 cleared, and the entry is
number ``(address >> 2) & 3`` of the line. The walk cache is direct mapped on
the line address, with index ``address[11:4]`` and tag ``address[39:12]``.

Pool layout
~~~~~~~~~~~

Local voxel ``(x, y, z)`` of a brick, each 0 to 7, lies in bank
``(x & 1) + 2 * (y & 1) + 4 * (z & 1)``. Within that bank, with ``hx = x >> 1``,
``hy = y >> 1`` and ``hz = z >> 1``, it lies in word ``2 * hz + (hy >> 1)``
and lane ``4 * (hy & 1) + hx``. The eight corners of a sample fall in eight
different banks. Slot ``n`` of the pool is bank words ``8n`` to ``8n + 7``, so
with the beat order above, beat ``i`` of a brick is written to address
``8n + i / 8`` of bank ``i mod 8``.

Voxel conversion
~~~~~~~~~~~~~~~~

Each corner voxel (FP16, sign ``s``, exponent ``e``, mantissa ``m``) becomes a
33-bit two's complement fixed-point number ``X``, with value ``X / 2^16``:

.. list-table::
   :header-rows: 1

   * - FP16 input
     - magnitude ``M``
   * - ``e`` = 0 (zero and subnormals)
     - ``m >> 8``
   * - ``e`` from 1 to 8
     - ``(1024 + m) >> (9 - e)``
   * - ``e`` from 9 to 30
     - ``(1024 + m) << (e - 9)``
   * - ``e`` = 31 (infinity or NaN)
     - 0, and the corner is marked special

``X = -M`` when ``s`` is 1, else ``M``. So -0.0 converts to 0 and magnitudes
are truncated toward zero.

Filter
~~~~~~

Corner ``(dx, dy, dz)``, each 0 or 1, is local voxel ``(ox + dx, oy + dy, oz + dz)``.
With weights ``fx``, ``fy`` and ``fz`` the filter is seven lerps,

``lerp(a, b, f) = floor((256 * a + f * (b - a)) / 256)``

where floor rounds toward minus infinity. The x level comes first,
``A(dy, dz) = lerp(X(0, dy, dz), X(1, dy, dz), fx)``, then
``B(dz) = lerp(A(0, dz), A(1, dz), fy)`` and ``R = lerp(B(0), B(1), fz)``.
A lerp never leaves the range of its two inputs, so every value fits 33 bits.

A corner has zero weight when, on some axis, its d is 1 and that axis's weight
is 0. If any special corner has nonzero weight, the result is quiet NaN.
Special corners of zero weight are ignored (they enter the lerps as 0).

Result
~~~~~~

``R`` converts to FP32 with round to nearest, ties to even. ``R = 0`` gives
+0.0 (0x00000000). Otherwise the sign is that of ``R``, and ``|R| / 2^16`` is
rounded to 24 significant bits. Every 33-bit value is in the normal FP32 range,
so there is no overflow, underflow or subnormal.

.. list-table:: Special results
   :header-rows: 1

   * - Case
     - ``res_data[31:0]``
   * - NaN in u, v or w
     - 0x7FC00000
   * - volume disabled, or a size of 0 on any axis
     - 0x7FC00000
   * - special corner with nonzero weight
     - 0x7FC00000
   * - empty brick
     - 0x00000000

Registers
---------

Registers are 32 bits and sit on the AXI4-Lite port. Write strobes select
bytes. Reads and writes of an address in the table return OKAY. Any other
address returns SLVERR on both channels, with read data 0, and a write to it
changes nothing. Writes to read-only fields are ignored. In every register,
unused bits read 0 and writes to them are ignored.

.. list-table:: Address map
   :header-rows: 1

   * - Address
     - Register
   * - 0x000 + 0x20 * v (v = 0 to 15)
     - descriptor of volume v, eight words below
   * - 0x200
     - CONTROL
   * - 0x204
     - STATUS
   * - 0x208
     - INFO
   * - 0x300 to 0x31C
     - event counters

.. list-table:: Volume descriptor, offset from its base
   :header-rows: 1

   * - Offset
     - Name
     - Bits
     - Access
     - Reset
   * - 0x00
     - SIZE_X
     - 10:0 size in voxels
     - RW
     - 0
   * - 0x04
     - SIZE_Y
     - 10:0
     - RW
     - 0
   * - 0x08
     - SIZE_Z
     - 10:0
     - RW
     - 0
   * - 0x0C
     - VOLUME_ENABLE
     - 0
     - RW
     - 0
   * - 0x10
     - BASE_LO
     - 31:4 directory base bits 31:4, bits 3:0 read 0
     - RW
     - 0
   * - 0x14
     - BASE_HI
     - 7:0 directory base bits 39:32
     - RW
     - 0
   * - 0x18
     - STRIDE_Y
     - 31:2 bytes between rows of bricks, bits 1:0 read 0
     - RW
     - 0
   * - 0x1C
     - STRIDE_Z
     - 31:2 bytes between planes of bricks, bits 1:0 read 0
     - RW
     - 0

.. list-table:: CONTROL, 0x200
   :header-rows: 1

   * - Bit
     - Name
     - Access
     - Reset
     - Function
   * - 0
     - ENABLE
     - RW
     - 0
     - requests are accepted only while 1
   * - 1
     - INVALIDATE
     - W1S, reads busy
     - 0
     - writing 1 starts an invalidate; reads 1 until it has taken effect
   * - 2
     - COUNTER_CLEAR
     - W1, reads 0
     - 0
     - writing 1 clears every event counter

ENABLE gates only ``req_ready``. While it is 0, queued requests still reissue
and return their results, walks go on, and a pending invalidate completes.

The counter clear acts on every counter at one ``clk`` edge. Request and
result handshakes from the ``clk`` edge that raises the write's
``axil_bvalid`` are counted, and earlier ones are not.

An invalidate waits until the walker is idle and, after a walk, until the
head of the replay queue (the oldest queued request) has reissued once or the
queue is empty. The reissue needs a free result credit, so it can wait for
results to leave. No walk starts meanwhile. The invalidate then clears every
translation entry and every walk-cache line in one cycle, and INVALIDATE reads
0 from then on. The head thus uses the entry of its own walk and returns after
that one walk, however often INVALIDATE is written.

A read of CONTROL whose address handshake comes after the response (B
handshake) of the INVALIDATE write returns INVALIDATE = 1 until the invalidate
has taken effect. AXI4-Lite does not order a read against a write, so a read
issued before that response can return 0 while the invalidate is still to
come. A request whose handshake comes after such a read returned
INVALIDATE = 0 uses only directory entries and bricks fetched after the
invalidate. Software changes a descriptor only while its volume has no request
in flight, then writes INVALIDATE and, once the write response has arrived,
polls it. If it does not, results for that volume may be wrong, but every
request still returns exactly one result.

.. list-table:: STATUS, 0x204 (read-only)
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - requests waiting in the replay queue, 0 to 128
   * - 8
     - walker busy
   * - 9
     - invalidate pending

.. list-table:: INFO, 0x208 (read-only)
   :header-rows: 1

   * - Bits
     - Field
   * - 5:0
     - translation entries, ``TB_ENTRIES``

.. list-table:: Event counters (read-only, 32 bits, wrap at 2^32, reset 0)
   :header-rows: 1

   * - Address
     - Counter
     - Counts one for each
   * - 0x300
     - REQUESTS
     - request handshake
   * - 0x304
     - HITS
     - new request that finds a valid or empty entry at translation
   * - 0x308
     - MISSES
     - new request pushed into the replay queue
   * - 0x30C
     - WALKS
     - walk started
   * - 0x310
     - WALK_CACHE_HITS
     - walk whose directory entry came from the walk cache
   * - 0x314
     - BRICKS_FILLED
     - brick of 64 beats written to the pool
   * - 0x318
     - REISSUES
     - request that left the replay queue
   * - 0x31C
     - RESULTS
     - result handshake

A request with a NaN coordinate, a disabled volume or a volume with a size of
0 counts as a request and a result, and as neither hit nor miss.

Resets
------

``rst_n`` resets all slice state in the ``clk`` domain: the pipeline, the
translation buffer, the replay queue, the walker, the walk-cache valid bits,
the descriptors, CONTROL and the counters. It does not clear the memory
request register or the count of owed beats (see above). ``axi_rst_n`` resets
only the AXI4-Lite handshakes. Both together reset everything.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Ports while asserted and until the first cycle in which a transfer is accepted again
   * - ``rst_n``
     - 8 ``clk`` cycles
     - ``req_ready``, ``res_valid`` low; ``axil_awready``, ``axil_arready`` low; ``mem_valid`` held as above, also for a request that the walker issues in the first three ``clk`` cycles, whose beats are then discarded in the same way; ``fill_ready`` high only to discard owed beats
   * - ``axi_rst_n``
     - 4 ``axi_clk`` cycles
     - every AXI4-Lite valid and ready output low
   * - both
     - 8 ``clk`` cycles of overlap
     - all of the above, ``mem_valid`` and ``fill_ready`` low from the second ``clk`` edge after the first ``axi_clk`` edge at which both are low

After power-up, both resets are first asserted together, for at least the
8 ``clk`` cycles of overlap. Only both together clear the memory request
register and the owed-beat count, which otherwise keep their power-up state.

After ``rst_n`` rises, ``req_ready`` stays low until CONTROL.ENABLE is written
with 1, since the reset clears it. After either reset rises, ``axil_awready``
and ``axil_arready`` rise at the latest after the fourth ``axi_clk`` edge at
which the reset is sampled high, so an access offered in the first cycle after
a reset is accepted at the fifth such edge at the latest. Counted in ``clk``
edges from the first edge that samples the reset high, that address
handshake comes at edge 8 after ``axi_rst_n`` alone or both resets, and at
edge 5 or 6 after ``rst_n`` alone.

The ready signals are registered, so at the first ``axi_clk`` edge of a reset
``axil_awready`` or ``axil_arready`` can still be high for that one edge. An
access accepted there completes under the rule in the next section. Likewise
``req_ready`` and ``res_valid`` can still be high at the first ``clk`` edge at
which ``rst_n`` is low. A request accepted there is dropped with no result,
and a result taken there is complete.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - hits and misses to one brick
     - the first request that misses is queued; later requests to the brick hit the pending entry and are queued behind it; after the fill all of them return correct samples, and any request that arrives after the entry turns valid hits and may overtake them
   * - two requests with one tag
     - both return, each with its own sample; the order between them is that of the rules above
   * - pool write and read in one cycle
     - cannot happen: the pool stage takes either one write hole or one read a cycle; a read in the cycle after the last write of a brick sees the new data
   * - invalidate during a walk
     - INVALIDATE reads 1 until the walk has ended and, after it, the head of the queue has reissued once or the queue is empty. The head that walked thus returns on the entry of its walk. If it left the queue during the walk (quiet NaN, its volume made unusable), the next queued request's reissue ends the wait, and with the queue empty none is needed. Every entry is then cleared, and the other queued requests walk again as they reach the head.
   * - descriptor write during traffic
     - results for that volume may be wrong; every request still returns exactly one result
   * - COUNTER_CLEAR in the same cycle as a counted event
     - the clear wins: the counter reads 0, and the event is not counted
   * - register access while ``rst_n`` is asserted
     - a new access waits, since the address ready signals are low; one whose address was accepted before the core reset began completes with OKAY having taken effect, or with SLVERR having changed nothing, depending on the cycle; its response is never lost
   * - register access while ``axi_rst_n`` is asserted
     - the transfer is dropped with no response; a write whose data was accepted may or may not have taken effect
   * - register access in the first cycle after a reset
     - served normally once its address channel is ready
