============================== ======= ===========================================
Stage                          Cycles  Unit
============================== ======= ===========================================
Lane port to merge output      7       ``lane_ingress``, reorder memory, merge
Strip and align                1       ``strip_align`` output register
Stream egress register         1       ``reg_slice`` at the west edge
============================== ======= ===========================================

The bench measures 10 cycles in its workload run
(``FIGURE first_bytes_latency_cycles``), from the cycle of the lane word to
the cycle in which the first stream word moves with ``strm_valid`` and
``strm_ready`` high. The stages above account for 9 of them; the tenth has
not been traced to a stage. The reorder section gives the first seven
cycles stage by stage. The six cycles left of the 16 allowed are kept for
register slices that the floorplan may need between the reorder row and the
west band.
