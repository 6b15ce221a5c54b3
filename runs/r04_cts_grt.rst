Run 4: clock tree with margins for revision B0
==============================================

Run 2's placed database with the clock-tree and global-route scripts of
commit b1966ff (four trials, the fourth kept), at four threads. Figures are
from global-route parasitics, with the project's own checks pointed at a
SPEF written from that session.

Causes found in run 3's tree, and the fixes:

- The SDC's BUFx2 driving cell also drove the long wire from each clock pin
  to the tree root, which cost about 75 ps and a 165 ps slew at the root. A
  BUFx16f now sits at each clock pin.
- Each ICGx1 drove its branch over 30 um or more, with gated-clock slews up
  to 165 ps and 92 delay buffers. The gates now move to the centre of their
  registers before the tree is built.
- SRAM clock taps could land 86 um away. The tap is now chosen among ungated
  tree nets within 60 um by measured arrival.
- Signal slew is repaired to 130 ps and hold with an 8 ps margin, so that
  revision B0 finds little to fix.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 3
     - Run 4
   * - ``clk`` insertion at SS, mean (min to max)
     - 467 (395 to 535) ps
     - 401 (345 to 449) ps
   * - register arrival spread at SS and FF
     - 140 and 82 ps
     - 104 and 64 ps
   * - worst clock-pin slew at SS (pins over 100 ps)
     - 165 ps (15)
     - 108 ps (3)
   * - setup WNS and TNS at SS, ``scan_en`` at 0
     - -217 ps, -8.6 ns
     - -149 ps, -1.6 ns
   * - hold WNS at FF, 5 ps and 10 ps uncertainty
     - -7.9 ps, not measured
     - -18.3 ps, -23.3 ps
   * - hold buffers, share of cell area
     - 2.93%
     - 4.36% (4,157)
   * - SLVT share of cells
     - 0%
     - 0%
   * - macro-input hold at FF with 10 ps
     - not measured
     - -3.3 ps
   * - B0 estimate (hold endpoints short at 10 ps, nets over 130 ps)
     - 0.98% of instances
     - 0.22% (144 and 8 of 68,552)
   * - global-route overflow
     - 0
     - 0

Still failing after this run:

- Setup: the pool write-gate enables from ``fill_valid`` (-149 ps). The RTL
  now takes them from registers (next run).
- Hold at FF: AXI registers to the counters, -18 ps. The AXI tree, balanced to
  2 ps at the tree step, is 50 ps early after global routing.
- Three leaf-buffer inputs behind ``u_sample_path.g_gate[9]`` and ``[10]``
  (306 to 310 registers each) at 103 to 108 ps.

Detailed routing of this database was started; its result is in the next
record.
