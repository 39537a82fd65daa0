USB host port
=============

The host port connects a host computer to the register bus of the subsystem and
to the trace capture through an FT232H in synchronous FIFO (245) mode. The FT232H
supplies the 60 MHz usb clock on CLKOUT. The bridge moves bytes over the 8-bit
bus, the command engine parses commands and answers each one, and two
asynchronous FIFOs carry register accesses to the core domain and their
responses back. A bus master in the core domain drives the register bus, one
access at a time.

Commands and responses
----------------------

Every command starts with the sync byte 0xA5 and ends with a CRC-8 byte. Every
response starts with 0x5A, carries a status byte and ends with a CRC-8 byte. The
CRC-8 uses the polynomial 0x07 with initial value 0, no reflection and no final
XOR, and covers every byte of the frame before it, sync byte included. Multi-byte
fields are sent most significant byte first. Addresses are byte addresses.

.. list-table:: Commands
   :header-rows: 1

   * - Opcode
     - Command
     - Bytes after the opcode
     - Response data
   * - 0x01
     - register write
     - address (2), data (4), CRC
     - four zero bytes
   * - 0x02
     - register read
     - address (2), CRC
     - read data (4)
   * - 0x03
     - local register write
     - address (2), data (4), CRC
     - four zero bytes
   * - 0x04
     - local register read
     - address (2), CRC
     - read data (4)
   * - 0x05
     - trace read
     - first sample (2), sample count minus one (2), CRC
     - five bytes per sample

A register command gives a 7-byte response: 0x5A, status, four data bytes, CRC.
A trace read gives 0x5A, status, then five bytes for each sample from the first
address on (wrapping at 8,192), then the CRC. The first byte of a sample holds
bits [35:32] in its low nibble, and the next four hold bits [31:0].

.. list-table:: Status byte
   :header-rows: 1

   * - Value
     - Meaning
   * - 0x00
     - done
   * - 0x01
     - dropped, because a core or usb reset flushed the access (a write may or may
       not have been done)
   * - 0x02
     - not ready, because the core domain did not take the access within 1,024
       usb clocks
   * - 0x03
     - time-out, because no response came within 2^20 usb clocks (17.5 ms)

The engine handles one command at a time, in order. A command with an unknown
opcode or a wrong CRC is dropped without a response, and the engine looks for the
next sync byte. A response that arrives after its time-out is recognized by its
4-bit tag and dropped, so it is never taken for the response of a later command.

Resynchronizing
~~~~~~~~~~~~~~~

After a time-out or a usb reset the host sends eight zero bytes. These complete
any command that was cut, which then fails its CRC, and the engine is back at a
command boundary when the next 0xA5 arrives. Note that a cut command completed by
zeros passes its CRC with a probability of 1 in 256, so after a usb reset the
host must read back any register whose value matters.

Local registers
---------------

The local registers live in the usb domain, so they can be read while the core
domain is held in reset.

.. list-table:: Local registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - 0x0000
     - IDENTIFICATION
     - read
     - identification 0x524D4531
   * - 0x0004
     - RESET_REQUEST
     - write
     - reset request: bit 0 core, 1 hyperram, 2 eth_tx, 3 eth_rx, 4 link_left,
       5 link_right, 6 usb. Reads as 0.
   * - 0x0008
     - PORT_STATUS
     - read
     - status: [3:0] PLL locked (upper-left, upper-right, lower-left,
       lower-right), [4] RXC present, [5] RXC running for 100 us, [6] CLKOUT
       present, [7] CLKOUT running, [14:8] domain held in reset (same order as
       the reset request)
   * - 0x0010
     - TRACE_CONTROL
     - read, write
     - [0] armed, [1] triggered, [2] done, [3] wrapped. Write bit 0 to arm, bit 1 to
       force the trigger, or both to arm a capture that triggers at once.
   * - 0x0014
     - TRACE_POST
     - read, write
     - [12:0] samples to keep after the trigger sample
   * - 0x0018
     - TRACE_MASK_LOW
     - read, write
     - [31:0] trigger mask bits [31:0]
   * - 0x001C
     - TRACE_MASK_HIGH
     - read, write
     - [3:0] trigger mask bits [35:32]
   * - 0x0020
     - TRACE_VALUE_LOW
     - read, write
     - [31:0] trigger value bits [31:0]
   * - 0x0024
     - TRACE_VALUE_HIGH
     - read, write
     - [3:0] trigger value bits [35:32]
   * - 0x0028
     - TRACE_ADDRESSES
     - read
     - [12:0] address of the trigger sample, [28:16] address after the last
       sample, both valid once done is set

Other local addresses read as 0 and ignore writes. The reset request takes effect
only after the response of its write has left for the FT232H.

Trace capture
-------------

Trace capture keeps 8,192 samples of 36 core-domain probe signals in block RAM.
When it is armed it writes one sample every core clock into a ring, starting at
address 0. It triggers on the first sample for which (probe XOR value) AND mask
is zero, or when forced, and it then keeps the number of samples set in register
0x0014 and stops. With wrapped set, the ring holds the 8,191 - post samples
before the trigger sample, so you read 8,192 samples from the address after the
last sample. Without wrapped, the valid samples start at address 0. Set the mask
and value before you arm, because they cross to the core domain as static
levels. A mask of zero triggers on the first sample.

A force triggers the armed capture. A force that arrives while the capture is not
armed (bit 0 clear) is kept for four core clocks, and a capture that an arm starts
in that time triggers on its first sample. A single write of 0x3 therefore ends
triggered and done, and so do an arm and a force written one after the other
while the core is in reset, because both are held and reach the core together. A
force on its own while the capture is not armed has no effect.

A usb reset during a read-out cuts the response, and no byte of it is sent after the
reset. The capture itself is in the core domain, so it keeps its state, its trigger
and end addresses and its samples, and after you resynchronize you can read the same
samples again. The capture keeps the mask, value and post-trigger count it had when
the reset began until the usb domain has left its reset, so a reset never triggers
it with settings that are partly cleared. It then takes the settings again, which
are zero after the reset, so a capture that is still armed triggers on the next
sample and stops. You write the settings again before you arm the next capture.

Bus timing
----------

The bridge reads in bursts of up to 32 bytes. It lowers OE# one clock before
RD#, and it stops reading while fewer than four places are free in its receive
queue, which covers the bytes still in flight. It writes at most one byte every
three clocks (20 MB/s), because TXE# is sampled in the clock after the write
strobe and a strobe can therefore not be withdrawn in time. SIWU# is not on a pin,
because the interface has 14 pins. It is tied high on the board, so the FT232H sends
a short response when its latency timer runs out, and the host sets that timer to
1 ms.

The pad paths are not timed by nextpnr. Their budget, the FT232H figures it
assumes with their source, the input hold that is still open and what you measure
on the board are in Interface timing budgets and clock crossings (section FT232H).
