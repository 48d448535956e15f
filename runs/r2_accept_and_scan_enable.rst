R2: the R16 RTL placed, and two paths that the tools could not repair
=====================================================================

Run R2 took the RTL of commit 30c1aee (the R16 fix, reset synchronizers in scan) with the flow of
commit 5c5e254 (way pairs R180/MX, accept-loaded registers ungated) from synthesis into the
clock-tree repair, on 8 threads. It was stopped there, because its second setup repair made no
progress for 20 minutes, and both of its worst paths had a cause that could be removed.

Synthesis gave 83,858 cells and 17,851 um2 (81,568 and 17,519 with the RTL before R16). The placed
timing was within the 5% target, but the worst paths all ended on the request FIFO:

.. code-block:: text

    slack    depth  start                 end
    -31.6    36     ingress/_18156_/QN    ingress/req_queue[5][33]$_DFFE_PP_/D
    -23.3    29     ingress/_18156_/QN    table_unit/held_valid[12]$_SDFFE_PN0P_/D
    -19.2    35     ingress/_18153_/QN    ingress/req_queue[7][35]$_DFFE_PP_/D

The FIFO's write enable waited for ``req_ready``, because a request accepted from an empty FIFO was
not written. With the FIFO's registers ungated, the accept decision drove a mux on every bit of the
tail entry through three levels of buffers. The held writeback slots of the R16 fix were loaded the
same way. Commit 7e3c109 writes every arriving request at the tail, moves only the tail pointer on
the accept decision, and loads a held slot while its writeback is offered.

The first setup repair started at -734.5 ps, on a scan enable pin. ``repair_design`` had hung the
16,795 scan enable pins on one chain of 20 ``BUFx16f`` cells, and after the tree the path from
``scan_en`` to the ring reset synchronizer took 1,429.5 ps against the 1,250 ps that the flow's
func timing gives it (``scan_en`` is free in the flow so that shift paths get hold repair). The
tools did not undo the chain. The repair stage now builds the tree by location before
``repair_design``: on R2's stitched database it made 1,024 leaves, then 128, 16 and 2 buffers.

.. list-table:: R2 by stage (SS, func, flow constraints)
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Note
   * - 3_3 repair, start
     - -734.5
     - -2,355,731.5
     - 10,296 endpoints, scan enable pins
   * - 3_3 repair, end
     - -76.7
     - -107,303.8
     - 2,826 endpoints
   * - 3_4 detailed placement
     - -31.6
     - -7,193.5
     - 19,727 um2, 53%
   * - 4_1 clock tree
     - -355.1
     - -79,803.1
     - clk skew 262.9 ps (R1: 294.8 ps)
   * - 4_2 first setup repair
     - -38.5
     - -10,023.0
     - 858 endpoints, request FIFO
   * - 4_2 after 8,037 hold buffers
     - -85.3
     - -22,349.1
     - stopped here

What went unchecked: R2 reached no global route, so its congestion and routed timing are unknown.
