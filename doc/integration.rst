Berneray-CIRC integration notes
===============================

Berneray-CIRC is delivered as one flat IHP SG13G2 die with its own ring of
66 pads, seal ring and fill. It needs a 100 MHz clock, a reset and four
analog front ends, and it forwards the 50 MHz clock on which the front ends
and the tester's host exchange data with it. These notes cover what the
board and the test floor must provide. Ports, pad order, bus and register
details are in the Berneray-CIRC interface.

Supplies
--------

.. list-table::
   :header-rows: 1

   * - Net
     - Nominal
     - Range in the PDK's corners
     - Pads
   * - VDD, VSS (core)
     - 1.2 V
     - 1.08 to 1.32 V
     - 6 + 6, three of each on north and south
   * - IOVDD, IOVSS (pad ring)
     - 3.3 V
     - 3.0 to 3.6 V
     - 3 + 3, one pair on west and two pairs on east

The core ring and grid are fed only from the twelve core supply pads, so
every VDD and VSS pad must be bonded. The west IO pair serves the sixteen
front-end inputs, and the two east pairs serve the fourteen host outputs,
which switch 10 pF each. There is a single core supply domain and no power
switching. ``rst_n`` must be held low until both supplies are stable and
``clk`` is running.

Pad ring
--------

The pads are ``sg13g2_IOPad*`` cells of 80 um by 180 um with 70 um bond
pads, spread evenly between ``sg13g2_Corner`` cells and closed with the
ring's own fillers, so the ring's supply buses run unbroken round the die.
Signals enter from the side of the unit that uses them: front ends on the
west, the host bus on the east, SPI, clock, reset and the interrupt on the
north, and scan on the south. Every output that leaves for the board is
specified into 10 pF.

Clocks and the forwarded clock
------------------------------

``clk`` is the only clock the board must supply. The chip divides it by two
and sends the result out on ``clk_io_out``, and the board distributes that
to the four front ends and the host. Every board-side port is specified
against ``clk_io_out`` at the chip's own pin, so flight times on the board
are the board's part of the budget.

* The front ends must present ``efm_data``, ``efm_valid`` and ``wobble``
  no earlier than 2 ns and no later than 10 ns after a rising edge of
  ``clk_io_out`` at the chip pin.
* The host samples ``host_*`` and ``irq`` on the rising edge of
  ``clk_io_out``. They change no earlier than that edge at the pin and are
  stable 8 ns before the next one.
* ``spi_sclk`` is asynchronous to ``clk``, up to 20 MHz, and must idle low.

``clk_io_out`` stops low at a normal edge when ``rst_n`` falls and stays
low until the reset has been released, so the board never sees a runt
pulse. In ``test_mode`` it follows ``clk``.

Reset and start-up
------------------

1. Hold ``rst_n`` low with ``clk`` running for at least the minimum given
   in the specification (Resets). ``clk_io_out`` stops low within 4
   ``clk`` cycles of the fall.
2. Release ``rst_n``. ``clk_io_out`` restarts within 4 ``clk`` cycles.
3. Keep ``spi_cs_n`` high after ``rst_n`` rises for at least the time
   given in the interface (SPI timing), then start SPI transfers. The
   first transfer is taken in full.
4. Optionally run mbist, which needs the channels in soft reset, as they
   are after ``rst_n``.
5. Write each ``CH_SPEED`` to the disc speed, then clear the channel's bit
   in ``CHANNEL_RESET``.
6. Discard every host frame whose filling bit is set. The first 112 frames
   after a channel leaves soft reset carry it, and their data is not the
   disc's.

A channel can be restarted alone at any time by setting and clearing its
``CHANNEL_RESET`` bit. The other channels are not disturbed, and the
restarted channel goes through its fill again.

Test modes and scan
-------------------

Scan uses ``test_mode`` at 1 and four chains of about equal length, shifted
at up to 25 MHz on the ``clk`` pad with ``scan_en`` at 1 and captured with
``scan_en`` at 0 at the same rate. In ``test_mode`` the test clock muxes put
every register on ``clk``, and every asynchronous reset follows ``rst_n``
directly, so ``rst_n`` must be held high during shift and capture. The scan
ports are gated by ``test_mode``. Outside test mode ``scan_in`` and
``scan_en`` are ignored and ``scan_out`` is 0, so they may be tied low on a
board that does not test. No chain ends on the first stage of a
synchronizer. The SRAMs are not in the chains and are tested by mbist.

