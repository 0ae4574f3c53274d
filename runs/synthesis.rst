Synthesis of the full RTL and the channel count
===============================================

The complete RTL was synthesized for the first time at the slow corner, with
RVT cells first and LVT and SLVT allowed, against the functional constraints,
and ran the three channel counts that the plan allows, to set
``NUM_CHANNELS``. ``make synth-trials`` repeats the runs, each into a folder
of its own.

Cell counts
-----------

All three runs read one copy of the RTL, taken before the context,
configuration, status and trimmer were first committed.

=============  ========  ==========  ===============  ==========  ========
NUM_CHANNELS   Cells     Flip-flops  Cell area (um2)  SLVT share  Run time
=============  ========  ==========  ===============  ==========  ========
24             99,230    21,640      14,402           7.0%        28 s
28             110,617   23,460      15,819           7.2%        31 s
32             117,344   25,281      16,989           7.1%        33 s
=============  ========  ==========  ===============  ==========  ========

The twenty macros add 13,759 um2 at every count. Each channel costs about
2,260 cells and 455 flip-flops, and the part that does not scale is about
45,000 cells. The run times are with eight threads on a loaded machine and
ranged from 30 to 70 s over the day.

Every count is more than twice the planned 52,000 cells, so 24 channels
come nearest but not near. The plan's own sizing rule fails at every count
as well, because 24 channels already give 14,402 um2 of cells before scan,
spares and growth, against 11,000 um2 for all of them. The context holds
about 45% of the gates. The RTL default stayed at 32. The channel count,
the outline and a smaller context are open.

Timing picture
--------------

The synthesis estimate misses the 1,000 ps clock at 32 channels by about
50 ps. Its latest path is the keystream pairing, from ``ks_first`` to
``ks_ready``. Both ports carry the keystream budget of 450 ps, so that path
has 70 ps, not the 120 ps of the two paths between the streams. The timer
gives it 26 ps of slack through two gates, before any wire or port buffer.

The timing of the whole netlist, with longer wires and no repair, gives
these ten worst setup endpoints:

====================================  ==========  ================================
Endpoint                              Slack (ps)  Start
====================================  ==========  ================================
``u_ingress.sdu_drop_q``              -180        ``u_ingress.p0_channel[2]``
``u_ingress.p1_drop``                 -172        ``u_ingress.p0_channel[2]``
``u_trimmer.cmd_out[5]``              -161        ``u_trimmer.prod_pick[30]``
``u_trimmer.cmd_out[9]``              -161        ``u_trimmer.prod_pick[30]``
``u_trimmer.cmd_out[2]``              -161        ``u_trimmer.prod_pick[30]``
``u_trimmer.cmd_out[4]``              -161        ``u_trimmer.prod_pick[30]``
``u_trimmer.cmd_out[91]``             -158        ``u_trimmer.prod_pick[30]``
``u_trimmer.cmd_out[33]``             -157        ``u_trimmer.prod_pick[30]``
``u_trimmer.cmd_out[102]``            -154        ``u_trimmer.prod_pick[30]``
``u_trimmer.cmd_out[0]``              -154        ``u_trimmer.prod_pick[30]``
====================================  ==========  ================================

The first two are the admission decision at an SDU's first beat, which
reads the channel view of ``u_context``. The others build the trimmer's
command from the chosen channel.

Equivalence
-----------

The 32-channel netlist was proved equal to the RTL in under a minute. The
netlist after scan stitching and global placement was proved equal to the
RTL with ``scan_en`` held at 0 and the scan outputs left out, in about a
minute. A first attempt on the synthesized netlist ended with no answer
after 27 minutes, because the RTL changed between the synthesis and the
reference. Both now read one copy of the RTL, taken at the start of the
synthesis.

Not checked here
----------------

Hold is not timed in synthesis. The SLVT share is that of the synthesized
netlist, before placement repair.
