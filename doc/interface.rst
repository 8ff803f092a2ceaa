========================
Lingen-VTX interface
========================

Lingen-VTX has one pixel input, four link outputs with their credit inputs,
an interrupt, and the reset and test pins. It has no register port.
Configuration arrives as packets on the pixel bus during vertical blanking,
and status leaves in the ancillary frame that starts each container on the
links. Every number and rule that verification needs is given here once.
The sizes and budgets behind them are derived in the specification.

Chip ports
==========

Every signal port has its own pad, named ``u_pad_<port>`` (bus bits as
``u_pad_pix_rgb_7``). Inputs use ``sg13g2_IOPadIn`` and outputs
``sg13g2_IOPadOut30mA``.

.. list-table::
   :header-rows: 1
   :widths: 17 6 7 34 36

   * - Port
     - Dir
     - Width
     - Function
     - Side
   * - ``clk_core``
     - in
     - 1
     - core clock, 115 MHz, and scan shift clock of every domain
     - south, first slot beside the south-west corner
   * - ``clk_pix``
     - in
     - 1
     - pixel clock, 65 MHz, forwarded with the pixel bus
     - west, north end
   * - ``pix_rgb``
     - in
     - 24
     - pixel, or configuration word while ``pix_vsync`` is high
     - north
   * - ``pix_de``
     - in
     - 1
     - data enable
     - west, north end
   * - ``pix_hsync``
     - in
     - 1
     - unused in functional mode
     - west, north end
   * - ``pix_vsync``
     - in
     - 1
     - vertical sync, active high
     - west, north end
   * - ``clk_link``
     - in
     - 1
     - link reference clock, 100 MHz
     - link group, middle
   * - ``link_clk_fwd``
     - out
     - 1
     - ``clk_link`` inverted, the serializers' sampling clock
     - link group, next to ``clk_link``
   * - ``link_data``
     - out
     - 32
     - link n on bits 8n+7 to 8n
     - link group
   * - ``link_k``
     - out
     - 4
     - K flag of link n
     - link group
   * - ``link_credit``
     - in
     - 4
     - credit return of link n, asynchronous
     - link group
   * - ``rst_n``
     - in
     - 1
     - chip reset, asynchronous, active low
     - west, south half
   * - ``test_mode``
     - in
     - 1
     - test mode, low in functional use
     - west, south half
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, low in functional use
     - west, south half
   * - ``irq``
     - out
     - 1
     - interrupt, active high, level
     - west, south half

The link group takes the east half of the south edge and the east edge.
Each link's ten pads (``link_data[8n+7:8n]``, ``link_k[n]``,
``link_credit[n]``) are adjacent, in link order, with ``clk_link`` and
``link_clk_fwd`` between links 1 and 2.

==========================  ===============================  ====================================
Side                        Core supply (``VDD``/``VSS``)    I/O supply (``IOVDD``/``IOVSS``)
==========================  ===============================  ====================================
north                       1 pair                           1 pair
west                        1 pair                           1 pair
south, west half            2 pairs                          none
south east half and east    none                             2 pairs
==========================  ===============================  ====================================

Supply pads are named ``u_pad_vdd_<side><n>``, ``u_pad_vss_<side><n>``,
``u_pad_iovdd_<side><n>`` and ``u_pad_iovss_<side><n>``. Every supply pad
has an I/O filler on each side.

In test mode the pixel pins are the scan inputs and ``link_data[26:0]`` the
scan outputs. Chain i enters on ``pix_rgb[i]`` for i below 24, and on
``pix_de``, ``pix_hsync`` and ``pix_vsync`` for 24, 25 and 26. It leaves on
``link_data[i]`` whenever ``test_mode`` is high. ``link_data[31:27]`` and
``link_k`` show their output registers in test mode too, and ``irq`` is not
a scan output.

Port timing
-----------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Ports
     - Requirement
   * - ``pix_rgb``, ``pix_de``, ``pix_hsync``, ``pix_vsync``
     - valid from 3.0 ns before to 2.0 ns after the rising edge of
       ``clk_pix`` at the pins
   * - ``link_data``, ``link_k``
     - change after the rising edge of ``clk_link`` and are sampled by the
       serializer on the rising edge of ``link_clk_fwd``. The serializer
       needs 2.0 ns setup and 1.0 ns hold, the board adds 0.4 ns of skew
       each way, and the load is 10 pF.
   * - ``link_credit``
     - asynchronous, each level held at least 20 ns
   * - ``rst_n``
     - asserts every reset at once. Each domain leaves reset on the second
       edge of its own clock after ``rst_n`` rises, but for the lanes'
       framers, which wait for one lane-reset handshake and leave reset on
       the 14th to 16th ``clk_core`` edge.
   * - ``irq``
     - driven by a ``clk_core`` register, asynchronous to the board
   * - ``test_mode``, ``scan_en``
     - low in functional use, and changed only with the clocks stopped
   * - scan shift
     - 25 MHz on ``clk_core``, with ``test_mode`` and ``scan_en`` high

Pixel input
===========

The capture samples the pixel pins on the rising edge of ``clk_pix``. A run
of ``pix_de`` high while ``pix_vsync`` is low is a line. A run of
``pix_de`` high while ``pix_vsync`` is high is a configuration packet, one
entry per pixel. The frame start is the first line after a falling edge of
``pix_vsync``. A line whose first pixel is sampled together with the fall
counts as after it. Runs are delimited by ``pix_de`` alone, and
``pix_hsync`` is not used. The level of ``pix_vsync`` at the first pixel of
a run decides its kind, and a change of ``pix_vsync`` inside a run does not
split it.

