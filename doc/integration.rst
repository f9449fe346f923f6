Fieldfare integration
=====================

Fieldfare is a standalone IHP SG13G2 chip that finds a component in a
camera image. It takes a 64 x 64 region of interest from a camera-style
pixel port, matches 32 templates against it and returns position, angle and
score to a host over SPI. Four status pins show its state, and a JTAG TAP
serves production test. The die is 3,114.72 um square (9.70 mm2) with 64
pads, 16 to a side. This document gives you what the board and the package
must provide. The ports and registers are specified in the interface
description (Fieldfare interface), the pad numbers and bond pad positions
in the pin list (Fieldfare pin list), and production test in Fieldfare
production test. Figures marked with a run come from that run's final
database and its sign-off.

Supplies
--------

.. list-table::
   :header-rows: 1
   :widths: 12 14 18 56

   * - Rail
     - Nominal
     - Pads
     - Feeds
   * - ``VDD``
     - 1.2 V
     - 2, 12, 27, 35, 42, 58
     - Core logic, SRAMs and the core side of the I/O cells
   * - ``VSS``
     - 0 V
     - 5, 20, 30, 45, 51, 63
     - Core ground
   * - ``IOVDD``
     - 3.3 V
     - 8, 23, 38, 54
     - Output drivers and input receivers of the 44 signal pads
   * - ``IOVSS``
     - 0 V
     - 9, 24, 39, 55
     - I/O ground

Bond every supply pad. The static drop figures below assume all six pads of
each core rail. Timing was signed off at three corners: slow (1.08 V core,
3.0 V I/O, 125 C), typical (1.2 V, 3.3 V, 25 C) and fast (1.32 V, 3.6 V,
-40 C).

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 8 20 58

   * - Clock
     - Pad
     - Limit
     - Use
   * - ``clk``
     - 1
     - 120 MHz (8.333 ns)
     - Core clock. It also oversamples the SPI inputs.
   * - ``pix_clk``
     - 64
     - 50 MHz (20 ns)
     - Pixel clock from the camera.
   * - ``jtag_tck``
     - 18
     - 10 MHz (100 ns)
     - TAP clock, needed only for the self-test.

The three clocks are asynchronous to one another, and every crossing
between them is synchronized inside the chip. Timing assumes a 50% duty
cycle and allows 0.25 ns of setup and 0.05 ns of hold uncertainty on every
clock, which must cover your clock's jitter. ``clk`` enters at the
south-west corner.

``clk`` must also run faster than half the ``pix_clk`` frequency, because
the pixel word crossing needs up to four ``clk`` cycles within the eight
``pix_clk`` cycles of one word. Below that, frames are counted as captured
with wrong pixels and no error.

Reset and static pins
---------------------

Tie ``test_mode`` (pad 4) and ``scan_en`` (pad 36) low for normal
operation, and drive ``scan_in[7:0]`` to a fixed level as well. No input
may float. ``scan_out[7:0]`` stay low while ``test_mode`` is 0. The TAP
pins and their timing are given in Fieldfare production test, section TAP.

``rst_n`` asserts at once and releases through a two-stage synchronizer in
``clk`` and another in ``pix_clk``, so each domain leaves reset on the
second rising edge of its clock after the release. Start up in this order:

#. Bring up the supplies with ``rst_n`` and ``jtag_trst_n`` low.
#. Start ``clk``. The netlist simulations hold ``rst_n`` low for 16
   ``clk`` cycles.
#. Release ``jtag_trst_n`` with ``jtag_tms`` high or ``jtag_tck``
   stopped. If you do not use the TAP, keep ``jtag_trst_n`` low.
#. Release ``rst_n``.
#. Wait at least 4 ``clk`` cycles (33 ns) before ``spi_cs_n`` falls. An SPI
   transfer that is already open at the release is ignored to its end.

The pixel domain leaves reset once ``pix_clk`` runs, and capture then waits
for a new frame. ``jtag_trst_n`` resets the TAP alone. The interface
description, section Resets, gives what each reset clears.

Pixel port
----------

``pix_data[7:0]``, ``pix_lval`` and ``pix_fval`` are sampled on the rising
edge of ``pix_clk`` by registers at the pads. At the chip's pins:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Parameter
     - Value
     - Meaning
   * - ``pix_clk`` period
     - at least 20 ns
     - 50 MHz at most
   * - Input delay, maximum
     - 9 ns
     - Inputs settle at most 9 ns after a rising edge of ``pix_clk``.
   * - Input delay, minimum
     - 2 ns
     - Inputs change no earlier than 2 ns after a rising edge.

The camera therefore has to meet 11 ns of setup and 2 ns of hold at the
chip's pins at 50 MHz. Frames, lines and the ROI window are described in
the interface description, section Pixel port and capture.

SPI
---

