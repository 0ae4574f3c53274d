Router and sign-off timing after routing
========================================

The routed ulpa block is timed twice. The router times it in the ECO stage
(``flow/eco.tcl``, SS and FF in one session) and in ``make route-timing``
(``flow/report.tcl``, one corner a session). Sign-off extracts the routed
layout once with the platform's ``rcx_patterns.rules`` and its own cut
resistances, and times the functional SDC alone at SS, TT and FF, one corner
a session, with the same SPEF at every corner. On R9 the two disagreed. The
router read two macro inputs and the ``sdu_length`` inputs 4 to 8 ps short of
hold at FF, while sign-off read every functional hold check met (+6.3 ps
worst at FF).

Runs in this record:

==== ==================================================================
Run  What was timed
==== ==================================================================
R9   The routed layout of commit 1d27237 and its full sign-off run
E0   R9's final.odb in a session that loads what the old
     ``flow/report.tcl`` loads, with no parasitics, as that script timed
E1   The new ECO stage on a copy of R9's 5_2_route.odb
E2   The new ``flow/report.tcl`` on a copy of R9's final.odb
E3   As E2, but reading sign-off's own SPEF of R9 instead of the router's
     extraction
==== ==================================================================

E0 reproduces R9's own router reports to the last digit (FF hold -7.6 ps at
``addr_in[7]``, -6.4 at ``wd_in[10]``, -6.3 at ``sdu_length[13]``, SS setup
+14.1), so it stands for the old scripts' reading.

Cause
-----

The router's timer never saw the extraction. ``extract_parasitics`` in the
router keeps its result to itself until ``write_spef`` writes it and
``read_spef`` reads it back, and neither old script did that. The old report
therefore timed the routed block with no wire load at all. Hold at FF came out
short by 22 to 36 ps on the paths where wire delay on the data side counts
(the macro inputs, ``sdu_length``), and setup at SS came out up to 146 ps too
good. The old ECO stage took its "before" figure the same way. Its repair then
ran on placement estimates, as the log says::

    [WARNING EST-0328] no estimated parasitics. They are estimated from the placement now.

Reading the router's own extraction back as SPEF (E2) moves ``addr_in[7]``
from -7.6 to +29.5 ps and ``sdu_length[13]`` from -6.3 to +15.8 ps, against
sign-off's +27.9 and +17.9. Reading sign-off's own SPEF instead (E3) brings
the twelve register and macro endpoints of the table within 0.05 ps of
sign-off at FF hold, and the ``sdu_length`` inputs within 0.35 ps. Three
register paths at SS setup stay apart, as the following paragraphs explain.

The other suspects were each ruled out by changing one thing at a time:

* Cut resistances. The routed database already holds sign-off's values on
  V1 to V8. Extractions with and without sign-off's ``setResistance`` calls
  wrote byte-identical SPEF files.
* Derates, uncertainty and SDC. Both read the same 5% OCV and 30/8 ps
  uncertainty from ``constraints/ulpa_func.sdc``. The layout SDC adds only
  the scan-input hold budget. A variant of E3 with the functional SDC alone
  and sign-off's copies of the sequential libraries (they drop the clock
  gates' ``when`` conditions) gave the same slack at all 26 endpoints.
* One SPEF for several corners. In a session with SS and FF loaded,
  ``read_spef`` once or ``read_spef -corner`` for each gave identical
  slacks, and all register and macro endpoints of the table read the same
  as in one-corner sessions, to 0.01 ps.

Three smaller differences remain, in this order of size:

#. Port delays count from the register nearest the mean clock arrival,
   which the SDC picks when it is read. With the SDC read before the wires,
   the router picked a macro clock pin, and the ``sdu_length`` hold paths
   read 2.3 ps better at FF than sign-off (20.2 against 17.9 at
   ``sdu_length[13]``). With the wires read first, as sign-off reads them,
   they read 17.6. Both new scripts now read the SPEF ahead of the SDC.
#. The router's extraction gives signal nets 2 to 7% more capacitance than
   sign-off's (for example 4.78 fF against 4.56 on ``_132205_/Y``). Against
   E3, E2 reads setup at SS 7 to 14 ps worse, and hold at FF between 1.9 ps
   worse and 2.7 ps better.
#. The router's delay calculation puts 10.3 ps of wire delay on net
   ``_073110_`` (62 um, 1 kohm, 13 fF), where the Elmore delay of
   sign-off's own SPEF is 5.9 ps. ``cmd_out[109]`` and ``cmd_skid[109]``,
   whose worst paths pass through it, read 9 ps worse even on sign-off's
   SPEF. ``credit[18]`` reads 5 ps worse there too, along a chain of full
   adders, and why was not traced.

