02 First-level gates at the clock root
======================================

The first clock tree of ``5_place.odb`` (the placement of run 01), with the fourteen first-level
gates on ``clk`` (``u_gate_*`` and the eight SRAM gates) moved into a cluster between the ``clk``
pin and the west edge before ``clock_tree_synthesis``, and ``u_gate_ring`` beside ``ring_clk``.
The run was stopped in setup repair.

Cause
-----

The tree builder put the registers at a mean arrival of 517 ps at SS, while a gate beside the
root sees the clock within a few tens of picoseconds. A clock-gating check at such a gate
therefore loses about 450 ps against a launch from the register tree, and the SRAM gates'
enables also had to cross the die from the bank logic under the SRAM row::

    [INFO RSZ-0094] Found 29 endpoints with setup violations.
           0* | ... | -868.049 |    -4792.4 |    -3692.9 |     29 | gen_bank\[2\].u_bank.u_gate_b.u_icg/ENA

Fix
---

The gates stay where placement put them, next to their enable logic, and the tree builder's
latency balancing places them in the tree. The SRAM gates are then moved beside their SRAM's
clock pin (run 03).

.. list-table::
   :header-rows: 1

   * - figure (SS, ``func``, before repair)
     - gates at the root
     - gates as placed
   * - setup WNS
     - -868 ps
     - -121 ps
   * - failing setup endpoints
     - 29
     - 22
   * - mean ``clk`` arrival
     - 517 ps
     - 541 ps

Not checked: hold and routing, since the run stopped in repair.
