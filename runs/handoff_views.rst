Hand-off views of both levels
=============================

Run handoff-1 is ``make handoff`` on the signed-off build of runs slice-s3 and top-s3 (commit ``4ab4c9b``). The final
databases, DEFs, netlists and GDS of both levels and the slice's flow views were copied from that build into an empty
build folder, so that make saw them up to date and rebuilt no layout. Every session ran on 2 threads, and the whole target
took 9 minutes 25 seconds. A later change to the comments of the timing script made make write and check the
constraints again (7 minutes 21 seconds), with the same figures.

Each level gets its views in ``build/handoff/LEVEL/``:

.. list-table::
   :header-rows: 1

   * - view
     - file
     - source
   * - layout
     - ``LEVEL.gds``
     - the flow's ``6_final.gds``, in which the top holds the four slices
   * - abstract
     - ``LEVEL.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` on the final database
   * - timing models
     - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - ``write_timing_model``, one corner a session, on extracted wires, functional constraints without driving cells
   * - parasitics
     - ``LEVEL_ss.spef``, ``LEVEL_tt.spef``, ``LEVEL_ff.spef``
     - extraction in the same session (the kit has one set of rules, so the three files hold the same values)
   * - netlist
     - ``LEVEL.v``
     - the flow's ``6_final.v``, with fill and tap cells
   * - constraints
     - ``LEVEL_MODE_CORNER.sdc`` for func, shift and bist at SS, TT and FF
     - ``write_sdc`` from an OpenSTA session that read the project's constraints on the hand-off netlist and parasitics

Constraints
-----------

The project's constraints source the sign-off helper and ask it for the register nearest the mean clock arrival. The
hand-off files hold the answer instead, as a ``-reference_pin`` on every port delay, and contain no ``source``. That
register depends on the corner: at SS the slice's core ports refer to ``g_bank[0].u_bank.g_record[1].entry[11]``, at FF to
``g_bank[5].u_bank.g_queue[3].entry[7]``. A single file per mode would therefore change the timing at other corners. The
SS file of the slice's func mode, timed at FF, moved the setup WNS by +0.301 ps and 267 port endpoints, so each corner
gets its own file.

``make handoff`` times every hand-off file once more, in its own session, with the same netlist, parasitics and Liberty as
the session that read the project's constraints, and compares the worst and total slacks and the setup and hold slack of
every endpoint (within 0.01 ps). All nine mode and corner runs of each level passed. At SS and FF:

.. list-table:: Setup and hold WNS in ps, project and hand-off constraints (equal in every case), and sign-off
   :header-rows: 1

   * - level, mode
     - setup SS
     - hold SS
     - setup FF
     - hold FF
     - sign-off setup FF
   * - ogu_slice func, bist
     - 15.568
     - 32.239
     - 147.605
     - 10.675
     - 147.654
   * - ogu_slice shift
     - 423.474
     - 32.239
     - 667.287
     - 10.675
     - 667.287
   * - ogu_top func, bist
     - 6.308
     - 29.891
     - 255.167
     - 5.435
     - 254.621
   * - ogu_top shift
     - 700.996
     - 29.891
     - 806.573
     - 5.435
     - 806.573

Every other figure equals sign-off's at 0.001 ps. The setup differences at FF (and at TT, +0.321 ps on the slice and
+0.288 ps on the top) are on paths into clock gate enables (``u_head_gate.u_icg/ENA`` and ``u_skid_gate.u_icg/ENA`` in
sign-off's report). Sign-off reads its own copy of the SEQ Liberty, without the ``when`` lines of the clock gate cells,
where these sessions read the kit's. The cause was not traced further. The top is timed on the slice's hand-off models.

.. code-block:: text

   sdc_check: ogu_top func SS setup_wns project      6.308 ps, hand-off      6.308 ps, difference +0.000 ps
   sdc_check: ogu_top func SS endpoints 6527 project, 6527 hand-off, 0 lost, 0 added, 0 slacks changed
   sdc_check: ogu_top func SS setup WNS sign-off 6.308 ps, hand-off 6.308 ps, difference +0.000 ps
   check: handoff_sdc PASS ogu_slice check, 9 mode and corner runs
   check: handoff_sdc PASS ogu_top check, 9 mode and corner runs

Readback
--------

Each level's abstract, models, netlist and parasitics were read back in one OpenROAD session. The check fails unless the
abstract has one block with pins and obstructions, each model has one cell with timing arcs and the abstract's pins, the
netlist links on the kit with the abstract's ports, and every driven net has parasitics from each SPEF.

.. code-block:: text

   readback: ogu_slice.lef: macro ogu_slice, 79.488 x 118.800 um, class BLOCK, 136 signal pins, 2 supply pins, 12 obstructions
   readback: ogu_slice_ss.lib: library ogu_slice_ss, 1 cells, 138 pins, 8 buses, 207 timing arc sets
   readback: ogu_slice.v: 117169 cells (98577 of them fill, tap and end cells), 302031 pins, 19104 nets, 136 ports
   readback: ogu_slice_ss.spef: 19104 parasitic nets, 0 driven nets without parasitics
   check: handoff_readback PASS ogu_slice, 18 s
   readback: ogu_top.lef: macro ogu_top, 183.600 x 244.350 um, class BLOCK, 225 signal pins, 2 supply pins, 15 obstructions
   readback: ogu_top_ss.lib: library ogu_top_ss, 1 cells, 227 pins, 6 buses, 356 timing arc sets
   readback: ogu_top.v: 79388 cells (60635 of them fill, tap and end cells), 225086 pins, 18938 nets, 225 ports
   readback: ogu_top_ss.spef: 18938 parasitic nets, 0 driven nets without parasitics
   check: handoff_readback PASS ogu_top, 17 s

The TT and FF models and parasitics gave the same counts as SS.

Bad cases
---------

``make handoff-check-bad`` (34 s) cuts the slice's SS parasitics, TT model and abstract in half, drops the first net from
the FF parasitics, moves the core clock from 909 to 1000 ps in the func SS constraints, and gives the project's own bist
constraints as a hand-off file. Each failed:

.. code-block:: text

   [ERROR ODB-0292] LEF data from build/handoff/bad/views/ogu_slice/ogu_slice.lef is discarded due to errors
   [ERROR STA-0164] build/handoff/bad/views/ogu_slice/ogu_slice_tt.lib line 1685, syntax error
   [ERROR STA-1670] build/handoff/bad/views/ogu_slice/ogu_slice_ss.spef line 580689, syntax error
   readback: FAIL parasitics FF: 19103 nets in the file, 1 driven nets without, first {u_local_xbar.close_sent_q\[4\]$_SDFFE_PP0P_/QN}
   check: handoff_readback FAIL ogu_slice: 7 failures, first: abstract: ODB-0292
   check: handoff_sdc FAIL ogu_slice func SS: the hand-off views or constraints did not load
   check: handoff_sdc FAIL ogu_slice func SS: setup_wns differs by +91.000 ps; 7762 endpoint slacks changed, ...
   check: handoff_sdc FAIL ogu_slice bist SS: build/handoff/bad/sdc/ogu_slice_bist_SS.sdc sources a file or names the sign-off helper
   handoff-check-bad: every bad case failed as it must

Driving cells and the models
----------------------------

The slice's flow views (``flow/lib/abstract.tcl``) read the functional constraints and then call ``set_drive 0`` on every
input. In OpenSTA that leaves the driving cell in force: the slew and delay at ``upd0_valid`` stayed at 11.3 ps and
2.5 ps after it. The hand-off sessions therefore skip ``set_driving_cell`` while the constraints are read, and stop if any
input still has a slew. Against the flow's slice views, the SS hand-off models have setup arcs 14 to 18 ps larger and
hold arcs 16 to 19.5 ps smaller on ``clk``, and 7 to 9 ps and 9.5 to 11 ps on ``ring_clk``. The top was built and signed
off on the flow's views. Its own hand-off views are written on them too, and only its constraint check reads the slice's
hand-off models.

Open
----

* The clock-to-output arcs do not follow OpenSTA on the netlist. For ``chg_valid`` at SS and 1.44 fF the hand-off model
  gives 356.4 ps and the flow's model 353.7 ps, where the netlist with the same constraints gives 345.6 ps without a
  driving cell and 372.0 ps with the BUFx4. The models were not compared with flat timing at the top.
* The GDS is copied, not checked by make. Read once in KLayout, the top's file held four ``ogu_slice`` instances of a
  79.488 x 118.8 um cell with 200,306 shapes of its own.
* The constraints refer to registers of the netlist, so they serve block timing on the netlist and parasitics, not timing
  on the abstract and model.
* The comparison reads the project's figures from the session that wrote the hand-off file, not from a separate one.
* The netlist keeps fill and tap cells, which have no Liberty view. OpenSTA links them as black boxes with a warning.

Run handoff-2 on clean-7
------------------------

Run handoff-2 is ``make handoff`` in the checkout of run clean-7 (commit ``65063f4``), on that run's own build folder
after its sign-off, so the views come from a build made from empty. Make built only the hand-off steps, which took
494 seconds on the flow's 8 threads. Every view read back, and the hand-off SDC of every mode and corner gave the same
slack at every endpoint as the project's constraints:

.. code-block:: text

   readback: ogu_slice.lef: macro ogu_slice, 79.488 x 118.800 um, class BLOCK, 136 signal pins, 2 supply pins, 12 obstructions
   readback: ogu_slice_ss.spef: 18915 parasitic nets, 0 driven nets without parasitics
   check: handoff_readback PASS ogu_slice, 17 s
   check: handoff_sdc PASS ogu_slice check, 9 mode and corner runs
   readback: ogu_top.lef: macro ogu_top, 183.600 x 244.350 um, class BLOCK, 225 signal pins, 2 supply pins, 15 obstructions
   readback: ogu_top.v: 80244 cells (61950 of them fill, tap and end cells), 225505 pins, 18482 nets, 225 ports
   readback: ogu_top_ss.spef: 18482 parasitic nets, 0 driven nets without parasitics
   check: handoff_readback PASS ogu_top, 16 s
   check: handoff_sdc PASS ogu_top check, 9 mode and corner runs

``make handoff-check-bad`` was not run on clean-7; its last run is handoff-1's.

Run handoff-3 is ``make handoff handoff-check-bad THREADS=8`` on the build of clean-9 (runs/clean_rebuild_9.rst), in
the clean clone of commit ``92e1548``. It took 521 s. Every view was read back, the hand-off SDC gave the project's slack
at every endpoint in all 9 mode and corner runs of each level, and every bad case failed:

.. code-block:: text

   check: handoff_readback PASS ogu_slice, 16 s
   check: handoff_sdc PASS ogu_slice check, 9 mode and corner runs
   check: handoff_readback PASS ogu_top, 15 s
   check: handoff_sdc PASS ogu_top check, 9 mode and corner runs
   handoff-check-bad: readback of the broken views failed as it must
   handoff-check-bad: timing on the broken parasitics failed as it must
   handoff-check-bad: check of the changed constraints failed as it must
   handoff-check-bad: every bad case failed as it must
