Fieldfare interface
===================

Fieldfare is controlled over SPI, takes images from a camera-style pixel
port, and shows its state on four status pins. A JTAG TAP starts the memory
built-in self-test and reads its result. This document gives every port and
register and the outcome of every request that can meet another on one
address or resource.

Ports
-----

All signal pads are 3.3 V I/O cells. Inputs use ``sg13g2_IOPadIn`` and
outputs ``sg13g2_IOPadOut16mA``. The pads are numbered from the south-west
corner counter-clockwise, 16 to a side.

.. list-table::
   :header-rows: 1
   :widths: 18 8 12 62

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     - 
     - Core clock, 120 MHz (8.333 ns). Scan shift clock at 20 MHz in test mode.
   * - ``rst_n``
     - in
     - async
     - Chip reset, active low. Asserts at once, releases through a
       two-stage synchronizer in each of ``clk`` and ``pix_clk``.
   * - ``test_mode``
     - in
     - static
     - 1 selects scan test. Holds the TAP in reset, bypasses the reset
       synchronizers and lets ``scan_en`` open every clock gate.
   * - ``scan_en``
     - in
     - ``clk``
     - Scan shift enable, used only when ``test_mode`` is 1.
   * - ``scan_in[7:0]``
     - in
     - ``clk``
     - Scan chain inputs.
   * - ``scan_out[7:0]``
     - out
     - ``clk``
     - Scan chain outputs. Driven low in functional mode.
   * - ``pix_clk``
     - in
     - 
     - Pixel clock from the camera, up to 50 MHz.
   * - ``pix_data[7:0]``
     - in
     - ``pix_clk``
     - Pixel value, sampled on the rising edge of ``pix_clk`` while
       ``pix_lval`` is high.
   * - ``pix_lval``
     - in
     - ``pix_clk``
     - Line valid.
   * - ``pix_fval``
     - in
     - ``pix_clk``
     - Frame valid.
   * - ``spi_sclk``
     - in
     - async
     - SPI clock, mode 0, up to 10 MHz. Oversampled by ``clk``.
   * - ``spi_cs_n``
     - in
     - async
     - SPI chip select, active low.
   * - ``spi_mosi``
     - in
     - async
     - SPI data in.
   * - ``spi_miso``
     - out
     - ``clk``
     - SPI data out. Driven low while ``spi_cs_n`` is high.
   * - ``jtag_tck``
     - in
     - 
     - Test clock, up to 10 MHz.
   * - ``jtag_tms``
     - in
     - ``jtag_tck``
     - Test mode select, sampled on the rising edge.
   * - ``jtag_tdi``
     - in
     - ``jtag_tck``
     - Test data in, sampled on the rising edge.
   * - ``jtag_tdo``
     - out
     - ``jtag_tck``
     - Test data out. Changes on the falling edge of ``jtag_tck``. Driven
       low outside the Shift-IR and Shift-DR states.
   * - ``jtag_trst_n``
     - in
     - async
     - TAP reset, active low. Resets the TAP alone.
   * - ``st_ready``
     - out
     - ``clk``
     - A new result is available and has not been read.
   * - ``st_busy``
     - out
     - ``clk``
     - A search or a memory self-test is running.
   * - ``st_match``
     - out
     - ``clk``
     - The last result's score is at least ``MATCH_LEVEL``.
   * - ``st_error``
     - out
     - ``clk``
     - At least one bit of ``ERROR`` is set.

Each status output changes at most once every eight ``clk`` cycles. After a
change it holds its value for eight cycles and then follows its source
again, so a source pulse shorter than eight cycles shows as an eight-cycle
pulse, or not at all if the pin changed less than eight cycles before.

The pin order of the ring is fixed by the previous part:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Side
     - Pads, in order
   * - South
     - (west to east) clk, VDD, rst_n, test_mode, VSS, scan_in[0],
       scan_in[1], IOVDD, IOVSS, scan_in[2], scan_in[3], VDD, scan_out[0],
       scan_out[1], scan_out[2], scan_out[3]
   * - East
     - (south to north) jtag_trst_n, jtag_tck, jtag_tdo, VSS, jtag_tms,
       jtag_tdi, IOVDD, IOVSS, spi_sclk, spi_cs_n, VDD, spi_mosi, spi_miso,
       VSS, st_match, st_error
   * - North
     - (east to west) st_ready, st_busy, VDD, scan_en, scan_out[7], IOVDD,
       IOVSS, scan_out[6], scan_out[5], VDD, scan_out[4], scan_in[7], VSS,
       scan_in[6], scan_in[5], scan_in[4]
   * - West
     - (north to south) pix_data[7], pix_data[6], VSS, pix_data[5],
       pix_data[4], IOVDD, IOVSS, pix_data[3], pix_data[2], VDD,
       pix_data[1], pix_data[0], pix_fval, pix_lval, VSS, pix_clk

