Run 2: placed timing within 5% of the period
============================================

The RTL of commit 0f4f0b8, with ``TB_ENTRIES`` = 24, carry chains mapped to
Han-Carlson trees and ABC aiming 240 ps below the period, through the same
stages as run 1 at eight threads.

.. image:: r02_place.png

Cause and fix
-------------

Run 1 missed by 452 ps. Its worst paths were ripple adds, decisions of the
translation loop driving the replay queue and the credits in the same cycle,
a register read mux behind the crossing, and nets of 64 to 168 loads whose
buffer chains cost up to 250 ps. The fixes were:

- fixed to FP32 over three cycles (a hit now takes 19 cycles of 22), and lerps
  that hand on carry-save pairs;
- real copies of the translation key registers (Yosys had merged them), the
  walk start and the queue pop applied one edge late, the head and the entry
  behind it both offered to translation;
- register reads decoded a core cycle ahead of the read mux, events
  registered before counting;
- Han-Carlson carry trees and an ABC target of 703 ps.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2
   * - cells after synthesis
     - 62,258
     - 60,633
   * - placed instances (with 5,447 taps)
     - 68,276
     - 67,365
   * - repair buffers
     - 8,492
     - 6,087
   * - flip-flops
     - 9,215
     - 9,922
   * - placed area, cells and macros
     - 22,569 um2
     - 22,624 um2 (54% of the L)
   * - setup WNS at SS
     - -452 ps
     - -45.4 ps
   * - setup TNS at SS
     - -149.2 ns
     - -0.458 ns
   * - failing endpoints
     - 400 or more
     - 28
   * - global placement time
     - 936 s
     - 502 s

The 28 failing endpoints, from ``report_checks -format end``:

::

  u_address_unit.g_booth_copy   22  worst -45.4 ps
  u_translate.g_key              4  worst  -6.3 ps
  u_walker                       1  worst  -2.2 ps
  u_translate                    1  worst  -0.8 ps

The worst path runs from the request's volume field through the 16-way
descriptor size lookup into the Booth coding of cycle 2. It is within the
5% aim (-47 ps), and timing repair after the clock tree is expected to take
it.

Scan stitching made 15 chains of 654 flops on ``clk`` and one of 112 on
``axi_clk``.

Not checked in this run: hold, clock tree, routing, the shift mode.