Pixel p of a line contributes ``pix_rgb[7:0]``, ``pix_rgb[15:8]`` and
``pix_rgb[23:16]``, in that order, to the line's byte stream. Byte 8k+j of
the stream is byte j (bits 8j+7 to 8j) of word k. A 1024-pixel line is
3,072 bytes, or 384 words. A last partial word is padded with zero bytes.

Lines and containers
--------------------

The writer numbers lines from 0 after a chip or datapath reset. At every
frame start the line number returns to 0 and the container count (32 bits,
wrapping) increments, except at the first line after a reset, so the first
container after a reset is container 0. The line number advances for every
line, stored or dropped, and stops at 768, so every later line is dropped
until the next frame start.

- A line numbered 768, or one that finds no free bank, is dropped. It is
  counted in lines dropped at its first word, and never as short or long.
- Words past the 384th are dropped, and the line is stored as long (more
  than 1,024 pixels).
- A line that keeps fewer than 384 words, one cut by a full pixel FIFO
  included, is stored as short, and the frames carry zero bytes past its
  last word.
- Once an entry of a run is lost to a full pixel FIFO, the rest of the run
  is dropped, and a line keeps the words stored before the loss and carries
  the overflow flag. A run that loses its first word is seen neither as a
  line nor as a packet, so it takes no line number, its frame start is
  lost, and it shows only as an overflow.

Every run whose end-of-run entry carries the overflow flag counts once in
pixel FIFO overflows, line or packet, stored or not. Every line numbered 0
counts as a container started, stored or dropped.

Configuration
=============

Packet format
-------------

A packet is one configuration run of N + 2 pixels.

============  ==========================  ==========================================
Pixel         Bits                        Content
============  ==========================  ==========================================
0             [23:16], [15:4], [3:0]      0xC3, zero, N (number of writes, 1 to 4)
1 to N        [23:16], [15:0]             register address, data
N + 1         [23:0]                      check = ~(pixel 0 ^ pixel 1 ^ ... ^ pixel N)
============  ==========================  ==========================================

A packet is good when the code is 0xC3, bits [15:4] of pixel 0 are zero, N
is 1 to 4, the run has exactly N + 2 pixels, the check matches, and no
entry of the run was lost to a full FIFO. Any other configuration run is
bad. A bad packet applies nothing and sets FLAGS bit 3. A good packet's
writes are applied in order, one per ``clk_core`` cycle, from the first
cycle after its end-of-run entry. A write to an unassigned address is
ignored, and the packet still counts as good.

For example, the packet that sets ``TIMEOUT`` to 4 and ``USER`` to 0xA5 is
0xC30002, 0x000004, 0x0100A5, 0x3DFF5C.

Registers
---------

The registers are written only by packets and are reset only by the chip
reset. Only the bits listed are stored. None can be read back, but
``TIMEOUT`` and ``USER`` appear in the snapshot.

=====  ==============  ======  ======  ==================================================================
Addr   Name            Bits    Reset   Meaning
=====  ==============  ======  ======  ==================================================================
0x00   ``TIMEOUT``     15:0    16      link timeout and quiet time in units of 1024 ``clk_core`` cycles
0x01   ``USER``        7:0     0x00    user field of every header
0x02   ``IRQ_MASK``    7:0     0x00    ``irq`` is high while any bit of FLAGS and ``IRQ_MASK`` is set
0x03   ``IRQ_CLEAR``   7:0             a 1 clears that FLAGS bit
0x04   ``RESET``       5:0             a 1 starts that part reset
0x05   ``RESTART``     3:0             a 1 restarts link n
=====  ==============  ======  ======  ==================================================================

A write of 0 to ``TIMEOUT`` stores 1. ``TIMEOUT`` should be at least 4
(35.6 us), since a shorter timeout can take a healthy link down.

=====  ==================================================
Bit    ``RESET``
=====  ==================================================
0      pixel path
1      datapath
2      lane 0
3      lane 1
4      lane 2
5      lane 3
=====  ==================================================

Each bit starts a pulse of 64 ``clk_core`` cycles. A write during a pulse
restarts that pulse. A lane reset takes its link down, and the link stays
down until a restart. Bit n of ``RESTART`` pulses lane n's reset in the same
way. If any ``RESTART`` of link n was written during the pulse, the link is
quiet after it (see Quiet period and link reset), and otherwise it is down.
Only a link that was up counts a link-down event.

FLAGS and interrupt
-------------------

FLAGS bits are sticky. They are cleared by the chip reset, the datapath
reset and ``IRQ_CLEAR``. ``irq`` follows FLAGS and ``IRQ_MASK`` one
``clk_core`` cycle later.

=====  ==============================================================
Bit    Set when
=====  ==============================================================
0      a line is dropped (no free bank, or line number 768 or higher)
1      a short or long line is stored
2      a run lost words to a full pixel FIFO
3      a bad configuration packet ends
4      a link goes down from up
5      a credit arrives on an up link with no frame owed
6      a container's snapshot is skipped
7      a link goes up from quiet (``vtx_chip_metal`` only, see below)
=====  ==============================================================

