Clock tree trials on pass-1's placement
=======================================

Pass-1 failed the clock slew limit at 66 flops, all on the leaves that also
carried a macro clock pin, and missed hold by 0.24 ps at a jitter macro's
write data pin. Before the second pass, the clock tree stage was run on
pass-1's placed database (``3_3_place.odb``) with one thread and no repair,
once with the committed tree and once for each change below, and the clock
arrivals were read with placement wires at the slow corner. The figures are
estimates before routing and rest on the macros' typical-only view.

Cause
-----

In pass-1 each macro clock pin was hung on the leaf that clocks most of its
collar flops. That leaf's buffer sits among the flops, and the pin at the
macro's edge adds 25 fF and a long wire, so the macro pins arrived late::

    late 544.7 u_reorder_mem_l0_lo.u_macro/rclk 12 levels: BUFx16f_ASAP7_75t_L@39.42 238.949 <- ...
    late 553.1 u_reorder_mem_l1_lo.u_macro/rclk 12 levels: BUFx16f_ASAP7_75t_L@71.136 232.659 <- ...

A late macro clock takes hold margin from the write data and address pins
and adds slew to the flops on the same leaf.

Fix
---

Each macro now gets a ``BUFx16f`` of its own, placed outside its pin edge and
fed from the parent net of its collar's leaf, so that it is clocked at the
same level as its collar over a short wire (``flow/cts.tcl``).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - clk_core at the slow corner, placement wires
     - pass-1 tree
     - own macro buffers
   * - Ungated flops (10,223), earliest to latest
     - 474 to 509 ps
     - 474 to 511 ps
   * - Flops behind clock gates (11,156)
     - 437 to 525 ps
     - 437 to 525 ps
   * - Macro clock pins (18), mean and latest
     - 521, 553 ps
     - 507, 521 ps
   * - Spread over all clock pins
     - 116 ps
     - 88 ps
   * - Worst clock slew
     - (leaf with a macro pin)
     - 41.6 ps at a register file's ``rclk``
   * - Hold endpoints failing before repair
     - 4,573
     - 4,558

Other settings
--------------

With the pass-1 tree, ``-balance_levels`` gave the same arrivals to the
picosecond. Leaves of 12 sinks within 30 um (the tree builder's own search
picks 20 within 50 um) gave a spread of 115 ps with 434 fewer clock buffers
and 235 fewer failing hold endpoints. Clock gates clustered in eights within
60 um gave 126 ps. The smaller leaves are taken for the second pass, for
their fewer buffers and hold misses; the wider gate clusters are not, and
the combination of smaller leaves and own macro buffers was not tried on
its own before the second pass.

Not checked
-----------

These trials stopped before repair and routing, so the hold buffer count
and the routed skew are for the second pass to show.
