Hakone-CORR interface
=====================

Hakone-CORR is seen from outside through four functional ports: the sample input, the timing strobe, the readout and the register port. The arithmetic and the timing rules behind the results are in the Hakone-CORR plan.

Ports
-----

All functional ports except the register port are on ``clk``. Each one is registered at the boundary of the macro.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 140 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``reg_clk``
     - in
     - 1
     -
     - register-port clock, 20 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register-port reset, active low
   * - ``smp_data``
     - in
     - 128
     - ``clk``
     - one sample of each of the 16 elements, every cycle
   * - ``tim_dump``
     - in
     - 1
     - ``clk``
     - dump strobe, one cycle high per dump
   * - ``tim_state``
     - in
     - 2
     - ``clk``
     - calibration state of the interval that ends, read with ``tim_dump``
   * - ``ro_data``
     - out
     - 64
     - ``clk``
     - readout word
   * - ``ro_valid``
     - out
     - 1
     - ``clk``
     - ``ro_data`` holds a word
   * - ``ro_last``
     - out
     - 1
     - ``clk``
     - the word is the last of its frame
   * - ``ro_ready``
     - in
     - 1
     - ``clk``
     - the link takes the word
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - access request
   * - ``reg_wr``
     - in
     - 1
     - ``reg_clk``
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 8
     - ``reg_clk``
     - register address
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - access done
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - read data, valid while ``reg_ack`` is 1
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - both
     - 1 during scan test, 0 in functional mode
   * - ``scan_in``
     - in
     - 12
     - both
     - scan chain inputs
   * - ``scan_out``
     - out
     - 12
     - both
     - scan chain outputs

Scan chains 0 to 7 are the chains of the tiles (tile ``k`` has chains ``2k`` and ``2k+1``), chains 8 to 10 are on ``clk`` in the top level and chain 11 is on ``reg_clk``. In the RTL the top level's own scan outputs are tied low and the scan flip-flops are inserted by the flow.

Sample input
~~~~~~~~~~~~

Element ``e`` occupies ``smp_data[8e+7:8e]``, with I in the upper nibble and Q in the lower one, both in two's complement. Elements 0 to 7 are the rows and 8 to 15 the columns. A sample is taken in every cycle. Baseline ``b = 8r + c`` is row ``r`` against column ``c``.

Timing strobe
~~~~~~~~~~~~~

``tim_dump`` is 1 for one cycle in the cycle of the first sample of a new 1,024-sample interval. In that cycle ``tim_state`` names the calibration state of the interval that has just ended.

.. list-table::
   :header-rows: 1

   * - ``tim_state``
     - State
     - Use
   * - 0
     - observation A
     - corrected and accumulated
   * - 1
     - noise on
     - corrected and accumulated, kept in the hold store
   * - 2
     - noise off
     - corrected and accumulated, completes a calibration pair
   * - 3
     - observation B
     - corrected and accumulated

A ``tim_dump`` that stays high for several cycles counts as a pulse in each of them. How pulses on and off the 1,024-cycle boundary are handled is given in the Hakone-CORR plan, section Dump timing.

Readout
~~~~~~~

The readout port is a valid/ready stream. A word is transferred at each rising edge of ``clk`` at which ``ro_valid`` and ``ro_ready`` are both 1. ``ro_valid`` never falls, and ``ro_data`` and ``ro_last`` never change, while a word waits for ``ro_ready``. ``ro_ready`` may be held low for any time, longer than an integration too. ``ro_valid`` is 0 while the core is in reset.

Register port
~~~~~~~~~~~~~

The register port is a four-phase handshake on ``reg_clk``.

1. You drive ``reg_addr``, ``reg_wr`` and ``reg_wdata`` and raise ``reg_req``, in the same cycle or later.
2. You hold all four until ``reg_ack`` is 1. For a read, ``reg_rdata`` is valid while ``reg_ack`` is 1.
3. You lower ``reg_req``.
4. ``reg_ack`` falls. You may start the next access in the cycle after you see it low.