In ``vtx_chip`` and ``vtx_chip_eco`` bit 7 reads 0. In ``vtx_chip_metal``,
the chip of the metal-only change, it is set whenever a link goes up from
quiet, which is the condition that sets the link's ``up`` register: the
end of its quiet period without a take-down of that link in the same
cycle. The first bring-up after a chip or datapath reset and every
bring-up after a restart count. The event is registered like the link-down
event of bit 4: if the quiet period ends in cycle t, the link is up from
cycle t+1, bit 7 is set from cycle t+2 and ``irq`` can rise in cycle t+3.
Bring-ups of several links in one cycle set the bit once.

Because ``IRQ_MASK`` survives a datapath reset, a set mask bit 7 raises
``irq`` about one timeout after that reset, when the quiet links go up,
provided that ``link_credit`` stays low meanwhile.
After a chip reset the mask is 0, so bit 7 is set without raising ``irq``.

Status counters and snapshot
----------------------------

Counters are 16 bits wide and wrap. They are cleared by the chip and
datapath resets. The snapshot copies them, FLAGS, the link-up mask and two
registers as they stand at the start of the cycle after the writer takes
the first word of line 0. The counters and FLAGS take an event one cycle
after it, so an event of the first-word cycle is not in the snapshot.
Frames sent takes its events two cycles after them, because the lanes'
``sent`` outputs are registered at the top before they are counted. The
snapshot is the payload of the ancillary frame.

=====  ==========  =========================================================
Word   Bits        Field
=====  ==========  =========================================================
0      15:0        lines written (stored in a bank)
0      31:16       lines dropped
0      47:32       short lines stored
0      63:48       long lines stored
1      15:0        pixel FIFO overflows (runs that lost words)
1      31:16       good configuration packets
1      47:32       bad configuration packets
1      63:48       lines reissued, the ancillary frame included
2      15:0        link-down events (up to down, any cause)
2      31:16       credit errors
2      47:32       frames sent on all links, counted when the CRC word
                   enters the link FIFO
2      63:48       containers started (lines numbered 0)
3      7:0         FLAGS
3      11:8        link-up mask, bit n for link n
3      15:12       zero
3      31:16       ``TIMEOUT``
3      39:32       ``USER``
3      63:40       zero
4-15   63:0        zero
=====  ==========  =========================================================

Containers started counts the current container only after its snapshot,
so container c's snapshot shows c modulo 65,536. If no line of container c
is stored, c's snapshot goes out ahead of the next stored line, with that
line's container count in its header and c in containers started, and the
next container's own snapshot is skipped (FLAGS bit 6). Frames sent, lines
reissued, link-up mask and, in ``vtx_chip_metal``, FLAGS bit 7 depend on
timing, and a testbench should compare them by range rather than by value.

Link output
===========

Each link sends one byte per ``clk_link`` cycle on its eight ``link_data``
bits, with its ``link_k`` bit high only for K28.5 (0xBC). The serializer
encodes. The chip keeps the running disparity of what it sends, so that it
can choose the right form of each EOF.

Ordered sets
------------

=========  ===============  ===============
Set        RD- form         RD+ form
=========  ===============  ===============
IDLE       BC 95 B5 B5      same
LR         BC 49 BF 49      same
SOFi3      BC B5 56 56      same
SOFn3      BC B5 36 36      same
EOFn       BC 95 D5 D5      BC B5 D5 D5
EOFt       BC 95 75 75      BC B5 75 75
EOFa       BC 95 F5 F5      BC B5 F5 F5
=========  ===============  ===============

The form is chosen by the running disparity before the set's K28.5. Every
EOF leaves the link at negative disparity, and IDLE and LR keep it there,
so every SOF starts at negative disparity.

The running disparity starts negative at the chip reset and is never reset
by a part reset. It is updated after every byte sent. K28.5 flips it. A
data byte Dx.y (x = bits 4:0, y = bits 7:5) flips it when exactly one of
its two sub-blocks is unbalanced. The 6b sub-block is unbalanced for x in
{0, 1, 2, 4, 8, 15, 16, 23, 24, 27, 29, 30, 31}, and the 4b sub-block for
y in {0, 4, 7}.

Stream rules
------------

- Words are sent byte 0 (bits 7:0) first.
- A frame starts only at a four-byte boundary of the byte phase, which
  runs from the chip reset, and only after at least six IDLE sets since the
  previous EOF. Only IDLE sets count toward the six, and an LR set starts
  the count again. Once the six have gone out, a frame starts at the first
  four-byte boundary after its SOF entry reaches the head of the link FIFO,
  however long the link has been idle.
- Between frames the link sends IDLE, or LR while it is quiet. While its
  lane is in reset, and until its link FIFO has been emptied after the
  reset, it sends IDLE.
- A frame that cannot be finished ends with EOFa, followed by idles. On a
  timeout the lane stops reading, and the link sends the words already
  queued and then EOFa. On a lane reset, a restart or a datapath reset the
  link sends EOFa at the next four-byte boundary, 38.7 to 78.7 ns after the
  lane's ``rst_part_n`` falls. A frame whose EOF is sent before that
  boundary ends whole.
- Outside normal operation, a link FIFO that runs empty inside a frame
  ends the frame with EOFa at once, since a word boundary is also a
  four-byte boundary. The core side is not told.
- Between frames the gearbox discards every entry at the head of the link
  FIFO that is not a SOF, one per ordered set, so the rest of a frame ended
  by EOFa and a stray ABORT entry never reach the link. The link resumes at
  the next SOF.

Frame layout
------------

