Fieldfare production test
=========================

Fieldfare is tested through eight scan chains that hold every flop of the
``clk`` and ``pix_clk`` domains, and through a JTAG TAP that starts a March
C- self-test of the ten SRAMs and returns its result. There is no boundary
scan. This document gives you the settings, timing and registers for both.
The pad numbers and bond pad positions are in the pin list (Fieldfare pin
list), and every cell of every chain, in shift order, is in the scan chain
files (Fieldfare scan chain 0 to 7). Figures marked with a run come from that
run's final database and its sign-off. They change with each new database,
and the pin list and chain files are generated again from it.

Test pins
---------

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Pin
     - Pad
     - Use in test
   * - ``test_mode``
     - 4
     - 1 for scan test, 0 for the self-test and for normal operation.
   * - ``scan_en``
     - 36
     - 1 to shift, 0 to capture. Has no effect while ``test_mode`` is 0.
   * - ``scan_in[7:0]``
     - 6, 7, 10, 11, 48, 47, 46, 44
     - Chain inputs, ``scan_in[0]`` first.
   * - ``scan_out[7:0]``
     - 13, 14, 15, 16, 43, 41, 40, 37
     - Chain outputs, ``scan_out[0]`` first. Low while ``test_mode`` is 0.
   * - ``clk``
     - 1
     - Core clock, shift and capture clock.
   * - ``pix_clk``
     - 64
     - Pixel clock, shift and capture clock.
   * - ``rst_n``
     - 3
     - Chip reset, active low.
   * - ``jtag_tck``, ``jtag_tms``, ``jtag_tdi``, ``jtag_tdo``, ``jtag_trst_n``
     - 18, 21, 22, 19, 17
     - TAP.
   * - ``st_busy``
     - 34
     - High while the self-test runs.

Scan test
---------

Modes
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 12 10 64

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - Shift
     - 1
     - 1
     - ``clk`` and ``pix_clk`` pulsed together from one tester clock, at
       up to 20 MHz (50 ns), 50% duty cycle.
   * - Capture
     - 1
     - 0
     - ``clk`` and ``pix_clk`` at up to 120 MHz (8.333 ns).

While ``test_mode`` is 1, ``scan_en`` opens every clock gate, each reset
synchronizer passes ``rst_n`` straight to its registers, and the TAP is
held in reset with ``jtag_tdo`` low. During capture each clock gate follows
its functional enable, which the loaded flops set.

Shift
~~~~~

The shift constraints were signed off for the following tester timing,
referred to the rising edge of ``clk`` at its pad:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Pin
     - Timing
   * - ``scan_in[7:0]``, ``scan_en``
     - Change 20 ns after each rising edge. The next rising edge takes
       the new value.
   * - ``scan_out[7:0]``
     - Valid from 22 ns before the next rising edge until that edge.
       Strobe in that window (28 ns into the 50 ns cycle or later).

The flop at the ``scan_out`` end of a chain drives its pin through an AND
gate, whose other input is ``test_mode``, and the output pad, so its bit is
on the pin before the first shift edge. Each rising edge moves every bit one flop towards
``scan_out``. Lockup latches add no bit. No cell on any chain inverts its
bit (run b25), so ``scan_out`` returns the bits exactly as ``scan_in``
loaded them. A load or unload of the longest chain takes 1,327 shift
cycles, 66.35 us at 20 MHz (run b25).

Capture
~~~~~~~

Drop ``scan_en`` 20 ns after the last shift edge, and give the first
capture pulse no earlier than 50 ns after that edge, because ``scan_en`` is
timed at the shift rate alone. The capture pulses can then follow each
other at up to 120 MHz. Raise ``scan_en`` 20 ns after the last capture edge
and shift again from 50 ns after it. Hold ``pix_data``,
``pix_lval`` and ``pix_fval`` steady through every capture pulse and change
them only between shifts, because the capture constraints do not check
their hold. Change ``scan_in`` only while shifting. The status outputs
are not timed for a strobe in scan test.

