=====================
Mutant Runs
=====================

1 Results
=========

The sign-off mutant check draws 30 mutants over all modules and 20 more in
control logic, and the testbench must catch 26 and 14 of them. The runs
below used the default draw unless another seed is named.

.. table::

   ================================  ==========  ==========  ====================
   Run                               All         Control     Survivors
   ================================  ==========  ==========  ====================
   first bench (commit ff15449)      28 of 30    18 of 20    9, 10, 90, 92
   response reset tests (9a20619)    28 of 30    19 of 20    9, 10, 90
   same bench, seed 2                30 of 30    19 of 20    93
   ================================  ==========  ==========  ====================

2 Survivors
===========

Survivor 92 left ``~aresetn`` out of the enable of the write response
register's clock gate, so a register reset no longer reached ``bresp_q``.
Its only effect was the value of ``axi_bresp`` while ``axi_bvalid`` was low
after a reset. The interface document now states that the response outputs
hold their value while their valid is low and read OKAY and 0 after a
register reset, and the bench checks that in every cycle, which catches
the mutant in four runs.

The three survivors that stay change nothing at the ports under any
sequence that the documents allow.

- Survivor 9 holds the test enable of bank 6's write clock gate at 1. The
  bank's write clock then runs every cycle, but the bank writes only with
  ``wen_in`` high, and the gate's own enable is that same write enable, so
  every extra edge writes nothing.
- Survivor 10 holds bank 4's ``wen_in`` at 1. The bank's write clock only
  ticks while the same enable is high, so ``wen_in`` was already 1 at every
  write edge. Only ``scan_en`` opens the gate without the enable, and the
  sign-off holds it at 0.
- Survivor 90 inverts ``product_valid_q`` in the enable of the Y result
  register's clock gate in the normalizer. The register then takes the
  luma product at edge 16 instead of 15, because the product stage still
  holds it in the idle cycle before the Cb product arrives. The output
  queue reads the result only at edge 19, and the next luma product comes
  six edges after the first at the earliest, so the shift never reaches a port. Survivor
  93 of seed 2 holds the same enable term at 1 and is hidden the same way.

No change was made to the design or to the draw for any of them.

3 Release 4.0
=============

The mutant and coverage checks of the 4.0 configuration (run
mutants-4.0, on the derivative's sources with the locked testbench) caught
29 of 30 mutants over all modules and 19 of 20 in control logic, against
the bars of 26 and 14, and coverage passed 3 of 3 items. The table below
lists the survivors.

.. table::

   ========  =============================================================  ==========================
   Survivor  Change                                                         Covered by
   ========  =============================================================  ==========================
   29        Bit 50 of bank 0's write data stuck at 0 at the write data     Bank testbench
             pins of half 1
   90        ``product_valid_q`` inverted in the Y result gate's enable,    No port shows it
             as in Section 2
   ========  =============================================================  ==========================

Survivor 29 stores a word with bit 50 cleared in the odd rows of bank 0,
and no test of the locked testbench showed the change at a port. Why no
test reaches it was not traced. The same change made to
the bank wrapper (``rf64/bank_sram.sv``, data bit 50 cleared at the write
data of half 1) fails the bank testbench (``make bank-bench
BANK_BENCH_DUT=...``), whose random words set every bit in both halves.
It read 10,012 mismatches against the 1.2 bank, the first at cycle 1,224.
The locked testbench is not changed, and the design is not changed for
either survivor.