Offsets count from the first byte of the SOF.

=========  ===============  ==============  ======================================
Part       Video frame      Ancillary       Content
=========  ===============  ==============  ======================================
SOF        0 to 3           0 to 3          SOFn3 (video), SOFi3 (ancillary)
header     4 to 27          4 to 27         three words, below
payload    28 to 1563       28 to 155       1,536 or 128 bytes
CRC        1564 to 1567     156 to 159      CRC-32, least significant byte first
EOF        1568 to 1571     160 to 163      EOFt, EOFn or EOFa
=========  ===============  ==============  ======================================

A video frame is 1,572 bytes and an ancillary frame 164 bytes. EOFt ends
frame 1 of line 767, and EOFn every other complete frame.

The CRC-32 is the IEEE 802.3 CRC (reflected, polynomial 0x04C11DB7, initial
value all ones, final inversion) over the header and payload bytes in the
order sent. Its check value over the ASCII string "123456789" is
0xCBF43926.

Header
------

===========  ==========  =============================  =============================
Header byte  Frame byte  Video frame                    Ancillary frame
===========  ==========  =============================  =============================
0            4           R_CTL, 0x44                    same
1            5           TYPE, 0x61                     same
2            6           ``USER``                       same
3            7           flags, below                   flags, below
4 to 7       8 to 11     container count                container count
8 to 9       12 to 13    line number, 0 to 767          0
10           14          link number, 0 to 3            link number
11           15          zero, link state in ECO chip   same
12 to 15     16 to 19    line x 3072 + frame x 1536     0
16 to 17     20 to 21    zero                           zero
18 to 19     22 to 23    1536                           128
20 to 23     24 to 27    zero                           zero
===========  ==========  =============================  =============================

Multi-byte fields are little-endian. The link number is that of the link
carrying this copy, so a reissued frame that goes out on another link
differs from its first copy in byte 14 and in the CRC. ``USER`` is the
register's value when the frame is issued.

=====  ==================================================
Bit    Flags byte
=====  ==================================================
0      frame index within the line (0 or 1)
1      ancillary frame
2      short line
3      long line
4      overflow (words of this line were lost)
7:5    zero
=====  ==================================================

The ancillary frame's flags byte is 0x02.

Link state byte
~~~~~~~~~~~~~~~

Header byte 11 (frame byte 15) is filled only by the chip of the late
change, ``vtx_chip_eco``. The signed-off chip, ``vtx_chip``, sends it as
zero, and the rules below hold for ``vtx_chip_eco`` alone.

=====  ==================================================
Bit    Header byte 11, ``vtx_chip_eco`` only
=====  ==================================================
3:0    link-up mask, bit n for link n
7:4    reissue count, unsigned, held at 15
=====  ==================================================

The video frame and the ancillary frame carry the byte alike, and the CRC
covers it. Both fields are sampled in the cycle in which the frame's
descriptor leaves the scheduler's issue stage. That is the cycle in which
``USER`` is sampled, one cycle before ``desc_valid`` rises.

- The mask shows the links that are up. The bit of the link that carries
  the frame is always set, because a descriptor whose link is not up in
  that cycle is dropped.
- The count is the number of times the line has returned to ready since it
  was written, for any cause: a timeout, an abort acknowledge, a lane
  reset, a restart, or a descriptor dropped in the issue stage. These are
  the events counted in lines reissued. The count is held at 15, which
  reads as 15 or more.
- A line's first copy carries 0. Each later copy carries a higher count
  than the copy before, or 15 when the copy before carried 15. Both frames
  of one copy carry the same count, but they can carry different masks.
- A copy that never reaches the receiver whole, such as a dropped
  descriptor or a frame ended by EOFa, is counted as well. The first copy
  received can therefore carry more than 0, and the count can step by more
  than one between the copies received.
- A later copy differs from the copy before in byte 11, and therefore in
  the CRC, except when both carry a count of 15 with the same mask. It
  differs in byte 10 only when it goes out on another link, because a line
  can be sent again on its own link after a restart.
- The ancillary frame carries the count of its snapshot, which is held,
  credited and reissued like a line.
- The chip and datapath resets clear every count. A pixel path reset, a
  lane reset and a restart clear none.

Payload
-------

Video frame f of a line carries bytes 1536 x f to 1536 x f + 1535 of the
line's byte stream. Bytes past the stored words are zero. The ancillary
frame carries the 16 snapshot words, each least significant byte first.

Credit input
============

Each rising edge of ``link_credit[n]`` returns one credit to link n. Each
level must last at least 20 ns, so that the two-flop synchronizer sees
every pulse. The receiver must buffer at least four frames per link and
return one credit for every frame it has received and freed, whatever its
EOF.

- A link that is up starts with four credits. Each frame issued takes one.
- Credits retire the link's owed frames oldest first. A credit with no
  frame owed is dropped, counted as a credit error, and sets FLAGS bit 5.
- The timeout count of a link runs while it owes frames. The count starts
  at the issue that makes the list non-empty and restarts at each credit
  taken. Other issues do not restart it. The link goes down
  1024 x ``TIMEOUT`` + 3 ``clk_core`` cycles after the issue or credit that
  last started the count, or later if credit events on any link hold the
  scheduler.
- Counting the first ``clk_core`` edge that samples a rising
  ``link_credit[n]`` high as edge 1, the credit is taken in the cycle that
  begins at edge 3, or later while credits of lower links wait. The
  timeout counts from that cycle, and the quiet count follows the
  synchronized level, two edges behind the pin.
