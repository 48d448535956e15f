T1: first placement of the full-size slice
==========================================

The full RTL (``PENDING_ENTRIES`` = 32) was synthesized by ORFS at the WC corner and taken through
the project's own stages to detailed placement (``make place``, 4 threads), then through a trial
global route (``make route-trial``).

Synthesis gave 71,899 cells and 16,767 um2 (macros included), with 16,337 flops. The largest units
are ``pending_table`` (22,805 cells), ``line_buffer`` (13,584, of which the 56 fill headers of 71 bits
are most), ``memory_port`` (9,030), ``mesh_ingress`` (8,589) and ``directory_cache`` (8,354). This is
44% over the planned 50,000 cells. A 24-entry table removes about a quarter of ``pending_table``
and still leaves the slice near 66,000 cells, so the table depth alone cannot bring the count to
the plan. We kept 32 entries, because the workload run is not limited by the table (a 48-entry
build measured the same 2.54 cycles a request) and the planned 32 leaves the most margin for the
``spec`` revision's scoreboard. The cell count stands against the specification's ceiling of
100,000.

Floorplan (from ``2_1_floorplan.log``)::

    Floorplan: cells 10080 um2, scan growth 1191 um2 (16337 flops), macros 6844 um2
    Floorplan: core 233.172 x 155.520 um, utilization 50.0%

After repair and detailed placement, ``3_4_dpl.log`` reads ``Design area 18370 um^2 51%
utilization``, ``worst slack max -31.8`` and ``tns max -46.3``. Only two endpoints fail.

.. list-table:: Worst path groups after detailed placement (``3_4_dpl``)
   :header-rows: 1

   * - Slack (ps)
     - Depth
     - Start
     - End
   * - -31.8
     - 32
     - ingress request FIFO state
     - ingress ``req_owed[3]`` (request credit count)
   * - -14.5
     - 31
     - ingress request FIFO state
     - ingress ``req_owed[2]``
   * - 0.3
     - 29
     - table ``lookup_request``
     - directory ``result_word``
   * - 6.8
     - 29
     - ingress request FIFO state
     - ingress ``req_count[0]``

The worst path runs from the ingress FIFO state through the accept stage's CAM compare and
allocation (``req_ready``) back into the ingress credit counter, about 1,210 ps. The credit return
does not need to see acceptance in the same cycle: registering the dequeue before the credit
count takes the accept stage out of that path. This is the next RTL change for timing.

The trial global route (``trial_route.log``) had no overflow on any layer (28.6% of M2 to M7
capacity used, M6 26%, M7 1.4%) and 924,769 um of wire. With global-route parasitics the worst
slack was -86.2 ps and the TNS -3,410 ps, so the route adds about 55 ps to the worst path.

The picture ``t1_placed.png`` (from ``scripts/layout_picture.py``) shows the eight ways along the
north edge in four mirrored pairs, the table macro in the middle of the west side and the line
buffer macros at the south edge centre, with cell density in grey and pins in red.

Not run: clock tree, hold repair, detailed routing, DRC, LVS, IR drop, sign-off timing.