SPI protocol
------------

The SPI port is a mode 0 slave (data sampled on the rising edge of
``spi_sclk``, changed on the falling edge), most significant bit first. All
three SPI inputs pass through two-stage synchronizers in ``clk``, so
``spi_sclk`` must stay high and low for at least 4 core cycles each
(33 ns). At 120 MHz this allows 10 MHz with margin.

A transfer starts when ``spi_cs_n`` falls and ends when it rises.
``spi_cs_n`` must fall, with ``spi_mosi`` valid, at least 4 core cycles
before the first rising edge of ``spi_sclk``, rise no earlier than the last
falling edge, and stay high for at least 4 core cycles between transfers.
The first byte of a transfer is the command, its second the register
address, and every later byte is data:

.. list-table::
   :header-rows: 1

   * - Command
     - Meaning
   * - ``0x02``
     - Write. Each data byte is written to the current address.
   * - ``0x03``
     - Read. ``spi_miso`` returns the register at the current address
       during each data byte, starting with the byte after the address.
   * - other
     - Ignored to the end of the transfer. ``spi_miso`` stays low.

After each data byte the address increments by one and wraps from 0xFF to
0x00, except in a write burst at ``TMPL_DATA``, which keeps its address so
that the burst streams template pixels. A read burst steps past
``TMPL_DATA`` like any other address. A write takes effect when the last
bit of its byte has been sampled, so a byte that the transfer leaves
unfinished writes nothing. A read value is taken when its first bit is
shifted out, on the falling edge after the last bit of the byte before it.
A read transfer that ends inside ``RES_X`` therefore clears
``RESULT_NEW``. One that ends after the byte before ``RES_X`` clears it
too when ``spi_cs_n`` rises at least 4 core cycles after the last falling
edge, and may or may not clear it when ``spi_cs_n`` rises sooner.
``spi_miso`` is driven at all times by a push-pull output pad, never
released to high impedance. It is low during the command and address
bytes, and while ``spi_cs_n`` is high. After ``spi_cs_n`` rises it goes
low within 5 ``clk`` cycles (42 ns at 120 MHz) plus the output pad's
delay, because ``spi_cs_n`` is seen through its synchronizer. The SPI bus
therefore cannot be shared with another slave, and ``spi_miso`` must be
wired to the host alone.

After ``rst_n`` is released the slave ignores the bus until it has sampled
``spi_cs_n`` high, so a transfer that is already open when the reset ends
is ignored to its end. Leave at least 4 core cycles (33 ns) from the
release of ``rst_n`` to the fall of ``spi_cs_n``.

Register map
------------

Unlisted addresses, and the bits above a field's width, read as 0 and
ignore writes. Multi-byte values are little endian. All fields reset to the
values given when ``rst_n`` is asserted.

