Cresset-OGU ring registers
==========================

The register ring is a 16-bit flit ring clocked by ``ring_clk`` at 100 MHz. It passes through the top station, then the
stations of slices 0, 1, 3 and 2, and returns to the top's ``ring_out`` port. Every station forwards one flit per ring
cycle through one register, so a flit takes six ring cycles from ``ring_in`` to ``ring_out``.

Frames
------

A frame is two flits on consecutive ring cycles with ``ring_in_valid`` high on both: a header and a data flit. A valid
flit that follows a header is always data, and the first valid flit after an idle cycle is a header. Each station keeps
this alternation while it is in reset, and drops the data flit of a header that it dropped in reset, so a frame that
meets the end of a ring reset is dropped whole and never leaves a stray flit behind. The first cycles after
``ring_rst_n`` rises are described in *Cresset-OGU interface*, under First accesses after a reset. Flits with valid low
are idle and are forwarded unchanged.

.. list-table:: Header flit
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 15
     - W
     - 1 for a write, 0 for a read
   * - 14
     - A
     - set by the station that took the frame; you send 0
   * - 13
     - E
     - set with A when the access was refused or the address is not mapped; you send 0
   * - 12:10
     - station
     - 0 for the top, 4 + slice number for a slice (4 to 7)
   * - 9:0
     - address
     - register address in the station

A station takes a header whose station field matches its own and whose A bit is 0. For a read it replaces the data flit
with the register value (0 when E is set). For a write it stores the data flit, unless it sets E. A frame that returns
with A at 0 named a station that does not exist.

