Configuration flash
===================

The configuration flash holds two bitstreams. The field update is the
primary image at address 0, and the shipping image is the golden image that
the device loads when the primary fails. A jump table in the last page of
the flash gives the address of the golden image. A failed or interrupted
update can therefore only damage the primary, and the device still boots the
shipping image. The flash port refuses every program or erase over the
golden image and the last sector, so the host cannot damage the fallback
either.

Boot order
----------

At power-up in master SPI mode the ECP5 reads the bitstream at flash address
0. If that load fails, it reads the jump table in the last 256-byte page of
the flash and loads the golden image from the address the table gives.

You should confirm this order against the ECP5 and ECP5-5G sysCONFIG Usage
Guide, section Dual Boot and Multi Boot Mode, before
release, because that guide could not be read here. It was not found in any
of the document stores that were searched. The order rests on the sources
below.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Source
     - What could be read
   * - LatticeECP3, LatticeECP2/M, ECP5 and ECP5-5G Dual Boot and Multiple
       Boot Feature, section Introduction
     - The introduction only, from a transcript. The device switches to a
       second, known good (golden) pattern when the first pattern is
       corrupted, and the golden pattern is kept in flash sectors that can be
       locked. The chapters with the memory map and the jump command were
       not readable.
   * - Lattice answer record, ECP3: Is there a way to actively select
       the configuration bitstream the LatticeECP3 loads from the attached
       SPI memory?
     - A jump instruction placed at 0xFFFF00, the last page of a 128 Mbit
       flash, points the device at another image. This is written for the
       LatticeECP3, not for the ECP5.
   * - Project Trellis multiboot assembler (``ecpmulti``), source of its
       ``--golden`` option and of ``Bitstream::generate_jump``
     - The jump table is written at the start of the last 256-byte page of
       the flash, in the format given below, with the address of the golden
       image. Every bitstream is preceded by 256 erased bytes, which the
       source says matches the Lattice tools.
   * - Project Trellis documentation, section Bitstream format
     - The preamble, the command format and the CRC of a bitstream, which
       the layout check uses.

Three points are therefore not confirmed for the ECP5. The first is which
load failures send the device to the jump table (a CRC error, a wrong device
ID or a missing preamble). The second is whether the primary bitstream must
carry the multi-boot control bit or a next-image address for the fallback
to work. The third is whether the 256 erased bytes ahead of each bitstream
are needed. The image follows the Trellis assembler on the third point and
sets neither bit on the second.

Layout
------

The layout assumes a 128 Mbit SPI NOR flash with 4 KB sectors, 64 KB
blocks and 256-byte pages (assumed part). The last sector in this chapter
means the last 64 KB block. The compressed bitstream of release 1.2 is
1,550,222 bytes, and an uncompressed one with every block RAM initialised
is at most 2.4 MB, so each image gets a 4 MB region with room to spare.

.. list-table::
   :header-rows: 1

   * - Region
     - Addresses
     - Contents
     - Program and erase from the host
   * - primary
     - 0x000000 to 0x3FFFFF
     - field update image, from 0x000100
     - allowed
   * - golden
     - 0x400000 to 0x7FFFFF
     - shipping image, from 0x400100
     - refused
   * - free
     - 0x800000 to 0xFEFFFF
     - erased
     - allowed
   * - last sector
     - 0xFF0000 to 0xFFFFFF
     - jump table at 0xFFFF00, the rest erased
     - refused

Each bitstream file is written unchanged, as ``ecppack`` made it, after 256
erased bytes at the start of its region. The file begins with a comment
block (``FF 00``, the part name, ``00 FF``) and then the preamble
``FF FF BD B3``. Every byte that belongs to no bitstream and not to the jump
table is 0xFF.

Jump table
~~~~~~~~~~

The jump table is 58 bytes long and starts at 0xFFFF00. The rest of the page
is 0xFF.

