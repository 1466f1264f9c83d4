=======================
Bighornet-ARU documents
=======================

Bighornet-ARU is the adaptive routing unit of a 64-port dragonfly switch in
ASAP7 at 1.2 GHz, built as eight hardened decision tiles and a top level with
16 table SRAMs. Its documents are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Document
     - Contents
   * - `Bighornet-ARU interface specification <interface.html>`_
     - ports, header and decision formats, the routing rule, in-flight
       accounting, broadcast, registers, resets, TAP and MBIST, cycle by cycle
   * - `Bighornet-ARU specification <spec.html>`_
     - units, lane pipeline, clocks, resets, scan and clock gating, partition
       budgets, floorplan, power grid and clock tree
   * - `Bighornet-ARU integration notes <integration.html>`_
     - clock and reset hook-up, pin edges and port budgets, software bring-up,
       MBIST, scan and the hand-off views
   * - `Bighornet-ARU design review <design_review.html>`_
     - the faults found in the plan, with their fixes and covering tests
   * - `Bighornet-ARU hand-off note <handoff.html>`_
     - final figures, pins, clocks, budgets, power, resets and scan for
       integration, the hand-off views and the open risks

Each document builds to an HTML page of the same name, and the links above
hold when the pages stand in one folder.