- When a link goes down, a frame that its lane is still building ends with
  EOFa, and its owed lines are sent again on the other links with their
  link number changed.
- A down link sends idles and ignores its credit input until a restart.

Quiet period and link reset
---------------------------

After a chip reset, a datapath reset or a restart, the link is quiet. It
sends LR and ignores credit edges without counting them. The quiet count
starts when the scheduler leaves the chip or datapath reset, or when the
lane's reset pulse ends, and it restarts in every cycle that
``link_credit`` is high. Once the input has been low for one full timeout,
the link is up with four credits.

The receiver must treat LR as a Fibre Channel link reset. On LR it must
discard every buffered frame, cancel every credit it still owes for frames
received before the LR, and keep ``link_credit`` low. Credits that arrive
after the link is up are taken as credits for new frames, so a receiver
that returns old credits after LR frees lines that it never stored. The
quiet time only checks that the receiver has gone quiet. It cannot prove
that the receiver is empty.

Resets at the ports
===================

No port accepts a transfer while the logic behind it is in reset. The
capture ignores ``pix_de``, a down or quiet link ignores its credit input,
and a lane in reset sends idles.

.. list-table::
   :header-rows: 1
   :widths: 14 30 30 26

   * - Reset
     - Pixel input
     - Link outputs
     - After it ends
   * - chip
     - ignored
     - ``link_data`` and ``link_k`` low while ``rst_n`` is low, then IDLE,
       then LR while quiet
     - registers at reset values, counters zero, container 0, every link
       quiet, running disparity negative
   * - datapath
     - ignored, a line or packet in progress is lost
     - EOFa ends a frame in progress, IDLE during the pulse, LR while quiet
     - registers kept, counters and FLAGS zero, container 0, every link
       quiet
   * - pixel path
     - ignored, a line or packet in progress is lost without being
       counted, and the line's bank is freed
     - unaffected
     - line numbering goes on, and the cut line keeps its number
   * - lane n
     - unaffected
     - link n ends a frame with EOFa, then sends IDLE
     - link n down until a restart, its lines sent on other links
   * - restart n
     - unaffected
     - as lane n, then LR while quiet
     - link n up after the quiet period

The first transfer after a reset is taken in the first cycle that the
logic behind the port is out of reset. The capture takes a run only once it
has sampled ``pix_de`` low after its reset ends. A run under way when the
reset ends is therefore ignored to its end, and so is a run whose first
pixel falls on the first ``clk_pix`` edge after the release. A falling edge
of ``pix_vsync`` after the reset ends is a frame start even if
``pix_vsync`` was high through the reset.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - An ``IRQ_CLEAR`` write and a FLAGS event on the same bit in one cycle
     - the event wins, and the bit stays set
   * - An ``IRQ_MASK`` write and a FLAGS event in one cycle
     - ``irq`` shows both one cycle later
   * - Two writes to one register in one packet
     - the last wins
   * - A ``RESET`` write during that part's pulse
     - the pulse restarts and lasts 64 cycles from this write, so two
       writes in consecutive cycles of one packet give 65 cycles
   * - ``RESET`` lane n and ``RESTART`` n, in one packet or during one pulse
     - link n is quiet after the pulse, whatever the order
   * - ``RESET`` lane n during a datapath pulse
     - link n is quiet after the datapath reset if the lane pulse ends at
       most two cycles after the datapath pulse. Otherwise the link goes
       down, or is quiet after the lane pulse if ``RESTART`` n was written
       in it.
   * - A ``RESET`` write with bit 1 and later writes in the same packet
     - the later writes are still applied, because the apply sequencer is
       reset only by the chip reset. A write to ``IRQ_CLEAR`` then meets
       FLAGS in reset and has no effect.
   * - A ``TIMEOUT`` write while a timeout or quiet count runs
     - the count is compared with the new value from the next cycle, and a
       count already past it expires at once
   * - A ``USER`` write between the two frames of a line
     - each frame carries the value at its own issue, so the two can differ
   * - A credit edge and the expiry of the same link's timeout count in one
       cycle
     - the credit is taken first, the count restarts, and the link stays up
   * - A credit edge in the cycle its link goes down
     - dropped without a credit error
   * - Credit edges on several links in one cycle
     - all are kept and taken one per cycle, lowest link first
   * - A credit edge on a quiet or down link
     - ignored, not counted, and on a quiet link it restarts the quiet count
   * - A restart while the receiver is still returning credits
     - those credits are ignored, and the link stays quiet until
       ``link_credit`` has been low for one full timeout
   * - The writer and a reissued line wanting one bank
     - cannot happen. A line waiting for reissue keeps its bank, and the
       writer takes only a bank that the registered table shows free.
   * - A credit freeing a bank and the writer taking a bank in one cycle
     - the writer takes the lowest bank that was free before that cycle, and
       the freed bank is offered from the next cycle
   * - A lane reset or restart and an issue to that lane
     - no line is issued to the link from the first cycle of the pulse. A
       descriptor already decided is dropped, and its line returns to ready
       with its reissue count raised.
   * - A lane reset while its lane holds a descriptor
     - the line returns to ready with its reissue count raised, and the
       bank is released once the lane is in reset. No ``abort_ack`` is
       awaited, ``abort_req`` falls, and a later ``abort_ack`` is ignored.
   * - ``abort_req`` reaching the lane while its CRC word is in the framer
       register
     - the lane pulses ``sent`` and then ``abort_ack`` one cycle later. The
       frame ends complete on the link, and its line is reissued at the
       acknowledge.
   * - The ancillary request and the last credit of the previous snapshot
       in one cycle
     - the snapshot counts as held, and the container gets no ancillary
       frame
   * - A bank write and a lane read of one bank
     - cannot happen. A bank is written only while its line is being
       written and read only by its owner lane, and an assertion in the
       bank checks it. The write would win, and the read would be dropped
       without loading the bank's output register.
   * - A pixel path reset during a line or a packet
     - see Resets at the ports
   * - Another link goes down, from a timeout or a lane reset, in the cycle
       a descriptor leaves the issue stage
     - in ``vtx_chip_eco`` the frame's mask still shows that link as up
   * - A link's quiet period ends in the cycle a descriptor leaves the
       issue stage
     - in ``vtx_chip_eco`` the frame's mask shows that link as down
   * - A lane reset or restart of another link is pending, its pulse
       begun but not yet taken by the scheduler, when a descriptor leaves
       the issue stage
     - in ``vtx_chip_eco`` the frame's mask still shows that link as up.
       The bit falls one cycle after the scheduler takes the reset.
   * - A lane reset or restart takes a link down while lines issued to it
       wait for credit
     - every such line returns to ready once, the lane's own line included,
       and in ``vtx_chip_eco`` its count goes up by one whether or not its
       frames arrived
   * - A take-down of a link in the cycle its quiet period ends
     - the take-down wins, the link does not go up, and in
       ``vtx_chip_metal`` FLAGS bit 7 is not set
   * - A link's quiet period ends while a lane reset or restart of that
       link is pending, its pulse begun but not yet taken by the scheduler
       (in the pulse's first cycle, or behind credit edges or take-downs
       of other links)
     - the link goes up, and in ``vtx_chip_metal`` sets FLAGS bit 7. It
       carries no line, since its pulse blocks issue, and goes down when the
       scheduler takes the reset, which counts a link-down event and sets
       FLAGS bit 4