The two port feedthroughs (``ks_valid`` to ``sdu_ready``, ``sdu_first`` and
``sdu_valid`` to ``ks_ready``) are a case of their own. Input and output delay
count from the same reference register, so sign-off removes the whole clock
reconvergence pessimism at that pin and the latency cancels. The router
removes none. On sign-off's SPEF the router reads ``sdu_ready`` at SS at
-5.12 ps with a late latency of 260.41 ps at launch and an early one of
221.61 ps at capture. -5.12 + 38.80 = +33.68 ps, and sign-off reads
+33.69. Likewise ``ks_ready`` hold at FF reads -2.61 + (175.47 - 151.23) =
+21.63, which equals sign-off's +21.63. These two ports are the router's worst
setup and hold figures in E1 and E2, and they are not real misses.

Changes
-------

* ``flow/setup.tcl`` gets ``read_extracted_parasitics``. It sets the cut
  resistances, selects extraction model 0, extracts with the rules file,
  writes the SPEF and reads it for every corner of the session. It lives
  there because both the ECO stage and the route report call it.
* ``flow/config.tcl`` gets ``extraction_rules`` and ``cut_resistances``
  (sign-off's values, in ohms per cut).
* ``flow/eco.tcl`` extracts and reads the wires before the SDC and repairs
  setup and hold in one session with SS and FF loaded, which the router
  times as it times each corner alone. It then routes incrementally as before, extracts again
  and reports WNS and TNS for each corner and check.
* ``flow/report.tcl`` reads its extraction before the SDC too.

Correlation
-----------

All figures are in ps. Sign-off's are R9's, from the sign-off run's
``sta.tsv`` for the functional mode. The first ten rows are sign-off's ten
worst setup endpoints at SS. Then come its ten worst hold endpoints at FF,
then the two macro inputs and the four ``sdu_length`` inputs that the old
reading flagged.

.. list-table::
   :header-rows: 1
   :widths: 46 12 12 12 12

   * - Endpoint (SS setup)
     - R9 sign-off
     - E0 before
     - E2 after
     - E3
   * - ``u_trimmer.cmd_out[109]$_DFFE_PP_/D``
     - 27.3
     - 169.5
     - 10.1
     - 18.0
   * - ``u_trimmer.cmd_out[101]$_DFFE_PP_/D``
     - 28.3
     - 172.0
     - 18.9
     - 27.4
   * - ``u_trimmer.margin[17]$_DFF_P_/D``
     - 29.0
     - 108.2
     - 17.7
     - 28.8
   * - ``u_context.credit[17]$_DFF_P_/D``
     - 30.3
     - 88.5
     - 22.7
     - 30.2
   * - ``u_trimmer.margin[16]$_DFF_P_/D``
     - 31.6
     - 115.0
     - 20.6
     - 31.4
   * - ``u_trimmer.cmd_skid[101]$_DFFE_PP_/D``
     - 32.1
     - 176.8
     - 23.1
     - 31.5
   * - ``u_context.credit[18]$_DFF_P_/D``
     - 32.5
     - 59.1
     - 20.3
     - 27.1
   * - ``u_trimmer.cmd_skid[109]$_DFFE_PP_/D``
     - 32.7
     - 174.4
     - 15.6
     - 23.5
   * - ``u_trimmer.cur[10]$_DFF_P_/D``
     - 33.7
     - 179.7
     - 18.9
     - 33.2
   * - ``sdu_ready`` (output)
     - 33.7
     - 14.4
     - -4.9
     - -5.1

.. list-table::
   :header-rows: 1
   :widths: 46 12 12 12 12

   * - Endpoint (FF hold)
     - R9 sign-off
     - E0 before
     - E2 after
     - E3
   * - ``u_context.bj[169]$_DFFE_PP_/SI``
     - 6.3
     - 9.7
     - 6.8
     - 6.3
   * - ``spare_197_flop_0/SI``
     - 7.9
     - 3.3
     - 6.0
     - 8.0
   * - ``u_trimmer.visit_so[10]$_DFFE_PP_/SI``
     - 8.3
     - 9.1
     - 8.3
     - 8.3
   * - ``u_context.g_channel[6].lcg_q[2]$_DFFE_PP_/SI``
     - 8.3
     - 10.5
     - 8.9
     - 8.3
   * - ``u_trimmer.window[102]$_DFFE_PP_/SI``
     - 8.4
     - 9.9
     - 8.4
     - 8.4
   * - ``u_assembler.rel_channel[3]$_DFF_P_/SI``
     - 8.7
     - 14.2
     - 8.8
     - 8.7
   * - ``u_staging.g_bank[3].u_high.wdata_q[4]$_DFFE_PP_/SI``
     - 8.8
     - 17.1
     - 9.8
     - 8.8
   * - ``u_status.commit_so[10]$_DFFE_PP_/SI``
     - 8.8
     - 9.3
     - 9.1
     - 8.8
   * - ``u_staging.g_bank[3].u_high.wdata_q[19]$_DFFE_PP_/SI``
     - 8.8
     - 17.1
     - 9.9
     - 8.8
   * - ``u_trimmer.slot_queue[2]$_DFFE_PP_/SI``
     - 9.1
     - 9.2
     - 9.2
     - 9.1
   * - ``u_staging.g_bank[2].u_low.u_macro/addr_in[7]``
     - 27.9
     - -7.6
     - 29.5
     - 27.9
   * - ``u_desc.g_macro[2].u_sram.u_macro/wd_in[10]``
     - 22.4
     - -6.4
     - 25.1
     - 22.4
   * - ``u_ingress.p0_length[13]$_DFFE_PP_/D``
     - 17.9
     - -6.3
     - 15.8
     - 17.6
   * - ``u_ingress.p0_length[6]$_DFFE_PP_/D``
     - 16.9
     - -5.6
     - 15.1
     - 16.7
   * - ``u_ingress.p0_length[8]$_DFFE_PP_/D``
     - 16.1
     - -5.6
     - 14.0
     - 15.8
   * - ``u_ingress.p0_length[7]$_DFFE_PP_/D``
     - 28.9
     - -5.0
     - 27.7
     - 28.6

Without wires, E0 was off by -36 to +146 ps. E2 is within -2.1 to +2.7 ps of
sign-off at FF hold and reads 8 to 17 ps worse at SS setup, so its setup errs
on the safe side. Its E2 totals are SS setup -4.9 ps (TNS -8.2, the two
feedthroughs) and FF hold -2.3 ps (``ks_ready``). E3 shows what is left on
sign-off's own SPEF: the port reference choice (0.2 to 0.3 ps, because a
session picks its own register) and the delay calculation on ``_073110_``.

