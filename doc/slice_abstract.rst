Cresset-OGU slice abstract and budgets
======================================

The bank slice ``ogu_slice`` is hardened once and placed four times in ``ogu_top``: ``u_slice0`` (north) and
``u_slice1`` (south) in the west column in R0, and ``u_slice2`` (north) and ``u_slice3`` (south) in the east column
mirrored about the vertical axis (MY). Each slice holds eight grid banks, the changed-cell list, its BIST controller and
its ring station. The outline is 79.488 x 118.800 um, and the slice uses M1 to M6 only. Every signal pin is on the
spine-facing edge, which is the east edge of the LEF view and therefore the west edge of the mirrored copies. Mirroring
about the vertical axis keeps every pin's height, so the spine sees the same pin order from both columns.

The figures in this document are release 1.0's. They come from run clean-10, which rebuilt release 1.0's layout from an
empty build folder (``make signoff`` on commit ``ac01932``), and from the checks that name it, except where a table
names another run. The abstract is ``build/ogu_slice/ogu_slice.lef`` of that run, on which the top was built.

Pins
----

Every signal pin is a 0.240 x 0.024 um shape on M4, with its outer edge on the die edge (x = 79.488 um in the LEF view),
and the pins stand at a 0.384 um pitch in six groups centred at fixed fractions of the height. The supply pins are the
M6 straps, which run across the core width at a 4.32 um pitch. In the table, y is the centre of the pin. The bits of a
bus are placed in index order at that pitch, and the range of a bus runs from bit 0, the northernmost, to its highest
bit.

.. list-table:: Signal pins of ogu_slice, north to south (run clean-10)
   :header-rows: 1

   * - port
     - direction
     - layer
     - y (um)
     - clock
     - outside, func and bist
     - outside, shift
   * - ring_clk
     - in
     - M4
     - 111.996
     - ring_clk
     - clock
     - clock
   * - ring_rst_n
     - in
     - M4
     - 111.612
     - none
     - 909 ps max
     - 909 ps max
   * - rst_n
     - in
     - M4
     - 111.228
     - none
     - 909 ps max
     - 909 ps max
   * - slice_id[1:0]
     - in
     - M4
     - 110.844 to 110.460
     - none
     - 909 ps max
     - 909 ps max
   * - slice_busy
     - out
     - M4
     - 110.076
     - clk
     - 590.85 ps
     - 6.5 ns
   * - ring_in_valid
     - in
     - M4
     - 109.692
     - ring_clk
     - 6.5 ns
     - 6.5 ns
   * - ring_in_data[15:0]
     - in
     - M4
     - 109.308 to 103.548
     - ring_clk
     - 6.5 ns
     - 6.5 ns
   * - ring_out_valid
     - out
     - M4
     - 103.164
     - ring_clk
     - 6.5 ns
     - 6.5 ns
   * - ring_out_data[15:0]
     - out
     - M4
     - 102.780 to 97.020
     - ring_clk
     - 6.5 ns
     - 6.5 ns
   * - upd0_valid
     - in
     - M4
     - 69.372
     - clk
     - 590.85 ps
     - 6.5 ns
   * - upd0_ready
     - out
     - M4
     - 68.988
     - clk
     - 590.85 ps
     - 6.5 ns
   * - upd0_data[19:0]
     - in
     - M4
     - 68.604 to 61.308
     - clk
     - 590.85 ps
     - 6.5 ns
   * - clk
     - in
     - M4
     - 59.388
     - clk
     - clock
     - clock
   * - upd1_valid
     - in
     - M4
     - 57.468
     - clk
     - 590.85 ps
     - 6.5 ns
   * - upd1_ready
     - out
     - M4
     - 57.084
     - clk
     - 590.85 ps
     - 6.5 ns
   * - upd1_data[19:0]
     - in
     - M4
     - 56.700 to 49.404
     - clk
     - 590.85 ps
     - 6.5 ns
   * - chg_valid
     - out
     - M4
     - 41.964
     - clk
     - 590.85 ps
     - 6.5 ns
   * - chg_ready
     - in
     - M4
     - 41.580
     - clk
     - 590.85 ps
     - 6.5 ns
   * - chg_data[31:0]
     - out
     - M4
     - 41.196 to 29.292
     - clk
     - 590.85 ps
     - 6.5 ns
   * - scan_en
     - in
     - M4
     - 12.540
     - clk
     - held at 0
     - 6.5 ns
   * - scan_in[7:0]
     - in
     - M4
     - 12.156 to 9.468
     - clk, bit 7 ring_clk
     - 590.85 ps, bit 7 6.5 ns
     - 6.5 ns
   * - scan_out[7:0]
     - out
     - M4
     - 9.084 to 6.396
     - clk, bit 7 ring_clk
     - 590.85 ps, bit 7 6.5 ns
     - 6.5 ns

