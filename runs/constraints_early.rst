Constraints against the early sign-off run
==========================================

1. Run
------

The project's sign-off configuration was run in early mode on the global
placement of the outline at RTL freeze::

    signoff run signoff/okehampton_che.toml --early build/flow/global.odb

It reads the modes func (``constraints/func.sdc`` then
``constraints/okehampton_che.sdc``) and shift (``constraints/shift.sdc`` then
the same body), at ss and ff, with ideal clocks and no parasitics.

2. Result
---------

Every group that the early run judges passed::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed, 56 s
    PASS  exceptions   3 of 3 items passed, 87 s
    PASS  constrained  19 of 19 items passed, 88 s
            note: timed by set_max_delay alone, with no port budget: ring_rst_n, rst_n
    PASS  sdc          23 of 23 items passed, 88 s
    figures: timed_endpoints=32850 exceptions=10 excepted_endpoints=3272 max_delays_ns=12.66

The note is intended. Both resets carry a zero input delay only to tie them to
their clocks, so that ``check_setup`` finds no port without one, and their
bound is the 12.66 ns maximum delay.

3. Not checked
--------------

The early run leaves out slack, clock latencies, reference pins and what each
port delay counts from. Those need the routed database.