Every register is swapped for a scan flop and stitched by location into
four chains of equal length, 1,357 flops each in the views built at commit
666d87f, so one load takes 1,357 shift cycles (54.3 us at 25 MHz). The only
falling-edge flop, the SPI output register, stands at the head of one
chain. A bit applied to that chain's ``scan_in`` therefore shows at its
``scan_out`` one cycle early, and the test program must use an unload
latency one shorter for it, although a load still sets every flop. The
scan shift check passes on the placed, routed and ECO netlists.

MBIST use
---------

mbist runs March C- on all eight SRAMs at once through their BIST ports, at
the full 100 MHz. With every ``CHANNEL_RESET`` bit set, writing 1 to
``MBIST_CONTROL`` starts it. It runs for about 0.1 ms (the exact cycle
count is in the interface, under Registers), after which ``MBIST_STATUS``
shows done and whether any SRAM failed, ``MBIST_FAIL`` names the failing
SRAMs, and ``IRQ_STATUS`` bit 4 raises ``irq`` if enabled. A start with any channel running is refused and
flagged. After mbist the delay lines hold test patterns, which the fill
rule hides from the host.

Hand-off views
--------------

The repository's make flow rebuilds every view from a clean checkout of
the routed layout. The views of commit 666d87f were each read back once.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - the routed chip with seal ring, the project's Activ, GatPoly and
       metal fill, and the PDK's metal fill
   * - LEF
     - abstract of 2,234 um by 2,234 um, class BLOCK, 52 pins (48 signals
       and VDD, VSS, IOVDD, IOVSS) on the bond pads' TopMetal2
   * - netlists
     - one without corners and pad fillers, and one with every
       cell
   * - SPEF
     - one extraction, written for each corner with the capacitance scaled
       by 1.12 (slow), 1 (typical) and 0.88 (fast) and nominal resistance
   * - Liberty
     - one timing model per corner, in func mode
   * - SDC
     - the constraints of each mode (func, shift and mbist)

The Liberty models leave out the timing exceptions given with ``-to`` or
``-through`` (the bounds on the SPI crossings), so those arcs can be
tighter in the model than on the chip. The model writer gives the forwarded
clock ``clk_io_out`` no arc, because it is a generated clock on the port, so
the view script adds a ``clk`` to ``clk_io_out`` arc (rise and fall, early
and late) timed over the same input transitions and loads as the host
outputs. With that arc the board can define ``clk_io_out`` as ``clk``
divided by two and time the host and front-end pads against it. In the
views built from the routed layout of commit b35c68c, the arc at the
smallest load is 5.96 ns (slow), 3.59 ns (typical) and 2.44 ns (fast), late
rising. There is no shift-mode model, so the scan ports
have no arcs. Sign-off also hands over the static IR drop and per-pad
current figures at 1.25 times the peak workload's power, and the scan and
mbist simulations on the final netlist.

Not signed off yet
------------------

The RTL is frozen at commit 0ee8d7f. ``make signoff``, run end to end from a
clean checkout at commit b35c68c (record in ``runs/signoff_4.rst``), gave
SIGNOFF OPEN: 29 checks passed, among them slack in every mode and corner (1.29 ns
of setup slack, 0.05 ns of hold slack), equivalence with the synthesized
netlist and the RTL, gate-level simulation, power and static drop (0.23% at
the peak workload), DRC with density and LVS. The project's own checks
passed on the same layout: scan shift, mbist and four-state simulations,
TopMetal2 spacing, clocks and utilization, signal layers, and current
density at 1.25 times the peak workload's power.

One item stays open. The routing check's layer bar counts the 48 port
nets, whose only shapes above Metal5 are the bond pads' and pad cells' own
pins, which every wire-bonded pad has. It is on the pending list as a fault
of the check, and the project's signal-layer check on the routed layout
stands in for it.

Also open, and not claimed: the ATIP CRC-14 polynomial and sync pattern
are assumptions not checked against the recordable-disc standard. The tag
rule at 1x and ATIP updates at every cycle of the tag latch and header copy
are tested only in unit testbenches, and the chip's testbench reaches three
cycles of that window. Sign-off's mutant tally lists six survivors; unit
testbenches catch four of them, and two are proved to change no output of
their unit (``runs/mutants_2.rst``).
The Liberty models leave out the exceptions with ``-through``
or ``-to``, as described above.