Budgets
-------

The last two columns of the pin table give the delay allowed outside the slice in each mode, from
``constraints/ogu_slice_func.sdc``, ``ogu_slice_bist.sdc`` and ``ogu_slice_shift.sdc``. The top may take 65% of the
period outside the slice (590.85 ps of the 909 ps core period, 6.5 ns of a 10 ns period), and the slice keeps the other
35%, out of which comes the 27 ps setup uncertainty. Each delay is counted from the clock edge at the slice's reference
register, the register whose clock arrival is nearest the mean of the slice's registers (the mean is 187.4 ps after the
slice's clk pin at SS in clean-10). The hold side of every port is 0 ps. In the slice's own sign-off every input is
driven by a BUFx2_ASAP7_75t_R and every output drives 10 fF.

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

The slice's side of a port needs the 35% share less the uncertainty less the port's slack in the slice's own timing
(291.15 ps less the slack in func mode at SS). The slack of each interface below comes from an OpenSTA session on the
slice's sign-off netlist and SS parasitics of run clean-7, an earlier build of the same RTL whose cells were placed with
mirroring, in a separate build folder, with ``constraints/ogu_slice_func.sdc``. The session was not repeated on
clean-10, so the table shows how much of its share the slice used in clean-7.

.. list-table:: The slice's side of its ports, func at SS, slice alone, run clean-7 (ps)
   :header-rows: 1

   * - interface
     - worst setup slack
     - slice's side needs
     - of its share
     - worst path
   * - update lanes, inputs
     - 36.2
     - 254.9
     - 80%
     - ``upd0_valid`` to ``u_slice_in.g_lane[0].u_head_gate.u_icg/ENA``
   * - update lanes, upd0_ready and upd1_ready
     - 146.6
     - 144.6
     - 45%
     - ``upd1_ready$_SDFF_PN0_/QN`` to ``upd1_ready``
   * - changed cells, chg_ready
     - 39.9
     - 251.3
     - 79%
     - ``chg_ready`` to ``chg_data[31]$_SDFF_PP0_/D``
   * - changed cells, chg_valid and chg_data
     - 117.5
     - 173.7
     - 55%
     - ``chg_data[12]$_DFF_P_/QN`` to ``chg_data[12]``
   * - slice_busy
     - 156.2
     - 134.9
     - 42%
     - ``slice_busy$_SDFF_PN1_/QN`` to ``slice_busy``
   * - ring inputs
     - 2966.9
     - 506.1
     - 14%
     - ``ring_in_valid`` to ``u_slice_regs.command_bist$_SDFFE_PN0P_/D``
   * - ring outputs
     - 3350.5
     - 122.5
     - 4%
     - ``ring_out_data[13]$_DFF_P_/QN`` to ``ring_out_data[13]``
   * - scan_in[6:0]
     - 105.0
     - 186.2
     - 59%
     - ``scan_in[6]`` to ``u_mbist.candidate_data[2]$_DFF_P_/SI``
   * - scan_in[7]
     - 3339.5
     - 133.5
     - 4%
     - ``scan_in[7]`` to ``u_slice_regs.result_bit[0]$_SDFF_PP0_/SI``
   * - scan_out[6:0]
     - 72.2
     - 218.9
     - 69%
     - ``g_bank[5].ram_wdata[2]$_DFF_P_/QN`` to ``scan_out[1]``
   * - scan_out[7]
     - 3259.0
     - 214.0
     - 6%
     - ``u_slice_regs.result_addr[0]$_SDFF_PP0_/QN`` to ``scan_out[7]``