.. list-table::
   :header-rows: 1
   :widths: 9 22 7 10 52

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x00
     - ``CHIP_ID``
     - R
     - 0xF5
     - Fixed identifier.
   * - 0x01
     - ``REVISION``
     - R
     - 0x01
     - Design revision.
   * - 0x02
     - ``CONTROL``
     - RW
     - 0x04
     - bit 0 ``AUTO_START``: start a search whenever the engine is idle
       and a full frame waits. bit 1 ``CAPTURE_EN``: accept frames.
       bit 2 ``PRUNE_EN``: prune candidates during the coarse search.
   * - 0x03
     - ``COMMAND``
     - W
     - 
     - Write 1 to a bit to act, reads as 0. bit 0 ``START``: start a
       search. bit 1 ``TMPL_VALID``: mark the templates valid. bit 2
       ``TMPL_INVALID``: mark them invalid. bit 3 ``RANGE_COMMIT``: copy
       the staged search range to the committed range. bit 4
       ``ROI_COMMIT``: copy the staged ROI origin to the committed origin.
   * - 0x04
     - ``STATUS``
     - R
     - 0x00
     - bit 0 ``BUSY``: search running. bit 1 ``RESULT_NEW``: a result has
       arrived since ``RES_X`` was last read. bit 2 ``TMPL_OK``: templates
       marked valid. bit 3 ``BIST_BUSY``: self-test running. bit 4
       ``FRAME_WAITING``: a full frame waits. bit 5 ``CAPTURING``: a frame
       is being captured. bit 6 ``RESULT_ANY``: a result exists since
       reset. bit 7 ``ROI_PENDING``: a committed ROI origin has not yet
       reached the pixel clock domain.
   * - 0x05
     - ``BUFFERS``
     - R
     - 0x00
     - bits 1:0 state of ROI buffer 0, bits 3:2 of buffer 1 (0 empty,
       1 filling, 2 full, 3 searching).
   * - 0x06
     - ``ERROR``
     - R/W1C
     - 0x00
     - Sticky flags, cleared by writing 1. bit 0 ``NO_FRAME``: start
       refused, no full frame. bit 1 ``NO_TEMPLATES``: start refused,
       templates not valid. bit 2 ``WRITE_BUSY``: template or statistics
       write ignored during a search or self-test. bit 3 ``ABORTED``:
       search aborted by a self-test request. bit 4 ``DISCARDED``: a frame
       was discarded. bit 5 ``SKIPPED``: a full frame was overwritten
       or dropped by a self-test before it was searched. bit 6 ``START_BUSY``: start ignored, a
       search or self-test was running. bit 7 ``BAD_RANGE``: range commit
       refused.
   * - 0x08, 0x09
     - ``ROI_X``
     - RW
     - 0
     - Staged column of the ROI's first pixel in the camera line (12 bits).
       Every value is valid, so the ROI can end at camera column 4,158.
   * - 0x0A, 0x0B
     - ``ROI_Y``
     - RW
     - 0
     - Staged line of the ROI's first row in the camera frame (12 bits).
       Every value is valid, so the ROI can end at camera line 4,158.
   * - 0x0C
     - ``X_FIRST``
     - RW
     - 0
     - Staged first search column (5 bits).
   * - 0x0D
     - ``X_LAST``
     - RW
     - 31
     - Staged last search column (5 bits).
   * - 0x0E
     - ``Y_FIRST``
     - RW
     - 0
     - Staged first search row (5 bits).
   * - 0x0F
     - ``Y_LAST``
     - RW
     - 31
     - Staged last search row (5 bits).
   * - 0x10
     - ``T_FIRST``
     - RW
     - 0
     - Staged first template (5 bits).
   * - 0x11
     - ``T_LAST``
     - RW
     - 31
     - Staged last template (5 bits).
   * - 0x12, 0x13
     - ``MATCH_LEVEL``
     - RW
     - 0x8000
     - Score at which ``st_match`` and ``RES_FLAGS.MATCH`` are set.
   * - 0x14, 0x15
     - ``TMPL_ADDR``
     - RW
     - 0
     - Template byte pointer (15 bits): bits 14:10 template, bits 9:5
       row j, bits 4:0 column i.
   * - 0x16
     - ``TMPL_DATA``
     - W
     - 
     - Writes one template pixel at ``TMPL_ADDR`` and increments the
       pointer (modulo 32,768). Reads as 0, and a read leaves
       ``TMPL_ADDR`` unchanged.
   * - 0x17
     - ``STAT_INDEX``
     - RW
     - 0
     - Template whose statistics the next store writes (5 bits).
   * - 0x18 to 0x1A
     - ``STAT_SUM``
     - RW
     - 0
     - Staged template pixel sum (18 bits).
   * - 0x1B to 0x1E
     - ``STAT_ENERGY``
     - RW
     - 0
     - Staged template sum of squared pixels (26 bits). Writing 0x1E
       stores the staged sum and energy, including the byte just written
       to 0x1E, for template ``STAT_INDEX``.
   * - 0x20
     - ``RES_X``
     - R
     - 0
     - Best column (0 to 31). Reading it clears ``RESULT_NEW``.
   * - 0x21
     - ``RES_Y``
     - R
     - 0
     - Best row (0 to 31).
   * - 0x22
     - ``RES_TEMPLATE``
     - R
     - 0
     - Best template t (bits 4:0). Angle is t mod 16, scale t / 16.
   * - 0x23, 0x24
     - ``RES_SCORE``
     - R
     - 0
     - Best score q (16 bits).
   * - 0x25, 0x26
     - ``RES_DX``
     - R
     - 0
     - Sub-pixel column offset, signed, 1/256 pixel, -128 to 128.
   * - 0x27, 0x28
     - ``RES_DY``
     - R
     - 0
     - Sub-pixel row offset, signed, 1/256 pixel, -128 to 128.
   * - 0x29, 0x2A
     - ``RES_DA``
     - R
     - 0
     - Sub-step angle offset, signed, 1/256 angle step, -128 to 128.
   * - 0x2B
     - ``RES_FLAGS``
     - R
     - 0
     - bit 0 ``DX_EDGE``, bit 1 ``DX_CLAMP``, bit 2 ``DY_EDGE``, bit 3
       ``DY_CLAMP``, bit 4 ``DA_EDGE``, bit 5 ``DA_CLAMP``, bit 6
       ``MATCH``.
   * - 0x2C
     - ``RES_FRAME``
     - R
     - 0
     - Number of the frame searched (``FRAMES_CAPTURED`` when it
       completed).
   * - 0x2D
     - ``RES_COUNT``
     - R
     - 0
     - Number of results delivered since reset, modulo 256.
   * - 0x2E, 0x2F
     - ``RES_PASSES``
     - R
     - 0
     - Coarse-search passes of the last search.
   * - 0x30
     - ``FRAMES_CAPTURED``
     - R
     - 0
     - Complete frames captured, modulo 256.
   * - 0x31
     - ``FRAMES_SKIPPED``
     - R
     - 0
     - Full frames overwritten or dropped before a search, modulo 256.
   * - 0x32
     - ``FRAMES_DISCARDED``
     - R
     - 0
     - Incomplete frames discarded, modulo 256.
   * - 0x33 to 0x35
     - ``RES_CYCLES``
     - R
     - 0
     - Core cycles of the last coarse search, from the start of its
       first pass to the end of its last (24 bits, saturating).
   * - 0x38
     - ``BIST_STATE``
     - R
     - 0
     - bit 0 ``DONE``, bit 1 ``FAIL``, bit 2 ``RUNNING``.
   * - 0x39, 0x3A
     - ``BIST_FAILS``
     - R
     - 0
     - One bit for each SRAM that failed, in the order of the
       self-test's SRAM index.

