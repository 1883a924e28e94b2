Macro clock buffers and the VSS drop
====================================

Pass-2's sign-off read the static VSS drop at 3.17% (22.2 mV, 3% allowed).
The 17 worst nodes lie on one rail at the top of the lane-1 register-file
channel, at ``clkbuf_macro_u_reorder_mem_l1_hi_u_macro`` and its
neighbours::

    clkbuf_macro_u_reorder_mem_l1_hi_u_macro,VSS,M1,82.1340,274.8600,0.022166
    FILLER_1010_1473,VSS,M1,82.2960,274.8600,0.022166
    clkbuf_macro_u_reorder_mem_l1_lo_u_macro,VSS,M1,74.3580,274.8600,0.020307
    u_reorder_mem_l2_lo.u_macro,VSS,M1,97.7800,259.4400,0.018027

Cause
-----

The rails in a register-file channel end at the macros on both sides, so
only the core grid's M5 straps inside the channel feed them. The lane-1
channel's rails run from x = 73.28 to 83.21 um and hold one ground strap, at
x = 78.06 um. The clock-tree stage had placed the two macro clock buffers
(``BUFx16f``, about 40 uW each in the workload) at the channel's edges, 4.5
and 3.7 um along the rail from that strap. An 18 nm M1 rail with its M2
twin has about 28 ohm/um, so each buffer's current raised its rail segment
several mV above the rows around it (13 mV in the same channel).

Fix
---

``flow/cts.tcl`` now centres each macro buffer on the nearest M5 ground
strap of the core grid beside the pin edge, level with the first clock pin.
Two buffers that share a strap stand two rows apart (lane 1 has one strap
for both).

Trial
-----

The trial took pass-2's final database after its ECO stage, moved the 18
buffers to the places that the new ``flow/cts.tcl`` gave on pass-2's
placed database (after ``detailed_placement``), and ran OpenROAD's
``analyze_power_grid`` on VSS before and after the move. The power is the
timer's default activity, not the workload's, and M8 and M9 take the
extraction rules' resistance, so only the difference between the two
columns means anything. Both are estimates on the macros' typical-only
views.

.. list-table::
   :header-rows: 1

   * - VSS, flow's own analysis
     - Buffers as pass-2 placed them
     - Buffers on the ground strap
   * - Worst drop
     - 16.9 mV (2.41%)
     - 12.7 mV (1.81%)
   * - Worst node
     - ``clkbuf_macro_u_reorder_mem_l1_hi_u_macro``
     - ``u_reorder_mem_l2_lo.u_macro`` (a macro's own pin)

With the buffers on the straps, the worst nodes are the register files'
own supply pins, which sign-off read at 18.0 mV (2.58%) on pass-2. The
release run judges the change with sign-off's own analysis. The trial script
was a scratch file and is not kept, because the release run replaces its
figures.
