Respin patches and their gates
==============================

The two changes of the next stepping (plan, Respin readiness) are patches in
``eco/``, refreshed against the RTL of 4581a83, which is still the present
RTL. The interface specification (Next stepping) says what each one does,
and the runs below check them against it. The drafts had been written
before 8ce9d53 and 4581a83 changed the trimmer, the status unit and the
top. They still applied, but only with offsets and, in the top, with a fuzz
of 2, so each hunk was applied again, read against the new RTL and
written out anew. The logic of both changes is the same as in the
drafts.

Since then the RTL changed twice in the trimmer (a6a160a, the hand-off of
the run-ahead lengths, and 22e4fb6, the kept ``cut_fits`` net), away from
the patches' hunks; both patches still apply without fuzz, and only the
patches' hunks on ``signoff/ulpa.toml`` were written anew when that file
moved its shared part into ``signoff/ulpa_common.toml``. The gate counts
below are of 4581a83 and were not counted again.

Each patch now carries its testbench part too, and the padding rule applies
on top of the flag. The padding rule waits for interoperability approval,
so a respin with the flag alone has to build as well.

======================  =====================================================
Command                 What it does
======================  =====================================================
``make respin-tree``    copies the tracked files to
                        ``build/ulpa/respin/tree_underrun_flag+padding_rule``
                        and applies the patches in order. A patch that needs
                        fuzz or leaves a reject fails the target.
``make respin-bench``   the same tree, then the sign-off bench (twelve runs)
                        and ``make directed`` in it
``RESPIN_WITH=...``     picks the patches, which keep their order, so
                        ``RESPIN_WITH=underrun_flag`` gives the flag alone in
                        ``tree_underrun_flag``
``make respin-gates``   the gate counts below. Each patch is counted against
                        the tree that it applies to.
======================  =====================================================

The staging-underrun flag
-------------------------

The trimmer keeps the first channel with credit and whether it has staged
data on registers of their own, ``first_credit_valid`` and
``first_credit_staged``, in the last stage of its first-choice pipeline.
They are the enabled channels whose grown Bj is above 0, in LCP order, so
they are exactly the eligible channels of the specification. The new
``underrun`` output is ``start & first_credit_valid & ~first_credit_staged``.
The status unit holds it in one new register, ``underrun_flag``, which reads
as bit 32 of beat 1. It is cleared when beat 1 is taken into the assembler's
output register, and the set wins over that clear. The top only wires the
new port.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Change
   * - ``rtl/ulpa_trimmer.sv``
     - ``underrun`` output, one AND term
   * - ``rtl/ulpa_status.sv``
     - ``underrun`` input, ``underrun_flag`` register, bit 32 of beat 1
   * - ``rtl/ulpa.sv``
     - the new net between the two
   * - ``tb/ulpa_model_pkg.sv``
     - ``UNDERRUN_FLAG`` on
   * - ``tb/ulpa_tb.sv``
     - run ``underrun_flag``
   * - ``Makefile``, ``signoff/ulpa.toml``
     - ``underrun_flag`` in the directed runs and in the extra bench

The padding rule
----------------

The trimmer compares ``r_in``, the space after the last whole PDU, with the
head entry's header size for a cut. ``r_in`` comes from the grant FIFO head
at the first decision and from ``remaining`` after it, so one comparator
serves both. The patch raises its threshold from ``h + 3`` to ``h + 10``,
and a smaller ``R`` now goes through the stop path to padding. Above 257
bytes, where the subheader takes 3, the test always passes, as before.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Change
   * - ``rtl/ulpa_trimmer.sv``
     - ``cut_fits`` at ``h + 10``
   * - ``tb/ulpa_model_pkg.sv``
     - ``PADDING_RULE`` on, so a cut needs 8 data bytes
   * - ``tb/ulpa_tb.sv``
     - run ``padding_rule``
   * - ``Makefile``, ``signoff/ulpa.toml``
     - ``padding_rule`` in the directed runs and in the extra bench

The testbench
-------------

Both changes are options of the reference model, ``UNDERRUN_FLAG`` and
``PADDING_RULE``, which are off in the base and which each patch turns on.
With the padding rule the model cuts only when 8 data bytes fit. With the
flag it works out for every grant whether the first eligible channel was
empty, and leaves it open when that channel's head PDU was stored less
than 100 cycles before the grant and before its MAC PDU ended. The bench
then checks bit 32 of every beat 1 in every run. It must be 1 when a grant
that underran has ended its MAC PDU since the last beat 1 and no earlier
packet can have shown it. It may be 1 only when such a grant, or one still
in flight, can account for it. The remaining spare bits must read 0.

The new runs go to the extra bench, not to ``design.json``, which already
holds twelve runs, and the base RTL fails them.

``underrun_flag`` uses four channels. The first has priority 0, two share
priority 1, and the last has priority 2. Its steps:

* set by an empty first channel, then cleared, so a status request right
  after it reads 0;
* not set when the first channel has data;
* a first channel whose Bj has fallen below 0 does not count, so an empty
  second channel sets the flag, and a second channel with data does not,
  with the third of equal priority empty;
* a disabled first channel with Bj above 0 does not count;
* no flag while every bucket is 0, which leaves no channel eligible, and
  one again once credit is back;
* 88 grants sent from 12 cycles before a status request to 35 after it,
  the last 40 near the request at five grant clock phases, each followed by
  a request that must read 0. The underrun must show in exactly one of the
  packets. In a copy of the RTL with a print in the status unit, 6 of these
  underruns fell in the cycle in which beat 1 was taken;
* cleared by a core reset, with the MAC PDU held by ``pdu_ready`` low, so
  that no status beat is sampled between the underrun and the reset.

