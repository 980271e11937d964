Two-lane derivative, first synthesis
====================================

Run: ``make two-lanes-synth`` at commit "Add the two-lane derivative's patched
sources and synthesis", 8 threads, with the released levels' synthesis
settings at 1176.4 ps. The RTL is the discard revision's patched copy with the
derivative's patch, which then set ``ADAM_LANES = 2`` in the bank and the ID
0x4C470102 and changed nothing else. The bank count is set against run
synth-1, whose scratch synthesis of a two-lane bank gave 31,782 cells, and
against the discard revision's bank in the working build.

.. list-table::
   :header-rows: 1

   * - bank unit
     - discard revision (one lane)
     - derivative
     - change
   * - Adam lanes
     - 10,696 (one)
     - 20,994 (two, 10,497 each)
     - +10,298
   * - dirty flags and scan
     - 4,115
     - 4,519
     - +404, a second scan and clear port
   * - accumulate unit
     - 2,912
     - 3,014
     - +102
   * - memory (enables and address muxes)
     - 530
     - 707
     - +177, two sweep ports
   * - sweep control
     - 143
     - 265
     - +122, a queue for each lane
   * - word registers
     - 827
     - 875
     - +48
   * - input, lookup, entry, gate
     - 260
     - 263
     - +3
   * - bank's own logic
     - 719
     - 1,162
     - +443, lane data muxes
   * - bank total
     - 20,202
     - 31,799
     - +11,597
   * - registers
     - 3,513
     - 5,179
     - +1,666
   * - top's own logic
     - 12,889
     - 12,912
     - +23

The synthesis log reads, for the bank and the top::

  [FLOW-040] 31799 cells, 5179 of them registers, area 12438.8; the clock of
  1176 ps is met with 2 ps to spare, by an estimate of the layout
  [FLOW-040] 12912 cells, 4577 of them registers, area 2176.4; the clock of
  1176 ps is met with 2 ps to spare, by an estimate of the layout

The bank is 17 cells over synth-1's scratch count of 31,782, the discard
function's register and gating. The engine comes to 8 x 31,799 + 12,912 =
267,304 cells, against the specification's ceilings of 64,000 cells a bank and
34,000 for the top. The bank's cell area without its SRAMs is 4,012 um2, 59%
more than the discard revision's 2,518 um2.

Not run here: any simulation of the two-lane path, which the derivative's
testbench covers; the latest path (lane 1's moment sum) was read only in the
synthesis estimate.