.. list-table::
   :header-rows: 1

   * - Offset
     - Bytes
     - Meaning
   * - 0
     - 16 times 0xFF
     - dummy bytes
   * - 16
     - ``FF FF BD B3``
     - preamble
   * - 20
     - 4 times 0xFF
     - dummy bytes
   * - 24
     - ``22 00 00 00 00 00 00 00``
     - control register 0 set to zero
   * - 32
     - ``7E 00 00 00``
     - jump command
   * - 36
     - ``03 40 00 00``
     - flash read opcode (0x03), then the golden address 0x400000, most
       significant byte first
   * - 40
     - 18 times 0xFF
     - dummy bytes

Building the image
------------------

``make flash-image`` writes ``flash.bin`` (16 MiB) into the run folder of
``make pnr``, checks it, and then checks five damaged copies, each of which
must fail. The two images come from different trees:

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - Region
     - Image
     - Built by
   * - primary
     - field update
     - ``make pnr`` on the working tree, bitstream of the committed seed
   * - golden
     - shipping image, release 1.2
     - ``make shipping`` from commit 404d457

``make shipping`` runs ``flow/shipping.sh``. It exports 404d457 with
``git archive`` into ``build/shipping/src``, so no file of the working tree
takes part, and runs that commit's own pin check, synthesis, place and
route on its committed seed (2) and report. The rebuilt bitstream must then
equal the release run's bitstream byte for byte, by the SHA-256 kept in
``flow/releases.txt``, or the step fails. With yosys 0.69 and nextpnr
0.11.1 the rebuild gives that bitstream exactly, in about 19 minutes on one
core. Other tool versions place and route differently, and their
bitstream was never released, so you must then take the released file
itself rather than relax the check. Set ``SHIPPING_COMMIT`` to rebuild
another release listed in ``flow/releases.txt``.

``flow/flash_image.sh`` prints the SHA-256 of both files before it builds
the image. You can name other files:

.. code-block:: text

   flow/flash_image.sh RUN_DIR [UPDATE_BIT] [SHIPPING_BIT]

The update defaults to the committed seed's bitstream in ``RUN_DIR`` and
the shipping image to ``build/shipping/top.bit``.

The image is assembled by ``scripts/flash_image.py`` and not by
``ecpmulti``. With ``--golden`` and no ``--address``, ``ecpmulti`` looks up
the absent ``--address`` option and stops with ``std::out_of_range``
(``map::at``). Adding an ``--address`` does not help, because the tool then
wants one more input bitstream than the update and the golden image. Even
where it runs, ``ecpmulti`` decodes and rewrites every bitstream, so they
lose their compression and gain the multi-boot control bit and a
next-image address. The project script places the packed files byte for
byte instead.

Checking the image
~~~~~~~~~~~~~~~~~~

``scripts/check_flash_image.py`` reads the image on its own and fails on
any of the findings below. Given the bitstream files (``--update``,
``--shipping``), it also compares them with the image.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Fails when
   * - size
     - the image is not exactly 16 MiB
   * - preamble
     - a region does not start with erased bytes, an optional comment block
       and the preamble, within 4096 bytes of its first address
   * - bitstream
     - walking the commands from the preamble to program done finds an
       unknown command, a device ID other than the LFE5U-85F (0x41113043),
       a frame count other than 13294, a wrong CRC, or the end of the image
   * - region
     - a bitstream ends beyond its 4 MB region
   * - files
     - a given file differs from the image at the region start plus 256
   * - jump table
     - the last page holds no preamble and jump command, the read opcode
       is not 0x03, or the jump address is not 0x400000
   * - erased
     - any byte outside the two bitstreams and the jump table is not 0xFF,
       which also catches one image running into the next

``--plant`` checks a copy with one fault and is how the flow shows that the
check can fail. The faults are ``jump`` (jump address 0x400100),
``truncate`` (image cut at 0x410000), ``overlap`` (128 bytes written across
0x400000), ``crc`` (one bit flipped in the golden frames) and ``stray``
(one byte written at 0xA00000).

