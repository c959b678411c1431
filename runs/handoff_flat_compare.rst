Timing views against flat timing, release 1.1
=============================================

Run handoff-5 compared the timing views of release 1.1 with flat timing on both levels, and built views bounded by flat
timing for the 1.2 GHz grade on the same build. The build folder held copies of clean-11's final databases of both
levels, the slice's flow views, the top's hand-off Liberty and the top's sign-off constraints as written, with links to
the sign-off netlists and parasitics. Every session ran on 4 threads, one at a time. The commands, each with ``BUILD``
set to that folder:

.. code-block:: text

   make handoff-compare-flat
   make grade-handoff-bound grade-slice-views-bound
   make handoff-compare-flat COMPARE_VIEWS=<folder>/handoff_bound/ogu_top
   make slice-views-compare-flat
   make slice-views-compare-flat SLICE_COMPARE_VIEWS=<folder>/handoff_bound/ogu_slice
   make view-compare-bad

The top's Liberty
-----------------

``scripts/port_timing.tcl`` measures the setup and hold of every input and the latest and earliest arrival at every
output of the ray, changed-cell, ring and scan ports, per edge, under the constraints' drivers and loads, once flat and
once on the view in a socket with the 5% derates on its delay arcs. A flat session took 96 to 162 s, a view session 8 s.
Release 1.1's views failed in all six mode and corner runs, with the same figures in func, shift and bist:

.. code-block:: text

   check: view_compare FAIL ogu_top func SS: ray setup kinder by 25.2 ps at ray_data[6] rise; ray hold kinder by 23.4 ps
   at ray_valid fall; ray early kinder by 170.6 ps at ray_ready fall; chg setup kinder by 18.0 ps at chg_ready fall; ...
   scan setup kinder by 89.6 ps at scan_in[29] rise; scan hold kinder by 32.4 ps at scan_in[30] fall; ...
   check: view_compare FAIL ogu_top shift SS: ... 4 flat figures missing in the view, first scan_en fall against clk hold

The input checks lack the 5% derates and were written for an ideal clock and input edge. Each output has one table,
which also serves the early paths, and the earliest path of ``ray_ready`` leaves another register than the latest one,
170.6 ps sooner. The scan inputs into the slices rest on the slice models' checks, which are kinder still (below). In
shift mode the view has no arc on ``scan_en``. The late arrivals were 15 to 19 ps stricter than flat timing, since the
socket derates delays that the model writes underated, except on ``scan_out[14]`` (3.4 ps kinder) and
``ring_out_data[10]`` (0.7 ps).

Three findings changed the bounded views before they passed:

* With a margin of 0.5 ps on every figure, the early arrivals at FF were up to 2.7 ps kinder (``chg_data[0]``,
  ``scan_out[0]``, ``ray_ready``). The flat session measures from an ideal edge at the clock port, and flat timing under
  the constraints' BUFx4 put 10.5 ps ahead of the early arrival of ``chg_data[0]`` at FF. The socket times the same BUFx4
  into the view's lumped clock pin capacitance, 13.7 ps. The early arrivals now keep 4 ps (``BOUND_EARLY_MARGIN``).
* The first input slew bound, 130 ps, rested on the port's slew property, which read 128.0 ps at ``scan_in[30]``. The
  slew at the pin under its BUFx2 is 170.3 ps. The boundary check of the measurement now reads the pin, and the bound is
  175 ps. At 100 ps the check fails (``make view-compare-bad``).
* The first slice bounds, 40 ps of clock slew and 1 to 17 fF, came from the changed-cell port alone. The models passed,
  but the top presents 51.4 ps at the ``ring_clk`` pin of ``u_slice0``, 33.6 fF on ``ring_out_data[11]`` of
  ``u_slice3`` and 0.8 fF on ``scan_out[3]``. The bounds are now 55 ps, 420 ps and 0.5 to 35 fF, and the slice
  comparison fails where the top leaves the bounds named in a model's comment.

