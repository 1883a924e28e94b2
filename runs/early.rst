Early sign-off on the placed database
=====================================

Run: ``signoff run signoff/dptun_rx.toml --early build/flow/3_1_scan.odb``
on the stitched, globally placed database (86,198 cells).

The first run failed the sdc check, because the configuration gave no port
entry for what the SDC sets beyond the specification's budgets::

    FAIL  sdc          18 of 30 items passed
      fail driver/func: aud0_ready, ... driven by BUFx4_ASAP7_75t_R, and no [[timing.port]] gives its driver
      fail load/func: aud0_data[0], ... no [[timing.port]] gives load_ff (the SDC has 3.5)
      fail input_delay/func: scan_in[0], ... no [[timing.port]] gives input_ns
      fail output_delay/func: mbist_done, mbist_fail, scan_out[0] and 15 more

The configuration now states the fabric driver (BUFx4_ASAP7_75t_R) and load
(3.5 fF) of every port, the scan and BIST status ports' budgets (half the
period in func and bist, half the 10 ns period in shift), and the functional
budgets in shift mode, as the SDC keeps them. No constraint changed. After::

    PASS  lock         2 of 2 items passed
    PASS  placement    2 of 2 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  26 of 26 items passed
    PASS  sdc          30 of 30 items passed
    SIGNOFF PARTIAL dptun_rx (not signed off): 5 passed
    note: timed by set_max_delay alone, with no port budget: mbist_start, rst_core_n

The same result came from a run of ``.ci/run`` in a fresh copy of the tree
with an empty HOME, where the early step took 505 s on 4 cores.