Lane partition
==============

``vtx_lane`` has one parameter, ``LINK_FIFO_DEPTH`` (4, 8 or 16, default 8),
and is instantiated without an override. Every ``desc_*``, ``rd_data``,
``abort_req`` and ``link_lr`` input is registered inside the lane, and
every output except ``credit_edge``, ``credit_level`` and ``scan_out`` comes
from a register. Inside the lane, ``clk_core`` and ``clk_link`` meet only at
the link FIFO and at three ``vtx_sync``: ``link_lr`` and the lane reset
request (``part_request``) into ``clk_link``, and the gearbox's flush state
back into ``clk_core``. ``rst_part_n`` is used on ``clk_core`` alone.

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 10 59

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     - core clock
   * - ``clk_link``
     - in
     - 1
     -
     - link clock
   * - ``rst_n``
     - in
     - 1
     - async
     - chip reset, raw
   * - ``rst_part_n``
     - in
     - 1
     - core
     - lane or datapath part reset, low during the pulse and during the
       chip reset, ignored in test mode. Low for at least two ``clk_core``
       cycles.
   * - ``test_mode``
     - in
     - 1
     -
     - test mode
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, clock gate test enable
   * - ``scan_in``
     - in
     - 4
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 4
     -
     - scan chain outputs, zero in RTL and stitched by the flow
   * - ``desc_valid``
     - in
     - 1
     - core
     - one-cycle pulse, only while the lane is idle
   * - ``desc_bank``
     - in
     - 4
     - core
     - bank 0 to 7, or 8 for the status snapshot
   * - ``desc_base``
     - in
     - 9
     - core
     - bank address of the first payload word
   * - ``desc_words``
     - in
     - 8
     - core
     - payload words, 192 or 16
   * - ``desc_fill``
     - in
     - 8
     - core
     - payload words read from the bank, the rest sent as zero
   * - ``desc_sof_init``
     - in
     - 1
     - core
     - 1 for SOFi3, 0 for SOFn3
   * - ``desc_eof_term``
     - in
     - 1
     - core
     - 1 for EOFt, 0 for EOFn
   * - ``desc_header``
     - in
     - 192
     - core
     - header words 0 to 2, word 0 in bits 63:0, header byte i in bits
       8i+7 to 8i
   * - ``rd_en``
     - out
     - 1
     - core
     - bank read
   * - ``rd_addr``
     - out
     - 9
     - core
     - bank read address
   * - ``rd_bank``
     - out
     - 4
     - core
     - crossbar select, stable for the frame
   * - ``rd_data``
     - in
     - 64
     - core
     - crossbar output
   * - ``sent``
     - out
     - 1
     - core
     - pulse, the frame's CRC word is in the link FIFO and the lane is idle
   * - ``abort_req``
     - in
     - 1
     - core
     - level until ``abort_ack``
   * - ``abort_ack``
     - out
     - 1
     - core
     - pulse
   * - ``link_lr``
     - in
     - 1
     - core
     - level, send LR instead of IDLE between frames
   * - ``credit_in``
     - in
     - 1
     - async
     - the ``link_credit`` pin
   * - ``credit_edge``
     - out
     - 1
     - core
     - one-cycle pulse per rising edge of the synchronized input
   * - ``credit_level``
     - out
     - 1
     - core
     - synchronized level
   * - ``link_data``
     - out
     - 8
     - link
     - byte to the top's output register
   * - ``link_k``
     - out
     - 1
     - link
     - K flag to the top's output register

