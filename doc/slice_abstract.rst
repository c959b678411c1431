Cresset-OGU slice abstract and budgets
======================================

The bank slice ``ogu_slice`` is hardened once and placed four times in ``ogu_top``: ``u_slice0`` (north) and
``u_slice1`` (south) in the west column in R0, and ``u_slice2`` (north) and ``u_slice3`` (south) in the east column
mirrored about the vertical axis (MY). Each slice holds eight grid banks, the changed-cell list, its BIST controller and
its ring station. The outline is 79.488 x 118.800 um, and the slice uses M1 to M6 only. Every signal pin is on the
spine-facing edge, which is the east edge of the LEF view and therefore the west edge of the mirrored copies. Mirroring
about the vertical axis keeps every pin's height, so the spine sees the same pin order from both columns.

The figures in this document come from run clean-3 (``make signoff`` on commit ``990f890`` from an empty build folder).
The abstract is ``build/ogu_slice/ogu_slice.lef`` of that run, on which the top was built.

Pins
----

Every signal pin is a 0.240 x 0.024 um shape on M4, with its outer edge on the die edge (x = 79.488 um in the LEF view),
and the pins stand at a 0.384 um pitch in six groups centred at fixed fractions of the height. The supply pins are the
M6 straps, which run across the full width at a 4.32 um pitch. In the table, y is the centre of the pin, and the bits of
a bus are listed in their order from north to south, from the northernmost y in steps of 0.384 um. That order follows
the port objects and not the bit index, and it can change from one build to the next, so take the positions from the LEF
of the build that you use.

.. list-table:: Signal pins of ogu_slice, north to south (run clean-3)
   :header-rows: 1

   * - port
     - direction
     - layer
     - y (um)
     - bits from north
     - clock
     - outside, func and bist
     - outside, shift
   * - ring_clk
     - in
     - M4
     - 111.996
     -
     - ring_clk
     - clock
     - clock
   * - ring_rst_n
     - in
     - M4
     - 111.612
     -
     - none
     - 909 ps max
     - 909 ps max
   * - rst_n
     - in
     - M4
     - 111.228
     -
     - none
     - 909 ps max
     - 909 ps max
   * - slice_id[1:0]
     - in
     - M4
     - 110.844 to 110.460
     - 1 0
     - none
     - 909 ps max
     - 909 ps max
   * - slice_busy
     - out
     - M4
     - 110.076
     -
     - clk
     - 590.85 ps
     - 6.5 ns
   * - ring_in_valid
     - in
     - M4
     - 109.692
     -
     - ring_clk
     - 6.5 ns
     - 6.5 ns
   * - ring_in_data[15:0]
     - in
     - M4
     - 109.308 to 103.548
     - 9 5 12 15 3 4 0 10 7 8 13 11 1 2 6 14
     - ring_clk
     - 6.5 ns
     - 6.5 ns
   * - ring_out_valid
     - out
     - M4
     - 103.164
     -
     - ring_clk
     - 6.5 ns
     - 6.5 ns
   * - ring_out_data[15:0]
     - out
     - M4
     - 102.780 to 97.020
     - 4 10 5 11 1 6 2 14 15 0 9 12 7 3 8 13
     - ring_clk
     - 6.5 ns
     - 6.5 ns
   * - upd0_valid
     - in
     - M4
     - 69.372
     -
     - clk
     - 590.85 ps
     - 6.5 ns
   * - upd0_ready
     - out
     - M4
     - 68.988
     -
     - clk
     - 590.85 ps
     - 6.5 ns
   * - upd0_data[19:0]
     - in
     - M4
     - 68.604 to 61.308
     - 16 17 18 9 0 7 8 14 15 13 10 11 12 1 2 6 19 3 4 5
     - clk
     - 590.85 ps
     - 6.5 ns
   * - clk
     - in
     - M4
     - 59.388
     -
     - clk
     - clock
     - clock
   * - upd1_valid
     - in
     - M4
     - 57.468
     -
     - clk
     - 590.85 ps
     - 6.5 ns
   * - upd1_ready
     - out
     - M4
     - 57.084
     -
     - clk
     - 590.85 ps
     - 6.5 ns
   * - upd1_data[19:0]
     - in
     - M4
     - 56.700 to 49.404
     - 9 5 12 13 14 3 4 2 16 17 15 10 11 19 1 6 7 8 18 0
     - clk
     - 590.85 ps
     - 6.5 ns
   * - chg_valid
     - out
     - M4
     - 41.964
     -
     - clk
     - 590.85 ps
     - 6.5 ns
   * - chg_ready
     - in
     - M4
     - 41.580
     -
     - clk
     - 590.85 ps
     - 6.5 ns
   * - chg_data[31:0]
     - out
     - M4
     - 41.196 to 29.292
     - 20 21 22 19 1 15 16 17 26 27 28 18 23 0 12 13 31 3 4 14 2 30 6 7 11 8 9 10 24 25 29 5
     - clk
     - 590.85 ps
     - 6.5 ns
   * - scan_en
     - in
     - M4
     - 12.540
     -
     - clk
     - held at 0
     - 6.5 ns
   * - scan_in[7:0]
     - in
     - M4
     - 12.156 to 9.468
     - 2 3 4 6 7 5 0 1
     - clk, bit 7 ring_clk
     - 590.85 ps, bit 7 6.5 ns
     - 6.5 ns
   * - scan_out[7:0]
     - out
     - M4
     - 9.084 to 6.396
     - 6 7 4 3 5 0 1 2
     - clk, bit 7 ring_clk
     - 590.85 ps, bit 7 6.5 ns
     - 6.5 ns

