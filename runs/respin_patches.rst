Respin patches and their gates
==============================

We drafted the two changes of the next stepping (plan, Respin readiness)
as patches against the RTL of 0617539, and counted their cells with the
project's synthesis settings. ``make respin-gates`` repeats every build
below, and ``make respin-bench-padding_rule`` and
``make respin-bench-underrun_flag`` repeat the bench runs. The base RTL is
unchanged.

The padding rule
----------------

The trimmer already compares ``r_in`` with the head entry's header size
for a cut. ``r_in`` is R, the space after the last whole PDU, taken from
the ``remaining`` register during a grant and from the grant FIFO head at
its first decision. ``eco/padding_rule.patch`` raises that threshold from
``h + 3`` to ``h + 10``, so a cut needs its 2-byte subheader, its header and
8 data bytes, and a smaller R is left to padding through the stop path.
Above 257 bytes, where the subheader takes 3 bytes, the test always passes,
as before. Only ``rtl/ulpa_trimmer.sv`` changes, in one line.

The staging-underrun flag
-------------------------

The trimmer keeps the first channel with credit and whether it has staged
data on their own registers, ``first_credit_valid`` and
``first_credit_staged``. ``eco/underrun_flag.patch`` adds an ``underrun``
output, high when a grant starts while that channel has nothing staged.
The status unit holds it in one new register, ``underrun_flag``, that
reads as bit 32 of beat 1 and is cleared when beat 1 transfers. An underrun
in that same cycle keeps the flag set for the next packet. The top only
wires the new port.

Gate counts
-----------

Built alone, base and patched, the changed units moved by more than the
changes could account for. The trimmer grew by 74 cells for one AND gate,
and the status unit lost 29 cells while it gained a register. The build
draws its cells anew on any change of the text, and the base trimmer built
with seeds 1 to 3 moved by +20 to +62 cells and +7.4 to +11.2 um2 with no
change at all, and the base status unit by -1 to +11 cells. So those
differences are noise. A unit alone is built against
``constraints/ulpa_module.sdc``, which takes its ports as register pins,
and the whole design exactly as ``make synth`` builds it. The whole design is
noisier still, and its timing estimate moved as well, with the worst
clk_core miss at 21 ps in the base, 72 ps with the padding rule and 38 ps
with the flag. The base came out as the main build's, 107,735 cells and
15,699.6 um2.

We therefore also built the logic of each change alone
(``eco/respin_logic.sv``), with the registered terms that it reads as
inputs, both with every allowed cell and with only the kinds that a spare
group holds. This gives the count that the ECO will need. The base of the
flag is a wire, so its row counts from nothing, leaving out the one port
buffer that the make output shows.

.. list-table::
   :header-rows: 1
   :widths: 14 22 26 12 13 13

   * - Change
     - Files
     - Build
     - Base cells
     - Patched cells
     - Area change (um2)
   * - padding rule
     - ``rtl/ulpa_trimmer.sv``
     - trimmer alone
     - 14,082
     - 14,107 (+25)
     - +1.1
   * -
     -
     - whole design, 24 channels
     - 107,735
     - 107,529 (-206)
     - +13.6
   * -
     -
     - change alone, all cells
     - 11
     - 14 (+3)
     - +0.3
   * -
     -
     - change alone, spare kinds
     - 29
     - 31 (+2)
     - +0.3
   * - underrun flag
     - ``rtl/ulpa_trimmer.sv``, ``rtl/ulpa_status.sv``, ``rtl/ulpa.sv``
     - trimmer alone
     - 14,082
     - 14,156 (+74)
     - +4.7
   * -
     -
     - status alone
     - 1,657
     - 1,628 (-29), 1 register more
     - -0.8
   * -
     -
     - whole design, 24 channels
     - 107,735
     - 108,078 (+343), 1 register more
     - -15.6
   * -
     -
     - change alone, all cells
     - 0
     - 11, of them 1 register
     - +1.0
   * -
     -
     - change alone, spare kinds
     - 0
     - 13, of them 1 register
     - +1.3

The flag takes 12 gates and one flop from spare kinds (4 AND2, 4 OR2,
2 NAND2, 2 NOR2), well under 30. The padding rule replaces a comparator
with one of the same shape. The new one takes 14 library cells, or 31 of
spare kinds (19 OR2, 6 AND2, 3 inverters, NAND2, NOR2, XOR2), against 29 of
spare kinds for the old one. Most of those OR2 cells gather the upper bits
of R, which both comparators need. Built anew from spares it is one over
the budget, so the ECO has to reuse the base comparator's upper-bit term and
rebuild only the low end, which the +2 suggests is cheap. We have not
checked that the routed netlist keeps that term on a net of its own.

Checks
------

Both patches apply on their own with ``git apply --check`` and
``patch -p1`` to an export of 0617539. Every patched copy elaborated and
synthesized, both alone and as the whole design. The bench built with each
patch, and the runs on the base passed 16 of 16 items::

    PASS  bench        16 of 16 items passed, 29 s
    figures: bench_pdu_bytes_per_cycle=15.998 bench_grant_latency_cycles=12

With the padding rule, 11 of the 12 runs differ from the reference model,
all but ``core_reset``. Each stops at a MAC PDU where we pad and the model
still cuts a short segment, for example::

    fail run/test=segment: BENCH FAIL at cycle 658: MAC PDU of 5 bytes
      (grant after cycle 648): byte 0 is 3f, expected 08

With the flag, 11 of the 12 runs fail too, all but ``status``. The bench
expects the spare bits of beat 1 to read 0, and the flag is set early in
each run, while the first channel with credit is still empty::

    fail run/test=workload: BENCH FAIL at cycle 3396: status beat 1 spare
      bits are 000000000000000000000001

We changed neither the testbench nor the model. Since each run stops at its
first mismatch, the bench tells little else about the patched RTL. In
particular, no run checks that the flag clears when beat 1 goes, or that
an underrun in that cycle carries over to the next packet. No layout,
equivalence check or timing after routing was run with either patch. In
the base layout R9, the paths from the trimmer's ``remaining`` registers,
which reach the cut decision, keep +219.6 ps of setup slack at SS on
extracted wires, and the paths into the ``margin``, command and state
registers +99.8 ps (``make route-timing``). The padding rule changes only
the constant of a comparison on the first of these, so the plan's 130 ps
reserve holds for it in the base; the patched layout will show its own
figure.