In capture the constraints treat ``clk`` and ``pix_clk`` as unrelated
clocks, as in normal operation. Paths between the two domains are bounded
in delay but not checked for hold. Pulse only one of the two clocks in a
capture, or mask the flops that capture from the other domain.

Reset during test
~~~~~~~~~~~~~~~~~

While ``test_mode`` is 1, ``rst_n`` reaches the asynchronous reset of every
register that has one directly. Hold it high while you shift and capture,
and move it only with both clocks stopped. A reset pulse then sets those
registers to their reset values, which the next unload shows.

Chains
~~~~~~

The eight chains were stitched after placement in placement order. Every
flop on a chain takes the rising edge of its clock. A chain that holds
flops of both clocks has its ``clk`` flops first, then one lockup latch
(``sg13g2_dllrq_1``) on ``clk``, which is transparent while ``clk`` is
low, then its ``pix_clk`` flops. Bit n is the n-th flop counted from
``scan_in``, as in the chain files. Run b25:

.. list-table::
   :header-rows: 1
   :widths: 7 14 14 10 17 38

   * - Chain
     - ``scan_in`` (pad)
     - ``scan_out`` (pad)
     - Length
     - Clocks, in shift order
     - Lockup latch
   * - 0
     - ``scan_in[0]`` (6)
     - ``scan_out[0]`` (13)
     - 1,326
     - clk, pix_clk
     - ``scan_lockup_0``, between bits 1,324 and 1,325
   * - 1
     - ``scan_in[1]`` (7)
     - ``scan_out[1]`` (14)
     - 1,326
     - clk
     - none
   * - 2
     - ``scan_in[2]`` (10)
     - ``scan_out[2]`` (15)
     - 1,326
     - clk
     - none
   * - 3
     - ``scan_in[3]`` (11)
     - ``scan_out[3]`` (16)
     - 1,326
     - clk
     - none
   * - 4
     - ``scan_in[4]`` (48)
     - ``scan_out[4]`` (43)
     - 1,326
     - clk, pix_clk
     - ``scan_lockup_4``, between bits 1,286 and 1,287
   * - 5
     - ``scan_in[5]`` (47)
     - ``scan_out[5]`` (41)
     - 1,326
     - clk, pix_clk
     - ``scan_lockup_5``, between bits 1,241 and 1,242
   * - 6
     - ``scan_in[6]`` (46)
     - ``scan_out[6]`` (40)
     - 1,326
     - clk, pix_clk
     - ``scan_lockup_6``, between bits 1,325 and 1,326
   * - 7
     - ``scan_in[7]`` (44)
     - ``scan_out[7]`` (37)
     - 1,327
     - clk, pix_clk
     - ``scan_lockup_7``, between bits 1,212 and 1,213

The chains hold 10,609 flops in run b25, and the final-netlist simulation
of that run shifted a different sequence through each chain and got every
bit back after exactly its length. The 198 scan flops off the chains keep
their value while the chains shift: 135 flops on ``jtag_tck`` (one of them
on the falling edge) and the 63 spare flops.

Chain files
~~~~~~~~~~~