Budgets
-------

The last two columns of the pin table give the delay allowed outside the slice in each mode, from
``constraints/ogu_slice_func.sdc``, ``ogu_slice_bist.sdc`` and ``ogu_slice_shift.sdc``. The top may take 65% of the
period outside the slice (590.85 ps of the 909 ps core period, 6.5 ns of a 10 ns period), and the slice keeps the other
35%, out of which comes the 27 ps setup uncertainty. Each delay is counted from the clock edge at the slice's reference
register, the register whose clock arrival is nearest the mean of the slice's registers (190.4 ps after the
slice's clk pin at SS). The hold side of every port is 0 ps. In the slice's own sign-off every input is driven by a
BUFx2_ASAP7_75t_R and every output drives 10 fF.

``slice_id`` is tied at the top and the resets are asynchronous at the pins, so these three are bounded to one core
period from the pin, like the crossings between the clocks, and have no hold check. ``scan_en`` is held at 0 in func and
bist, and the BIST select is held off in func and free in bist.

How the split was chosen
------------------------

The split rests on three points of the plan.

* Every slice port is registered inside the slice within a few gates. An output leaves a register through one buffer,
  and an input reaches its register or clock gate through a pin buffer and the lane's skid and load logic.
* The top drives and captures each slice port from a register near the slice edge, the mid-spine registers for the
  update lanes and the merge's hold registers for the changed cells.
* The mirrored copies see the same pin heights and the same distance to the spine centre, and the slice clock pin is at
  the same place on all four, so one budget serves both orientations.

The slice's side is therefore a short, fixed path, and 35% of the period (318.15 ps at the core clock) holds it with the
setup time and the 27 ps of uncertainty. The top gets the larger share because its side carries the spine wiring to
both columns and the repair that the top adds on it, and the top is built after the slice, whose side is fixed once it
is signed off.

Clean-3 shows how much of its share the slice uses. The slice's side of a port needs the 35% share less the
uncertainty less the port's slack in the slice's own timing (291.15 ps less the slack in func mode at SS). The slack of
each interface below comes from an OpenSTA session on the slice's sign-off netlist and SS parasitics with
``constraints/ogu_slice_func.sdc``.

.. list-table:: The slice's side of its ports, func at SS, slice alone (ps)
   :header-rows: 1

   * - interface
     - worst setup slack
     - slice's side needs
     - of its share
     - worst path
   * - update lanes, inputs
     - 46.0
     - 245.1
     - 77%
     - ``upd1_data[8]`` to ``head_data[28]$_DFF_P_/D``
   * - update lanes, upd0_ready and upd1_ready
     - 149.5
     - 141.6
     - 45%
     - ``upd1_ready$_SDFF_PN0_/QN`` to ``upd1_ready``
   * - changed cells, chg_ready
     - 21.2
     - 269.9
     - 85%
     - ``chg_ready`` to ``u_chg_list.u_out_gate.u_icg/ENA``
   * - changed cells, chg_valid and chg_data
     - 91.3
     - 199.8
     - 63%
     - ``chg_valid$_SDFFE_PP0P_/QN`` to ``chg_valid``
   * - slice_busy
     - 166.0
     - 125.1
     - 39%
     - ``slice_busy$_SDFF_PN1_/QN`` to ``slice_busy``
   * - ring inputs
     - 2940.4
     - 532.6
     - 15%
     - ``ring_in_data[11]`` to ``u_slice_regs.refused$_SDFFE_PN0P_/D``
   * - ring outputs
     - 3350.6
     - 122.4
     - 3%
     - ``ring_out_data[4]$_DFF_P_/QN`` to ``ring_out_data[4]``
   * - scan_in[6:0]
     - 79.7
     - 211.4
     - 66%
     - ``scan_in[6]`` to ``u_chg_list.buffer_tail_q[0]$_SDFFE_PP0P_/SI``
   * - scan_in[7]
     - 3330.7
     - 142.3
     - 4%
     - ``scan_in[7]`` to ``u_slice_regs.free_inc_staged[0]$_SDFFE_PN1P_/SI``
   * - scan_out[6:0]
     - 67.4
     - 223.7
     - 70%
     - ``g_bank[6].ram_wdata[9]$_DFF_P_/QN`` to ``scan_out[2]``
   * - scan_out[7]
     - 3283.4
     - 189.6
     - 5%
     - ``u_slice_regs.counter_copy[17]$_SDFF_PN0_/QN`` to ``scan_out[7]``