Results
-------

The result registers ``RES_X`` to ``RES_PASSES`` and ``RES_CYCLES`` form one
result set. ``FRAMES_CAPTURED`` to ``FRAMES_DISCARDED``, which lie between
them, are live counters outside the set. A new set is written in a single
cycle, only while ``spi_cs_n`` is high. A set that arrives during a
transfer waits until the transfer ends, so one burst always returns one
consistent set. ``RESULT_NEW`` and ``st_ready`` rise with the update, and
``RES_COUNT`` increments. ``RES_FLAGS.MATCH`` and ``st_match`` are
evaluated against ``MATCH_LEVEL`` when the set is written.
If several sets arrive during one transfer, only the newest is applied and
``RES_COUNT`` steps by one.

Pixel port and capture
----------------------

A frame is the time ``pix_fval`` is high, and a line the time ``pix_lval``
is high within it. Lines and pixels are counted from 0 in each frame and
line. The ROI is the 64 x 64 window whose first pixel is camera pixel
(``ROI_X``, ``ROI_Y``). ROI pixel (x, y) is written to ROI buffer word
y * 8 + x / 8, byte x mod 8 (bits 8 * (x mod 8) + 7 down to 8 * (x mod 8)).

Capture starts only on a rising edge of ``pix_fval`` seen while
``CAPTURE_EN`` is set, with the self-test idle. Each frame takes the
committed ROI origin at that edge and holds it to the frame's end.
``CAPTURE_EN`` reaches ``pix_clk`` through a synchronizer, so a change less
than 3 ``pix_clk`` cycles before a rising ``pix_fval`` may or may not apply
to that frame.

``ROI_X`` and ``ROI_Y`` are staging registers, and writing them has no
effect on capture. ``COMMAND.ROI_COMMIT`` copies both, in the cycle that
the command byte is written, to the committed origin, which then passes
to ``pix_clk`` as one 24-bit value behind a synchronized toggle, so a frame
never uses part of one origin and part of another. The origin can be
moved while the camera runs, and you do not need to know where the frame
starts fall:

.. list-table::
   :header-rows: 1

   * - Rising edge of ``pix_fval``
     - Origin used by the frame
   * - Before the commit is written
     - The previous committed origin
   * - 6 ``pix_clk`` cycles or more after the commit is written, with
       no earlier commit pending
     - The new committed origin
   * - In between
     - Either of the two, whole

