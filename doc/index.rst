Hemerocallis-SpGEMM engine
==========================

The engine is a masked SpGEMM unit for one HBM3 channel, in ASAP7 at 800 MHz,
built from eight copies of one hardened partition and a top level. Its
documents are these:

* Interface specification. The ports, registers, data formats and protocols,
  in enough detail to verify the design from them.
* Design specification. The units, the job processing, the floorplan with its
  derivations, the clocking, reset, test and scan.
* Integration notes. What the engine needs from the chip, and the hand-off
  views.
* Verification. The testbench runs, the reference model and the mutant
  results.
* Design review. The failing cases found in the plan, their fixes and the runs
  that cover them.