Descriptor and read timing
--------------------------

For frame f of a video line with c stored words the scheduler sends
``desc_base`` = 192 x f, ``desc_words`` = 192, and ``desc_fill`` = c - 192 x
f held within 0 to 192. The ancillary frame has ``desc_bank`` = 8,
``desc_base`` = 0 and ``desc_words`` = ``desc_fill`` = 16.

- On ``desc_valid`` the framer writes the three header words into the link
  FIFO (word 0 tagged SOF), then ``desc_words`` payload words, then the CRC
  word tagged EOFn or EOFt.
- Payload word i is bank word ``desc_base`` + i for i below ``desc_fill``,
  and zero otherwise, without a read.
- ``rd_en`` first rises on the fourth ``clk_core`` edge after the edge
  that samples ``desc_valid`` if the link FIFO then has room for the three
  header words and the first read. Otherwise each word waits for a free
  entry. The bank's owner register needs at least two.
- The word addressed at edge 0 is on ``rd_data`` at edge 3 and in the link
  FIFO at edge 5, exactly, because the pipeline never stalls.
- The lane reads at most one word per cycle, and only while the link FIFO
  has room for every word in flight. An assertion checks that the FIFO
  never refuses a write.
- ``sent`` pulses once the CRC word is written, and the lane is idle from
  the next cycle.
- A lane is busy with a frame from the edge that samples ``desc_valid``
  until it ends the descriptor with ``sent`` or ``abort_ack``. On
  ``abort_req`` a busy lane stops reading, lets the words in flight drain
  into the link FIFO, writes one ABORT entry and pulses ``abort_ack``. A
  CRC word still in the pipeline is written as the ABORT entry. An idle
  lane pulses ``abort_ack`` about three cycles later and writes nothing.
- Every descriptor ends in exactly one of ``sent`` and ``abort_ack``,
  except one whose abort meets its CRC word in the framer register (see
  Where requests meet). A new descriptor needs ``abort_req`` low first.
- ``credit_in`` passes through a ``vtx_sync``. Neither it nor the edge
  register is reset, so a line held high at reset release is not an edge.

Link FIFO entries
-----------------

An entry is 67 bits, the data word in bits 63:0 and a tag in bits 66:64.

===  ==============================================
Tag  Entry
===  ==============================================
0    data word
1    SOFi3, then header word 0
2    SOFn3, then header word 0
3    CRC in bits 31:0, then EOFn
4    CRC in bits 31:0, then EOFt
5    ABORT, EOFa at the next four-byte boundary
===  ==============================================

Core unit ports
===============

