21 DMA restart after the next field start
=========================================

Release 1.4 changes one rule of the table loader, so the block is laid out again from synthesis.
This record gives the bug, the runs that show it and the layout run.

The bug
-------

After a core reset alone the DMA starts over with the table for the next field, and nothing
bounds the time until it does. Release 1.3 counted every field start without a pending set as a
late table, so each field start before the DMA's first beat was charged as a table owed. When the
DMA started over after the next field start, its first table was discarded as the late one, the
following field start charged another, and so on: no field ran a table again until another
reset, with ``table_late`` set at every field start. The same followed when software shifted the
configuration in again after a status read before the update. Release 1.2.1 did not count a
field start without a valid set at all, which misaligned the other case, a DMA that starts over
before the field start and completes after it.

Fix: ``loading_started`` in the loader, one flop, is cleared by the core reset and set by the
first table beat taken after it. A field start without a pending set raises the late count only
when it is set, so field starts before the DMA's first beat owe no table. A beat taken at the
edge that samples ``s_start`` counts after that field start, as every table beat at that edge
does. Both cases now follow the interface note: the first table after the reset is used for the
field it was sent for, or is discarded as late when it completes after that field has started.

Tests
-----

The bench's model and ``model/dcu_model.py`` follow the rule. Run ``table_realign`` gains three
cases of a core reset 500 cycles before field 4: the DMA starting over 200 cycles into field 4
with fields of 2,400 cycles (table 5 used for field 5) and of 1,200 cycles (table 5 late, table
6 used for field 6), and the configuration shifted in again after a status read, which takes
fields 4 to 9 of 1,200 cycles (table 11 late, table 12 used for field 12). Every field is
checked for its table. ``core_reset``'s idle reset sends one table after the field start again,
as the documented DMA does.

On the release 1.3 loader, each case fails alone, and both runs fail:

::

   fail run/test=table_realign: ... the first: t_ready is 1 after edge 98784, expected 0
   fail run/test=core_reset: ... the first: t_ready is 1 after edge 11555, expected 0

On the new loader all 12 runs pass, and the model's test passes 35 of 35 with two new cases that
fail on the release 1.3 model. Three model tests take one table beat before the field start that
they judge, so they still test the late count. The bench holds 12 runs, the most that sign-off
allows, so the cases join ``table_realign``, whose watchdog is three times the others'.

``make test`` on the new RTL: lines 247 of 247, branches 203 of 203, mutants 29 of 30 and 20 of
20. The survivor is the ``align_valid`` mutant, whose proof ran out of its CPU limit beside the
layout run, as in run 19.

Run 21
------

One ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from an empty build folder and ``HOME``, on
789769e with the bench of 18db567. Stage times: synthesis 93 s, global placement 377 s, clock
tree 638 s, routing 1,628 s, the two repair passes 743 s and 528 s, Vt swap 784 s; sign-off and
own checks about 60 minutes side by side. Global routing had no overflow (M2 at 27% of its
resources), and the router ended with 0 violations.

::

   SIGNOFF FAIL dcu (not signed off): 27 passed; failed: rebuilt; open: constrained;
     not applicable: frozen, antenna, levels, faults, record
   PASS design_figures
   PASS reset_xcheck
   PASS scan_shift_check
   PASS scan_enable_check: all 7341 endpoints of scan_en timed for setup and hold at SS
   PASS scan_enable_check: all 7341 endpoints of scan_en timed for setup and hold at FF
   PASS power_ratio
   PASS shift_power

``rebuilt`` failed on release 1.3's views, as a record run must. ``constrained`` is open on its
``tool:`` row for ``crossings/shift``, which sign-off 1.6d still fails in the same way (checked
again on run 19's build before this run). ``make handoff HANDOFF_RUN="run 21"``: read-back PASS,
spare table PASS.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (run 19)
     - release 1.4 (run 21)
   * - setup at SS
     - +12.5 ps
     - +16.5 ps, ``gen_lane[4].u_lane.slope_fy[5]`` to ``coefficient[13]``
   * - hold at FF, ``func`` and ``shift``
     - +8.6 ps and +1.4 ps
     - +8.4 ps and +0.07 ps (``scan_en`` to ``u_ring.chain_configuration[79]``'s SE)
   * - ``scan_en`` endpoints timed in sign-off
     - 7,340
     - 7,341
   * - port registers off the mean, mean ``clk`` arrival, skew
     - 20.0 ps, 353.6 ps, 59.6 ps
     - 31.9 ps, 356.2 ps, 62.6 ps
   * - hold buffers, placed cells
     - 2,430, 70,055
     - 1,952, 69,538
   * - full load at SS, idle, half load, gating
     - 21.16 mW, 3.6%, 58.8%, 99.4%
     - 21.11 mW, 3.5%, 58.6%, 99.4%
   * - IR drop, clock-pin slew
     - 1.32%, 31.1 ps
     - 1.44%, 30.0 ps
   * - mutants, coverage
     - 29 of 30, 20 of 20; 244 and 201 of 244 and 201
     - 29 of 30, 20 of 20; 247 and 203 of 247 and 203

Shift hold at FF is met by 0.07 ps. The path is the one of run 19, ``scan_en`` to an SE pin of
the ring's chains, which the flow repairs against the ``clk`` reference only. On the flow's own
extraction ``scan_enable_check`` prints -10.3 ps for the same pin at FF (for information, as in
run 19, where it printed -4.1 ps against sign-off's +1.4 ps); sign-off's figure is the one
judged.

The committed tree (1204e83: run 21's views, the bench of 766aa74, whose three restart cases
run from one call site) was then judged on run 21's build with ``signoff run signoff/dcu.toml``:

::

   SIGNOFF OPEN dcu (not signed off): 29 passed; open: constrained;
     not applicable: frozen, antenna, levels, faults

``lock``, ``rebuilt`` and ``record`` passed, so the committed views and figures are those of the
build. The ``align_valid`` mutant again survived on its CPU limit (29 of 30, 20 of 20).
``.ci/run`` on a clean clone of 1204e83 with ``HOME`` unset passed in about 36 minutes beside
that sign-off run; the bench's C++ build took most of it under that load.

Not done in this run: a release run, since ``--release`` cannot pass while the ``tool:`` row
stands, and a metal-only ECO on the new base.