The new ECO stage on R9 (E1)
----------------------------

E1 ran the new ``flow/eco.tcl`` on a copy of R9's 5_2_route.odb with 8
threads. It took 19 s of wall time, 2.7 s of which went to detailed routing.
Setup repair changed nothing, because its two misses are the feedthroughs.
Hold repair inserted 260 buffers, with the macro clock pins at the layout's
20 ps of hold uncertainty. Detailed routing ended with 0 violations and the
antenna check with 0. The stage's own reports (router extraction, macro
uncertainty included):

==================  ==================  ==================
Check               Before (5_2_route)  After (5_3_eco)
==================  ==================  ==================
SS setup WNS / TNS  -6.3 / -11.0        -6.3 / -11.0
FF hold WNS / TNS   -2.3 / -2.3         -2.3 / -2.3
==================  ==================  ==================

All of those misses are the feedthroughs. Without them, the worst register
endpoint at SS setup went from +6.8 to +6.7 ps (``credit[18]``), and the worst
at FF hold from +1.0 ps (``bj[54]/SI``) to +8.3 ps. FF hold endpoints under the
5 ps margin fell from 5 to 2, the feedthroughs, and the worst macro input
rose from +13.0 to +15.9 ps against the 20 ps uncertainty.

Commands
--------

E1 and E2 use the stage commands of ``flow/layout.mk`` with the router of
the make include, 8 threads, and the layout environment pointed at a copy::

    NETLIST=build/ulpa/synth/ulpa.v \
    SDC="constraints/ulpa_func.sdc constraints/ulpa_layout.sdc" \
    LAYOUT_DIR=build/ulpa/eco_dev/E1 $(PNR) flow/eco.tcl

    CORNER=SS ... LAYOUT_DIR=build/ulpa/eco_dev/E2 $(PNR) flow/report.tcl
    CORNER=FF ... LAYOUT_DIR=build/ulpa/eco_dev/E2 $(PNR) flow/report.tcl

For E2 the slack at each endpoint of the table was read with
``get_property slack_max`` or ``slack_min`` at the end of the same session.
E0 and E3 were scratch sessions with the same libraries, layout and SDC, one
corner each, read the same way. Sign-off was not run again.

Not checked
-----------

* E1's layout has not been through sign-off or the final stage. Its figures
  are the router's.
* The router reads setup 8 to 17 ps worse than sign-off, so the ECO stage
  may repair setup that sign-off would pass. The feedthroughs will always
  show as misses in the router.
* With SS and FF in one session the SDC picks one reference register for
  both corners. On R9's final.odb this moved the ``sdu_length`` hold figures
  at FF by 0.05 ps against the one-corner reading, and ``sdu_ready`` setup
  at SS by 1.5 ps, since the feedthroughs keep the latency of that
  register.
* The 20 ps macro hold uncertainty was set when the router's reading at
  macro inputs was off by over 30 ps. It now agrees within 3 ps, and the
  margin has not been revisited.