.. list-table:: View less flat at the top's ports, worst of each group over the three modes (ps, positive is kinder)
   :header-rows: 1

   * - ports
     - figure
     - release 1.1, SS
     - release 1.1, FF
     - bounded, SS
     - bounded, FF
   * - ray
     - setup, hold
     - +25.2, +23.4
     - +18.8, +7.8
     - -41.1, -16.6
     - -17.7, -14.4
   * - ray
     - late, early
     - -18.5, +170.6
     - -15.6, +100.7
     - -37.9, -8.7
     - -25.9, -1.1
   * - changed cells
     - setup, hold
     - +18.1, +25.7
     - +15.7, +8.6
     - -44.5, -16.9
     - -18.9, -15.2
   * - changed cells
     - late, early
     - -16.6, +92.4
     - -14.8, +49.8
     - -36.0, -7.9
     - -24.7, -0.8
   * - ring
     - setup, hold
     - +26.4, +24.0
     - +17.2, +9.8
     - -48.4, -14.6
     - -23.0, -13.5
   * - ring
     - late, early
     - +0.7, +18.4
     - -2.0, +10.2
     - -18.5, -10.7
     - -12.2, -4.2
   * - scan
     - setup, hold
     - +89.6, +32.4
     - +59.4, +22.7
     - -18.6, -10.0
     - -9.2, -3.3
   * - scan
     - late, early
     - +3.4, +51.8
     - -0.9, +31.1
     - -15.8, -4.7
     - -11.1, -0.8

The bounded views cost up to 52 ps of setup (``ring_in_data``), 39 ps of hold, 52 ps of late and 13 ps of early arrival
(``scan``) at SS. How much of that each bound adds was not measured. Read without the early view, the late view gave
early arrivals up to 188.2 ps later than flat timing at SS (``ray_ready``) and 110.1 ps at FF, and no other figure was
kinder.

The slice's models
------------------

``scripts/slice_pin_slack.tcl`` times the top on the slice's models and flat, and takes the worst setup and hold slack
through each signal pin of the four copies. A flat session took about 4.5 minutes. The flow's models of release 1.1 were
kinder at every interface, and in shift mode had no arc on ``scan_en`` (8 flat figures missing). The changed-cell
figures repeat those found on release 1.0 (+35.7 ps of setup at ``chg_ready``, +10.2 ps of hold at the outputs).

.. list-table:: Model slack less flat slack through the slice pins, worst of each interface (ps, positive is kinder)
   :header-rows: 1

   * - interface
     - flow's models, SS
     - flow's models, FF
     - bounded, SS
     - bounded, FF
   * - update lanes, setup and hold
     - +62.8, +18.2
     - +28.7, +8.9
     - -27.9, -10.4
     - -15.5, -6.9
   * - changed cells, setup and hold
     - +35.7, +10.2
     - +33.6, +5.7
     - -13.8, -11.1
     - -11.4, -6.7
   * - ring, setup and hold
     - +91.5, +19.2
     - +54.6, +11.6
     - -29.2, -5.4
     - -14.0, -3.7
   * - scan, setup and hold
     - +74.0, +19.1
     - +45.7, +10.4
     - -19.3, -6.2
     - -14.7, -5.2
   * - slice_busy, setup and hold
     - +10.2, +4.8
     - +5.3, +3.3
     - -28.7, -11.3
     - -16.5, -6.8

Read without the early models, the bounded late models gave up to 68.2 ps more hold slack than flat timing through the
slice outputs at SS (``scan_out[1]`` of ``u_slice1``, 47.5 ps at ``chg_valid``) and 35.6 ps at FF, and their setup
stayed bounded.

``make view-compare-bad`` failed on every damaged case as required:

.. code-block:: text

   check: view_compare FAIL ogu_top func SS: ray setup kinder by 58.3 ps at ray_data[5] rise; chg early kinder by 10.4 ps
   at chg_valid rise; 2 flat figures missing in the view, first chg_ready fall against clk setup (-31.1 ps flat)
   check: view_compare FAIL ogu_top func FF: the view could not be timed, exit status 1
   check: slice_pins FAIL model func SS: clock slew 51.4 ps at u_slice0/ring_clk lies outside the bound of the views
   (40 ps); output load, most 33.6 fF at u_slice3/ring_out_data[11] lies outside the bound of the views (17 fF)
   check: port_timing FAIL func SS: the input slew scan_in[30] reaches 170.3 ps, over the bound of 100 ps
   view-compare-bad: every bad case failed as it must

Not checked
-----------

The resets and the slice number are left out at both levels. Through ``rst_n`` of ``u_slice3`` the flow's models gave
175.2 ps more slack than flat timing at SS and the bounded ones 186.6 ps. No bounded view of the top was built at TT,
where flat timing does not run, and the slice's TT models were built but not compared. The views were compared only at
the constraints' loads and drivers. The grade's own build was not run, and its bounds must be checked on its top. Some
flat figures were kept across later edits that do not change them: the slice pins across the boundary report of the
model side and the constraint folder of ``flat_read.tcl``, the top's ports under the constraints across the removal of
an unused variable, and the slice's bound figures across that and the pin slew read by the measurement's own boundary
check.