An access takes about 8 ``reg_clk`` cycles from ``reg_req`` to ``reg_ack``. It takes longer while the memory it needs is busy, by up to 160 ``clk`` cycles behind a fold or about 40 behind a coefficient load. After ``reg_rst_n`` rises, an access can also wait, by the same bounds, for a memory access that the reset cut.

While the core is in reset, a request is held and not acknowledged until the core has left reset. An access is taken once ``reg_req`` has been high for 2 ``reg_clk`` cycles. One raised later than that before ``rst_n`` falls may instead be held and done after the reset, with the reset values. A core reset never repeats an acknowledged access, and ``reg_ack`` stays 1 until ``reg_req`` falls. A memory access (``CORR_DATA``, ``EQ_DATA_HI``, or a read of ``EQ_DATA_LO``) that was taken before a core reset and still waits for its memory is completed after the reset, at the ``COEF_ADDR`` it had when it was taken, and is then acknowledged. Its write therefore lands in the word that you addressed, although ``COEF_ADDR`` itself reads 0 after the reset. While ``reg_rst_n`` is 0, ``reg_ack`` is 0 and requests are ignored. After ``reg_rst_n`` rises, a request is taken only once ``reg_req`` has been seen low, so that a request raised before the reset is never answered. An access that was under way in the core when ``reg_rst_n`` fell is either completed or has no effect. It is never done in part.

Registers
---------

Addresses are word addresses. Unlisted addresses read as 0 and ignore writes. Fields not listed read as 0. Every register is reset by ``rst_n``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x4843_01nn
     - [31:8] 0x484301, [7:0] ``EQ_TAPS``
   * - 0x01
     - ``INT_LEN``
     - RW
     - 4
     - [7:0] dumps per integration. 0 acts as 1
   * - 0x02
     - ``CAL_T``
     - RW
     - 0
     - [31:0] calibration target ``T``, signed
   * - 0x03
     - ``CAL_CTRL``
     - RW
     - 0
     - [0] calibration enable, [12:8] shift ``s``
   * - 0x04
     - ``CORR_SET``
     - RW
     - 0
     - [1:0] correction set requested (RW), [5:4] correction set in use (RO)
   * - 0x05
     - ``EQ_LOAD``
     - RW
     - 0
     - write: [3:0] temperature set to load, and the load starts. Read: [3:0] last set accepted, [7:4] set in the active taps, [8] load busy, [9] set complete and waiting for its swap, [10] taps valid
   * - 0x06
     - ``STATUS``
     - RW1C
     - 0
     - [0] sync error, [1] load refused. Both sticky, cleared by writing 1
   * - 0x07
     - ``MISSED``
     - RO
     - 0
     - [15:0] boundaries without a pulse, saturating
   * - 0x08
     - ``BROKEN``
     - RO
     - 0
     - [15:0] noise-on dumps not used in a pair, saturating
   * - 0x09
     - ``SKIPPED``
     - RO
     - 0
     - [15:0] integrations skipped for a full bank, saturating
   * - 0x0A
     - ``FRAMES``
     - RO
     - 0
     - [31:0] frames queued for readout since reset
   * - 0x0B
     - ``FOLD_MAX``
     - RO
     - 0
     - [7:0] longest fold window since reset, in ``clk`` cycles
   * - 0x10
     - ``COEF_ADDR``
     - RW
     - 0
     - [7:0] word address in the coefficient memories
   * - 0x11
     - ``CORR_DATA``
     - RW
     - \-
     - [27:16] real part, [11:0] imaginary part of correction word ``COEF_ADDR``
   * - 0x12
     - ``EQ_DATA_LO``
     - RW
     - 0 (staged half)
     - write: [31:0] staged as bits 31:0 of every later equalizer word until the next ``EQ_DATA_LO`` write. Read: bits 31:0 of equalizer word ``COEF_ADDR``
   * - 0x13
     - ``EQ_DATA_HI``
     - RW
     - \-
     - write: [15:0] with the staged low half, written as equalizer word ``COEF_ADDR``. Read: bits 47:32 of that word