The SPI port is a mode 0 slave, most significant bit first, at up to
10 MHz. All three inputs are sampled by ``clk`` through synchronizers:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Parameter
     - Value
   * - ``spi_sclk`` high and low time
     - at least 4 ``clk`` cycles each (33 ns at 120 MHz)
   * - ``spi_cs_n`` falling, with ``spi_mosi`` valid, to the first rising
       ``spi_sclk``
     - at least 4 ``clk`` cycles
   * - ``spi_cs_n`` rising
     - no earlier than the last falling ``spi_sclk``
   * - ``spi_cs_n`` high between transfers
     - at least 4 ``clk`` cycles
   * - ``spi_miso`` after a falling ``spi_sclk``
     - valid within 4 ``clk`` cycles, pad included, for the next rising
       edge
   * - ``spi_miso`` after ``spi_cs_n`` rises
     - low within 5 ``clk`` cycles (42 ns) plus the output pad's delay
   * - ``rst_n`` release to ``spi_cs_n`` falling
     - at least 4 ``clk`` cycles

``spi_miso`` is a push-pull output that is driven at all times. It is low
while ``spi_cs_n`` is high and never goes to high impedance, so the SPI bus
cannot be shared with another slave. Wire ``spi_miso`` to the host alone.
The commands and the register map are in the interface description,
sections SPI protocol and Register map.

Status pins
-----------

``st_ready``, ``st_busy``, ``st_match`` and ``st_error`` are outputs in the
``clk`` domain. After each change a pin holds its new value for eight
``clk`` cycles (66.7 ns at 120 MHz) before it follows its source again. A
source pulse shorter than eight cycles shows as an eight-cycle pulse, or not
at all if the pin changed less than eight cycles before. Sample the pins
with your own clock at intervals shorter than eight ``clk`` cycles, or on
their edges. The path from each status register to its pin is timed over
eight ``clk`` cycles.

Outputs
-------

Every output is an ``sg13g2_IOPadOut16mA`` cell (16 mA) and was timed into
a 5 pF board load. The kit's Liberty limits the pad pin to 2.1 pF, but its
delay tables reach 5 pF, and the sign-off timed the outputs from those
tables. Keep each output's board load within 5 pF.

Power
-----

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Activity
     - Core power
     - Source
   * - Correlation search at 120 MHz
     - 84.7 mW
     - Sign-off power check of run b25 over the search of the testbench's
       sustained workload, from its start to its end, functional mode,
       typical corner.
   * - Memory self-test at 120 MHz
     - 163 mW
     - The project's IR check of run b25, with the activity of the
       final-netlist self-test simulation, typical corner.

Both figures are the power of the core rails. They leave out the ``IOVDD``
current that the outputs draw into their board loads, which depends on
your loads and toggle rates.

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 34

   * - Static drop (run b25)
     - ``VDD``
     - ``VSS``
     - Limit
   * - Search, 84.7 mW
     - 0.45%
     - 0.32%
     - 1.6%, which is 2% at 1.25 times the search's power
   * - Self-test, 163 mW
     - 0.814%
     - 0.503%
     - 2%

Die and bond pads
-----------------

The die is 3,114.72 um square, with a core of 2,388.96 um square, a seal
ring and metal fill. The 64 bond pads are 70 x 70 um and lie on a 150 um
pitch, 16 to a side, numbered from the south-west corner counter-clockwise.
The pin list gives each pad's number, name, cell, direction, drive, supply
and bond pad centre. Signals reach their bond pads on TopMetal2.

What is not signed off
----------------------

The chip is not signed off. Run b25's whole sign-off gave SIGNOFF OPEN,
with two items open:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check
     - State
   * - ``jtag_tdo`` output budget
     - Missed by 1.26 ns at the slow corner in every mode. The 45 ns
       output delay counts back from the rising ``jtag_tck`` edge that
       captures ``jtag_tdo``, which leaves 5 ns from the falling edge, and
       the path takes 6.02 ns. The board's driver into the ``jtag_tck``
       pad, the input pad and the output pad into 5 pF alone take 4.76 ns.
       Run ``jtag_tck`` at up to 9.7 MHz, or strobe ``jtag_tdo`` later than
       the rising edge, as the interface description says.
   * - Routing, top layer
     - Open. The check counts as wires above Metal5 the shapes of the 44
       signal nets on TopMetal1 and TopMetal2 at their bond pads: each
       port on its bond pad, and the metal from the I/O cell's pad pin to
       the bond pad, which the kit's bond pad needs. The project's own
       layer check stands in for it. Every routed signal wire and via is on
       Metal2 to Metal5, and every signal shape above Metal5 is a port on
       its bond pad or lies within its net's bond pad and I/O cell. The
       item stays open as a fault of the sign-off tool.

In run b25 every register path met setup and hold in every mode at every
corner, and the slew and load limits, the clocks, DRC, LVS, the power
grid, static drop, equivalence, the comparison of the final netlist with
the RTL and the final-netlist simulations passed, as did every check of
the project's own.