Each chain file begins with comment lines (``#``) that give the chain's
pads, length, clock order and the ``scan_out`` gate. Each further line is
one cell on the chain's path, from the ``scan_in`` pad to the ``scan_out``
pad:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Column
     - Content
   * - bit
     - Position from ``scan_in`` (1 to the chain's length) for a flop, ``-``
       for any other cell.
   * - kind
     - ``flop``, ``lockup``, ``buffer``, ``delay``, ``inverter``, ``gate``
       (the ``scan_out`` AND gate) or ``pad``.
   * - clock
     - ``clk`` or ``pix_clk`` for flops and lockup latches.
   * - active
     - ``rising`` for a flop. ``low`` for a lockup latch, which is
       transparent while its clock is low.
   * - inverted
     - ``yes`` when the cell holds the inverse of the value driven on
       ``scan_in``.
   * - cell
     - Library cell.
   * - instance
     - Instance name in the final netlist.

TAP
---

The TAP follows IEEE 1149.1 without a boundary scan register. Run
``jtag_tck`` at up to 10 MHz. Keep ``test_mode`` at 0, since test mode holds
the TAP in reset. ``jtag_trst_n`` resets the TAP alone. Release it with
``jtag_tms`` high or ``jtag_tck`` stopped.

Drive ``jtag_tms`` and ``jtag_tdi`` 40 ns after the rising edge of
``jtag_tck``, the point for which their setup and hold were signed off.
``jtag_tdo`` changes on the falling edge of ``jtag_tck`` and is valid at
most 6.0 ns after it at the slow corner, pads and a 5 pF load included
(run b25), which misses the 5 ns that the requirements' 45 ns output delay
leaves. Strobe it from 6.3 ns after the falling edge, uncertainty
included, up to the next falling edge. At 10 MHz a strobe on the rising
edge has 43.7 ns of margin, and one 5 ns after it, where the netlist
simulations strobe, has 48.7 ns. Outside the
Shift-IR and Shift-DR states ``jtag_tdo`` is driven low, not released.

Instructions
~~~~~~~~~~~~

The instruction register has 4 bits and is shifted least significant bit
first. Capture-IR loads 0b0001. Test-Logic-Reset selects ``IDCODE``.

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Instruction
     - Code
     - Data register
   * - ``IDCODE``
     - 0b0001
     - IDCODE, 32 bits.
   * - ``MBIST_START``
     - 0b1000
     - Bypass, 1 bit. Update-IR requests one self-test run.
   * - ``MBIST_STATUS``
     - 0b1001
     - Self-test status, 103 bits, loaded in Capture-DR.
   * - ``BYPASS``
     - 0b1111
     - Bypass, 1 bit, which captures 0. Every code not listed, 0b0000
       included, also selects it.

IDCODE
~~~~~~

The IDCODE register reads 0x1F1E0001, least significant bit first:

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Bits
     - Value
     - Field
   * - 31:28
     - 0x1
     - Version
   * - 27:12
     - 0xF1E0
     - Part number
   * - 11:1
     - 0x000
     - Manufacturer identity. It holds no JEDEC code.
   * - 0
     - 1
     - Fixed 1, which marks an IDCODE register.

MBIST_STATUS
~~~~~~~~~~~~

Bit 0 is shifted out first. The SRAM index is the self-test's index, which
``BIST_FAILS`` over SPI also uses.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Bits
     - Name
     - Meaning
   * - 0
     - ``done``
     - The last requested run has finished and its results are valid.
   * - 1
     - ``running``
     - A run is in progress.
   * - 2
     - ``fail``
     - At least one SRAM failed.
   * - 3 + k, k = 0 to 9
     - ``fail[k]``
     - SRAM k failed.
   * - 13 + 9k to 21 + 9k
     - ``address[k]``
     - First failing word address of SRAM k, least significant bit first.
       0 when SRAM k did not fail.

.. list-table::
   :header-rows: 1
   :widths: 14 20 18 48

   * - Index k
     - SRAM
     - ``fail[k]`` bit
     - ``address[k]`` bits
   * - 0
     - ``u_roi0``
     - 3
     - 13 to 21
   * - 1
     - ``u_roi1``
     - 4
     - 22 to 30
   * - 2 to 9
     - ``u_tmpl0`` to ``u_tmpl7``
     - 5 to 12
     - 31 + 9 (k - 2) to 39 + 9 (k - 2), up to 94 to 102

Until a run requested by ``MBIST_START`` has finished, ``done`` reads 0 and
every bit but ``running`` reads 0, so a result from an earlier run is never
shown as the new one. This holds also when ``jtag_tck`` stops in
Run-Test/Idle while the run goes on. Results hold until the next request or
``rst_n``. ``jtag_trst_n`` neither stops a run nor clears its results. Do
not assert it until ``st_busy`` has risen after a request, because one that
comes within about three ``clk`` cycles of the rising ``jtag_tck`` edge that
leaves Update-IR may cancel the request, and ``MBIST_STATUS`` then shows the
previous run's results.

Memory self-test
----------------

The self-test writes and reads all ten SRAMs in parallel with March C- (up
w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; down r0) on all-zero and
all-one words, 5,120 accesses, and records for each SRAM whether it failed
and the address of its first failing read.

Sequence
~~~~~~~~

#. Hold ``test_mode`` and ``scan_en`` at 0 and ``spi_cs_n`` high, and run
   ``clk`` at 120 MHz and ``jtag_tck`` at 10 MHz. The camera inputs can
   stay idle.
#. Pulse ``rst_n`` and ``jtag_trst_n`` low, releasing ``jtag_trst_n`` with
   ``jtag_tms`` high. The netlist simulation holds both for 16 ``clk``
   cycles.
#. Go to Run-Test/Idle. You can read IDCODE there with a 32-bit data
   register scan.
#. Shift ``MBIST_START`` (0, 0, 0, 1 on ``jtag_tdi``) into the instruction
   register. Update-IR requests the run.
#. Wait for the run to end. ``st_busy`` rises a few ``clk`` cycles after
   Update-IR and falls when the run has ended, or you wait for the
   10,000 ``clk`` cycles that the specification allows.
#. Shift ``MBIST_STATUS`` (1, 0, 0, 1) into the instruction register, and
   shift out the 103-bit data register.

The device passes when ``done`` is 1 and ``running`` and ``fail`` are 0.
When ``fail`` is 1, the ``fail[k]`` bits name the failing SRAMs and each
failing SRAM's ``address[k]`` gives its first failing word. Over SPI,
``BIST_STATE`` and ``BIST_FAILS`` give the same pass, fail and per-SRAM
bits without the addresses.

After a run both ROI buffers are empty and the templates are marked
invalid, because March C- has overwritten every SRAM. A request while a
run is active is ignored.

Duration
~~~~~~~~

At 10 MHz ``jtag_tck`` an instruction scan from Run-Test/Idle back to it
takes 10 TCK cycles and a data scan of n bits takes n + 5.

.. list-table::
   :header-rows: 1
   :widths: 46 24 30

   * - Step
     - Cycles
     - Time
   * - TAP reset and Run-Test/Idle
     - 6 TCK
     - 0.6 us
   * - ``MBIST_START`` instruction scan
     - 10 TCK
     - 1.0 us
   * - Self-test, Update-IR to ``st_busy`` low (run b25)
     - 5,132 clk
     - 42.77 us
   * - ``MBIST_STATUS`` instruction scan
     - 10 TCK
     - 1.0 us
   * - ``MBIST_STATUS`` data scan
     - 108 TCK
     - 10.8 us
   * - Total, waiting for ``st_busy``
     -
     - 56.2 us
   * - Total, waiting the 10,000-cycle limit (83.33 us)
     -
     - 96.7 us

The self-test cycles were counted in the final-netlist simulation of run
b25 and include the request's synchronizer and up to eight cycles of
status hold.

Final-netlist simulation
~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off runs the self-test on the final netlist with the TAP sequence
above, once on good SRAMs and once with bit 7 of word 123 of ``u_tmpl3``
stuck at 1. Run b25:

.. list-table::
   :header-rows: 1
   :widths: 22 16 12 12 20 18

   * - Case
     - ``clk`` cycles
     - ``done``
     - ``fail``
     - ``fail[9:0]``
     - First failing address
   * - Good SRAMs
     - 5,132
     - 1
     - 0
     - 0000000000
     - none
   * - Stuck bit in ``u_tmpl3``
     - 5,132
     - 1
     - 1
     - 0000100000
     - 123, SRAM 5
