07 Bus ports kept through synthesis
===================================

The whole sign-off run on run 05's database could not build the gate-level bench, the power
workload or the IR analysis::

    error synth/build: the synth netlist lacks the RTL's ports s_data, s_position, t_data, m_data, scan_in and 1 more
    error final/build: the final netlist lacks the RTL's ports s_data, s_position, t_data, m_data, scan_in and 1 more

Cause
-----

``flow/synth.tcl`` ended with ``splitnets -ports``, so every bus port left Yosys as escaped
single bits (``\s_data[0]``). OpenROAD kept those names, so the database, the final netlist and
the LEF carried them too, and neither the bench nor a top level could connect the buses.

Fix
---

Synthesis keeps the bus ports (d6c7710). OpenROAD then writes them back as buses, and the scan
stitch finds each ``scan_in`` and ``scan_out`` bit by its plain name. The rebuild from synthesis
to placement in ``build/dcu2`` gave the same netlist size and placed timing:

.. list-table::
   :header-rows: 1

   * - figure
     - run 01 (split ports)
     - rebuild (bus ports)
   * - synthesised cells
     - 65,374
     - 65,374
   * - placed cells, cell area
     - 66,230, 8,751.1 um2
     - 66,230, 8,751.1 um2
   * - setup WNS at SS, hold WNS at FF (placed)
     - +21.0 ps, +5.0 ps
     - +21.0 ps, +5.0 ps

``signoff run --only gatesim`` with ``files.synth`` at the rebuilt netlist and ``files.odb`` at
the rebuilt placed database (a configuration copy in the build folder) passed all eleven runs on
both netlists, from three random starts and from all ones.

Not done
--------

The rebuilt layout was not taken through the clock tree and routing in this pass, so the routed
figures of run 05, and its ``gatesim``, ``power`` and ``ir`` rows in ``signoff/pending``, still
belong to the split-port netlist.

Routed rebuild
--------------

``make BUILD_DIR=build/dcu2 finish`` then took the rebuilt netlist to GDS with the same scripts.
The routed figures equal run 05's (setup -18.0 ps, hold -4.4 ps at FF, the same 65 slew pins),
and ``signoff run --only gatesim,power,ir,slack,electrical,clocks,routing,parasitics`` on it
(a configuration copy pointing at ``build/dcu2``) passed gate-level simulation of all eleven runs
on both netlists, power (73.4 mW, of which 43.0 mW is the SRAMs: their Liberty power of about
11 mW, an estimate, plus the 4 mW for each SRAM that sign-off adds) and static IR drop (1.35%,
9.45 mV). Their rows left ``signoff/pending``.