``STATUS.ROI_PENDING`` is set from the commit until the pixel clock domain
has taken the origin and acknowledged it. With ``pix_clk`` running and no
earlier commit pending, it clears within 4 ``pix_clk`` and 5 ``clk`` cycles
of the commit. A commit made while another is pending is kept and passed
on as soon as the first is acknowledged, so the last commit always reaches
``pix_clk``. While ``pix_clk`` is stopped the commit waits, and
``ROI_PENDING`` stays set. Reset sets the staged and the committed origin
to (0, 0).

Pixels are packed eight to a
word and written as whole words. An ROI line counts only when all 64 of its
pixels arrived, and the pixel packer is cleared at every line end. A frame
completes at the end of its 64th ROI line, when all 64 ROI lines counted.
A frame is discarded, and ``FRAMES_DISCARDED`` and ``ERROR.DISCARDED``
count it, when any of its ROI lines is incomplete, when ``pix_fval`` falls
before the ROI's last line, when ``CAPTURE_EN`` is cleared during it, or
when a self-test run starts during it or as it completes. A frame that has
completed is kept when ``CAPTURE_EN`` is cleared or ``pix_fval`` falls
afterwards.

Buffers and search start
------------------------

Each of the two ROI buffers is empty, filling, full or searching. At most
one is full and at most one is searching.

* A frame that starts goes to an empty buffer. If the only buffer that is
  not searching is full, that frame is overwritten: ``FRAMES_SKIPPED`` and
  ``ERROR.SKIPPED`` count it.
* A frame that completes makes its buffer full. A buffer that was already
  full becomes empty and is counted as skipped, so the newest complete
  frame always waits.
* A start is accepted when the engine and the self-test are idle, the
  templates are valid, and a buffer is full. That buffer becomes the
  searching buffer. If a frame completes in the same cycle as a start, the
  new frame is searched.
* With ``AUTO_START`` set, a start is made whenever the conditions hold.
* A start with no full buffer is refused and sets ``ERROR.NO_FRAME``. A
  start with templates not valid is refused and sets
  ``ERROR.NO_TEMPLATES``. A start while busy sets ``ERROR.START_BUSY``. A
  refused start changes nothing else.
* At the end of a search the searching buffer becomes empty. A start in
  the cycle a search ends is refused with ``ERROR.START_BUSY``, and an
  automatic start follows in the next cycle.
* A refused start sets ``NO_TEMPLATES`` and ``NO_FRAME`` together when both
  apply. While a search or self-test runs it sets only ``START_BUSY``.
* ``COMMAND.TMPL_VALID``, ``TMPL_INVALID`` and ``RANGE_COMMIT`` act before
  a ``START`` written in the same byte. ``TMPL_INVALID`` wins over
  ``TMPL_VALID`` in one byte, and ``TMPL_VALID`` is ignored during a
  self-test.
* A frame that starts with both buffers empty goes to buffer 0.
* A self-test request drops a waiting full frame and counts it as skipped.
  A frame that begins during a self-test is ignored.

The search range is staged in ``X_FIRST`` to ``T_LAST`` and committed by
``COMMAND.RANGE_COMMIT``. Reset sets the committed range to 0 to 31 for
columns, rows and templates. A commit with a first value above its last is
refused, keeps the previous committed range, and sets ``ERROR.BAD_RANGE``.
A start copies the committed range into the engine's working range, which
holds until the end of the search, refinement included. A change of the
staged or committed range during a search has no effect on it.

Template and statistics memory
------------------------------

Template t is stored in template SRAM t / 4 at words (t mod 4) * 128 +
j * 4 + i / 8, byte i mod 8, for pixel (i, j) of 32 x 32. Each template has
a pixel sum (18 bits) and a sum of squares (26 bits), which you compute and
write through ``STAT_SUM`` and ``STAT_ENERGY``. A search uses them as
given, so wrong statistics give wrong scores. A ``STAT_SUM`` below the
true sum can also make pruning change the result.

Template data writes and statistics stores (writes of 0x1E) while a
search or self-test runs are ignored and set ``ERROR.WRITE_BUSY``. The
staging registers 0x17 to 0x1D can be written at any time. The template pointer still increments,
so you can repeat the whole burst later. A search is refused until you set
``COMMAND.TMPL_VALID``. A self-test clears ``TMPL_OK`` when its run
starts, a few ``clk`` cycles after Update-IR, because March C- overwrites
every SRAM.

Search result
-------------