The units inside ``vtx_core`` connect by the names below. Packed arrays
carry one element per lane or bank (``rd_addr[3:0][8:0]`` is four 9-bit
addresses). ``vtx_core`` itself has exactly the core-side signals of the
chip's pads, with the same names.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Unit
     - Inputs
     - Outputs
   * - ``vtx_clock_ctl``
     - ``clk_core_in``, ``clk_pix_in``, ``clk_link_in``, ``test_mode``,
       ``scan_en``
     - ``clk_core``, ``clk_pix``, ``clk_link`` (the last two select
       ``clk_core_in`` while ``test_mode`` and ``scan_en`` are high)
   * - ``vtx_reset_ctl``
     - ``clk_core``, ``clk_pix``, ``clk_link``, ``rst_n``, ``test_mode``,
       ``part_pix``, ``part_dp``, ``part_lane[3:0]``
     - ``rst_cfg_n`` (core, chip), ``rst_dp_n`` (core, chip or datapath),
       ``rst_pixc_n`` (core, chip, datapath or pixel path), ``rst_pix_n``
       (pixel domain, same causes), ``rst_link_n`` (link domain, chip),
       ``lane_rst_part_n[3:0]`` (core register reset by ``rst_cfg_n``, low
       while ``part_lane[n]`` or ``part_dp`` and during the chip reset, so
       it rises one edge after ``rst_cfg_n``)
   * - ``vtx_pix_capture``
     - ``clk_pix``, ``rst_pix_n``, ``pix_rgb[23:0]``, ``pix_de``,
       ``pix_hsync``, ``pix_vsync``, ``fifo_full``
     - ``fifo_wr_en``, ``fifo_wr_data[67:0]``
   * - ``vtx_writer``
     - ``clk_core``, ``rst_dp_n``, ``pf_valid``, ``pf_entry[67:0]``,
       ``part_pix``, ``free_valid``, ``free_bank[2:0]``
     - ``wr_alloc``, ``wr_alloc_bank[2:0]``, ``wr_done``,
       ``wr_done_bank[2:0]``, ``wr_done_count[8:0]``,
       ``wr_done_line[9:0]``, ``wr_done_container[31:0]``,
       ``wr_done_flags[2:0]`` ({overflow, long, short}), ``wr_drop``,
       ``wr_drop_bank[2:0]``, ``anc_req``, ``wr_en[7:0]``,
       ``wr_addr[8:0]``, ``wr_data[63:0]``, ``ev_line_written``,
       ``ev_line_dropped``, ``ev_short``, ``ev_long``, ``ev_overflow``,
       ``ev_container`` (``wr_alloc``, ``wr_alloc_bank`` and ``anc_req``
       combinational, the rest registered)
   * - ``vtx_cfg``
     - ``clk_core``, ``rst_cfg_n``, ``rst_dp_n`` (parser only),
       ``pf_valid``, ``pf_entry[67:0]``
     - ``cfg_timeout[15:0]``, ``cfg_user[7:0]``, ``cfg_irq_mask[7:0]``,
       ``irq_clear[7:0]`` (pulse), ``part_pix``, ``part_dp``,
       ``part_lane[3:0]`` (64-cycle levels), ``part_restart[3:0]`` (the
       latest write that started lane n's pulse was ``RESTART``),
       ``ev_cfg_good``, ``ev_cfg_bad``
   * - ``vtx_status``
     - ``clk_core``, ``rst_dp_n``, ``scan_en``, the ``ev_*`` events of the
       writer, configuration and scheduler, ``ev_frame_sent[3:0]``,
       ``link_up[3:0]``, ``cfg_timeout``, ``cfg_user``, ``cfg_irq_mask``,
       ``irq_clear``, ``snap_take``, ``owner_valid``, ``owner_lane[1:0]``,
       ``rd_en[3:0]``, ``rd_addr[3:0][8:0]``
     - ``snap_dout[63:0]`` (edge-2 register), ``irq`` (register)
   * - ``vtx_bank``
     - ``clk_core``, ``rst_dp_n``, ``scan_en``, ``owner_valid``,
       ``owner_lane[1:0]``, ``wr_en``, ``wr_addr[8:0]``, ``wr_data[63:0]``,
       ``rd_en[3:0]``, ``rd_addr[3:0][8:0]``
     - ``dout[63:0]`` (clock-gated output register, loaded the cycle after
       a read and held between reads)
   * - ``vtx_xbar``
     - ``rd_bank[3:0][3:0]``, ``bank_dout[8:0][63:0]``
     - ``rd_data[3:0][63:0]`` (zero for a select above 8)
   * - ``vtx_sched``
     - ``clk_core``, ``rst_dp_n``, ``cfg_timeout``, ``cfg_user``,
       ``part_lane[3:0]``, ``part_restart[3:0]``, the writer's ``wr_alloc*``,
       ``wr_done*``, ``wr_drop*`` and ``anc_req``, ``sent[3:0]``,
       ``abort_ack[3:0]``, ``credit_edge[3:0]``, ``credit_level[3:0]``
     - ``free_valid``, ``free_bank[2:0]``, ``bank_owner_valid[8:0]``,
       ``bank_owner_lane[8:0][1:0]`` (registered), ``desc_valid[3:0]``
       (one-hot), one broadcast descriptor bus (``desc_bank``,
       ``desc_base``, ``desc_words``, ``desc_fill``, ``desc_sof_init``,
       ``desc_eof_term``, ``desc_header``), ``abort_req[3:0]``,
       ``link_lr[3:0]``, ``link_up[3:0]``, ``snap_take``,
       ``ev_reissue[3:0]`` (binary number of lines reissued in the cycle),
       ``ev_link_down``, ``ev_credit_error``, ``ev_anc_skipped``
   * - ``vtx_link_out``
     - ``clk_link``, ``rst_link_n``, ``test_mode``,
       ``lane_data[3:0][7:0]``, ``lane_k[3:0]``, ``scan_out[26:0]``
     - ``link_data[31:0]``, ``link_k[3:0]``, ``link_clk_fwd`` (inverter
       ``u_link_fwd``)

In ``vtx_chip_eco``, ``vtx_bank`` and ``vtx_status`` have one more output,
``owned``, the owner register that follows ``owner_valid`` one cycle later.
``vtx_sched`` takes the nine of them as ``bank_owned[8:0]``, with bank 8
from ``vtx_status``.

The pixel FIFO entry (``pf_entry``, ``fifo_wr_data``) is 68 bits.

=========  ==========================================================================
Bits       Field
=========  ==========================================================================
63:0       pixel word, or a configuration pixel in bits 23:0 over zeros, zero in an end-of-run
65:64      kind: 0 pixel word, 1 configuration pixel, 2 end of run, 3 unused
66         first entry of a run
67         frame start on a first pixel word, overflow on an end-of-run entry, else zero
=========  ==========================================================================

The writer and the parser both see every popped entry. A configuration
pixel with bit 66 set starts a new packet and discards any packet still
open. The wrappers ``vtx_sync`` (``clk``, ``d``, ``q``), ``vtx_reset_sync``
(``clk``, ``arst_n``, ``test_mode``, ``test_rst_n``, ``rst_n``),
``vtx_clock_gate`` (``clk``, ``enable``, ``scan_en``, ``gclk``),
``vtx_clock_mux`` (``clk_func``, ``clk_test``, ``select_test``,
``clk_out``), ``vtx_clock_inv`` (``clk``, ``clk_n``), ``vtx_sram``
(``clk``, ``enable``, ``write``, ``addr``, ``wdata``, ``rdata``) and
``vtx_scan_tap`` (``so``) are used as they stand in ``rtl/``. The
asynchronous FIFO ``vtx_async_fifo`` has the parameters ``WIDTH`` and
``DEPTH`` and the ports ``wr_clk``, ``wr_rst_n``, ``wr_en``, ``wr_data``,
``wr_full``, ``wr_space`` (free entries seen by the write side), ``rd_clk``,
``rd_rst_n``, ``rd_en``, ``rd_data`` (first-word fall-through),
``rd_empty`` and ``scan_en``. It keeps its storage in the write domain with
one clock gate per entry.
