Berneray-CIRC interface
=======================

This is what the board, the tester's host and a testbench see of
Berneray-CIRC: its ports and pads, the host bus, the SPI port and the
registers behind it, and the outcome wherever two requests can meet. The
design behind it is given in the Berneray-CIRC specification.

Releases 1.1 and 1.2 are Revision B, and releases 1.3 and 2.0 are Revision
C. Revision C differs only in its ``REVISION`` value and in the interrupt
cause mask at 0x0E, and everything else here holds for both. Release 2.0 is
a new layout of Revision C with clock gates, and every port, pad and
register behaves as in release 1.3. The two parts are told apart by their
marking.

Ports
-----

Every signal port has its own pad. Inputs use ``sg13g2_IOPadIn``. The
outputs that drive the host board use ``sg13g2_IOPadOut30mA``, and
``spi_miso`` and the scan outputs use ``sg13g2_IOPadOut16mA``. The board
clock is ``clk_io_out``, the core clock divided by two, and every port timed
on ``clk_io`` is timed at the board against it.

.. list-table::
   :header-rows: 1
   :widths: 22 8 14 22 8 26

   * - Port
     - Dir
     - Clock
     - Pad cell
     - Edge
     - Meaning
   * - ``efm_data[7:0]``
     - in
     - ``clk_io_out``
     - ``sg13g2_IOPadIn``
     - west
     - two channel bits per ``clk_io`` cycle for channel n on bits 2n+1
       (earlier bit) and 2n, NRZI-decoded (1 marks a transition)
   * - ``efm_valid[3:0]``
     - in
     - ``clk_io_out``
     - ``sg13g2_IOPadIn``
     - west
     - channel n's two bits are new in this cycle
   * - ``wobble[3:0]``
     - in
     - ``clk_io_out``
     - ``sg13g2_IOPadIn``
     - west
     - sliced wobble of channel n
   * - ``host_data[7:0]``
     - out
     - ``clk_io``
     - ``sg13g2_IOPadOut30mA``
     - east
     - host bus byte
   * - ``host_chan[1:0]``
     - out
     - ``clk_io``
     - ``sg13g2_IOPadOut30mA``
     - east
     - channel of the frame on the bus
   * - ``host_strobe``
     - out
     - ``clk_io``
     - ``sg13g2_IOPadOut30mA``
     - east
     - a byte is on the bus
   * - ``host_frame``
     - out
     - ``clk_io``
     - ``sg13g2_IOPadOut30mA``
     - east
     - first byte of a frame
   * - ``host_status[1:0]``
     - out
     - ``clk_io``
     - ``sg13g2_IOPadOut30mA``
     - east
     - C1 flag (bit 0) and C2 flag (bit 1) of a data byte
   * - ``clk``
     - in
     - (clock)
     - ``sg13g2_IOPadIn``
     - north
     - core clock, 100 MHz, and 25 MHz in shift
   * - ``rst_n``
     - in
     - async
     - ``sg13g2_IOPadIn``
     - north
     - chip reset, active low
   * - ``spi_sclk``
     - in
     - (clock)
     - ``sg13g2_IOPadIn``
     - north
     - SPI clock, up to 20 MHz, low when idle
   * - ``spi_cs_n``
     - in
     - ``spi_sclk``
     - ``sg13g2_IOPadIn``
     - north
     - SPI chip select, active low
   * - ``spi_mosi``
     - in
     - ``spi_sclk``
     - ``sg13g2_IOPadIn``
     - north
     - SPI data in
   * - ``spi_miso``
     - out
     - ``spi_sclk``
     - ``sg13g2_IOPadOut16mA``
     - north
     - SPI data out, 0 outside read data
   * - ``irq``
     - out
     - ``clk_io``
     - ``sg13g2_IOPadOut30mA``
     - north
     - interrupt, active high
   * - ``clk_io_out``
     - out
     - (clock)
     - ``sg13g2_IOPadOut30mA``
     - north
     - forwarded I/O clock, 50 MHz, low in reset
   * - ``scan_in[3:0]``
     - in
     - ``clk`` (shift)
     - ``sg13g2_IOPadIn``
     - south
     - scan chain inputs, ignored unless ``test_mode`` is 1
   * - ``scan_out[3:0]``
     - out
     - ``clk`` (shift)
     - ``sg13g2_IOPadOut16mA``
     - south
     - scan chain outputs, 0 unless ``test_mode`` is 1
   * - ``scan_en``
     - in
     - ``clk`` (shift)
     - ``sg13g2_IOPadIn``
     - south
     - 1 shifts the chains. Must be 0 while ``test_mode`` is 0
   * - ``test_mode``
     - in
     - static
     - ``sg13g2_IOPadIn``
     - south
     - 1 selects scan, 0 in normal use