The slice's side of its inputs is the tighter one. Each input passes the pin buffer and the skid and load logic of its
lane or of the list output before its register or clock gate, so ``chg_ready`` uses 85% of the share and the update lane
inputs 77%. The outputs leave registers through one buffer and use at most 70%, on the clk scan chains, whose last flop
is a bank register some way from the pins. The ring and the ring_clk scan chain use less than a sixth of their 3.5 ns.
Where this session and the slice's sign-off report the same path, they agree within 0.2 ps (setup at SS 21.2 ps here
against 21.4 ps in sign-off).

Boundary timing of the four copies
----------------------------------

Flat timing reads the top's and the slice's sign-off netlists and parasitics, with the slice netlist under each of the
four instances and the top's constraints (``make flat-timing``, with the scripts ``flat_timing.sh``, ``flat_timing.tcl``
and ``flat_read.tcl``). The paths through each slice's ports, the clock pins aside, are split by copy and by interface.
The figures are the worst setup and hold slack of the paths through the ports of that copy.

Run clean-3 was stopped during the top's sign-off, after sign-off had written the netlists and parasitics of both
levels, so its own flat-timing step did not run. The figures below come from ``scripts/flat_timing.sh`` run on those
files of clean-3, on 2 threads, with the split by copy and interface that ``scripts/flat_timing.tcl`` now
prints. The bist mode gave the same figures as func at both corners.

.. list-table:: Worst slack through each copy's ports, func mode (ps)
   :header-rows: 1

   * - interface
     - copy
     - orientation
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - every port
     - u_slice0
     - R0, west north
     - +117.4
     - +77.7
     - +289.9
     - +39.5
   * - every port
     - u_slice1
     - R0, west south
     - +223.0
     - +31.1
     - +367.4
     - +0.1
   * - every port
     - u_slice2
     - MY, east north
     - +69.5
     - +80.7
     - +254.8
     - +35.4
   * - every port
     - u_slice3
     - MY, east south
     - +223.8
     - +33.0
     - +367.2
     - +3.2
   * - update lanes
     - u_slice0
     - R0, west north
     - +363.7
     - +77.7
     - +626.6
     - +49.9
   * - update lanes
     - u_slice1
     - R0, west south
     - +408.7
     - +42.2
     - +648.8
     - +19.8
   * - update lanes
     - u_slice2
     - MY, east north
     - +379.1
     - +80.7
     - +629.8
     - +52.4
   * - update lanes
     - u_slice3
     - MY, east south
     - +366.0
     - +48.2
     - +625.0
     - +26.4
   * - changed cells
     - u_slice0
     - R0, west north
     - +317.2
     - +95.6
     - +567.0
     - +41.3
   * - changed cells
     - u_slice1
     - R0, west south
     - +416.6
     - +31.1
     - +640.4
     - +0.1
   * - changed cells
     - u_slice2
     - MY, east north
     - +278.1
     - +84.1
     - +538.7
     - +35.4
   * - changed cells
     - u_slice3
     - MY, east south
     - +405.7
     - +33.0
     - +634.0
     - +3.2
   * - ring
     - u_slice0
     - R0, west north
     - +9207.7
     - +105.1
     - +9573.9
     - +39.5
   * - ring
     - u_slice1
     - R0, west south
     - +9207.7
     - +137.0
     - +9573.9
     - +66.0
   * - ring
     - u_slice2
     - MY, east north
     - +5789.5
     - +136.8
     - +5875.4
     - +70.4
   * - ring
     - u_slice3
     - MY, east south
     - +9191.9
     - +137.0
     - +9548.4
     - +66.0
   * - scan
     - u_slice0
     - R0, west north
     - +117.4
     - +142.2
     - +289.9
     - +81.4
   * - scan
     - u_slice1
     - R0, west south
     - +223.0
     - +54.9
     - +367.4
     - +19.6
   * - scan
     - u_slice2
     - MY, east north
     - +69.5
     - +137.6
     - +254.8
     - +85.2
   * - scan
     - u_slice3
     - MY, east south
     - +223.8
     - +54.2
     - +367.2
     - +19.2
   * - control
     - u_slice0
     - R0, west north
     - +340.4
     - +223.8
     - +573.0
     - +141.4
   * - control
     - u_slice1
     - R0, west south
     - +443.0
     - +148.3
     - +647.9
     - +88.5
   * - control
     - u_slice2
     - MY, east north
     - +348.8
     - +241.6
     - +575.0
     - +133.4
   * - control
     - u_slice3
     - MY, east south
     - +410.6
     - +150.9
     - +621.9
     - +76.4