The slice's side of its inputs is the tighter one. The update lane inputs reach the lane's head clock gate through the
pin buffer and the lane's load logic and use 80% of the share, and ``chg_ready`` reaches the registers of the chg port
and uses 79%. The outputs leave registers through one buffer and use at most 69%, on the clk scan chains, whose last
flop is a bank register some way from the pins. The ring and the ring_clk scan chain use less than a sixth of their
3.5 ns. This session and clean-7's sign-off of the slice agree on the worst setup at SS (10.5 ps in both), and the output to
``scan_out[1]`` differs by 1.1 ps (72.2 ps here against 71.1 ps in sign-off).

Boundary timing of the four copies
----------------------------------

Flat timing reads the top's and the slice's sign-off netlists and parasitics, with the slice netlist under each of the
four instances and the top's constraints (``make flat-timing``, with the scripts ``flat_timing.sh``, ``flat_timing.tcl``
and ``flat_read.tcl``). The paths through each slice's ports, the clock pins aside, are split by copy and by interface.
The figures are the worst setup and hold slack of the paths through the ports of that copy.

The figures below are the ``make flat-timing`` step of run clean-10, on the netlists and parasitics that the two
sign-off runs wrote. The bist mode gave the same figures as func at both corners.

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
     - +141.3
     - +115.4
     - +306.0
     - +47.6
   * - every port
     - u_slice1
     - R0, west south
     - +273.1
     - +42.0
     - +391.5
     - +13.7
   * - every port
     - u_slice2
     - MY, east north
     - +104.8
     - +114.1
     - +265.0
     - +49.9
   * - every port
     - u_slice3
     - MY, east south
     - +271.9
     - +45.0
     - +395.2
     - +14.3
   * - update lanes
     - u_slice0
     - R0, west north
     - +362.2
     - +115.4
     - +618.3
     - +53.6
   * - update lanes
     - u_slice1
     - R0, west south
     - +364.2
     - +82.4
     - +623.3
     - +42.5
   * - update lanes
     - u_slice2
     - MY, east north
     - +357.1
     - +117.3
     - +625.9
     - +49.9
   * - update lanes
     - u_slice3
     - MY, east south
     - +404.8
     - +83.6
     - +637.8
     - +42.3
   * - changed cells
     - u_slice0
     - R0, west north
     - +339.7
     - +115.4
     - +570.4
     - +64.4
   * - changed cells
     - u_slice1
     - R0, west south
     - +443.2
     - +42.0
     - +658.4
     - +13.7
   * - changed cells
     - u_slice2
     - MY, east north
     - +303.9
     - +120.4
     - +548.0
     - +63.4
   * - changed cells
     - u_slice3
     - MY, east south
     - +396.2
     - +45.0
     - +648.3
     - +14.3
   * - ring
     - u_slice0
     - R0, west north
     - +9246.2
     - +116.3
     - +9607.4
     - +47.6
   * - ring
     - u_slice1
     - R0, west south
     - +9246.2
     - +141.3
     - +9607.4
     - +68.3
   * - ring
     - u_slice2
     - MY, east north
     - +5810.8
     - +114.1
     - +5887.4
     - +59.2
   * - ring
     - u_slice3
     - MY, east south
     - +9187.0
     - +141.3
     - +9564.0
     - +68.3
   * - scan
     - u_slice0
     - R0, west north
     - +141.3
     - +141.5
     - +306.0
     - +72.3
   * - scan
     - u_slice1
     - R0, west south
     - +273.1
     - +55.3
     - +391.5
     - +20.8
   * - scan
     - u_slice2
     - MY, east north
     - +104.8
     - +118.3
     - +265.0
     - +60.9
   * - scan
     - u_slice3
     - MY, east south
     - +271.9
     - +50.2
     - +395.2
     - +17.4
   * - control
     - u_slice0
     - R0, west north
     - +281.7
     - +248.0
     - +545.0
     - +146.6
   * - control
     - u_slice1
     - R0, west south
     - +373.3
     - +179.2
     - +614.4
     - +97.7
   * - control
     - u_slice2
     - MY, east north
     - +301.1
     - +250.2
     - +540.2
     - +141.8
   * - control
     - u_slice3
     - MY, east south
     - +344.9
     - +225.6
     - +581.7
     - +114.9