Supply pads are ``sg13g2_IOPadVdd`` and ``sg13g2_IOPadVss`` for the core
(VDD, VSS) and ``sg13g2_IOPadIOVdd`` and ``sg13g2_IOPadIOVss`` for the pad
ring (IOVDD, IOVSS).

Pad order
---------

North and south run from west to east, west and east from north to south.
Pads are spread evenly along each edge between the corner cells.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Pads in order
   * - north
     - VDD, VSS, ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``,
       ``clk``, VDD, VSS, ``rst_n``, ``irq``, ``clk_io_out``, VDD, VSS
   * - east
     - ``host_frame``, ``host_strobe``, ``host_chan[1]``, ``host_chan[0]``,
       ``host_status[1]``, ``host_status[0]``, IOVDD, IOVSS,
       ``host_data[7]`` to ``host_data[4]``, IOVDD, IOVSS, ``host_data[3]``
       to ``host_data[0]``
   * - south
     - VDD, VSS, ``scan_in[0]`` to ``scan_in[3]``, ``scan_en``, VDD, VSS,
       ``test_mode``, ``scan_out[0]`` to ``scan_out[3]``, VDD, VSS
   * - west
     - ``efm_data[2n+1]``, ``efm_data[2n]``, ``efm_valid[n]`` and
       ``wobble[n]`` for channel 0 and then channel 1, IOVDD, IOVSS, and
       the same four pads for channel 2 and then channel 3

Host bus
--------

The host bus runs on ``clk_io``. Every output changes just after a rising
edge of ``clk_io_out`` and is sampled by the host on the next rising edge.
A decoded frame is 29 bytes on 29 consecutive cycles with ``host_strobe`` at
1. ``host_frame`` is 1 on byte 0 only, and ``host_chan`` gives the channel
on all 29 bytes.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Byte
     - ``host_data``
     - ``host_status``
   * - 0
     - ATIP minute (BCD)
     - 0
   * - 1
     - ATIP second (BCD)
     - 0
   * - 2
     - ATIP frame (BCD)
     - 0
   * - 3
     - bit 7 ATIP valid, bits 6:0 index within the ATIP frame (0 to 97)
     - 0
   * - 4
     - status byte
     - 0
   * - 5 to 28
     - data bytes 0 to 23 of the F1-frame, in the standard's output order
     - bit 0 the C1 flag that the byte's symbol carried out of C1, which a
       C2 correction leaves set, bit 1 its C2 flag (both 1, with data 0, for
       a byte with no decoded source during the fill or after a dropped
       frame)

.. list-table:: Status byte
   :header-rows: 1
   :widths: 10 90

   * - Bits
     - Meaning
   * - 1:0
     - C1 result of the tagged C1 word (0 clean, 1 corrected, 2 failed)
   * - 3:2
     - C2 result of the C2 word decoded in the same slot (0 clean, 1
       corrected, 2 failed)
   * - 4
     - filling: the frame was decoded before the channel's delay lines were
       full, and its data must not be used
   * - 5
     - overrun: a frame of this channel was lost since its previous output
       frame
   * - 6
     - frame_inserted: the tagged frame's sync was missing and the flywheel
       inserted it
   * - 7
     - 0

