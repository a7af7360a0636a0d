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
and no test of the locked testbench showed the change at a port. The
trace below gives the reason. The same change made to
the bank wrapper (``rf64/bank_sram.sv``, data bit 50 cleared at the write
data of half 1) fails the bank testbench (``make bank-bench
BANK_BENCH_DUT=...``), whose random words set every bit in both halves.
It read 10,012 mismatches against the 1.2 bank, the first at cycle 1,224.
The locked testbench is not changed, and the design is not changed for
either survivor.

Survivor 29
~~~~~~~~~~~

Bit 50 of a bank word is bit 2 of container 3 (bits [63:48]), and so lies
below the texel field, which is container bits [15:6] (YUV Texture Sampler
Specification, Sections 1, 2.3 and 3.1). Half 1 of bank 0 holds the words
at odd addresses (Section 13.1). A word at address A of a plane with base
B holds tile row r' = A - B, and bank 0 takes its word w = (-5 r' - skew)
mod 10. The bit is therefore a padding bit of luma texel 4w + 3, or of the
Cr container of chroma pair 2w + 1. With an even base the odd addresses
are the odd tile rows, where w = (5 - skew) mod 10. The vector files, for
example, fill all 128 addresses with a luma layout of base 0 and skew 0,
which puts texel 23 of each odd row there. In the RTL the fill writer
steers the fill word into ``bank_word[0]``, registers it in
``g_bank_write[0].data_q`` and drives ``write_data`` of bank 0, whose two
macros share ``wdata_in`` (``rtl/fill_writer.sv``, lines 86 to 146,
``rf64/bank_sram.sv``, lines 28 to 29 and 71).

The locked tests write random data into the padding bits just as into the
texels. Over the twelve runs bit 50 is 1 in 1,452 of the 2,898 words
written to that half, and those words are read back 9,089 times. The
table below gives the figures of each run of the locked testbench in the
simulator, with the mutant built into the 4.0 sources.

.. table::

   ============  ===========  ===========  ===========  ===========  =======  ==========
   Run           Writes to    With bit 50  Reads of     Of a word    Samples  Verdict
                 half 1       at 1         half 1       with bit 50
                                                        at 1
   ============  ===========  ===========  ===========  ===========  =======  ==========
   workload      482          254          2,190        1,032        721      PASS
   latency       89           45           124          61           41       PASS
   vectors       226          106          1,800        682          708      PASS
   backpressure  244          127          1,048        546          392      PASS
   layout        97           53           480          268          160      PASS
   regreset      66           34           124          70           48       PASS
   corereset     96           48           2,079        1,111        597      PASS
   axireset      237          114          2,572        1,099        740      PASS
   bothreset     136          53           478          186          143      PASS
   ordering      94           52           238          126          86       PASS
   random        1,045        523          6,846        3,599        2,201    PASS
   limits        86           43           618          309          187      PASS
   Total         2,898        1,452        18,597       9,089        6,024
   ============  ===========  ===========  ===========  ===========  =======  ==========

Each of those reads returned the word with bit 50 cleared, and the
6,024 samples of the mutant runs equal those of the unchanged design in
value, tag and edge. The bit is lost on the read side. The lane rotator
takes only bits [16c+15:16c+6] of each bank word (``rtl/lane_rotator.sv``,
line 29), and the reference model reads the same field. In the 4.0 final
database, read data bits 0 to 5, 16 to 21, 32 to 37 and 48 to 53 of each
of the twenty macros drive nothing, so the mutant changes a stored bit
that no logic reads. No sequence at the ports can show it, as for
survivors 9, 10 and 90. The bank testbench compares the whole read word
with the 1.2 bank, which is why it catches the change.

The same fault moved to bit 54, the lowest texel bit of container 3,
failed 10 of the 12 runs (bothreset and ordering passed), and the model
gives four changed results in each vector file, so the bench does reach
that container. The locked testbench and the design are not changed for
this survivor.

The runs above were made in the simulator on a copy of the 4.0 sources
whose bank wrapper held the change, and not by the sign-off mutant
check, whose bench runs in Verilator. The sign-off mutant run was not
repeated, and the netlist check rests on the final DEF, whose digest
equals that of the release.