Every copy holds setup and hold through its ports in both orientations at both corners. The worst setup is +104.8 ps at
SS on ``u_slice2`` (MY), from the top's ``scan_in[29]`` pin across the spine to the scan input of the slice's BIST
compare register, and the update lanes keep at least +357.1 ps. The worst hold is +13.7 ps at FF on ``u_slice1`` (R0),
from ``chg_data[28]`` into the merge's entry register. The copies differ by position and not by orientation. The two
south copies, one in each orientation, have the thinner hold on their changed-cell outputs at FF (+13.7 and +14.3 ps),
against +64.4 and +63.4 ps in the north. The merge's entry registers stand at the south end of the spine (y = 4.9 to
25.7 um in clean-10), within about 40 um of the south copies' changed-cell pins and 130 to 160 um from the north ones.
Flat timing passed in every mode at both corners. The slice's timing models are kinder than flat timing at every
interface, as *Cresset-OGU integration notes* describe under Slice timing views and flat timing, so take the timing
through the slice ports from flat timing.

.. code-block:: text

   check: flat_timing PASS func SS: setup 11.5 ps, hold 27.2 ps, 67 s
   check: flat_timing PASS func FF: setup 265.0 ps, hold 8.8 ps, 64 s
   flat_timing: path     13.7 ps  u_slice1/chg_data[28]$_DFF_P_/QN -> u_chg_merge.g_slice[1].entry_data[28]$_DFF_P_/D  (crosses u_slice1 > top)

Sign-off of the slice
---------------------

``signoff run signoff/ogu_slice.toml`` in run clean-10 gave the figures below. Each mode is timed at SS, TT and FF with
extracted parasitics, the 5% derates and the 10% macro derate. Every check passed:

.. code-block:: text

   PASS  slack        54 of 54 items passed, 85 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ogu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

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
     - +11.5
     - +25.6
     - +114.4
     - +16.7
     - +156.5
     - +8.8
   * - bist
     - +11.5
     - +25.6
     - +114.4
     - +16.7
     - +156.5
     - +8.8
   * - shift
     - +517.8
     - +25.6
     - +643.0
     - +16.7
     - +706.1
     - +8.8

The worst setup path in func and bist at SS runs from the read data of a grid macro to the BIST compare register
(``g_bank[0].u_grid_ram.u_macro/rdata_out[22]`` to ``u_mbist.candidate_data[6]``), so it rests on the macro's typical
view under the 10% derate. The worst hold path at FF is ``scan_in[2]`` to the scan input of
``g_bank[5].u_bank.g_record[4].entry[11]``.

.. list-table:: Other sign-off figures of the slice
   :header-rows: 1

   * - figure
     - value
     - limit
   * - mean clock arrival at the registers, clk at SS
     - 187.4 ps
     - 290 ps, the plan's share of the insertion limit
   * - clock skew (sign-off's clock_skew_ns)
     - 28.1 ps
     -
   * - port-register skew, clk at SS
     - 13.3 ps
     - 45.45 ps
   * - clock slew at TT
     - 43.6 ps
     - 60 ps
   * - static IR drop, VDD and VSS
     - 0.33% and 0.61%
     - 1.0%
   * - power on the workload run at TT
     - 31.1 mW, of which 26.0 mW macros
     -
   * - cells at synthesis, placed, registers
     - 14,894, 18,351, 3,316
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

The 1.2 GHz grade
-----------------

The grade's slice (``build/grade/ogu_slice``, run grade-1) has release 1.1's outline and the same pins: all 138 pin
shapes and the die area of its final database equal those of release 1.1's final slice, by the check of
``scripts/check_pins.tcl`` run on the two slice databases. Its budgets are the same shares of the 0.833 ns period: the
top may take 541.45 ps outside the slice in func and bist, and the slice keeps 291.55 ps, 264.55 ps after the setup
uncertainty. Scan shift and the ring keep their 6.5 ns. In the grade's sign-off (``ogu_slice_1200``) every port met its
budget, with the slice's worst setup slack +10.5 ps at SS and worst hold slack +10.2 ps at FF.

The grade's top is built on the slice's flow models, written as for release 1.1. Paths through the slice pins are
signed off by flat timing on both levels' sign-off files, which passed in all six mode and corner runs (worst setup
+10.5 ps at SS, worst hold +9.3 ps at FF). The models bounded by flat timing that the integration notes describe are
built for the grade's hand-off; the top was not rebuilt on them.