Bytes 0 to 4 form the header. They describe the disc frame whose C1 word was
decoded in the same slot, and they are copied in one cycle, so they are
never torn by an ATIP update. The data bytes, their flags and the C2 result
belong to the F1-frame 112 frames earlier (the latency L of the
specification). Note that the C2 result covers the C2 word whose lanes 0 to
11 fill this frame's bytes from those lanes, while its lanes 16 to 27 appear
two frames later. The per-byte C2 flag is exact for every byte.

Between frames ``host_strobe``, ``host_frame``, ``host_data``,
``host_chan`` and ``host_status`` are all 0. The channels' output slots are
fixed in the 800-cycle round, and channel c sends in the slot after its own
decoder slot, so frames appear in the channel order 0, 1, 2, 3. Byte 0 of
channel c's frame is on the pins in round cycles 200((c+1) mod 4) + 4 and
+ 5, and the 29 bytes fill the cycles up to + 61. That leaves 71 ``clk_io``
cycles of idle bus between frames. A channel sends at most one frame per
round, and nothing in a round in which it decoded none (about one round in
17 at 16x), so its frames come 800 or 1,600 core cycles apart. A channel in
soft reset sends nothing, and a dropped frame has no output frame.

SPI port
--------

The SPI port is a slave in mode 0 (SCLK idle low, data captured on the
rising edge and changed on the falling edge), most significant bit first. A
transfer begins when ``spi_cs_n`` falls.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Byte
     - Write
     - Read
   * - 0
     - command: bit 7 = 0, bits 6:0 address
     - command: bit 7 = 1, bits 6:0 address
   * - 1
     - data
     - dummy, ``spi_miso`` at 0
   * - 2
     - ignored, as are further bytes
     - read data on ``spi_miso``
   * - 3 on
     - ignored
     - ``spi_miso`` at 0

A write takes effect within 8 ``clk`` cycles after the 16th rising SCLK
edge, and ``spi_cs_n`` may rise at any time after that edge. A write cut
short before its 16th edge has no effect. A read takes its value from the
register within 5 ``clk`` cycles after the 8th rising edge, and the first
data bit leaves on the 16th falling edge, 375 ns after the 8th rising edge
at 20 MHz. ``spi_miso`` is 0 whenever the chip is not sending read data,
and it is driven at all times (there is no high-impedance state).

.. list-table:: SPI timing
   :header-rows: 1
   :widths: 60 20 20

   * - Parameter
     - Min
     - Max
   * - SCLK frequency
     -
     - 20 MHz
   * - SCLK high, SCLK low
     - 25 ns
     -
   * - ``spi_cs_n`` falling to the first SCLK rising edge
     - 25 ns
     -
   * - MOSI and ``spi_cs_n`` valid after the SCLK falling edge at the pin
     -
     - 10 ns
   * - ``spi_miso`` valid before the SCLK rising edge at the pin
     - 10 ns
     -
   * - ``spi_cs_n`` high between transfers
     - 60 ns
     -
   * - ``spi_cs_n`` high after ``rst_n`` rises, before the first transfer
     - 100 ns
     -

Registers
---------