Each status bit and counter changes within 3 ``clk`` cycles of its event (the edge that registers the ``tim_dump`` of its boundary, the end of a load, or the refused write), except ``FRAMES``, which counts when the integration's last fold ends.

``CORR_DATA``, ``EQ_DATA_HI`` and the reads of ``EQ_DATA_LO`` access a memory at the address in ``COEF_ADDR``. A coefficient word is always written whole, because a write to ``EQ_DATA_LO`` alone changes no memory word.

Correction coefficients are held as 12-bit two's complement numbers in Q1.10, so 1024 is unit gain. Correction word ``{set[1:0], baseline[5:0]}`` holds the coefficient of one baseline in one set, with the real part in bits 27:16 and the imaginary part in bits 11:0.

Equalizer word ``{temperature set[3:0], element[3:0]}`` holds ``EQ_TAPS`` complex taps. Tap ``t`` is in bits ``10t+9:10t``, with the real part in the upper five bits and the imaginary part in the lower five. Each part is two's complement with 3 fractional bits, so a unit tap is 8. Tap 0 multiplies the newest sample. Elements 0 to 7 are the rows and 8 to 15 the columns, as at ``smp_data``.

Frame format
------------

Each integration that is not skipped is sent as one frame of 258 words. The frames are sent in the order in which their integrations ended.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Contents
   * - 0
     - [63:32]
     - frame number, counting from 0 after a core reset
   * -
     - [31:16]
     - ``MISSED`` [15:0] when the integration ended
   * -
     - [15:8]
     - ``SKIPPED`` [7:0] when the integration ended
   * -
     - [7:2]
     - 0
   * -
     - [1:0]
     - ``STATUS`` [1:0] when the integration ended
   * - 1
     - [16s+15:16s]
     - number of dumps of state ``s`` in the integration, for ``s`` from 0 to 3
   * - 2 + 64s + b
     - [63:32]
     - real part of the visibility of state ``s`` and baseline ``b``, 32-bit two's complement
   * -
     - [31:0]
     - imaginary part of that visibility

``ro_last`` is 1 on word 257. The words of a state with no dump in the integration are sent as 0. A ``STATUS`` change within 3 ``clk`` cycles of the end of the integration may show first in the next frame's header.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests that can meet
     - Outcome
   * - correction memory
     - fold (reads and calibration writes) and a register access
     - The fold has the memory from the cycle in which its ``tim_dump`` is registered until its last write. A register access waits for the end of that window. A register write to a word that a calibration write has just updated therefore lands after it and wins.
   * - equalizer memory
     - coefficient loader and a register access
     - The loader has the memory for the whole load. A register access waits until the load has finished. A load therefore copies each word either wholly before or wholly after a register write.
   * - loader
     - a write to ``EQ_LOAD`` while a load is busy or a loaded set waits for its swap
     - The write is refused and ``STATUS`` [1] is set. The set in progress is unchanged.
   * - visibility banks
     - the next integration and the readout of the bank it needs
     - An integration whose bank has not been read out completely when it starts is skipped. A bank counts as read out once its word 257 has been transferred at an edge before the one that registers the ``tim_dump`` of the integration's first dump. A skipped integration writes no visibility word, sends no frame and counts in ``SKIPPED``. Its dumps still update the hold store and the calibration. No frame is ever cut short.
   * - correction set
     - a write to ``CORR_SET`` and a running integration
     - The requested set is taken into use at the next swap boundary, so one integration always uses one set.
   * - register file
     - a register write and the core's own update of the same register (``STATUS``, counters)
     - A write of 1 to a ``STATUS`` bit that the core sets in the same cycle leaves the bit set. The counters are read only.