The coarse search visits every position (x, y) of the committed rectangle
with every template of the committed range. The result is the first
candidate, in search order, with the highest score q. Refinement then
rescores the positions around it and returns sub-pixel and sub-step
offsets. The specification's Search section gives the exact rules, which
the reference model implements.

Memory self-test and TAP
------------------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register and no
boundary scan. Capture-IR loads 0b0001.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - ``IDCODE``
     - 0b0001
     - 32 bits, 0x1F1E0001. Selected after Test-Logic-Reset.
   * - ``MBIST_START``
     - 0b1000
     - 1-bit bypass. Update-IR requests one self-test run.
   * - ``MBIST_STATUS``
     - 0b1001
     - 103 bits, captured in Capture-DR.
   * - ``BYPASS``
     - 0b1111
     - 1-bit bypass. Every other code also selects it.

``MBIST_STATUS`` holds, from bit 0 (shifted out first): ``done``,
``running``, ``fail`` (any SRAM), ten fail bits, then ten first failing
addresses of 9 bits each. SRAM index 0 is ``u_roi0``, 1 is ``u_roi1``, and
2 to 9 are ``u_tmpl0`` to ``u_tmpl7``.

A request passes to the core clock by a request and acknowledge handshake.
A request while a run is active is ignored. A request aborts a running
search and sets ``ERROR.ABORTED``, discards a frame being captured, and
keeps every functional SRAM access at least two cycles away from each
change of ``A_BIST_EN``. The self-test runs March C- (up w0; up r0 w1;
up r1 w0; down r0 w1; down r1 w0; down r0) with all-zero and all-one words
on the ten SRAMs in parallel and ends within 10,000 core cycles. Results
hold until the next request or ``rst_n``. After ``MBIST_START``, ``done``
reads 0 until the new run has finished and 1 from then on, also when
``jtag_tck`` was stopped during the run. After a run both ROI buffers are
empty and the templates are marked invalid.

A run cannot be restarted or cut short by ``jtag_trst_n``. A
``jtag_trst_n`` that comes before the request has reached ``clk``, up to
the rising ``jtag_tck`` edge that leaves Update-IR and about three ``clk``
cycles after it, may cancel the request, and ``MBIST_STATUS`` then shows
the previous run's results. A later request works.

``jtag_tdo`` changes on the falling edge of ``jtag_tck`` and is valid at
most 6.0 ns after it at the slow corner, pads and a 5 pF load included
(run b25). The requirements' 45 ns output delay leaves it 5 ns, which the
pads alone use up, so a controller that captures ``jtag_tdo`` on the next
rising edge at 10 MHz has 44 ns for the board and its own setup. Run
``jtag_tck`` at up to 9.7 MHz to keep 45 ns, or strobe ``jtag_tdo`` later
than the rising edge.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n``
     - Resets every register in the ``clk`` and ``pix_clk`` domains:
       registers, results, counters, buffer states, the engine and the
       self-test results. The TAP keeps its state. A self-test running
       when ``rst_n`` is asserted stops. Capture waits for a new frame,
       and SPI waits for ``spi_cs_n`` high. The template SRAMs keep their
       contents, except after a self-test that ``rst_n`` cuts short, but
       the template statistics are cleared, so write them again before
       ``COMMAND.TMPL_VALID``.
   * - ``jtag_trst_n``
     - Resets the TAP alone, to Test-Logic-Reset with ``IDCODE``. A
       self-test run goes on and its result is kept.
   * - ``test_mode``
     - Holds the TAP in reset.

Meeting requests
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - Template or statistics write during a search or self-test
     - Ignored, ``ERROR.WRITE_BUSY`` set.
   * - Start with no full frame
     - Refused, ``ERROR.NO_FRAME`` set.
   * - Frame completes and start in one cycle
     - The new frame is taken, then the start is accepted on it.
   * - Self-test request during a search
     - Search aborted, no result, ``ERROR.ABORTED`` set.
   * - Self-test request during capture
     - Frame discarded and counted.
   * - Self-test request as a frame completes
     - The frame is counted once, either as discarded or as captured and
       then skipped, depending on whether the run starts before the
       completion reaches ``clk``.
   * - Frame start while the free buffer holds an unsearched frame
     - The old frame is overwritten and counted as skipped.
   * - Search result during an SPI transfer
     - Held until ``spi_cs_n`` rises, then written in one cycle.
   * - Range change during a search
     - No effect until the next start.
   * - SPI transfer open at the release of ``rst_n``
     - Ignored to its end.
   * - Host clears an ``ERROR`` bit in the cycle it is set again
     - The bit stays set.