Registers are 8 bits wide. Writes to read-only or unused addresses are
ignored, and reads of unused addresses and of ``MBIST_CONTROL`` return 0.
Bits that the tables do not name read 0 and ignore writes.
Channel n (0 to 3) has its registers at 0x10 + 0x10·n plus the offsets
below.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 8 56

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x00
     - ``ID``
     - R
     - 0xB5
     - constant
   * - 0x01
     - ``CHANNEL_RESET``
     - RW
     - 0x0F
     - bit n: channel n held in soft reset
   * - 0x02
     - ``IRQ_ENABLE``
     - RW
     - 0x00
     - bit n enables channel n, bit 4 enables mbist done
   * - 0x03
     - ``IRQ_STATUS``
     - R/W1C
     - 0x00
     - bit n is set while channel n has a sticky bit set, bit 4 when mbist
       has finished
   * - 0x04
     - ``MBIST_CONTROL``
     - W
     - 0x00
     - bit 0 = 1 starts mbist
   * - 0x05
     - ``MBIST_STATUS``
     - R
     - 0x00
     - bit 0 busy, bit 1 done, bit 2 fail, bit 3 refused
   * - 0x06
     - ``MBIST_FAIL``
     - R
     - 0x00
     - bit k: SRAM k failed (k = 2·channel, plus 1 for SRAM B)
   * - 0x07
     - ``ATIP_CONTROL``
     - RW
     - 0x00
     - bit 0 ``custom``: 0 selects the fixed ATIP check, 1 the three
       registers below
   * - 0x08, 0x09
     - ``ATIP_GENERATOR``
     - RW
     - 0x1495
     - CRC generator, coefficients of x^13 (bit 13) down to x^0 (bit 0),
       with x^14 implied. Low byte first
   * - 0x0A, 0x0B
     - ``ATIP_CHECK_MASK``
     - RW
     - 0x3FFF
     - XORed onto the 14 received check bits before the compare. Low byte
       first
   * - 0x0C
     - ``ATIP_SYNC``
     - RW
     - 0xE8
     - ATIP sync after a low level, first cell in bit 7. The sync after a
       high level is its complement
   * - 0x0D
     - ``REVISION``
     - R
     - 0x02 (B), 0x03 (C)
     - constant, the revision: 0x02 on Revision B (releases 1.1 and 1.2),
       0x03 on Revision C (releases 1.3 and 2.0). Release 1.0 reads 0x00 here
   * - 0x0E
     - ``IRQ_CAUSE_ENABLE`` (Revision C)
     - RW
     - 0x7C
     - bit b (2 to 6) lets ``CH_STATUS`` sticky bit b of every channel
       raise ``irq``. Bits 7, 1 and 0 read 0 and ignore writes. Revision B
       has no register here and reads 0x00
   * - 0x10 + 0x10·n
     - ``CH_SPEED``
     - RW
     - 0x10
     - disc speed multiple, 1 to 17 (other values are ignored)
   * - 0x11 + 0x10·n
     - ``CH_STATUS``
     - R/W1C
     - 0x00
     - see below
   * - 0x12 to 0x14 + 0x10·n
     - ``CH_ATIP_TIME``
     - R
     - 0x00
     - minute, second, frame (BCD) of the current position. Reading 0x12
       copies all three
   * - 0x15 + 0x10·n
     - ``CH_SUBCODE``
     - R
     - 0x00
     - symbol 0 of the last frame handed on, inserted frames included
   * - 0x16, 0x17 + 0x10·n
     - ``CH_C1_COUNT``
     - R
     - 0x0000
     - C1 words not clean, 16-bit saturating, low byte first. Reading 0x16
       copies both bytes
   * - 0x18, 0x19 + 0x10·n
     - ``CH_C2_COUNT``
     - R
     - 0x0000
     - C2 words failed, 16-bit saturating, low byte first. Reading 0x18
       copies both bytes
   * - 0x1A + 0x10·n
     - ``CH_CRC_COUNT``
     - R
     - 0x00
     - ATIP CRC failures, 8-bit saturating

.. list-table:: CH_STATUS
   :header-rows: 1
   :widths: 8 22 14 56

   * - Bit
     - Name
     - Type
     - Set by
   * - 0
     - ``efm_locked``
     - live
     - the EFM sync flywheel is locked
   * - 1
     - ``atip_locked``
     - live
     - the ATIP sync flywheel is locked
   * - 2
     - ``overrun``
     - sticky, W1C
     - a frame was lost to overrun
   * - 3
     - ``efm_sync_lost``
     - sticky, W1C
     - the EFM flywheel lost lock
   * - 4
     - ``atip_crc_error``
     - sticky, W1C
     - an ATIP frame failed its CRC
   * - 5
     - ``c2_failed``
     - sticky, W1C
     - a C2 word failed
   * - 6
     - ``atip_realigned``
     - sticky, W1C
     - a valid position tag was realigned
   * - 7
     - 
     - 
     - 0