``padding_rule`` takes ``R = h + 9`` and ``h + 10`` for each of
``h = 2, 3, 4, 5`` (12- and 18-bit RLC SN, without and with SO), and
``R = 256`` to 259 across the edge of the subheader sizes. Each comes once
as the first decision of a grant and once after a whole PDU of a
higher-priority channel, which takes the other path into the comparator.
A rest of 3 data bytes is then still taken whole at ``R = h + 5``. Besides
the model's byte check, the run checks the layout of every MAC PDU itself:
a subPDU of ``L = R - m`` with the right ``F`` bit, or padding right after
the whole PDU.

Results
-------

On the base, with the options off, the bench and the directed runs pass
with the same figures as before::

    PASS  design       14 of 14 items passed, 5 s
    PASS  bench        16 of 16 items passed, 20 s
    figures: bench_pdu_bytes_per_cycle=16 bench_grant_latency_cycles=12
    segment_rest16: pass ... gate_hold: pass

With the flag alone (``make respin-bench RESPIN_WITH=underrun_flag``) and
with both patches (``make respin-bench``) the same twelve runs pass, with the
same figures, and so do the directed runs, the new ones among them::

    underrun_flag: pass
    padding_rule: pass

The twelve runs exercise the flag as well. With both patches, ``short``
read it set in 61 packets, ``segment`` in 25, ``release`` in 21 and
``workload`` in 18, while ``status`` never set it. The new runs also ran
on the base RTL, with each patch's testbench part applied. Both fail at
their first step::

    underrun_flag: BENCH FAIL at cycle 241: status underrun flag is 0 after
      the underrun of the grant sampled after cycle 209
    padding_rule: BENCH FAIL at cycle 288: MAC PDU of 11 bytes (grant after
      cycle 278): byte 0 is 2f, expected 3f

The runs also ran on broken copies of the patched RTL, and each copy
failed:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Broken copy
     - First failing step
   * - beat 1's clear wins over the set
     - sweep, grant 3 cycles after the request: flag shown 0 times
   * - flag not cleared by a core reset
     - request after a core reset
   * - flag never cleared
     - request after the underrun
   * - flag cleared by beat 0
     - first channel empty
   * - no ``first_credit_valid`` term
     - no channel with credit
   * - ``cut_fits`` at ``h + 9`` or ``h + 3``
     - ``R = 11`` with ``h = 2``: a cut where padding is due
   * - ``cut_fits`` at ``h + 11``
     - ``R = 12`` with ``h = 2``: padding where a cut is due

Gate counts
-----------

``make respin-gates`` (``SYNTH_THREADS=4``) builds the changed units alone,
the whole design and the logic of each change alone (``eco/respin_logic.sv``),
base and patched. The padding rule is counted against the tree with the flag.

.. list-table::
   :header-rows: 1
   :widths: 14 24 14 20 14

   * - Change
     - Build
     - Base cells
     - Patched cells
     - Area change (um2)
   * - underrun flag
     - status alone
     - 1,883
     - 1,851 (-32), 1 register more
     - -1.6
   * -
     - trimmer alone
     - 14,739
     - 14,886 (+147)
     - -3.4
   * -
     - whole design, 24 channels
     - 116,395
     - 115,447 (-948), 1 register more
     - +19.5
   * -
     - change alone, all cells
     - 1
     - 11, of them 1 register
     - +0.9
   * -
     - change alone, spare kinds
     - 1
     - 13, of them 1 register
     - +1.2
   * - padding rule
     - trimmer alone
     - 14,886
     - 14,710 (-176)
     - +1.9
   * -
     - whole design, 24 channels
     - 115,447
     - 115,561 (+114)
     - +34.5
   * -
     - change alone, all cells
     - 11
     - 14 (+3)
     - +0.3
   * -
     - change alone, spare kinds
     - 29
     - 31 (+2)
     - +0.3

As in the drafts, the unit and whole-design figures are noise. The base
trimmer built with seeds 1 to 3 moved by 83 to 201 cells and 6.7 to 11.9
um2 with no change at all, and the base status unit by -7 to +4 cells. The
base of the flag alone is one port buffer. The change-alone figures are the
same as for the drafts, because neither change's logic has changed.

The flag takes 12 gates and one flop of spare kinds (4 AND2, 4 OR2, 2 NAND2,
2 NOR2), well under 30. The padding rule's new comparator takes 31 cells of
spare kinds from nothing (19 OR2, 6 AND2, 3 inverters, NAND2, NOR2, XOR2),
against 29 for the old one. Most of the OR2 cells gather the upper bits of
``R``, which both comparators need, so the ECO has to reuse the old
comparator's upper-bit term and rebuild only its low end to stay under 30.

What is not checked
-------------------

No layout, equivalence check or timing after routing has been run with
either patch, and the gate counts come from synthesis, not from the spare
cells of the routed database. No check then showed that the routed netlist
keeps the comparator's upper-bit term on a net of its own. In the base
layout R13 the worst path through the cut compare keeps 214.7 ps of setup
slack at SS (Clock tree and routing runs, R10 to R13), and the patched layout will show
its own figure.

That the sweep reaches the flag's same-cycle case is seen only through the
print in a scratch copy of the RTL, because the bench does not reach inside
the design. The broken copy in which the clear wins shows that the run
catches a fault there. With the flag on, the bench accepts either value of
bit 32 while a grant is in flight, and for a grant whose first eligible
channel received a PDU within 100 cycles of it. So in the busy random runs
it checks mainly that set flags are reported, and only ``underrun_flag``
checks the clear exactly.