Top station
-----------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x000
     - ID
     - read only
     - 0x4F10 + NUM_WALKERS
     - bits 15:8 block identity (0x4F), bits 7:4 revision (1), bits 3:0 NUM_WALKERS, so 0x4F18 with eight walkers
   * - 0x001
     - CONTROL
     - read/write, core side
     - 0x0000
     - bit 0 RAY_ENABLE (the ray port takes rays only while it is 1), bit 1 CLEAR_COUNTERS (write 1 to clear the top
       station's counters and SCAN_REUSE, reads 0)
   * - 0x002
     - STATUS
     - read only
     -
     - bit 0 CORE_BUSY, bit 1 SCAN_OPEN, bit 2 SCAN_REUSE (sticky), bit 3 REFUSED (the last core-side write was refused)
   * - 0x003
     - RAYS_ACCEPTED
     - read only
     - 0
     - rays taken at the ray port, modulo 2^16
   * - 0x004
     - RAYS_DROPPED
     - read only
     - 0
     - rays dropped by the descriptor check or the scan-number rule
   * - 0x005
     - UPDATES_EMITTED
     - read only
     - 0
     - cell updates emitted by the walkers, low 16 bits
   * - 0x006
     - UPDATES_FILTERED
     - read only
     - 0
     - updates dropped by the duplicate filter
   * - 0x007
     - RECORDS_OUT
     - read only
     - 0
     - records taken at the chg port
   * - 0x008
     - SCANS_CLOSED
     - read only
     - 0
     - scans closed, each counted once every walker and the spine have drained the scan

Slice stations
--------------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x000
     - ID
     - read only
     - 0x5300 + slice number
     - slice identity
   * - 0x001
     - HIT_INC
     - read/write, staged
     - 0x0009
     - bits 7:0, signed increment for a hit
   * - 0x002
     - FREE_INC
     - read/write, staged
     - 0x00FE
     - bits 7:0, signed increment for a free (-2)
   * - 0x003
     - THRESHOLD
     - read/write, staged
     - 0x0010
     - bits 7:0, signed; a cell is occupied when L > THRESHOLD
   * - 0x004
     - COMMAND
     - write, core side
     - reads 0
     - 1 CLEAR, 2 BIST; any other value is ignored and sets STATUS.REFUSED
   * - 0x005
     - STATUS
     - read only
     -
     - bit 0 BUSY, bit 1 DRAINED (the slice's lanes, bank queues, pipelines, close sweep and list are empty), bit 2
       BIST_DONE, bit 3 BIST_FAIL, bit 4 REFUSED (the last COMMAND write was refused or held a value other than 1 or 2,
       and a COMMAND that is taken clears it)
   * - 0x006
     - BIST_ADDR
     - read only
     - 0
     - bits 15:12 failing macro (0 to 7 grid bank, 8 list), bits 6:0 failing row
   * - 0x007
     - BIST_BIT
     - read only
     - 0
     - bits 5:0 failing bit
   * - 0x008
     - UPDATES_IN
     - read only
     - 0
     - updates taken on both lanes since the last core reset, closes not counted, modulo 2^16
   * - 0x009
     - RECORDS_OUT
     - read only
     - 0
     - records sent by this slice since the last core reset (a CLEAR or BIST restarts seq but not this count)

Writes to a read-only register, and accesses to an address not in the map, return with E set.

The reset column gives the value after a ring reset. Staged registers take effect at the next grid clear, as
*Cresset-OGU specification* describes under Configuration. The slice's active configuration has no reset of its own and
is loaded from the staged registers at the end of every core reset, so after both resets it holds the defaults above
unless you wrote the staged registers before that load.

CONTROL is held on the ring side, and a read returns that ring-side value. The core keeps its own copy of RAY_ENABLE,
which is 0 during a core reset. The core loads the copy from the ring-side value at the end of every core reset, and
again at every CONTROL write that is not refused. A ring reset alone sets the ring-side value to 0 and leaves the core's
copy as it was. Until the next CONTROL write or core reset, CONTROL can therefore read 0 while rays are still being
taken. After both resets no ray is taken until you write CONTROL with RAY_ENABLE set. The start-up sequence is given in
*Cresset-OGU interface*, under Start-up.

Core-side writes
----------------

A write to CONTROL or COMMAND crosses into the ``clk`` domain by a four-phase handshake, with the data held on the ring
side. The top station refuses a CONTROL write while its STATUS.CORE_BUSY is 1, which is during a core reset and the
loads that follow it, and while any slice is busy with a command. A slice station refuses a COMMAND write while that
slice's STATUS.BUSY is 1 or its STATUS.DRAINED is 0. Either station refuses such a write while its previous handshake
has not finished. Two core-side writes to one station whose headers are at least 10 ring cycles apart are never refused
for the handshake (8 cycles is the typical minimum, and the two extra cycles cover one extra synchronizer cycle on each
side). STATUS.BUSY shows a taken COMMAND from the fourth ring cycle after the COMMAND's header until the command is
done, so poll it only after the COMMAND's reply has returned, and wait for it to fall before the next COMMAND. The
decision to refuse is taken when the header passes, before the data flit arrives, so a COMMAND value other than 1 or 2
cannot set E and is reported in STATUS.REFUSED instead. Counters and status cross the other way through a snapshot loop,
so a counter read is at most 10 ring cycles old. The copies are not refreshed while the core is in reset, so a counter
read returns the last count from before a core reset until the first snapshot after it.

Reset values in the netlist
---------------------------

Release 1.1 is made by an ECO on the release 1.0 netlist. Each bit of HIT_INC, FREE_INC, THRESHOLD and the ring-side
RAY_ENABLE whose reset value changed gets an AND or OR gate in front of its flop's data pin, driven by the station's
synchronized ring reset. The reset values in the tables are therefore loaded at a ``ring_clk`` edge with the
synchronized reset low, as in the RTL. The flops, the scan chains and their order are those of release 1.0, because the
ECO neither adds a flop nor restitches. A scan load can put any value into these flops, because shift does not use the
data pin, so the reset values hold only after a ring reset with ``scan_en`` at 0.

Release 1.2 is made by an ECO on the release 1.1 netlist, and release 2.2 by the same change on the 1.2 GHz grade's.
Each slice gets 15 gates and the top 4. They OR the new terms into the data pins of three flops of the slice station
(the configuration request, the taken header's error bit and bit 13 of the outgoing flit) and of one flop of the top
station (the pending CONTROL request). The slice's gates decode the header again from ``ring_in``, and the ID keeps revision 1.

The ID is not held in flops. In the release 1.1 netlist its revision bit (bit 4) is added by gates in front of bit 4 of
the top station's outgoing flit register, and is set only in the data flit that answers a read of address 0x000. The ID
can therefore be checked only through a ring read, and no scan flop holds it.

Results
-------

The ring is exercised by the top testbench (``tb/ogu_tb.sv``) through the top's ring ports, and by the unit bench
``tests/unit/ogu_ring_tb.sv`` on the two station types alone. The results are from run clean-10, which rebuilt release
1.0's layout from an empty build folder (``make signoff`` on commit ``ac01932``).

.. list-table::
   :header-rows: 1

   * - bench run
     - what it covers
     - result
   * - ``test=ring``
     - register access on every station, staged configuration before and after CLEAR, counters, a slice CLEAR
     - pass
   * - ``test=resets,seed=3``
     - each reset alone and both together, a core reset from a random start state, a ray offered during a core reset,
       resets across a COMMAND handshake
     - pass
   * - ``test=reset_edge``
     - an ID read or a HIT_INC write, and a CONTROL write, in each of the first 8 ring cycles after each reset alone and
       both together, a COMMAND write in the first cycle, a frame in ring cycle 3 with a read right behind it, and a ray
       offered in the first clk cycle
     - pass (the read behind the frame in cycle 3 returned 0x5000 0x5300)
   * - ``test=bist``
     - BIST started and read back on every slice, a BIST command refused while records wait
     - pass
   * - every run above, on the slice's synthesized and final netlists
     - the same, with the netlist as ``u_slice0``, from four start states
     - pass (sign-off's gatesim check)
   * - ``tests/unit/ogu_ring_tb.sv``
     - both station types alone: registers, status, counters, CLEAR and BIST commands, refusal and write spacing, each
       reset alone, resets across handshakes, an access right after a reset
     - pass, 1,977 checks, 0 errors, and the least spacing never refused was 8 ring cycles

The bench runs are those of the slice's and the top's sign-off in clean-10, which both passed the bench check, and the
unit bench is the ``make unit`` step of the same run. All of these results are of release 1.0, with its reset values
and ID. No run of release 1.1 is recorded here.

Revision history
----------------

.. list-table::
   :header-rows: 1

   * - release
     - register map
   * - 1.2 and 2.2
     - A staged write is refused from the cycle in which a configuration load is due, and the load's request no longer
       waits for a cycle with no frame of the station in flight. The map and the reset values are those of release 1.1.
   * - 1.1
     - CONTROL resets to 0x0000. HIT_INC, FREE_INC and THRESHOLD reset to +9, -2 and +16. The ID carries the revision
       in bits 7:4.
   * - 1.0
     - CONTROL reset to 0x0001, so rays were taken as soon as every slice was open after both resets, and a ring reset
       alone set the ring-side RAY_ENABLE to 1. HIT_INC, FREE_INC and THRESHOLD reset to +7, -3 and +8 (0x0007,
       0x00FD and 0x0008). The ID read 0x4F00 + NUM_WALKERS (0x4F08 with eight walkers), which is revision 0.