A read of the first byte of ``CH_ATIP_TIME``, ``CH_C1_COUNT`` or
``CH_C2_COUNT`` returns the live byte and copies the other bytes of the same
register into a shadow in the same ``clk`` cycle. The other bytes are read
from the shadow, so a read of one of them without a read of the first
returns the last copy.

``IRQ_STATUS`` bit n is the OR of channel n's sticky bits, and writing 1 to
it clears all of them. Bit 4 is set when mbist finishes and cleared by
writing 1. A channel in soft reset holds its sticky bits and its counters
at 0. It also holds ``CH_ATIP_TIME`` and ``CH_SUBCODE`` at 0, until its
first frame after the release updates them. ``irq`` is registered on ``clk_io``, and the specification's Interrupt
section gives its latency from a sticky bit or a register write.

On Revision B, ``irq`` is 1 while any ``IRQ_STATUS`` bit is set whose
``IRQ_ENABLE`` bit is also set. On Revision C, ``IRQ_CAUSE_ENABLE`` also
chooses which sticky bits may raise it. Channel n requests the interrupt
while one of its sticky bits is set whose ``IRQ_CAUSE_ENABLE`` bit is set,
and ``irq`` is 1 while a channel whose ``IRQ_ENABLE`` bit is set requests
it, or while ``IRQ_STATUS`` bit 4 and ``IRQ_ENABLE`` bit 4 are both set.
The mask's reset value 0x7C enables every cause, so software written for
Revision B sees the same ``irq`` on Revision C. Software can tell the two apart by
``REVISION``.

The mask acts on ``irq`` alone. ``IRQ_STATUS`` and ``CH_STATUS`` show every
cause whatever the mask, so a host that polls sees them all, and an
``IRQ_STATUS`` bit can be set while ``irq`` stays low. A host that takes the
interrupt reads ``IRQ_STATUS`` and then the ``CH_STATUS`` of each channel
that it flags. Note that writing 1 to ``IRQ_STATUS`` bit n clears the
masked causes of channel n as well. A host that polls for a masked cause
should clear the causes that it has handled by writing 1 to their
``CH_STATUS`` bits instead.

``IRQ_CAUSE_ENABLE`` takes a write at any time, with the channels running
or held, because it changes no channel's decoding. A cause that was set
while masked raises ``irq`` as soon as it is unmasked, and masking a cause
drops ``irq`` unless another enabled request holds it. Only ``rst_n``
resets the register. A channel soft reset and mbist leave it as it is.

The ATIP registers at 0x07 to 0x0C take a write only while all four
``CHANNEL_RESET`` bits are 1, the same condition as an mbist start. Any other
write to them is ignored and leaves no trace, so software should read the
value back. Reads always return the registers. The high bytes at 0x09 and
0x0B hold bits 13:8 in their bits 5:0. Their bits 7:6 read 0 and are
ignored on write. Because every channel is held while the registers change,
a framer never sees a half-written 16-bit value. With ``custom`` at 0 the
other three registers have no effect, and the chip behaves exactly as
release 1.0. The specification's ATIP section describes the check that they
program. For example, to check a disc against a generator of 0x2C1B, a mask
of 0x1234 and a sync of 0xB8, software writes 0x0F to ``CHANNEL_RESET``,
then 0x1B, 0x2C, 0x34, 0x12 and 0xB8 to 0x08 to 0x0C, then 0x01 to
``ATIP_CONTROL``, and then releases the channels.