Flash port
----------

The flash port gives the host the configuration flash after the device has
booted. It is an SPI master on the control clock with a 256-byte page
buffer in distributed RAM. Its registers and commands are in Interface,
sections Configuration flash and Flash commands. The flash clock leaves
through the USRMCLK primitive, because the configuration clock pin has no
other route from the fabric. Its tristate input is held low, so the pin is
driven low between frames.

Protection
~~~~~~~~~~

The port checks a command when ``FLASH_COMMAND`` is written and refuses it
in these cases:

- the opcode is not one of 0x02, 0x03, 0x04, 0x05, 0x06, 0x20, 0x9F and
  0xD8, so status register writes and chip erase can never change the
  protection or clear the golden image,
- the byte count is above 256,
- a page program (0x02), sector erase (0x20) or block erase (0xD8) whose
  ``FLASH_ADDRESS`` lies in 0x400000 to 0x7FFFFF or 0xFF0000 to 0xFFFFFF,
- a page program with a byte count of 0, or whose bytes run past the end
  of the page that holds ``FLASH_ADDRESS``,
- another command is already queued.

Both protected regions start and end on 64 KB boundaries, so the sector or
block that an erase clears touches a protected region exactly when its
address lies in one. A refused command is never sent to the flash. It sets
``FLASH_STATUS`` bit 2 and adds one to the refusal count.

The port protects the flash only from the host. Programming through JTAG is
not affected, and the port does not use the block protection bits of the
flash, which you could set at production to lock the golden image as
the dual-boot technical note suggests.

Frames and timing
~~~~~~~~~~~~~~~~~

Every command is one frame with the select low. The opcode comes first,
then for 0x02, 0x03, 0x20 and 0xD8 the three address bytes, most
significant first, then the data bytes. The times below are at the port's
own clock edges, before the pin delays.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Quantity
     - Value
   * - SCK
     - 12.5 MHz (control clock divided by 4), 40 ns low and 40 ns high, low
       while idle (mode 0)
   * - bit order
     - most significant bit first on MOSI and MISO
   * - MOSI
     - changes when the select falls and with every falling SCK
   * - MISO
     - taken 20 ns after every rising SCK
   * - select fall to the first rising SCK
     - 40 ns
   * - last falling SCK to select rise
     - 20 ns
   * - select high between frames
     - at least 160 ns
   * - status poll
     - opcode 0x05 and one status byte, select low for 1.30 us
   * - poll interval
     - select high for 20.48 us before every poll, one poll every 21.78 us
   * - poll limit
     - 262,144 polls, 5.71 s after the program or erase frame

After a page program, sector erase or block erase the port polls the status
register of the flash until bit 0 (write in progress) reads 0, and the
command is done with that poll. Each poll writes its status byte into
``FLASH_STATUS`` bits 23:16. The first poll comes 20.48 us after the
program or erase frame. If bit 0 is still set after the last poll, the port
sets ``FLASH_STATUS`` bit 3 and counts the command as done. The limit is
more than twice the 2 s that common 128 Mbit parts take at most for a
64 KB block erase. A testbench can shorten both through the parameters
``POLL_GAP`` (select high before a poll, in control cycles, 1024) and
``POLL_LIMIT`` (262,144).

The port sends exactly what the host asks for and adds no command of its
own besides the status polls. You send write enable (0x06) before every
page program or erase, as the flash requires.

A command written while another is in progress waits in a queue of one and
is sent when the first is done, which for a program or erase means after
the poll that shows the write finished. It is checked when it is written,
and it keeps the address that ``FLASH_ADDRESS`` held then.

Reset
~~~~~

A control reset raises the select at once and clears every register of the
port, the queue and the command in progress. A read or a program frame
that the reset cuts short is dropped by the flash. A program or erase that
the flash has already started goes on inside the flash, so after a control
reset you read the status (0x05) until bit 0 is clear before you send
another command. The page buffer keeps its contents through a control reset
and is undefined after power-up.
