Released revisions after the derivative's script changes
========================================================

The derivative changed scripts that the released levels read: the level
settings of both levels (they read a derivative's settings file last), the
bank's floorplan (its SRAM band moved to ``flow/lathe_bank/band.tcl``), the
extraction annotation check of the routing and ECO stages
(``eco/inventory.tcl``), and the top's bank clock trim
(``flow/lathe_gsu/bank_clock.tcl``, a new branch that only a level setting
``bank_clock_trim_sizes`` opens). Every stage whose inputs changed in content
was therefore rebuilt, in a fresh clone with an empty ``build/``, and each
revision's final DEF was compared with run release-5's.

Runs
----

1. ``make release THREADS=8`` on a fresh clone of commit "Lay out the
   two-lane derivative with the released levels' flow" (the settings hook and
   the band script). It took 177 minutes, beside the derivative's runs, and
   ended with "failed: signoff-lathe_gsu-850" alone, as run release-5 did::

     SIGNOFF PASS lathe_bank: 29 passed
     SIGNOFF PASS lathe_gsu: 30 passed
     SIGNOFF PASS lathe_bank-850: 30 passed
     SIGNOFF FAIL lathe_gsu-850 (not signed off): 30 passed; failed: frozen
     SIGNOFF PASS lathe_bank-discard: 30 passed
     SIGNOFF PASS lathe_gsu-discard: 31 passed

   The frozen check stopped again with "frozen.start is the final layout
   itself" (signoff 1.6d), so row ``lathe_gsu-850:frozen`` stays. Every other
   step of ``make signoff`` passed.
2. In the same clone, after ``git pull`` to commit "Record the derivative's
   sign-off figures for both levels", ``make lathe_bank-backend
   lathe_gsu-backend lathe_bank-eco lathe_gsu-eco lathe_bank-discard
   lathe_gsu-discard THREADS=8`` (4 minutes). The stages whose inputs had
   changed ran again: the bank's routing stage and views, the top's clock
   tree, detailed routing, balance and routing stages, and the 850 MHz and
   discard rounds at both levels.

Result
------

``cmp`` of each final DEF against run release-5's build:

.. list-table::
   :header-rows: 1

   * - DEF
     - after run 1
     - after run 2
     - SHA-256, first 16 digits
   * - ``build/lathe_bank/final.def``
     - equal
     - equal
     - a986c3cd0306006b
   * - ``build/lathe_gsu/final.def``
     - equal
     - equal
     - bfcc92c80cddd3dd
   * - ``build/eco850/lathe_bank/final.def``
     - equal
     - equal
     - b3499fe2a5659fd6
   * - ``build/eco850/lathe_gsu/final.def``
     - equal
     - equal
     - bfcc92c80cddd3dd
   * - ``build/discard/lathe_bank/final.def``
     - equal
     - equal
     - f141d084d6566abb
   * - ``build/discard/lathe_gsu/final.def``
     - equal
     - equal
     - 80c5b9c4d61dd929

The released revisions' layouts are unchanged byte for byte, and their
verdicts are those of release 1.2. Not run after run 2: the sign-off command
on the rebuilt layouts, which are the layouts that run 1 signed off.