Every copy holds setup and hold through its ports in both orientations at both corners. The worst setup is +69.5 ps at
SS on ``u_slice2`` (MY), from the top's ``scan_in[29]`` pin across the spine to the scan input of the list's tail
pointer, and the update lanes keep at least +363.7 ps. The worst hold is +0.1 ps at FF on ``u_slice1`` (R0), from
``chg_data[13]`` into the merge's entry register. The copies differ by position and not by orientation. The two south
copies, one in each orientation, have the thin hold on their changed-cell outputs at FF (+0.1 and +3.2 ps), against
+41.3 and +35.4 ps in the north. The merge's entry registers stand at the south end of the spine (y = 15 to 23 um in
clean-3), within about 30 um of the south copies' changed-cell pins and 130 to 150 um from the north ones. The flat run
as a whole failed hold at FF by 0.4 ps on two endpoints inside the top (``core_rst_n`` to the scan input of
``u_ray_in.main_data[33]``), the same path on which the top's sign-off failed, and on no path through a slice port.

.. code-block:: text

   check: flat_timing PASS func SS: setup 14.3 ps, hold 19.1 ps, 62 s (62 s)
   check: flat_timing FAIL func FF: hold WNS -0.4 ps, TNS -0.5 ps, 2 endpoints (61 s)
   flat_timing: path      0.1 ps  u_slice1/chg_data[13]$_DFF_P_/QN -> u_chg_merge.g_slice[1].entry_data[13]$_DFF_P_/D  (crosses u_slice1 > top)

Sign-off of the slice
---------------------

``signoff run signoff/ogu_slice.toml`` in run clean-3 gave the figures below. Each mode is timed at SS, TT and FF with
extracted parasitics, the 5% derates and the 10% macro derate.

The verdict was SIGNOFF FAIL, on the ``record`` check alone. The slice's aspect figure (``slice_aspect``, 1.4946),
a goal added at RTL freeze, is missing from ``runs/signoff.csv``, against which the check compares the run's figures.
The other 17 figures were within 2% of the file, and every other check passed (28 passed, 5 not applicable).

.. code-block:: text

   FAIL  record       17 of 18 items passed, 0 s
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): slice_aspect
   SIGNOFF FAIL ogu_slice (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table:: Worst slack of the slice alone (ps)
   :header-rows: 1

   * - mode
     - setup SS
     - hold SS
     - setup TT
     - hold TT
     - setup FF
     - hold FF
   * - func
     - +21.4
     - +27.7
     - +96.8
     - +17.5
     - +140.0
     - +9.7
   * - bist
     - +21.4
     - +27.7
     - +96.8
     - +17.5
     - +140.0
     - +9.7
   * - shift
     - +419.5
     - +27.7
     - +580.8
     - +17.5
     - +668.0
     - +9.7

The worst setup path in func and bist at SS is ``chg_ready`` to the list output clock gate
(``u_chg_list.u_out_gate.u_icg/ENA``), and the worst hold path at FF is ``u_slice_regs.counter_hold[4]`` to the scan
input of ``u_slice_regs.command_taken``.

.. list-table:: Other sign-off figures of the slice
   :header-rows: 1

   * - figure
     - value
     - limit
   * - mean clock arrival at the registers, clk at SS
     - 190.4 ps
     - 290 ps, the plan's share of the insertion limit
   * - clock skew (sign-off's clock_skew_ns)
     - 31.1 ps
     -
   * - port-register skew, clk at SS
     - 9.6 ps
     - 45.45 ps
   * - clock slew at TT
     - 42.0 ps
     - 60 ps
   * - static IR drop, VDD and VSS
     - 0.31% and 0.32%
     - 1.0%
   * - power on the workload run at TT
     - 31.1 mW, of which 26.0 mW macros
     -
   * - cells at synthesis, placed, registers
     - 15,199, 18,521, 3,315
     -
   * - die area
     - 9443.2 um2
     - 9,450 um2
   * - height over width
     - 1.4946
     - 1.48 to 1.52
   * - lines and branches covered
     - 99.7% and 99.6%
     - 90%