An mbist start is refused, with ``MBIST_STATUS`` bit 3 set and nothing
started, unless all four ``CHANNEL_RESET`` bits are 1. An accepted start
clears done, fail, refused and ``MBIST_FAIL``, and sets busy. The test runs
March C- (up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0) with
solid backgrounds 0x0000 and 0xFFFF on all eight SRAMs at once and takes
10,251 ``clk`` cycles from the start to done: 4 to enter the BIST ports,
10,240 accesses, 3 for the last compare and 4 to leave. While busy, the
four channels are held in soft reset whatever ``CHANNEL_RESET`` holds. A
failing bit in SRAM k sets ``MBIST_FAIL`` bit k for the rest of the run.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - A hardware event sets a sticky ``CH_STATUS`` bit in the cycle in
       which an SPI write clears it (through ``CH_STATUS`` or
       ``IRQ_STATUS``)
     - The event wins and the bit stays 1. Other bits named in the write
       are cleared.
   * - mbist finishes in the cycle in which ``IRQ_STATUS`` bit 4 is cleared
     - The new done wins and bit 4 stays 1.
   * - A hardware event sets a sticky ``CH_STATUS`` bit in the cycle in
       which a write to ``IRQ_CAUSE_ENABLE`` takes effect (Revision C)
     - The bit is set whatever the mask, and ``irq`` follows the new mask.
   * - A write to ``IRQ_CAUSE_ENABLE`` while channels or mbist run
       (Revision C)
     - Takes effect. Unlike 0x07 to 0x0C, it does not depend on
       ``CHANNEL_RESET``.
   * - Two writes in back-to-back transfers, to the same or different
       registers
     - Both take effect, in transfer order. The first has landed before the
       second's data is complete, because a transfer lasts 16 SCLK periods.
   * - A read right after a write to the same register
     - The read returns the written value.
   * - A write of 1 to ``MBIST_CONTROL`` while mbist runs
     - Ignored. The running test goes on and the refused bit is not set.
   * - A write of 1 to ``MBIST_CONTROL`` while a channel runs
     - Refused. Nothing starts and ``MBIST_STATUS`` bit 3 is set.
   * - A write to ``CHANNEL_RESET`` while mbist runs
     - The register takes the value, but the channels stay held until mbist
       has finished, and then follow the register.
   * - A write to 0x07 to 0x0C while any ``CHANNEL_RESET`` bit is 0
     - Ignored. The register keeps its value, and no status bit is set.
   * - A write to 0x07 to 0x0C in the transfer right after a write of
       ``CHANNEL_RESET``
     - Judged by the value just written, because the first write has
       landed before the second's data is complete.
   * - A write to 0x07 to 0x0C while mbist runs
     - Follows the ``CHANNEL_RESET`` register, not the hold that mbist
       puts on the channels. It lands only if all four register bits are 1.
   * - A read of ``CH_ATIP_TIME``, ``CH_C1_COUNT`` or ``CH_C2_COUNT`` while
       the value changes
     - The first byte is read and the rest copied in the same ``clk``
       cycle, so the bytes read afterwards belong together. A second read
       of the first byte takes a new copy.
   * - A read of a W1C register
     - Has no side effect. Only a write of 1 clears a bit.
   * - A write to a live ``CH_STATUS`` bit, or a value out of range to
       ``CH_SPEED``
     - Ignored.
   * - ``spi_cs_n`` rises in the middle of a transfer
     - The transfer ends. A write without its 16th edge is dropped. A read
       whose command byte was complete has taken its copy of a wide
       register.
   * - ``rst_n`` falls during a transfer
     - The transfer is lost. After reset the SPI logic waits for
       ``spi_cs_n`` high, so the rest of the transfer is ignored.
   * - Four channels' frames on the host bus
     - Never meet. Each channel has its own output slot in the round.
   * - A channel enters soft reset during its own frame on the host bus
     - ``host_strobe`` drops for the remaining bytes, so the host sees a
       short frame. The other channels' frames are not affected.
   * - A channel's decoder accesses and its output reads on its SRAM pair
     - Never meet. The output slot of channel c lies in decoder slot c+1.
