Sign-off checks run so far
==========================

Only parts of the sign-off have run: the lock, design, bench and mutant
checks on the RTL, and the early checks on the placed DEF. No whole run has
been made, because the design is not routed.

B1: design and bench
--------------------

``signoff run signoff/ulpa.toml --only design,bench`` on a clean checkout
of a3054e6 (RTL of 845cffa)::

    PASS  design       14 of 14 items passed, 37 s
    PASS  bench        16 of 16 items passed, 72 s
    figures: bench_pdu_bytes_per_cycle=15.992 bench_grant_latency_cycles=12

The throughput goal of 16.0 is missed by about one beat in 2,000 and stands
in signoff/pending. The latency run's largest figure equals the bound of 12.

M1: mutants
-----------

``signoff run signoff/ulpa.toml --only lock,design,bench,mutants`` on the
RTL of 0d7d374 with the ingress and assembler edits that 8087072 committed
under way; 16 minutes with six cores::

    FAIL  mutants      1 of 2 items passed, 933 s
            fail all: 70 % (at least 85), 21 of 30 caught (1 others proved equivalent)

The control draw passed with 16 of 20. The nine survivors of the main draw
sit in the context's per-channel selects (poll counters of channels 6 and
22, bucket size of channel 14, the geometry select, the head SN above
2047), the grant-reset path (the reset that never asserts, the FIFO flush),
the trimmer's reset values and the assembler's padding flag. Each needs a
directed test. They stand in signoff/pending.

M2: mutants with the directed tests
-----------------------------------

The same check on 02c05b0, after the config, reset and padding tests were
added, 12 minutes with eight cores::

    OPEN  mutants      1 of 2 items passed, 705 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

The control draw passed with 19 of 20. Survivors: the assembler's padding
flag, the trimmer's ``cfg_applied`` (set by a settings packet), the trimmer's ``slot_full`` and visit reset values and ``choice_valid``
on restart, and the grant FIFO's core-side flush (control).

E1: early checks on the placed design
-------------------------------------

``signoff run signoff/ulpa.toml --early build/ulpa/layout/2_place.def`` on
run P4's placement (845cffa), about 15 minutes::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed, 42 s
    PASS  exceptions   3 of 3 items passed, 890 s
    PASS  constrained  19 of 19 items passed, 891 s
    PASS  sdc          23 of 23 items passed, 892 s
    figures: timed_endpoints=93235 exceptions=16 excepted_endpoints=222 max_delays_ns=1

The early run times with ideal clocks and no parasitics, so slack, clock
latencies and the reference pins of the port budgets are judged only by a
whole run.
